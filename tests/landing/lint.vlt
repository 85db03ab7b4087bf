`verilator_config
// The package serves every unit, so a single unit leaves some of it unused
lint_off -rule UNUSEDPARAM -file "*nf_pkg.sv"
// Cell and SRAM models of the testbench are not design files
lint_off -file "*sg13g2_slgcp_1.sv"
lint_off -file "*sram_collision_model.sv"
