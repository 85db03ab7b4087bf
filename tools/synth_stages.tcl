# Synthesis with stages for the equivalence check

# Words: stages folder, thread cap, then the words of synth.tcl
lassign $argv stages threads
set argv [lrange $argv 2 end]

# Write the inner stages beside the netlist, which they leave unchanged
rename synthesize synthesize_netlist
proc synthesize {args} {
    synthesize_netlist {*}$args -stages $::stages
}

# Cap the threads, since the netlist does not depend on their count
rename set_thread_count set_thread_count_given
proc set_thread_count {count} {
    set_thread_count_given [expr {min($count, $::threads)}]
}

source [file join [file dirname [info script]] synth.tcl]
