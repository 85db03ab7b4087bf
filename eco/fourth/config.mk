# Fourth stepping ECO settings

# Island grid pitch (um) over the standard-cell area, and the keep-out around each SRAM
FOURTH_SPARE_PITCH = 240
FOURTH_SPARE_SRAM_GAP = 10

# Hot islands, each at the centre of the cells whose names start with one of its prefixes, or inside
# the core beside a port
FOURTH_HOT_ISLANDS = u_config.status_index,u_config.status_clear,u_config.u_status_gate \
	u_config.rsp_data,u_config.rsp_valid u_config.errors,u_config.saturated port:rsp_valid \
	g_landing[0].u_landing.clamp g_landing[1].u_landing.clamp g_landing[2].u_landing.clamp \
	g_landing[3].u_landing.clamp g_landing[4].u_landing.clamp g_landing[5].u_landing.clamp \
	g_landing[6].u_landing.clamp g_landing[7].u_landing.clamp u_crossbar. u_bank_switch.

# New clock pins within 40 um of their leaf, as in the third stepping, and new reset and scan-enable
# pins within 60 um of their net: the reset tree's leaves hold up to 8 pins spread over about 100 um.
FOURTH_CLOCK_REACH = 40
FOURTH_RESET_REACH = 60
FOURTH_SCAN_REACH = 60

# A spare flop with no clock leaf with room in reach gets a twin of the nearest leaf buffer within
# 500 um whose parent net has room, placed beside that buffer, or else a buffer on the free-running
# tree net with room whose nearest pin lies nearest, beside that pin. The new net, which the repair
# leaves as it is, carries the wire to the island, and the nets already in the tree keep their
# length and their sinks' arrival. A spare flop with no reset leaf with room in reach has its reset
# tied off: the reset tree is bounded to 8.0 ns in shift mode with 0.42 ns to spare before the ECO,
# and new buffers on it, beside either a leaf or an inner net, broke that bound.
FOURTH_CLOCK_TWIN_REACH = 500

# The hot islands' flops, which late fixes are likeliest to need with their reset, take a reset leaf
# with room within 150 um
FOURTH_HOT_RESET_REACH = 150

# Keep 10% of the 0.8 ns transition limit for the new wires, mend only hold ends that miss the
# 0.06 ns uncertainty, and aim setup 20 ps past zero, as in the third stepping
FOURTH_SLEW_MARGIN = 10
FOURTH_HOLD_MARGIN = -0.001
FOURTH_SETUP_MARGIN = 0.02

FOURTH_SETTINGS = ECO_SPARE_PITCH=$(FOURTH_SPARE_PITCH) ECO_SPARE_SRAM_GAP=$(FOURTH_SPARE_SRAM_GAP) \
	ECO_HOT_ISLANDS="$(FOURTH_HOT_ISLANDS)" ECO_CLOCK_REACH=$(FOURTH_CLOCK_REACH) ECO_RESET_REACH=$(FOURTH_RESET_REACH) \
	ECO_SCAN_REACH=$(FOURTH_SCAN_REACH) ECO_CLOCK_TWIN_REACH=$(FOURTH_CLOCK_TWIN_REACH) ECO_HOT_RESET_REACH=$(FOURTH_HOT_RESET_REACH) ECO_SLEW_MARGIN=$(FOURTH_SLEW_MARGIN) ECO_HOLD_MARGIN=$(FOURTH_HOLD_MARGIN) \
	ECO_SETUP_MARGIN=$(FOURTH_SETUP_MARGIN)
