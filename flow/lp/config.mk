# Needlefish-NA low-power revision: flow settings

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../config.mk

# Constraints of the second stepping's package, as the compact derivative has them: 0.06 ns hold
# uncertainty, 0.8 ns transition
export SDC_FILE = $(FLOW_DIR)compact/sdc/flow.sdc

# Floorplan
# The base's outline, core, column widths and pins. Each routing SRAM stands centred on its band's
# channel instead of at the band's foot: the channel (235.93 um) is taller than the routing SRAM
# (191.34 um), so the two SRAM columns never block the same height, and the north-south wires that
# had only the centre column beside the SRAM rows find the routing column or the channel open. That
# took the global route from 25 to 3 overflowing gcell edges. Every SRAM pin edge is put just past a
# line of the global router's gcell grid, as in the compact derivative, but the west strip keeps its
# width, since aligning the routing SRAMs' east edge took 3.84 um from it and the strip overflowed.
# The pins keep the base's places, which follow the grid without any of this.
export BAND_GCELL_GRID = 7.2
export BAND_GCELL_WEST = keep
export BAND_ROUTE_PLACE = channel
export IO_CONSTRAINTS = $(FLOW_DIR)scripts/pins_base.tcl

# Placement
# Spare-cell islands go in after global placement, before scan stitching and the reset tree. Grid
# islands stand on a 240 um grid from 120 um inside the core's lower-left corner, none within 10 um
# of an SRAM, and hot islands at the centre of the cells whose names start with one of their
# prefixes, or inside the core beside a port. Each island is fixed at the nearest free place on the
# rows within SPARE_REACH of its point (SPARE_HOT_REACH for a hot island, since the rsp_valid pin
# faces the strip between SRAM backs), in rows of SPARE_ROW_SITES sites.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)scripts/post_global_place_spares.tcl
export SPARE_PITCH = 240
export SPARE_SRAM_GAP = 10
export SPARE_REACH = 120
export SPARE_HOT_REACH = 400
export SPARE_ROW_SITES = 68
export SPARE_HOT_ISLANDS = u_config.status_index,u_config.status_clear,u_config.u_status_gate \
	u_config.rsp_data,u_config.rsp_valid u_config.errors,u_config.saturated port:rsp_valid \
	g_landing[0].u_landing.clamp g_landing[1].u_landing.clamp g_landing[2].u_landing.clamp \
	g_landing[3].u_landing.clamp g_landing[4].u_landing.clamp g_landing[5].u_landing.clamp \
	g_landing[6].u_landing.clamp g_landing[7].u_landing.clamp u_crossbar. u_bank_switch.

# Clock tree
# Every clock gate is moved to the centre of the flops that it clocks before the tree is built, and
# each landing unit's gate to the centre of its whole subtree.
export PRE_CTS_TCL = $(FLOW_DIR)scripts/pre_cts_gates.tcl
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_ROOTS = u_unit_gate
# The SRAMs' early branches may reach 800 um for a tap, and take a second buffer from an earlier one,
# since behind the landing units' gates the free-running tree near the counter SRAMs has few nets.
export SRAM_CLOCK_REACH = 800
export SRAM_CLOCK_CHAIN = 1

# Routing
# The spares' tie nets stay on Metal2, with Metal1 only at the pins, in both routers.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/tools/tie_routing.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/tie_routing.tcl

# Repair
# Keep 10% of the 0.8 ns transition limit for routing, and aim setup 0.3 ns past zero after
# detailed routing, as the compact derivative does. The repair after routing mends slew against
# 0.7 ns: it extracts at nominal capacitance, and sign-off's slow corner, at 1.12 times that, read
# 0.821 ns on a 420 um net that a nand2_1 drove, which no repair had seen over its limit. With 20%
# kept at every repair instead, the reset tree's shift-mode recovery from rst_n missed by 0.188 ns.
export SLEW_MARGIN = 10
export ROUTED_SETUP_MARGIN = 0.3
# The 0.3 ns setup aim already covers the reset assertion paths, which met at sign-off's slow corner
# with it alone. With the base's extra 0.7 and 0.3 ns on top, the repair stopped short of its aim
# after one round and left the flow's own report at -0.001 ns on a routing SRAM's address.
export ROUTED_RESET_SRAM_MARGIN = 0
export ROUTED_RESET_PORT_MARGIN = 0
export ROUTED_MAX_TRANSITION = 0.7
