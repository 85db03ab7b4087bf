# Second stepping ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_DIR)/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_scripts [file join $::env(PROJECT_DIR) scripts]

# Note each base cell's master and place
set base_cells [dict create]
set fill_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill* $master]} {
        lappend fill_cells [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
        continue
    }
    dict set base_cells [$inst getName] [list $master {*}[$inst getLocation]]
}
puts [format "ECO: base has %d cells and %d fill cells" [dict size $base_cells] [llength $fill_cells]]

# Freeze the clock tree, its gates and the SRAMs
source [file join $eco_scripts tree_nets.tcl]
set clock_nets [tree_nets [get_nets clk]]
set frozen 0
foreach name [dict keys $clock_nets] {
    set net [get_nets $name]
    set_dont_touch $net
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set_dont_touch [get_cells -of_objects $driver]
        incr frozen
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
puts [format "ECO: %d clock nets and %d clock cells left as they are" [dict size $clock_nets] $frozen]

# Take the fill out, so that new and larger cells find room
remove_fillers
global_route -start_incremental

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
            utl::error FLW 940 "$nominal has no *C_UNIT line"
        }
        fcopy $in $out
        close $in
        close $out
        read_spef -corner $corner $spef
    }
}
read_corner_parasitics base

# Report what the base leaves over the new limits
proc report_state {tag} {
    puts [format "ECO %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $tag \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state base

# Mend transitions by sizing drivers and buffering, keeping a share of the limit for the new wires
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -match_cell_footprint
report_state "after transition repair"

# Mend hold with delay at the capture end, and setup by sizing and buffering alone
# The repairs time the reset assertion paths through the register clear arcs as well.
source [file join $::env(PROJECT_DIR) flow scripts reset_paths.tcl]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
reset_paths_off
report_state "after timing repair"

# Legalize with every untouched base cell locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} continue
    if {[lindex [dict get $base_cells $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Count the changes against the base
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $base_cells $name] base_master x y
    if {$base_master ne $master} {
        incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
        incr moved
    }
}
set removed 0
foreach name [dict keys $base_cells] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts [format "ECO: %d cells added, %d resized, %d moved, %d removed, of %d" \
    $added $resized $moved $removed [dict size $base_cells]]

# Route the touched nets again, keeping the wires of the others
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Put the base fill back where no new, resized or moved cell now stands, then fill the rest of the gaps
set changed_rows [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name]} {
        lassign [dict get $base_cells $name] base_master x y
        if {$base_master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} continue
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
    set fill_master [[ord::get_db] findMaster $master]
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
puts [format "ECO: %d base fill cells put back, %d left out under changed cells" $restored $dropped]
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement

# Judge the result on fresh extraction
read_corner_parasitics final
report_state final

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
