# Needlefish-NA synthesis

# Words: QUEUE_ENTRIES, result folder, constraints, sources
lassign $argv queue_entries result_dir sdc_file
set sources [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set sram_lib $::env(SRAM_DIR)/lib
file mkdir $result_dir

set_thread_count 8

# Read slow-corner cells, then the SRAMs
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Use the process wires, not the wire-load model
read_lef -tech $platform/lef/sg13g2_tech.lef

# Bar cells
# Scan flops come in by the layout's own swap, and delay cells only through hold repair.
# sg13g2_sdfbbp_1 stays free: it is the only flop with a set pin.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
}

# Keep every register of the RTL, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep unit borders for the area report
set units {nf_ingress nf_bank_switch nf_route_lookup nf_expander nf_crossbar nf_landing_unit nf_config_port nf_reset_sync}
set_keep_hierarchy -across {*}$units

# Read the RTL
read_rtl -top needlefish_na -parameter QUEUE_ENTRIES=$queue_entries {*}$sources
link_design

# Keep the instantiated clock gates
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
puts "clock gates kept: [llength $gates]"
set_dont_touch $gates

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort medium
report_results
report_results > $result_dir/synth_results.txt
report_checks -path_count 20 > $result_dir/synth_paths.txt
report_cell_usage > $result_dir/synth_cells.txt
write_netlist -flat -paths $result_dir/needlefish_na.v

# Report area by unit instance
set area_of {}
set count_of {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {![regexp {^((g_[a-z]+\[\d+\]\.)?u_[a-z_]+)[./]} $name -> unit]} {
        set unit top
    }
    if {![dict exists $count_of $unit]} {
        dict set count_of $unit 0
        dict set area_of $unit 0.0
    }
    dict incr count_of $unit
    dict set area_of $unit [expr {[dict get $area_of $unit] + [get_property $cell area]}]
}
set report [open $result_dir/synth_units.txt w]
puts $report [format "%-28s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $count_of]] {
    puts $report [format "%-28s %8d %12.1f" $unit [dict get $count_of $unit] [dict get $area_of $unit]]
}
close $report
