# Fourth stepping ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_DIR)/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

# Island mix: master and count; the flops follow by island kind
set island_mix {
    sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_nand3_1 1 sg13g2_nor3_1 1
    sg13g2_and2_1 1 sg13g2_and3_1 1 sg13g2_or2_1 1 sg13g2_nor4_1 1 sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1 sg13g2_a21o_1 2 sg13g2_a22oi_1 1 sg13g2_nor2b_1 1 sg13g2_mux2_1 1
    sg13g2_xor2_1 1 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1 sg13g2_antennanp 2
}
set flop_master sg13g2_sdfrbpq_1

# Names without the netlist reader's escapes
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc pin_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Note each start cell's master and place
set start_cells [dict create]
set fill_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} {
        lappend fill_cells [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
        continue
    }
    dict set start_cells [$inst getName] [list $master {*}[$inst getLocation]]
}
puts [format "ECO: start has %d cells and %d fill cells" [dict size $start_cells] [llength $fill_cells]]

# Freeze the clock tree, its gates and the SRAMs
source [file join $::env(PROJECT_DIR) scripts tree_nets.tcl]
set clock_nets [tree_nets [get_nets clk]]
foreach name [dict keys $clock_nets] {
    set net [get_nets $name]
    set_dont_touch $net
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set_dont_touch [get_cells -of_objects $driver]
    }
}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_dont_touch [get_cells [$inst getName]]
        lappend srams $inst
    }
}

# Free-running clock leaves, reset leaves and scan-enable nets that spare flops may hang on. The
# scan-enable tree is built of inverter pairs, so a net counts only at even depth.
proc leaf_nets {root pin {inner 0}} {
    set parity [dict create [$root getName] 0]
    set front [list $root]
    set leaves {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            set level [dict get $parity [$net getName]]
            set leaf 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq $pin} {
                    set leaf 1
                    continue
                }
                if {[string match sg13g2_buf_* $master]} {
                    set flip 0
                } elseif {[string match sg13g2_inv_* $master]} {
                    set flip 1
                } else {
                    continue
                }
                foreach out [$inst getITerms] {
                    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                    set out_net [$out getNet]
                    if {[dict exists $parity [$out_net getName]]} continue
                    dict set parity [$out_net getName] [expr {$level ^ $flip}]
                    lappend next $out_net
                }
            }
            if {($leaf || $inner) && $level == 0 && $net ne $root} {
                lappend leaves $net
            }
        }
        set front $next
    }
    return $leaves
}

# The reset tree's root is the first net above a reset flop's pin that no buffer drives
set reset_net [[[$block findInst {u_config.errors\[0\]$_DFF_PN0_}] findITerm RESET_B] getNet]
while {[set driver [net_driver $reset_net]] ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set reset_net [[$driver findITerm A] getNet]
}
set tree_nets_of [dict create]
dict set tree_nets_of clock [leaf_nets [$block findNet clk] CLK]
dict set tree_nets_of reset [leaf_nets $reset_net RESET_B]
dict set tree_nets_of scan_en [leaf_nets [$block findNet scan_en] SCE]
set tree_all_of [dict create clock [leaf_nets [$block findNet clk] CLK 1]]
foreach kind {clock reset scan_en} {
    puts [format "ECO: %d %s nets to hang spare flops on" [llength [dict get $tree_nets_of $kind]] $kind]
}

# Take the fill out, so that the spares find room
remove_fillers
global_route -start_incremental

# Island points: a grid over the standard-cell area, then the hot points
set core [$block getCoreArea]
set pitch [expr {round($::env(ECO_SPARE_PITCH) * $dbu)}]
set gap [expr {round($::env(ECO_SPARE_SRAM_GAP) * $dbu)}]
proc near_sram {x y} {
    global srams gap
    foreach sram $srams {
        set box [$sram getBBox]
        if {$x > [$box xMin] - $gap && $x < [$box xMax] + $gap && $y > [$box yMin] - $gap && $y < [$box yMax] + $gap} {
            return 1
        }
    }
    return 0
}
set islands {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        if {![near_sram $x $y]} {
            lappend islands [list grid $x $y 1]
        }
    }
}
set grid_islands [llength $islands]

