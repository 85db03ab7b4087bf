# Routed database view

source [file join [file dirname [info script]] view_checks.tcl]
set database [input_file VIEW_DB]
set facts_file [setting VIEW_FACTS ""]
set design [setting VIEW_DESIGN needlefish_na]
set sram_count [setting VIEW_SRAMS 12]
if {$facts_file eq ""} {
    stop "VIEW_FACTS is not set"
}

# Read the database
if {[catch {read_db $database} message]} {
    stop "$database was not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$database holds no design"
}
puts "$check_name: database $database"
result [expr {[$block getName] eq $design}] "design is [$block getName] (want $design)"

# Check placement and the SRAMs
set die [$block getDieArea]
result [expr {[$die dx] > 0 && [$die dy] > 0}] "die is [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set unplaced {}
set macros {}
set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict incr masters [$master getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$inst getName]
    }
    if {[$master isBlock]} {
        set box [$inst getBBox]
        if {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
            [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]} {
            lappend macros [$inst getName]
        }
    }
}
none_of $unplaced "every instance placed" "instances unplaced"
result [expr {[llength $macros] == $sram_count}] "[llength $macros] SRAMs inside the die (want $sram_count)"

# Check that nets are routed and ports have pins
set unrouted {}
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr signal_nets
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
none_of $unrouted "every signal net of two or more pins routed" "nets of two or more pins unrouted"

set bare {}
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName] [$bterm getIoType]
    set shapes 0
    foreach bpin [$bterm getBPins] {
        incr shapes [llength [$bpin getBoxes]]
    }
    if {$shapes == 0} {
        lappend bare [$bterm getName]
    }
}
result [expr {[llength $ports] > 0}] "[expr {[llength $ports] / 2}] signal ports"
none_of $bare "every signal port has a pin shape" "ports without a pin shape"

# Write the facts for the other views
set out [open $facts_file w]
puts $out "design [$block getName]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "nets [llength [$block getNets]]"
puts $out "signal_nets $signal_nets"
puts $out "instances [llength [$block getInsts]]"
foreach {name direction} $ports {
    puts $out "port $name $direction"
}
foreach name [lsort [dict keys $masters]] {
    puts $out "master $name [dict get $masters $name]"
}
close $out
puts "$check_name: facts in $facts_file"

finish
