`verilator_config
// Waive lint in the PDK SRAM models, which are read as they ship
lint_off -file "*/sg13g2_sram/verilog/*"