set plain_places {}
foreach name [dict keys $start_cells] {
    lappend plain_places [list [plain $name] [$block findInst $name]]
}
foreach spec [split $::env(ECO_HOT_ISLANDS)] {
    if {$spec eq ""} continue
    if {[string match port:* $spec]} {
        set bterm [$block findBTerm [string range $spec 5 end]]
        if {$bterm eq "NULL"} {
            utl::error FLW 960 "No port for the hot island $spec"
        }
        # Sit half a pitch inside the core from the port, clear of the port buffers along the edge
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $pitch / 2), [$core xMax] - $pitch / 2)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $pitch / 2), [$core yMax] - $pitch / 2)}]
        lappend islands [list $spec $x $y 2]
        continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach prefix [split $spec ,] {
        foreach item $plain_places {
            if {[string equal -length [string length $prefix] $prefix [lindex $item 0]]} {
                lassign [centre [lindex $item 1]] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    if {$count == 0} {
        utl::error FLW 961 "No cells for the hot island $spec"
    }
    lappend islands [list $spec [expr {$sum_x / $count}] [expr {$sum_y / $count}] 2]
}
puts [format "ECO: %d islands, %d on the grid and %d hot" [llength $islands] $grid_islands \
    [expr {[llength $islands] - $grid_islands}]]

# Create each island's cells around its point, in a block of rows
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares {}
set spare_flops {}
set island_cells [dict create]
set number 0
foreach island $islands {
    lassign $island kind x y flops
    set tag [format "spare_i%02d" $number]
    set masters {}
    foreach {master count} $island_mix {
        for {set k 0} {$k < $count} {incr k} {
            lappend masters $master $k
        }
    }
    for {set k 0} {$k < $flops} {incr k} {
        lappend masters $flop_master $k
    }
    set column 0
    set row 0
    foreach {master_name k} $masters {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master [format "%s_%s_%d" $tag [string range $master_name 7 end] $k]]
        $inst setLocation [expr {$x + $column}] [expr {$y + $row * $row_height}]
        $inst setPlacementStatus PLACED
        incr column [expr {[$master getWidth] + 2 * $site_width}]
        if {$column > 40 * $site_width} {
            set column 0
            incr row
        }
        lappend spares $inst
        dict lappend island_cells $number $inst
        if {$master_name eq $flop_master} {
            lappend spare_flops $inst
        }
    }
    puts [format "ECO: island %s (%s) at %.1f %.1f um with %d cells" $tag $kind \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength [dict get $island_cells $number]]]
    incr number
}

# Legalize with every start cell locked, so that only new cells move. No padding: a start cell that
# the flow placed closer than a padding to its neighbour would else be moved in spite of its lock.
set_placement_padding -global -left 0 -right 0
set spares_routed 0
proc legalize {} {
    global block start_cells spares_routed
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {$spares_routed && [string match spare_i* $name]} {
            # Routed spares and ties stay where they are
        } elseif {![dict exists $start_cells $name]} {
            continue
        } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
            continue
        }
        # Put back a start cell that the repair moved, so that new cells make way for it
        if {[dict exists $start_cells $name]} {
            set place [lrange [dict get $start_cells $name] 1 2]
            if {[$inst getLocation] ne $place} {
                puts "ECO: $name put back from [$inst getLocation] to $place"
                $inst setLocation {*}$place
            }
        }
        lappend locked $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach {inst status} $locked {
        $inst setPlacementStatus $status
    }
    check_placement
}
legalize

# Tie every spare input low, at most 8 inputs on each tie cell of the island
set touched [dict create]
set tie_cells 0
dict for {number cells} $island_cells {
    set tag [format "spare_i%02d" $number]
    set inputs {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] getName] eq $flop_master && $pin ne "D"} continue
            lappend inputs $iterm
        }
    }
    set place [centre [lindex $cells 0]]
    set k 0
    for {set first 0} {$first < [llength $inputs]} {incr first $fanout_limit} {
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] [format "%s_tielo_%d" $tag $k]]
        set net [odb::dbNet_create $block [format "%s_low_%d" $tag $k]]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $fanout_limit - 1}]] {
            $iterm connect $net
        }
        lassign [centre [[lindex $inputs $first] getInst]] tie_x tie_y
        $tie setLocation $tie_x $tie_y
        $tie setPlacementStatus PLACED
        dict set touched [$net getName] $net
        lappend spares $tie
        incr tie_cells
        incr k
    }
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] [format "%s_tiehi_0" $tag]]
    $tie setLocation {*}$place
    $tie setPlacementStatus PLACED
    lappend spares $tie
    incr tie_cells
}
puts "ECO: $tie_cells tie cells"

legalize
set tie_nets [dict values $touched]
set spares_routed 1

