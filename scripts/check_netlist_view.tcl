# Netlist view read-back

source [file join [file dirname [info script]] view_checks.tcl]
set netlist [input_file VIEW_NETLIST]
set facts [read_facts [input_file VIEW_FACTS]]
set design [dict get $facts design]
# The netlist leaves out cells without logic, which only the layout holds.
set physical_only [setting VIEW_PHYSICAL_ONLY {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp}]

# Read and link the netlist
read_kit_lefs
foreach file [corner_libraries slow] {
    read_liberty $file
}
set warnings [read_quietly [list read_verilog $netlist]]
none_of $warnings "[file tail $netlist] read without warnings" "warnings reading [file tail $netlist]"
set warnings [read_quietly [list link_design $design]]
none_of $warnings "$design linked without warnings" "warnings linking $design"
set block [ord::get_db_block]

# Compare ports with the database
set ports [dict create]
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [$bterm getIoType]
}
set wrong {}
dict for {port direction} [dict get $facts ports] {
    if {![dict exists $ports $port]} {
        lappend wrong "$port missing"
    } elseif {[dict get $ports $port] ne $direction} {
        lappend wrong "$port [dict get $ports $port]"
    }
}
none_of $wrong "[dict size $ports] ports, each with its direction in the database" "ports missing or turned"
result [expr {[dict size $ports] == [dict size [dict get $facts ports]]}] "no port beyond the database's"

# Compare cells with the database, less the cells without logic
set masters [dict create]
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
set differ {}
set left_out 0
dict for {name count} [dict get $facts masters] {
    set here [expr {[dict exists $masters $name] ? [dict get $masters $name] : 0}]
    set skipped 0
    foreach pattern $physical_only {
        if {[string match $pattern $name]} {
            set skipped 1
        }
    }
    if {$skipped && $here == 0} {
        incr left_out $count
    } elseif {$here != $count} {
        lappend differ "$name $here (database $count)"
    }
}
foreach name [dict keys $masters] {
    if {![dict exists $facts masters $name]} {
        lappend differ "$name [dict get $masters $name] (database 0)"
    }
}
none_of $differ "[llength [$block getInsts]] instances, as many of each cell as in the database ($left_out without logic left out)" \
    "cells whose count differs"

finish
