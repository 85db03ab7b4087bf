+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
tb/models/sg13g2_slgcp_1.v
ref/ref_nf_pkg.sv
lp/lp_nf_pkg.sv
-y ref
-y lp
lockstep/lp_unit_checks.sv
lockstep/needlefish_na_lockstep.sv
tb/nf_ref_model.sv
tb/needlefish_na_tb.sv
lockstep/lp_scan_tb.sv
