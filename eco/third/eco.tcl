# Third stepping ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_DIR)/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_PATCH)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_scripts [file join $::env(PROJECT_DIR) scripts]
set fanout_limit 8

# The netlist reader escaped the brackets of hierarchical names, so look a name up both ways
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    global block
    set inst [$block findInst [db_name $name]]
    return [expr {$inst ne "NULL" ? $inst : [$block findInst $name]}]
}

proc find_net {name} {
    global block
    set net [$block findNet [db_name $name]]
    return [expr {$net ne "NULL" ? $net : [$block findNet $name]}]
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
source [file join $eco_scripts tree_nets.tcl]
set clock_nets [tree_nets [get_nets clk]]
foreach name [dict keys $clock_nets] {
    set net [get_nets $name]
    set_dont_touch $net
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set_dont_touch [get_cells -of_objects $driver]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# Take the fill out, so that the new cells find room
remove_fillers
global_route -start_incremental

# Centre of a cell, and of the driver or port of a net
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set box [$net getTermBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver_master {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    return ""
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Place each new cell at the centre of the routed nets that feed it
set new_cells {}
set added_names [dict create]
foreach item $eco_cells {
    lassign $item name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 950 "No master $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    dict set added_names [db_name $name] 1
    lappend new_cells $inst
}
foreach item $eco_anchors {
    lassign $item name nets
    set sum_x 0
    set sum_y 0
    set count 0
    foreach net_name $nets {
        set net [find_net $net_name]
        if {$net eq "NULL"} continue
        lassign [net_place $net] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    dict set anchor_of [db_name $name] [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : {}}]
}

# Cells fed only by other new cells take the centre of those
for {set round 0} {$round < 8} {incr round} {
    foreach item $eco_pins {
        lassign $item name pin kind value
        if {[dict get $anchor_of [db_name $name]] ne {} || $kind ne "new"} continue
        foreach other $eco_pins {
            lassign $other source source_pin source_kind source_value
            if {$source_kind eq "new" && $source_value eq $value && $source ne $name
                && [dict get $anchor_of [db_name $source]] ne {}} {
                dict set anchor_of [db_name $name] [dict get $anchor_of [db_name $source]]
                break
            }
        }
    }
}
foreach inst $new_cells {
    set place [dict get $anchor_of [$inst getName]]
    if {$place eq {}} {
        utl::error FLW 951 "No place found for [$inst getName]"
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}

# Connect the new cells, each routed input to the nearest net of the right function
set new_nets [dict create]
proc new_net {name} {
    global new_nets block
    if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $new_nets $name]
}

proc nearest_net {candidates place} {
    global block fanout_limit
    set best ""
    set best_distance 0
    foreach relaxed {0 1} {
        foreach name $candidates {
            set net [find_net $name]
            if {$net eq "NULL"} continue
            if {!$relaxed && ([string match sg13g2_dlygate* [net_driver_master $net]]
                || [llength [$net getITerms]] > $fanout_limit)} continue
            set d [distance [net_place $net] $place]
            if {$best eq "" || $d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    utl::error FLW 952 "None of the nets [lrange $candidates 0 3] is in the database"
}

set touched [dict create]
set tree_pins {}
foreach item $eco_pins {
    lassign $item name pin kind value
    set inst [find_inst $name]
    set iterm [$inst findITerm $pin]
    switch $kind {
        new {set net [new_net $value]}
        old {set net [nearest_net $value [centre $inst]]}
        tree {
            lappend tree_pins [list $inst $pin $value]
            continue
        }
        chain {
            lappend tree_pins [list $inst $pin chain]
            continue
        }
        default {
            utl::error FLW 957 "Unknown connection $kind for $name/$pin"
        }
    }
    $iterm connect $net
    dict set touched [$net getName] $net
}

# Move the changed register inputs to their new logic
foreach item $eco_reconnect {
    lassign $item name pin kind value
    set inst [find_inst $name]
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    dict set touched [$old_net getName] $old_net
    $iterm disconnect
    if {$kind eq "new"} {
        set net [new_net $value]
    } else {
        set net [nearest_net $value [centre $inst]]
    }
    $iterm connect $net
    dict set touched [$net getName] $net
    puts "ECO: $name/$pin from [$old_net getName] to [$net getName]"
}

# Remove the cells of the old cones that lost every load
set removed_cells {}
set sweep [dict create]
foreach name $eco_sweep {
    dict set sweep $name 1
}
set again 1
while {$again} {
    set again 0
    foreach name [dict keys $sweep] {
        set inst [find_inst $name]
        if {$inst eq "NULL"} continue
        set used 0
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lappend outputs $net
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                set used 1
            }
        }
        if {$used} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isOutputSignal] && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] $net
            }
        }
        lappend removed_cells $name
        odb::dbInst_destroy $inst
        foreach net $outputs {
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
        }
        dict unset sweep $name
        set again 1
    }
}
puts [format "ECO: %d cells of the old logic removed" [llength $removed_cells]]

# Hang each new flop on the nearest tree net of its kind with room under the fanout limit
proc pin_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Hang each new flop on the tree net of its kind with room under the fanout limit whose nearest
# pin is nearest to the flop. The clock takes a leaf of the free-running tree, the reset and the
# scan enable any net of their buffered trees.
set tree_sinks {reset RESET_B clock CLK scan_en SCE}
foreach item $eco_trees {
    lassign $item kind names
    set usable {}
    foreach name $names {
        set net [find_net $name]
        if {$net eq "NULL"} continue
        if {$kind eq "clock"} {
            set leaf 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                    && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
                    set leaf 1
                    break
                }
            }
            if {!$leaf} continue
        }
        lappend usable $net
    }
    dict set tree_nets_of $kind $usable
    puts [format "ECO: %d %s nets to hang new flops on" [llength $usable] $kind]
}

