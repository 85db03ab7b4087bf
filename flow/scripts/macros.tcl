# SRAM placement on the band grid

source [file join [file dirname [info script]] bands.tcl]
set halo $::env(MACRO_HALO)

# Make a hard placement blockage, in microns
proc keep_out {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Find the SRAMs by master and by bank or landing unit
set routes {}
set counters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $::env(SRAM_ROUTE) && [regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
        dict set routes $bank $name
    } elseif {$master eq $::env(SRAM_COUNTER) && [regexp {g_landing\\?\[(\d+)\\?\]} $name -> unit]} {
        dict set counters $unit $name
    } elseif {[[$inst getMaster] isBlock]} {
        utl::error FLW 920 "Macro $name ($master) has no place in the band grid"
    }
}
if {[dict size $routes] != $bands || [dict size $counters] != 2 * $bands} {
    utl::error FLW 921 "Found [dict size $routes] routing and [dict size $counters] counter SRAMs"
}

# Place band j: routing SRAM pins up at the band's foot, counter SRAMs facing their channel
for {set j 0} {$j < $bands} {incr j} {
    set lower [lindex $lower_y $j]
    set upper [lindex $upper_y $j]
    place_macro -macro_name [dict get $routes $j] -location [list $route_x0 [lindex $route_y $j]] -orientation MX -exact
    place_macro -macro_name [dict get $counters [expr {2 * $j}]] -location [list $counter_x0 $lower] -orientation MX -exact
    place_macro -macro_name [dict get $counters [expr {2 * $j + 1}]] -location [list $counter_x0 $upper] -orientation R0 -exact
    puts [format "Macros: band %d at %.2f, channel %.2f to %.2f" $j [lindex $band_y0 $j] \
        [lindex $channel_y0 $j] [lindex $channel_y1 $j]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Keep logic out of the halos round the routing SRAMs, and under band 0's when it stands at the foot
for {set j 0} {$j < $bands} {incr j} {
    set lower [lindex $route_y $j]
    set y0 [expr {$j == 0 && $route_place eq "foot" ? $core_y0 : $lower - $halo}]
    keep_out [expr {$route_x0 - $halo}] $y0 [expr {$route_x1 + $halo}] [expr {$lower + $route_height + $halo}]
}

# Keep logic out of the landing column but for the channels
# The strips between SRAM backs carry only wires, so cells there would be cut off from their pins.
set x0 [expr {$counter_x0 - $halo}]
set y0 $core_y0
for {set j 0} {$j < $bands} {incr j} {
    keep_out $x0 $y0 $core_x1 [expr {[lindex $channel_y0 $j] + $halo}]
    set y0 [expr {[lindex $channel_y1 $j] - $halo}]
}
keep_out $x0 $y0 $core_x1 $core_y1

# Hold each lookup's walk logic at its SRAM's address and data pins
# The next pointer runs from A_DOUT back to A_ADDR in the same cycle, after 6.5 ns of access time.
for {set j 0} {$j < $bands} {incr j} {
    set sram [$block findInst [dict get $routes $j]]
    set left 1e12
    set right -1e12
    foreach iterm [$sram getITerms] {
        if {![regexp {^A_(ADDR|DOUT|MEN|REN|WEN)} [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set left [expr {min($left, [$box xMin])}]
        set right [expr {max($right, [$box xMax])}]
    }
    set top [expr {[[$sram getBBox] yMax] + round($halo * $dbu)}]
    set margin [expr {round(40 * $dbu)}]
    set region [odb::dbRegion_create $block "lookup_$j"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {$left - $margin}] $top [expr {$right + $margin}] [expr {$top + 2 * $margin}]
    set group [odb::dbGroup_create $region "lookup_$j"]
    set members 0
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} continue
        if {[regexp {^g_bank\\?\[(\d+)\\?\]\.u_lookup\.} [$inst getName] -> bank] && $bank == $j} {
            $group addInst $inst
            incr members
        }
    }
    puts [format "Macros: lookup %d held to %.1f um of the pin edge with %d cells" $j \
        [expr {double($right - $left + 2 * $margin) / $dbu}] $members]
}

# Keep the placer's cells out of the narrow ways that the wires between columns must take
# Beside each row of routing SRAMs, which block Metal1 to Metal4, the west strip is the only way north
# for the bank traffic west of the centre column, and every landing channel is entered at its mouth.
# Cells of their own took the tracks that the passing wires need. The blockages are soft, so that
# repairs may still use them.
for {set j 0} {$j < $bands} {incr j} {
    set lower [lindex $route_y $j]
    set strip [keep_out $core_x0 [expr {max($core_y0, $lower - $halo)}] [expr {$route_x0 - $halo}] \
        [expr {$lower + $route_height + $halo}]]
    $strip setSoft
    set mouth [keep_out [expr {$counter_x0 - $halo - 40}] [lindex $channel_y0 $j] [expr {$counter_x0 + 40}] \
        [lindex $channel_y1 $j]]
    $mouth setSoft
}
