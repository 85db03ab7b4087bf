# Spare-cell islands

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set fanout_limit 8
set row_sites $::env(SPARE_ROW_SITES)

# Island mix: master and count, beside the flops and the island's clock gate
set island_mix {
    sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_nand3_1 1 sg13g2_nor3_1 1
    sg13g2_and2_1 1 sg13g2_and3_1 1 sg13g2_or2_1 1 sg13g2_nor4_1 1 sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1 sg13g2_a21o_1 2 sg13g2_a22oi_1 1 sg13g2_nor2b_1 1 sg13g2_mux2_1 1
    sg13g2_xor2_1 1 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1 sg13g2_antennanp 2
}
set flop_master sg13g2_sdfrbpq_1
set gate_master sg13g2_slgcp_1

proc plain {name} {
    string map {\\ ""} $name
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Pins that a spare ties low: D of a flop, none of the gate, every input of the rest
proc tied_pins {master} {
    switch [$master getName] {
        sg13g2_sdfrbpq_1 { return D }
        sg13g2_slgcp_1 { return {} }
    }
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# Middle of a pin across its master, in database units
proc pin_x {master pin} {
    set x0 1e12
    set x1 -1e12
    foreach mpin [[$master findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            set x0 [expr {min($x0, [$box xMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
        }
    }
    expr {round(($x0 + $x1) / 2)}
}

# Nets that the spares hang on: the clock pin's net, the scan enable and the synchronized reset
set clock_net [[$block findBTerm clk] getNet]
set scan_net ""
set reset_net ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$scan_net eq "" && [[$inst getMaster] getName] eq $flop_master} {
        set scan_net [[$inst findITerm SCE] getNet]
    }
    if {[string match {u_reset_sync.*} $name] && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
        set reset_net [[$inst findITerm X] getNet]
    }
}
if {$scan_net eq "" || $scan_net eq "NULL" || $reset_net eq "" || $reset_net eq "NULL"} {
    utl::error FLW 970 "No scan-enable or reset net to hang the spare flops on"
}
puts "Spares: clock [$clock_net getName], scan enable [$scan_net getName], reset [$reset_net getName]"

# Lay out one island: groups of cells around a tie, each tie beside at most 8 inputs
# A group holds a flop with small cells in front of it, or small cells alone. The island's clock
# gate follows its first flop, whose Q holds the gate's enable low, so that wire is short too. The
# tie sits where its way to the inputs is shortest, so that the tie nets stay short and low.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
proc sites {master} {
    global site_width
    expr {[$master getWidth] / $site_width}
}
proc layout_island {flops} {
    global db island_mix flop_master gate_master fanout_limit row_sites site_width
    set tie [$db findMaster sg13g2_tielo]
    set pool {}
    foreach {name count} $island_mix {
        for {set k 0} {$k < $count} {incr k} {
            lappend pool [list [$db findMaster $name] $k]
        }
    }
    # Widest first, which the packing below keeps among cells of as many inputs
    set pool [lsort -command {apply {{a b} {expr {[sites [lindex $b 0]] - [sites [lindex $a 0]]}}}} $pool]
    set anchors {}
    for {set k 0} {$k < $flops} {incr k} {
        set anchor [list [list [$db findMaster $flop_master] $k]]
        if {$k == 0} {
            lappend anchor [list [$db findMaster $gate_master] 0]
        }
        lappend anchors $anchor
    }

    # Pack the cells into the fewest groups, most inputs first: each group takes at most 8 tied
    # inputs and fits a row with its tie. A flop's group keeps the flop last, so the cells stand in
    # front of it.
    set groups {}
    foreach anchor $anchors {
        set width [sites $tie]
        foreach cell $anchor {
            incr width [sites [lindex $cell 0]]
        }
        lappend groups [list 1 $width {} $anchor]
    }
    set pool [lsort -decreasing -integer -index 2 [lmap cell $pool {
        list {*}$cell [llength [tied_pins [lindex $cell 0]]]
    }]]
    foreach cell $pool {
        lassign $cell master k n
        set width [sites $master]
        set index 0
        foreach group $groups {
            lassign $group inputs used
            if {$inputs + $n <= $fanout_limit && $used + $width <= $row_sites} break
            incr index
        }
        if {$index == [llength $groups]} {
            lappend groups [list 0 [sites $tie] {} {}]
        }
        lassign [lindex $groups $index] inputs used front anchor
        lset groups $index [list [expr {$inputs + $n}] [expr {$used + $width}] [linsert $front 0 [list $master $k]] $anchor]
    }
    set groups [lmap group $groups {concat [lindex $group 2] [lindex $group 3]}]

    # Put each group's tie where the sum of its distances to the tied pins is least
    set placed_groups {}
    foreach group $groups {
        set best ""
        for {set at 0} {$at <= [llength $group]} {incr at} {
            set x 0
            set tie_x 0
            set pins {}
            foreach cell [linsert $group $at [list $tie tie]] {
                set master [lindex $cell 0]
                if {[lindex $cell 1] eq "tie"} {
                    set tie_x [expr {$x + [pin_x $master L_LO]}]
                } else {
                    foreach pin [tied_pins $master] {
                        lappend pins [expr {$x + [pin_x $master $pin]}]
                    }
                }
                incr x [$master getWidth]
            }
            set cost 0
            foreach p $pins {
                incr cost [expr {abs($p - $tie_x)}]
            }
            if {$best eq "" || $cost < $best} {
                set best $cost
                set best_at $at
            }
        }
        lappend placed_groups [linsert $group $best_at [list $tie tie]]
    }

    # Pack the groups into rows, widest first, and end with the tiehi
    set placed_groups [lsort -command {apply {{a b} {
        set wa 0; set wb 0
        foreach c $a { incr wa [sites [lindex $c 0]] }
        foreach c $b { incr wb [sites [lindex $c 0]] }
        expr {$wb - $wa}
    }}} $placed_groups]
    lappend placed_groups [list [list [$db findMaster sg13g2_tiehi] high]]
    set rows {}
    set number 0
    foreach group $placed_groups {
        set width 0
        foreach cell $group {
            incr width [sites [lindex $cell 0]]
        }
        set row 0
        while {$row < [llength $rows] && [lindex $rows $row 0] + $width > $row_sites} {
            incr row
        }
        if {$row == [llength $rows]} {
            lappend rows [list 0 {}]
        }
        lassign [lindex $rows $row] used cells
        foreach cell $group {
            lappend cells [list {*}$cell $number $used]
            incr used [sites [lindex $cell 0]]
        }
        lset rows $row [list $used $cells]
        incr number
    }
    return $rows
}

# Keep islands off the SRAMs and their halos, off every blockage and off each other
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set occupied {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend occupied [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc is_free {x0 y0 x1 y1} {
    global occupied core
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        return 0
    }
    foreach box $occupied {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 0
        }
    }
    return 1
}

# Nearest free place on the rows for an island centred on a point, within a reach
# The rows are cut round the SRAMs, so each height is taken once, with its orientation.
set row_of [dict create]
foreach row [$block getRows] {
    dict set row_of [lindex [$row getOrigin] 1] [$row getOrient]
}
set rows_by_y [lsort -integer -index 0 [lmap y [dict keys $row_of] {list $y [dict get $row_of $y]}]]
set row_x0 [$core xMin]
proc find_place {x y rows width reach} {
    global rows_by_y row_x0 site_width row_height
    set wide [expr {$width * $site_width}]
    set tall [expr {$rows * $row_height}]
    set first_row [expr {round(($y - $tall / 2 - [lindex $rows_by_y 0 0]) / double($row_height))}]
    set first_site [expr {round(($x - $wide / 2 - $row_x0) / double($site_width))}]
    set best ""
    set span_rows [expr {$reach / $row_height + 1}]
    set span_sites [expr {$reach / $site_width + 1}]
    for {set dr [expr {-$span_rows}]} {$dr <= $span_rows} {incr dr} {
        set r [expr {$first_row + $dr}]
        if {$r < 0 || $r + $rows > [llength $rows_by_y]} continue
        set y0 [lindex $rows_by_y $r 0]
        # Step four sites at a time, which is close enough for a point on a 240 um grid
        for {set ds [expr {-$span_sites}]} {$ds <= $span_sites} {incr ds 4} {
            set x0 [expr {$row_x0 + ($first_site + $ds) * $site_width}]
            set d [expr {abs($x0 + $wide / 2 - $x) + abs($y0 + $tall / 2 - $y)}]
            if {$d > $reach || ($best ne "" && $d >= [lindex $best 0])} continue
            if {[is_free $x0 $y0 [expr {$x0 + $wide}] [expr {$y0 + $tall}]]} {
                set best [list $d $r $x0]
            }
        }
    }
    return $best
}

# Island points: a grid over the core, then the hot points
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set gap [expr {round($::env(SPARE_SRAM_GAP) * $dbu)}]
proc near_sram {x y} {
    global block gap
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x > [$box xMin] - $gap && $x < [$box xMax] + $gap && $y > [$box yMin] - $gap && $y < [$box yMax] + $gap} {
            return 1
        }
    }
    return 0
}
set points {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        if {![near_sram $x $y]} {
            lappend points [list grid $x $y 1]
        }
    }
}
set grid_points [llength $points]

set placed_cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        lappend placed_cells [list [plain [$inst getName]] $inst]
    }
}
foreach spec [split $::env(SPARE_HOT_ISLANDS)] {
    if {$spec eq ""} continue
    if {[string match port:* $spec]} {
        set bterm [$block findBTerm [string range $spec 5 end]]
        if {$bterm eq "NULL"} {
            utl::error FLW 971 "No port for the hot island $spec"
        }
        # Sit half a pitch inside the core from the port, clear of the port buffers along the edge
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $pitch / 2), [$core xMax] - $pitch / 2)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $pitch / 2), [$core yMax] - $pitch / 2)}]
        lappend points [list $spec $x $y 2]
        continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach prefix [split $spec ,] {
        foreach item $placed_cells {
            if {[string equal -length [string length $prefix] $prefix [lindex $item 0]]} {
                lassign [centre [lindex $item 1]] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    if {$count == 0} {
        utl::error FLW 972 "No cells for the hot island $spec"
    }
    lappend points [list $spec [expr {$sum_x / $count}] [expr {$sum_y / $count}] 2]
}

# Create each island's cells at a free place near its point, fixed on the rows
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set hot_reach [expr {round($::env(SPARE_HOT_REACH) * $dbu)}]
set number 0
set dropped 0
set spare_count 0
set spare_area 0
set tie_nets {}
set spare_flops {}
foreach point $points {
    lassign $point kind x y flops
    set rows [layout_island $flops]
    set place [find_place $x $y [llength $rows] $row_sites [expr {$kind eq "grid" ? $reach : $hot_reach}]]
    if {$place eq ""} {
        if {$kind eq "grid"} {
            puts [format "Spares: no room within %.0f um of the grid point %.1f %.1f um, left out" \
                [expr {double($reach) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            incr dropped
            continue
        }
        utl::error FLW 973 "No room for the hot island $kind"
    }
    lassign $place distance first_row x0
    set tag [format "spare_i%02d" $number]
    set y0 [lindex $rows_by_y $first_row 0]
    lappend occupied [list [expr {$x0 - 2 * $site_width}] $y0 \
        [expr {$x0 + ($row_sites + 2) * $site_width}] [expr {$y0 + [llength $rows] * $row_height}]]

    # Place the cells row by row, in each row's own orientation
    set members [dict create]
    set tie_of [dict create]
    set flop_insts {}
    set untouched {}
    set gate ""
    set index 0
    foreach row $rows {
        lassign [lindex $rows_by_y [expr {$first_row + $index}]] row_y row_orient
        foreach cell [lindex $row 1] {
            lassign $cell master k group at
            set name [string range [$master getName] 7 end]
            if {$k eq "tie"} {
                set k [dict size $tie_of]
            } elseif {$k eq "high"} {
                set k 0
            }
            set inst [odb::dbInst_create $block $master [format "%s_%s_%s" $tag $name $k]]
            $inst setOrient $row_orient
            $inst setLocation [expr {$x0 + $at * $site_width}] $row_y
            $inst setPlacementStatus FIRM
            incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
            incr spare_count
            switch [$master getName] {
                sg13g2_tielo { dict set tie_of $group [list $inst $k] }
                sg13g2_tiehi { }
                default { dict lappend members $group $inst }
            }
            switch [$master getName] {
                sg13g2_sdfrbpq_1 { lappend flop_insts $inst }
                sg13g2_slgcp_1 { set gate $inst }
            }
            if {[$master getName] ni [list $flop_master $gate_master]} {
                lappend untouched $inst
            }
        }
        incr index
    }

    # Tie each group's inputs to the tie that sits among them
    dict for {group tie} $tie_of {
        lassign $tie tie k
        set net [odb::dbNet_create $block [format "%s_low_%d" $tag $k]]
        [$tie findITerm L_LO] connect $net
        set loads 0
        foreach inst [dict get $members $group] {
            foreach pin [tied_pins [$inst getMaster]] {
                [$inst findITerm $pin] connect $net
                incr loads
            }
        }
        if {$loads > $fanout_limit} {
            utl::error FLW 974 "[$net getName] ties $loads inputs"
        }
        $net setDoNotTouch 1
        lappend tie_nets $net
    }

    # Clock the island's flops through its gate, whose enable the first flop holds low
    # A tie on the enable would stop the clock in the timing analysis, which takes a tie for a
    # constant. The first flop's D is tied low and its reset is on the reset tree, so its Q is low
    # after every reset, and the gate opens only in scan shift, through SCE. A fix re-ties the enable
    # to the island's tiehi by metal.
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm SCE] connect $scan_net
    set gated [odb::dbNet_create $block ${tag}_gclk]
    $gated setSigType CLOCK
    [$gate findITerm GCLK] connect $gated
    set hold [odb::dbNet_create $block ${tag}_hold]
    [[lindex $flop_insts 0] findITerm Q] connect $hold
    [$gate findITerm GATE] connect $hold
    foreach flop $flop_insts {
        [$flop findITerm CLK] connect $gated
        [$flop findITerm SCE] connect $scan_net
        [$flop findITerm RESET_B] connect $reset_net
        lappend spare_flops $flop
    }

    # Keep the repairs off every spare but the flops and the gate, which the clock tree must be free to reach
    foreach inst $untouched {
        $inst setDoNotTouch 1
    }
    puts [format "Spares: island %s (%s) at %.1f %.1f um, %.1f um from its point, %d rows" $tag $kind \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($distance) / $dbu}] [llength $rows]]
    incr number
}
global_connect

# Every spare input must be connected, but the flops' scan inputs, which the stitching takes
foreach inst [$block getInsts] {
    if {![string match spare_i* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ne "SCD"} {
            utl::error FLW 975 "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match spare_i* [$inst getName]]} {
        incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
    }
}
puts [format "Spares: %d islands (%d on the grid, %d left out), %d cells, %d flops, %d tie nets" \
    $number [expr {$grid_points - $dropped}] $dropped $spare_count [llength $spare_flops] [llength $tie_nets]]
puts [format "Spares: %.0f um2, %.2f%% of the other cells' %.0f um2" [expr {double($spare_area) / $dbu / $dbu}] \
    [expr {100.0 * $spare_area / $cell_area}] [expr {double($cell_area) / $dbu / $dbu}]]
