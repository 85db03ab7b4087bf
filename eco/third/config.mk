# Third stepping ECO settings

# Registers that the patch adds or whose next state it changes
THIRD_EXPECT = g_landing[*].u_landing.clamp* u_config.saturated* u_config.rsp_data[*]

# Scan flops that the patch adds: 8 clamp flags and the 8 bits of the sticky register
THIRD_ADDED_FLOPS = 16

# Keep 10% of the 0.8 ns transition limit for the new wires, mend only hold ends that miss the
# 0.06 ns uncertainty, and aim setup 50 ps past zero. At the second stepping's 20 ps, the routed
# wires of the nets that the repair changed took 24 ps off a queue entry's path, which the repair
# had left at +0.020 ns by its estimate, and the flow's report read -0.004 ns.
THIRD_SLEW_MARGIN = 10
THIRD_HOLD_MARGIN = -0.001
THIRD_SETUP_MARGIN = 0.05

# A new flop whose nearest clock leaf with room lies farther than this (um) gets a leaf buffer of its
# own: wire that far past a leaf's cluster adds arrival that the tree was not balanced for.
THIRD_CLOCK_REACH = 40

THIRD_SETTINGS = ECO_CLOCK_REACH=$(THIRD_CLOCK_REACH) ECO_SLEW_MARGIN=$(THIRD_SLEW_MARGIN) ECO_HOLD_MARGIN=$(THIRD_HOLD_MARGIN) ECO_SETUP_MARGIN=$(THIRD_SETUP_MARGIN)
