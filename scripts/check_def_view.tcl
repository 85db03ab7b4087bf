# DEF view read-back

source [file join [file dirname [info script]] view_checks.tcl]
set def [input_file VIEW_DEF]
set facts [read_facts [input_file VIEW_FACTS]]

# Read the layout
read_kit_lefs
set warnings [read_quietly [list read_def $def]]
none_of $warnings "[file tail $def] read without warnings" "warnings reading [file tail $def]"
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$def holds no design"
}
result [expr {[$block getName] eq [dict get $facts design]}] "design is [$block getName]"
set die [$block getDieArea]
set box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
result [expr {$box eq [dict get $facts die]}] "die is $box (database: [dict get $facts die])"

# Compare cells, nets and ports with the database
set masters [dict create]
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
set differ {}
foreach name [lsort -unique [concat [dict keys $masters] [dict keys [dict get $facts masters]]]] {
    set here [expr {[dict exists $masters $name] ? [dict get $masters $name] : 0}]
    set there [expr {[dict exists $facts masters $name] ? [dict get $facts masters $name] : 0}]
    if {$here != $there} {
        lappend differ "$name $here (database $there)"
    }
}
none_of $differ "[llength [$block getInsts]] instances, as many of each cell as in the database" "cells whose count differs"
result [expr {[llength [$block getNets]] == [lindex [dict get $facts nets] 0]}] \
    "[llength [$block getNets]] nets (database: [dict get $facts nets])"

set ports [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict set ports [$bterm getName] [$bterm getIoType]
}
set wrong {}
dict for {port direction} [dict get $facts ports] {
    if {![dict exists $ports $port] || [dict get $ports $port] ne $direction} {
        lappend wrong $port
    }
}
none_of $wrong "[dict size $ports] signal ports, each as in the database" "ports missing or turned"
result [expr {[dict size $ports] == [dict size [dict get $facts ports]]}] "no port beyond the database's"

# Check that the wiring came through
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
none_of $unrouted "every signal net of two or more pins has wires" "nets of two or more pins without wires"

finish