# Nearest net of a list with room under the fanout limit, by its nearest pin
proc nearest_tree_net {nets place} {
    global fanout_limit best_distance
    set best ""
    foreach net $nets {
        if {[pin_loads $net] >= $fanout_limit} continue
        foreach iterm [$net getITerms] {
            set d [distance [centre [$iterm getInst]] $place]
            if {$best eq "" || $d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
    }
    return $best
}

# Connect a pin to a tree net, whose repair guard is lifted only for the connection
proc tree_connect {iterm net} {
    global touched
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    dict set touched [$net getName] $net
}

# Twin of the nearest leaf buffer whose parent net has room, placed beside that buffer so that the
# parent net keeps its length and its other leaves their arrival. The twin's own net runs to the
# place, at most the twin reach away.
proc twin_leaf {kind place} {
    global block tree_nets_of fanout_limit twin_count touched twin_reach
    set leaves {}
    foreach net [dict get $tree_nets_of $kind] {
        set nearest ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set d [distance [centre [$iterm getInst]] $place]
            if {$nearest eq "" || $d < $nearest} {
                set nearest $d
            }
        }
        if {$nearest ne ""} {
            lappend leaves [list $nearest $net]
        }
    }
    foreach item [lsort -integer -index 0 $leaves] {
        set driver [net_driver [lindex $item 1]]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
        if {[distance [centre $driver] $place] > $twin_reach} continue
        set parent [[$driver findITerm A] getNet]
        if {[pin_loads $parent] >= $fanout_limit} continue
        set buffer [odb::dbInst_create $block [$driver getMaster] [format "spare_%sbuf_%d" $kind $twin_count]]
        set leaf [odb::dbNet_create $block [format "spare_%snet_%d" $kind $twin_count]]
        incr twin_count
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        tree_connect [$buffer findITerm A] $parent
        [$buffer findITerm X] connect $leaf
        dict set touched [$leaf getName] $leaf
        if {$kind eq "clock"} {
            $leaf setSigType CLOCK
        }
        dict set tree_nets_of $kind [linsert [dict get $tree_nets_of $kind] 0 $leaf]
        puts [format "ECO: new %s leaf buffer %s (%s) on %s, twin of %s" $kind [$buffer getName] \
            [[$buffer getMaster] getName] [$parent getName] [$driver getName]]
        return $leaf
    }
    return ""
}

# A buffer on the tree net with room whose nearest pin lies nearest the place, beside that pin
proc tap_tree {kind place} {
    global block tree_all_of fanout_limit twin_count touched twin_reach
    set best ""
    foreach net [dict get $tree_all_of $kind] {
        if {[pin_loads $net] >= $fanout_limit} continue
        foreach iterm [$net getITerms] {
            set d [distance [centre [$iterm getInst]] $place]
            if {$best eq "" || $d < $best_distance} {
                set best $net
                set best_distance $d
                set best_inst [$iterm getInst]
            }
        }
    }
    if {$best eq "" || $best_distance > $twin_reach} {
        utl::error FLW 962 "No $kind tree net with room within [expr {$twin_reach / [$block getDbUnitsPerMicron]}] um"
    }
    set master [[net_driver $best] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        set master [[ord::get_db] findMaster sg13g2_buf_8]
    }
    set buffer [odb::dbInst_create $block $master [format "spare_%sbuf_%d" $kind $twin_count]]
    set leaf [odb::dbNet_create $block [format "spare_%snet_%d" $kind $twin_count]]
    incr twin_count
    $buffer setLocation {*}[$best_inst getLocation]
    $buffer setPlacementStatus PLACED
    tree_connect [$buffer findITerm A] $best
    [$buffer findITerm X] connect $leaf
    dict set touched [$leaf getName] $leaf
    if {$kind eq "clock"} {
        $leaf setSigType CLOCK
    }
    puts [format "ECO: new %s buffer %s (%s) tapping %s beside %s" $kind [$buffer getName] [$master getName] \
        [$best getName] [$best_inst getName]]
    return $leaf
}

# Hang each spare flop on the clock, reset and scan-enable nets, each within its reach
set twin_count 0
set twin_nets_of [dict create]
set twin_reach_of [dict create clock [expr {round($::env(ECO_CLOCK_TWIN_REACH) * $dbu)}]]
set reach_of [dict create clock $::env(ECO_CLOCK_REACH) reset $::env(ECO_RESET_REACH) scan_en $::env(ECO_SCAN_REACH)]
foreach inst $spare_flops {
    set place [centre $inst]
    regexp {^spare_i(\d+)_} [$inst getName] -> number
    set hot [expr {[scan $number %d] >= $grid_islands}]
    foreach {kind pin} {clock CLK reset RESET_B scan_en SCE} {
        set reach [expr {round([dict get $reach_of $kind] * $dbu)}]
        if {$kind eq "reset" && $hot} {
            set reach [expr {round($::env(ECO_HOT_RESET_REACH) * $dbu)}]
        }
        set best [nearest_tree_net [dict get $tree_nets_of $kind] $place]
        if {($best eq "" || $best_distance > $reach) && $kind eq "reset"} {
            # Tie the reset off; a fix that needs it takes a reset leaf by metal
            regexp {^(spare_i\d+)_} [$inst getName] -> tag
            set high [$block findNet ${tag}_high_0]
            if {$high eq "NULL"} {
                set high [odb::dbNet_create $block ${tag}_high_0]
                [[$block findInst ${tag}_tiehi_0] findITerm L_HI] connect $high
                dict set touched [$high getName] $high
            }
            [$inst findITerm $pin] connect $high
            puts [format "ECO: %s/%s on %s, with no reset leaf with room within %s um" [$inst getName] $pin \
                [$high getName] [dict get $reach_of $kind]]
            continue
        }
        if {($best eq "" || $best_distance > $reach) && $kind eq "clock"} {
            set twin_reach [dict get $twin_reach_of $kind]
            set best [twin_leaf $kind $place]
            if {$best eq ""} {
                set best [tap_tree $kind $place]
            }
            dict lappend twin_nets_of $kind $best
            set best_distance [distance [centre [net_driver $best]] $place]
            set reach $twin_reach
        }
        if {$best eq "" || $best_distance > $reach} {
            utl::error FLW 963 "[$inst getName] has no $kind net with room within [dict get $reach_of $kind] um"
        }
        tree_connect [$inst findITerm $pin] $best
        puts [format "ECO: %s/%s on %s (%d loads, %.1f um from its nearest pin or its twin)" [$inst getName] $pin \
            [$best getName] [pin_loads $best] [expr {double($best_distance) / $dbu}]]
    }
}
puts "ECO: $twin_count tree buffers added"

# Stitch each spare flop into the chain of the nearest scan flop, ahead of it, so that no chain
# changes its end. The reset synchronizer's stages take no new neighbour.
set chain_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]] || [string match u_reset_sync.* [$inst getName]]} continue
    set link [[$inst findITerm SCD] getNet]
    if {$link eq "NULL"} continue
    set driver [net_driver $link]
    if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} continue
    lappend chain_flops $inst
}
foreach inst $spare_flops {
    set place [centre $inst]
    set best ""
    foreach other $chain_flops {
        set d [distance [centre $other] $place]
        if {$best eq "" || $d < $best_distance} {
            set best $other
            set best_distance $d
        }
    }
    set next_scan [$best findITerm SCD]
    set link [$next_scan getNet]
    [$inst findITerm SCD] connect $link
    $next_scan disconnect
    set q_net [odb::dbNet_create $block "[$inst getName]_q"]
    [$inst findITerm Q] connect $q_net
    $next_scan connect $q_net
    dict set touched [$link getName] $link
    dict set touched [$q_net getName] $q_net
    puts [format "ECO: %s stitched ahead of %s (%.1f um away), from %s" [$inst getName] [$best getName] \
        [expr {double($best_distance) / $dbu}] [$link getName]]
}

