# SDC view read-back

source [file join [file dirname [info script]] view_checks.tcl]
set netlist [input_file VIEW_NETLIST]
set sdc [input_file VIEW_SDC]
set clock [setting VIEW_CLOCK ""]
set design [setting VIEW_DESIGN needlefish_na]

# Read the netlist at the slow corner
read_kit_lefs
foreach file [corner_libraries slow] {
    read_liberty $file
}
read_verilog $netlist
link_design $design

# Read the constraints as the routed block does
set ::clock_tree_built 1
set warnings [read_quietly [list read_sdc $sdc]]
none_of $warnings "[file tail $sdc] read without warnings" "warnings reading [file tail $sdc]"
set clocks [get_full_name [all_clocks]]
result [expr {$clock eq "" ? [llength $clocks] > 0 : $clock in $clocks}] \
    "clocks [join $clocks ", "] (want [expr {$clock eq "" ? "one or more" : $clock}])"

# Check that every endpoint is constrained
sta::with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set lines [split [string trim $report] "\n"]
none_of [lsearch -all -inline -not $lines {}] "check_setup reports nothing" "lines from check_setup"

finish
