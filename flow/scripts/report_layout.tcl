# Layout timing, clock tree and hold cells

# Load one stage under the constraints of one mode, with one corner's libraries
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set mode [file rootname [file tail $::env(REPORT_SDC)]]
set corner $::env(CORNERS)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set tag "$stage $mode $corner:"

# Extract a routed stage, and estimate the others from global routes or placement
if {$stage eq "5_1_grt"} {
    estimate_parasitics -global_routing
    set wires "global route estimate"
} elseif {[string match {[56]_*} $stage]} {
    # Give the cuts the technology LEF's resistances, which the rules file leaves out
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(OBJECTS_DIR) ${stage}_report.spef]
    write_spef $spef

    # Scale the nominal capacitance to the corner's RC, as sign-off does
    # The rules hold one nominal model: maximum RC is 1.12 times its capacitance and minimum RC 0.88.
    set rc_scale [dict get {slow 1.12 fast 0.88} $corner]
    set corner_spef [file join $::env(OBJECTS_DIR) ${stage}_${corner}_report.spef]
    set in [open $spef]
    set out [open $corner_spef w]
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT ([\d.]+) (\w+)} $line -> value unit]} {
            puts $out "*C_UNIT [expr {$value * $rc_scale}] $unit"
            break
        }
        puts $out $line
    }
    if {![info exists unit]} {
        utl::error FLW 930 "$spef has no *C_UNIT line"
    }
    fcopy $in $out
    close $in
    close $out
    read_spef $corner_spef
    set wires "extraction at $rc_scale times nominal capacitance"
} else {
    estimate_parasitics -placement
    set wires "placement estimate"
}
puts "$tag parasitics from the $wires"

# Report slack and the worst paths of each check
puts [format "%s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $tag \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
set report [file join $::env(REPORTS_DIR) ${stage}_${mode}_${corner}.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "$tag paths in $report"

# Return the rising-edge clock arrival at a pin, midway between early and late
proc rise_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Measure the tree at the registers and at the SRAM clock pins
set registers {}
set srams {}
foreach pin [all_registers -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {$cell eq "sg13g2_slgcp_1"} continue
    set arrival [rise_arrival $pin $corner]
    if {$arrival eq ""} continue
    if {[string match RM_IHPSG13_* $cell]} {
        lappend srams $arrival
    } else {
        lappend registers $arrival
    }
}
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
set first [tcl::mathfunc::min {*}$registers]
set last [tcl::mathfunc::max {*}$registers]
puts [format "%s %d registers, clock mean %.3f ns, first %.3f, last %.3f, spread %.3f, farthest from the mean %.3f" \
    $tag [llength $registers] $mean $first $last [expr {$last - $first}] \
    [expr {max($last - $mean, $mean - $first)}]]
if {[llength $srams]} {
    puts [format "%s %d SRAM clock pins %.3f to %.3f ns ahead of the register mean" $tag [llength $srams] \
        [expr {$mean - [tcl::mathfunc::max {*}$srams]}] [expr {$mean - [tcl::mathfunc::min {*}$srams]}]]
}

# Count the delay cells and hold buffers against the cell area
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set delay_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match sram_hold* [$inst getName]]} {
        incr delay_cells
    } elseif {![string match hold* [$inst getName]]} {
        continue
    }
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
}
puts [format "%s %d hold cells (%d SRAM delay cells), %.0f um2, %.2f%% of %.0f um2 of cells" $tag \
    $hold_cells $delay_cells $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