# Every spare input must be connected
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            utl::error FLW 964 "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

legalize
global_connect

# Keep the repair off the spares, their ties and the tree buffers and nets added for them
foreach inst $spares {
    set_dont_touch [get_cells [$inst getName]]
}
dict for {kind nets} $twin_nets_of {
    foreach net $nets {
        set_dont_touch [get_nets [$net getName]]
        set_dont_touch [get_cells [[net_driver $net] getName]]
    }
}
dict for {number cells} $island_cells {
    foreach net [get_nets -quiet [format "spare_i%02d_low_* spare_i%02d_high_*" $number $number]] {
        set_dont_touch $net
    }
}

# Route the touched nets, keeping the wires of the others
proc route_changes {touched tag} {
    foreach net [dict values $touched] {
        if {[catch {$net getName}]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_${tag}_drc.rpt -droute_end_iter 64 -verbose 1
}
route_changes $touched spares

# Time on extracted wires at each corner's RC, as sign-off does
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
proc read_corner_parasitics {tag} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal [file join $::env(OBJECTS_DIR) eco_${tag}.spef]
    write_spef $nominal
    # The rules hold one nominal model: maximum RC is 1.12 times its capacitance and minimum RC 0.88.
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set spef [file join $::env(OBJECTS_DIR) eco_${tag}_$corner.spef]
        set in [open $nominal]
        set out [open $spef w]
        set found 0
        while {[gets $in line] >= 0} {
            if {[regexp {^\*C_UNIT ([\d.]+) (\w+)} $line -> value unit]} {
                puts $out "*C_UNIT [expr {$value * $scale}] $unit"
                set found 1
                break
            }
            puts $out $line
        }
        if {!$found} {
            utl::error FLW 965 "$nominal has no *C_UNIT line"
        }
        fcopy $in $out
        close $in
        close $out
        read_spef -corner $corner $spef
    }
}
proc report_state {tag} {
    puts [format "ECO %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $tag \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
read_corner_parasitics spares
report_state spares

# Mend transitions, hold and setup on the routed spares' nets
set guarded_cells {}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] [llength [$net getITerms]]
}
# Keep every start cell as it is: the repair may only add buffers
foreach name [dict keys $start_cells] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend guarded_cells $inst
    }
}
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -match_cell_footprint

