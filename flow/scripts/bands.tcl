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

# Global-route gcell grid that the SRAM edges are aligned to, if BAND_GCELL_GRID sets its pitch
# An SRAM edge that cuts a gcell a few um in leaves that gcell part of its tracks but all the wires to
# the pins or round the corner there. Each pin edge, and the routing SRAMs' east edge beside the
# centre column, is put 0.7 to 1.3 um past a gcell line instead, so the gcell that holds the pins or
# the corner keeps most of its tracks. Heights then follow the 0.42 um track pitch, not the rows.
set gcell [expr {[info exists ::env(BAND_GCELL_GRID)] ? $::env(BAND_GCELL_GRID) : 0}]
set gcell_inset 0.9
proc gcell_residue {v} {
    upvar gcell pitch
    set r [expr {fmod($v, $pitch)}]
    expr {$r > $pitch / 2 ? $r - $pitch : $r}
}
# BAND_GCELL_WEST set to keep leaves the west strip its width and the east edge where it falls.
set west_align [expr {[info exists ::env(BAND_GCELL_WEST)] ? $::env(BAND_GCELL_WEST) : "align"}]
if {$west_align ni {align keep}} {
    utl::error FLW 915 "BAND_GCELL_WEST is $west_align, not align or keep"
}
if {$gcell > 0 && $west_align eq "align"} {
    # Widest west strip up to the current one whose routing SRAM's east edge lands inside the gcell
    # just past a line, on the 0.48 um site grid
    set aligned 0
    for {set w $west_width} {$w >= 110.0} {set w [expr {$w - 0.48}]} {
        set r [gcell_residue [expr {$core_x0 + $w + $route_width}]]
        if {$r >= 0.5 && $r <= 1.3} {
            set west_width $w
            set aligned 1
            break
        }
    }
    if {!$aligned} {
        utl::error FLW 913 "No west strip from 110 um puts the routing SRAMs' east edge on the gcell grid"
    }
}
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

# Height near y, on the 0.42 um track grid, that puts the edge at y + edge (the pin edge) gcell_inset
# past a gcell line, towards the SRAM's inside: sign 1 for an edge with the SRAM below it, -1 above.
# Of the two nearest such heights, the nearer one that leaves at least floor (in um) to the band's
# edge at side (the SRAM's back): lower for a back below, upper for a back above.
proc gcell_y {y edge sign floor side} {
    upvar gcell pitch gcell_inset inset core_y0 origin
    set line [expr {$pitch * floor(($y + $edge - $sign * $inset) / $pitch)}]
    set best ""
    foreach l [list $line [expr {$line + $pitch}]] {
        set c [expr {$l + $sign * $inset - $edge}]
        set c [expr {$origin + 0.42 * round(($c - $origin) / 0.42)}]
        if {($side eq "lower" && $c < $floor) || ($side eq "upper" && $c > $floor)} continue
        if {$best eq "" || abs($c - $y) < abs($best - $y)} {
            set best $c
        }
    }
    if {$best eq ""} {
        utl::error FLW 914 [format "No height near %.2f puts the SRAM's pin edge on the gcell grid" $y]
    }
    return $best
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
    if {$gcell > 0} {
        # Pin edges: the top of the routing SRAM and the lower counter SRAM, which share a height,
        # aimed between them, and the bottom of the upper counter SRAM. Each back keeps at least
        # 20.25 um to the band's edge, so that two backs stay 40.5 um apart.
        set y1 [expr {$y0 + $band_height}]
        set lower [gcell_y [expr {$y0 + $back_gap / 2}] [expr {($route_height + $counter_height) / 2}] 1 \
            [expr {$y0 + 20.25}] lower]
        set upper [gcell_y [expr {$y1 - $back_gap / 2 - $counter_height}] 0 -1 \
            [expr {$y1 - 20.25 - $counter_height}] upper]
    } else {
        set lower [row_y [expr {$y0 + $back_gap / 2}]]
        set upper [row_y [expr {$y0 + $band_height - $back_gap / 2 - $counter_height}]]
    }
    lappend band_y0 $y0
    lappend lower_y $lower
    lappend upper_y $upper
    lappend channel_y0 [expr {$lower + $counter_height}]
    lappend channel_y1 $upper
    if {$route_place eq "foot"} {
        lappend route_y $lower
    } elseif {$gcell > 0} {
        # Centred on the channel, with its pin edge on the gcell grid as the counter SRAMs' are
        lappend route_y [gcell_y [expr {($lower + $counter_height + $upper - $route_height) / 2}] $route_height 1 \
            [expr {$y0 + 20.25}] lower]
    } else {
        lappend route_y [row_y [expr {($lower + $counter_height + $upper - $route_height) / 2}]]
    }
}
puts [format "Bands: west strip %.2f, routing column %.2f, centre column %.2f, landing column %.2f um" \
    $west_width $route_width $centre_width $counter_width]
puts [format "Bands: band %.2f um, channel %.2f um, gap between backs %.2f um" \
    $band_height [expr {[lindex $channel_y1 0] - [lindex $channel_y0 0]}] $back_gap]
if {$gcell > 0} {
    for {set j 0} {$j < $bands} {incr j} {
        set lower [lindex $lower_y $j]
        puts [format "Bands: band %d pin edges %.2f past the gcell line at the routing SRAM, %.2f at counter SRAM %d, %.2f at counter SRAM %d; channel %.2f um" \
            $j [gcell_residue [expr {[lindex $route_y $j] + $route_height}]] [gcell_residue [expr {$lower + $counter_height}]] \
            [expr {2 * $j}] [expr {-[gcell_residue [lindex $upper_y $j]]}] [expr {2 * $j + 1}] \
            [expr {[lindex $channel_y1 $j] - [lindex $channel_y0 $j]}]]
    }
    puts [format "Bands: routing SRAMs' east edge %.2f past the gcell line" [gcell_residue $route_x1]]
}
