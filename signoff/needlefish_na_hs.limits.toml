# Needlefish-NA high-speed derivative limits
# Register-set revision 2 at 7.0 ns, with each memory split into two 256-word SRAMs
kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the planned 100,000 instances
cells = 200000

# 0.8 ns transition on core nets, as in the second stepping
[timing]
max_slew_ns = 0.8
max_delay_ns = 7.0

# functional clock on port clk, hold uncertainty of the second stepping
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.0
uncertainty_ns = [0.06, 0.24]

# scan shift clock on port clk
[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.24]

# drain ports, and the floor for every port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

# west event ports
[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# configuration response channel
[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

# scan ports against the shift clock
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# sustained landing of four counter words a cycle
[[goal]]
figure = "bench_landing_words_per_cycle"
min = 4.0

# the whole outline stays within 7 mm2
[[goal]]
figure = "die_area_um2"
max = 7000000
