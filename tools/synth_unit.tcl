# Synthesis of one unit with its inner stages, for the unit's equivalence proofs

# Words: top module, stages folder, thread cap, QUEUE_ENTRIES, result folder, constraints, sources
lassign $argv top stages threads queue_entries result_dir sdc_file
set sources [lrange $argv 6 end]
set platform $::env(PLATFORM_DIR)
set sram_lib $::env(SRAM_DIR)/lib
file mkdir $result_dir

set_thread_count $threads

# Read slow-corner cells, then the SRAMs
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef

# Bar the cells that the block's synthesis bars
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

read_rtl -top $top -parameter QUEUE_ENTRIES=$queue_entries {*}$sources
link_design

# Keep the instantiated clock gates
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort medium -stages $stages
write_netlist -flat -paths $result_dir/$top.v
