# Band and column grid of the core

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# SRAM outlines
set route_width 784.48
set route_height 191.34
set counter_width 685.49
set counter_height 219.77

# Split the width between west strip and centre column
# The west strip is kept at 130 um unless the centre column would fall under 245 um,
# which leaves room for the landing column's snap to the site grid above the 240 um floor.
set spare [expr {$core_x1 - $core_x0 - $route_width - $counter_width}]
set west_width [expr {min(150.0, max(110.0, min(130.0, $spare - 245.0)))}]
set west_width [expr {0.48 * floor($west_width / 0.48)}]
set centre_width [expr {$spare - $west_width}]
if {$centre_width < 240.0} {
    utl::error FLW 910 [format "Core %.1f um wide leaves %.1f um for the centre column" \
        [expr {$core_x1 - $core_x0}] $centre_width]
}
set route_x0 [expr {$core_x0 + $west_width}]
set route_x1 [expr {$route_x0 + $route_width}]
set counter_x0 [expr {0.48 * floor(($core_x1 - $counter_width) / 0.48)}]
set counter_x1 [expr {$counter_x0 + $counter_width}]

# Split each band into the two counter SRAMs, their channel and a gap between backs
set bands 4
set band_height [expr {($core_y1 - $core_y0) / $bands}]
# Aim inside 150 to 290 um by one row, since the SRAMs are snapped to rows.
# BAND_BACK_GAP sets the gap between SRAM backs that the channel leaves: 60 um unless a flow variant
# sets it.
set back_target [expr {[info exists ::env(BAND_BACK_GAP)] ? $::env(BAND_BACK_GAP) : 60.0}]
set channel [expr {min(286.0, max(154.0, $band_height - 2 * $counter_height - $back_target))}]
set back_gap [expr {$band_height - 2 * $counter_height - $channel}]
if {$back_gap < 40.0} {
    utl::error FLW 911 [format "Band %.1f um tall leaves %.1f um between SRAM backs" $band_height $back_gap]
}

# Snap a height to the rows
proc row_y {y} {
    upvar core_y0 origin
    expr {$origin + 3.78 * round(($y - $origin) / 3.78)}
}

# Height of each routing SRAM: at the band's foot beside counter SRAM 2j unless BAND_ROUTE_PLACE is
# channel, which centres it on the band's channel, so that the two SRAM columns block the same height
# only where the routing SRAM is taller than the channel.
set route_place [expr {[info exists ::env(BAND_ROUTE_PLACE)] ? $::env(BAND_ROUTE_PLACE) : "foot"}]
if {$route_place ni {foot channel}} {
    utl::error FLW 912 "BAND_ROUTE_PLACE is $route_place, not foot or channel"
}

# Place each band, band 0 at the south
set band_y0 {}
set route_y {}
set lower_y {}
set upper_y {}
set channel_y0 {}
set channel_y1 {}
for {set j 0} {$j < $bands} {incr j} {
    set y0 [expr {$core_y0 + $j * $band_height}]
    set lower [row_y [expr {$y0 + $back_gap / 2}]]
    set upper [row_y [expr {$y0 + $band_height - $back_gap / 2 - $counter_height}]]
    lappend band_y0 $y0
    lappend lower_y $lower
    lappend upper_y $upper
    lappend channel_y0 [expr {$lower + $counter_height}]
    lappend channel_y1 $upper
    if {$route_place eq "foot"} {
        lappend route_y $lower
    } else {
        lappend route_y [row_y [expr {($lower + $counter_height + $upper - $route_height) / 2}]]
    }
}
puts [format "Bands: west strip %.2f, routing column %.2f, centre column %.2f, landing column %.2f um" \
    $west_width $route_width $centre_width $counter_width]
puts [format "Bands: band %.2f um, channel %.2f um, gap between backs %.2f um" \
    $band_height [expr {[lindex $channel_y1 0] - [lindex $channel_y0 0]}] $back_gap]