# Legalize with every unchanged start cell locked, so that only new cells move
proc legalize {} {
    global block start_cells
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} continue
        if {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}
legalize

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

# A new flop farther from every clock leaf with room than the reach gets a leaf buffer of its own,
# a twin of the nearest leaf's buffer on the same parent net, so that its arrival matches that leaf's.
set reach [expr {round($::env(ECO_CLOCK_REACH) * $dbu)}]
set tree_cells 0
foreach item $tree_pins {
    lassign $item inst pin kind
    if {$kind eq "chain"} continue
    set place [centre $inst]
    set best [nearest_tree_net [dict get $tree_nets_of $kind] $place]
    if {$kind eq "clock" && ($best eq "" || $best_distance > $reach)} {
        set twin ""
        set twin_distance 0
        foreach net [dict get $tree_nets_of clock] {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set d [distance [centre [$iterm getInst]] $place]
                if {$twin eq "" || $d < $twin_distance} {
                    set twin $net
                    set twin_distance $d
                }
            }
        }
        set leaf_driver ""
        foreach iterm [$twin getITerms] {
            if {[$iterm isOutputSignal]} {
                set leaf_driver [$iterm getInst]
            }
        }
        set parent [[$leaf_driver findITerm A] getNet]
        if {[pin_loads $parent] < $fanout_limit} {
            set buffer [odb::dbInst_create $block [$leaf_driver getMaster] [format "eco3_clkbuf_%d" $tree_cells]]
            set leaf [odb::dbNet_create $block [format "eco3_clknet_%d" $tree_cells]]
            incr tree_cells
            $buffer setLocation {*}$place
            $buffer setPlacementStatus PLACED
            tree_connect [$buffer findITerm A] $parent
            [$buffer findITerm X] connect $leaf
            dict set touched [$leaf getName] $leaf
            $leaf setSigType CLOCK
            dict set tree_nets_of clock [linsert [dict get $tree_nets_of clock] 0 $leaf]
            puts [format "ECO: new leaf buffer %s (%s) on %s, twin of %s, for %s" [$buffer getName] \
                [[$buffer getMaster] getName] [$parent getName] [$leaf_driver getName] [$inst getName]]
            set best $leaf
            set best_distance 0
        }
    }
    if {$best eq ""} {
        utl::error FLW 953 "No $kind net with room for [$inst getName]"
    }
    if {$kind eq "clock" && $best_distance > $reach} {
        utl::error FLW 958 "[$inst getName] has no clock leaf with room within the reach, and no twin"
    }
    tree_connect [$inst findITerm $pin] $best
    puts [format "ECO: %s/%s on %s (%d loads, %.1f um from its nearest pin)" [$inst getName] $pin [$best getName] \
        [pin_loads $best] [expr {double($best_distance) / $dbu}]]
}
puts "ECO: $tree_cells clock tree cells added"

