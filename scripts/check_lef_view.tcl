# LEF abstract read-back

source [file join [file dirname [info script]] view_checks.tcl]
set lef [input_file VIEW_LEF]
set netlist [input_file VIEW_NETLIST]
set facts [read_facts [input_file VIEW_FACTS]]
set design [dict get $facts design]
set layers [setting VIEW_OBSTRUCTED_LAYERS {Metal1 Metal2 Metal3 Metal4 Metal5}]

# Read the netlist for its ports
read_kit_lefs
foreach file [corner_libraries slow] {
    read_liberty $file
}
read_verilog $netlist
link_design $design
set ports [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
    dict set ports [$bterm getName] [$bterm getIoType]
}
puts "$check_name: netlist $netlist, [dict size $ports] ports"

# Read the abstract
set before [llength [[ord::get_db] getLibs]]
set warnings [read_quietly [list read_lef $lef]]
none_of $warnings "[file tail $lef] read without warnings" "warnings reading [file tail $lef]"
set macro NULL
foreach lib [lrange [[ord::get_db] getLibs] $before end] {
    set found [$lib findMaster $design]
    if {$found ne "NULL"} {
        set macro $found
    }
}
if {$macro eq "NULL"} {
    stop "$lef has no macro $design"
}
result [expr {[$macro getType] eq "BLOCK"}] "macro $design is of class [$macro getType] (want BLOCK)"

# Compare the size with the die
lassign [dict get $facts die] x0 y0 x1 y1
set dbu [dict get $facts dbu]
set units [[$macro getLib] getDbUnitsPerMicron]
set width [expr {($x1 - $x0) * $units / $dbu}]
set height [expr {($y1 - $y0) * $units / $dbu}]
result [expr {[$macro getWidth] == $width && [$macro getHeight] == $height}] \
    [format "size %.3f by %.3f um (die %.3f by %.3f um)" \
        [expr {double([$macro getWidth]) / $units}] [expr {double([$macro getHeight]) / $units}] \
        [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]

# Compare pins with the netlist's ports
set pins [dict create]
set bare {}
set supplies {}
foreach mterm [$macro getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
        continue
    }
    dict set pins [$mterm getName] [$mterm getIoType]
    set shapes 0
    foreach mpin [$mterm getMPins] {
        incr shapes [llength [$mpin getGeometry]]
    }
    if {$shapes == 0} {
        lappend bare [$mterm getName]
    }
}
set missing {}
set turned {}
dict for {port direction} $ports {
    if {![dict exists $pins $port]} {
        lappend missing $port
    } elseif {[dict get $pins $port] ne $direction} {
        lappend turned "$port [dict get $pins $port]"
    }
}
set extra [lmap pin [dict keys $pins] {expr {[dict exists $ports $pin] ? [continue] : $pin}}]
none_of $missing "every port of the netlist is a pin ([dict size $pins] signal pins)" "ports without a pin"
none_of $turned "every pin has its port's direction" "pins of the wrong direction"
none_of $extra "no signal pin beyond the netlist's ports" "pins beyond the netlist's ports"
none_of $bare "every pin has a shape" "pins without a shape"
result [expr {[llength $supplies] >= 2}] "supply pins [join $supplies ", "]"

# Check the obstructions
set covered [dict create]
foreach box [$macro getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
        dict incr covered [$layer getName]
    }
}
set open [lmap layer $layers {expr {[dict exists $covered $layer] ? [continue] : $layer}}]
none_of $open "obstructions on [join $layers ", "]" "routing layers without an obstruction"

finish