# Time the reset assertion paths through the register clear arcs in the repairs below
source [file join $::env(PROJECT_DIR) flow scripts reset_paths.tcl]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
reset_paths_off
foreach inst $guarded_cells {
    $inst setDoNotTouch 0
}
legalize

# Route again what the repair changed
set repaired [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set repaired [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
        if {[$net getSigType] eq "SIGNAL"} {
            dict set repaired $name $net
        }
    }
}
puts [format "ECO: %d nets changed by the repair" [dict size $repaired]]

# Count the changes against the start
set added 0
set resized 0
set moved 0
set spare_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        if {[string match spare_i* $name]} {
            set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
        }
        continue
    }
    lassign [dict get $start_cells $name] start_master x y
    if {$start_master ne [$master getName]} {
        incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
        incr moved
    }
}
set removed 0
foreach name [dict keys $start_cells] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts [format "ECO: %d cells added (%d spares, %.0f um2), %d resized, %d moved, %d removed, of %d" \
    $added [llength $spares] [expr {double($spare_area) / $dbu / $dbu}] $resized $moved $removed [dict size $start_cells]]
write_def $::env(RESULTS_DIR)/6_0_eco_placed.def
route_changes $repaired repair

# Put the start's fill back where no new or moved cell now stands, then fill the rest of the gaps
set changed_rows [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        lassign [dict get $start_cells $name] start_master x y
        if {$start_master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} continue
    }
    set box [$inst getBBox]
    for {set row_y [$box yMin]} {$row_y < [$box yMax]} {incr row_y $row_height} {
        dict lappend changed_rows $row_y [list [$box xMin] [$box xMax]]
    }
}
set restored 0
set dropped 0
foreach item $fill_cells {
    lassign $item name master x y orient
    set fill_master [$db findMaster $master]
    set x1 [expr {$x + [$fill_master getWidth]}]
    set clear 1
    if {[dict exists $changed_rows $y]} {
        foreach span [dict get $changed_rows $y] {
            if {$x < [lindex $span 1] && $x1 > [lindex $span 0]} {
                set clear 0
                break
            }
        }
    }
    if {!$clear} {
        incr dropped
        continue
    }
    set inst [odb::dbInst_create $block $fill_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts [format "ECO: %d start fill cells put back, %d left out under changed cells" $restored $dropped]
filler_placement -prefix ECO4_FILL_ $::env(FILL_CELLS)
global_connect
check_placement

# Count the tie nets that a fix can take a spare off without cutting a wire above Metal3
source [file join $::env(PROJECT_DIR) scripts held_route.tcl]
set low_ties 0
foreach net $tie_nets {
    if {[lsearch -regexp -not [wire_layers $net] {^(Metal[123]|Via[12]|Cont)$}] < 0} {
        incr low_ties
    }
}
puts [format "ECO: %d of %d tie nets on Metal3 and below" $low_ties [llength $tie_nets]]

# Judge the result on fresh extraction, with the spare flops' scan links
read_corner_parasitics final
report_state final
set flop_pins {}
foreach inst $spare_flops {
    lappend flop_pins [get_pins [$inst getName]/SCD]
}
foreach {corner delay} {slow max fast min} {
    report_checks -corner $corner -path_delay $delay -to $flop_pins -group_path_count 8 -format end
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