# Stitch each new flop into the chain of the nearest scan flop, ahead of it, so that no chain
# changes its end. The reset synchronizer's stages take no new neighbour.
set chain_of [dict create]
foreach item $eco_chain_of {
    dict set chain_of {*}$item
}
set chains_used [dict create]
foreach item $tree_pins {
    lassign $item inst pin kind
    if {$kind ne "chain"} continue
    set place [centre $inst]
    set best ""
    dict for {name chain} $chain_of {
        if {[string match u_reset_sync.* $name]} continue
        set other [find_inst $name]
        set d [distance [centre $other] $place]
        if {$best eq "" || $d < $best_distance} {
            set best $other
            set best_distance $d
            set best_chain $chain
        }
    }
    if {$best eq ""} {
        utl::error FLW 956 "No chain left for [$inst getName]"
    }
    dict lappend chains_used $best_chain [$inst getName]
    set next_scan [$best findITerm SCD]
    set link [$next_scan getNet]
    [$inst findITerm SCD] connect $link
    $next_scan disconnect
    $next_scan connect [[$inst findITerm Q] getNet]
    dict set touched [$link getName] $link
    puts [format "ECO: %s stitched into chain %d ahead of %s (%.1f um away), from %s" [$inst getName] $best_chain \
        [$best getName] [expr {double($best_distance) / $dbu}] [$link getName]]
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
            utl::error FLW 954 "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

legalize
global_connect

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
route_changes $touched patch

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
            utl::error FLW 955 "$nominal has no *C_UNIT line"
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
read_corner_parasitics patched
report_state patched

# Mend transitions and long wires on the new nets, then hold and setup, on the routed patch
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] [llength [$net getITerms]]
}
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -match_cell_footprint

# Time the reset assertion paths through the register clear arcs in the repairs below
source [file join $::env(PROJECT_DIR) flow scripts reset_paths.tcl]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
reset_paths_off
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
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] start_master x y
    if {$start_master ne $master} {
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
puts [format "ECO: %d cells added, %d resized, %d moved, %d removed, of %d" \
    $added $resized $moved $removed [dict size $start_cells]]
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
    for {set row_y [$box yMin]} {$row_y < [$box yMax]} {incr row_y [expr {round(3.78 * $dbu)}]} {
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
filler_placement -prefix ECO3_FILL_ $::env(FILL_CELLS)
global_connect
check_placement

# Judge the result on fresh extraction, with the new paths: the clamp flags, the sticky register and
# the response bits that it feeds
read_corner_parasitics final
report_state final
set new_flops {}
set new_inputs {}
foreach name $eco_flops {
    lappend new_flops [get_cells [db_name $name]]
    lappend new_inputs [get_pins [db_name $name]/D]
}
foreach {corner delay} {slow max fast min} {
    report_checks -corner $corner -path_delay $delay -to $new_inputs -group_path_count 16 -format end
    report_checks -corner $corner -path_delay $delay -from $new_flops -group_path_count 16 -format end
}
dict for {chain names} $chains_used {
    puts [format "ECO: chain %d takes %d new flops: %s" $chain [llength $names] [join $names]]
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
