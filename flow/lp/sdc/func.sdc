# Needlefish-NA low-power revision, functional mode

# Core clock
create_clock -name core_clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
# The revision is closed in the second stepping's package: hold uncertainty 0.06 ns, from 0.04.
set_clock_uncertainty -hold 0.06 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Hold scan off, because shift paths and the reset bypass are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Spare clock gates
# Each island's spare gate has its enable tied low, which the timer takes as a stopped clock in both
# modes, although SCE opens it in shift. A fix re-ties the enable by metal, so the spare flops are
# timed as clocked in every mode: their scan links are then checked, and a fix finds them ready.
set_case_analysis 1 [get_pins spare_i*_slgcp_1_0/GATE]

# Design rules and derates
# The second stepping's package limits transition on core nets to 0.8 ns, from 1.2.
set_max_transition 0.8 [current_design]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# West event ports
set west_in [get_ports {evt_valid[*] evt_data[*]}]
set west_out [get_ports {evt_ready[*]}]
set_input_delay {*}$outside -max 3.6 $west_in
set_input_delay {*}$outside -min 0.0 $west_in
set_output_delay {*}$outside -max 3.6 $west_out
set_output_delay {*}$outside -min 0.0 $west_out

# East drain ports
set east_in [get_ports {drn_valid[*] drn_addr[*] drn_half}]
set east_out [get_ports {drn_ready drn_rvalid[*] drn_rdata[*] drn_pending[*]}]
set_input_delay {*}$outside -max 3.2 $east_in
set_input_delay {*}$outside -min 0.0 $east_in
set_output_delay {*}$outside -max 3.2 $east_out
set_output_delay {*}$outside -min 0.0 $east_out

# Configuration response channel
set response_in [get_ports rsp_ready]
set response_out [get_ports {rsp_valid rsp_data[*]}]
set_input_delay {*}$outside -max 4.4 $response_in
set_input_delay {*}$outside -min 0.0 $response_in
set_output_delay {*}$outside -max 4.4 $response_out
set_output_delay {*}$outside -min 0.0 $response_out

# Scan data ports
set_input_delay {*}$outside -max 3.2 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3.2 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Reset
# rst_n is asynchronous and here enters only the first stage of nf_reset_sync.
# Bound it to one period and drop its hold check, since the second stage resolves metastability.
set_input_delay {*}$outside -max 3.2 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
