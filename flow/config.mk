# Needlefish-NA flow settings

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)..)
PDK_ROOT ?= /opt/pdk
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_ROUTE = RM_IHPSG13_1P_512x64_c2_bm_bist
export SRAM_COUNTER = RM_IHPSG13_2P_512x32_c2_bm_bist

# Design
export DESIGN_NAME = needlefish_na
export PLATFORM = ihp-sg13g2
export DESIGN_HOME = $(PROJECT_DIR)
export VERILOG_FILES = $(PROJECT_DIR)/rtl/nf_pkg.sv $(filter-out %/nf_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_NETLIST_FILES ?= $(DESIGN_NAME).v
export SDC_FILE = $(FLOW_DIR)sdc/flow.sdc
# Read again after the clock tree, when the flow has dropped SDC_FILE
export LAYOUT_SDC_FILE = $(SDC_FILE)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_ROUTE)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_COUNTER)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_ROUTE)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_COUNTER)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Macros
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_ROUTE).lef $(SRAM_DIR)/lef/$(SRAM_COUNTER).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_ROUTE).gds $(SRAM_DIR)/gds/$(SRAM_COUNTER).gds

# Floorplan
# PRE_FLOORPLAN_TCL derives the outline from the measured cell area.
# DIE_AREA and CORE_AREA freeze it at that derivation, and it is still held to the targets below.
export DIE_AREA = 0 0 1877.28 3003.65
export CORE_AREA = 20.16 31.40 1857.12 2972.24
export OUTLINE_UTILIZATION = 62
export OUTLINE_ASPECT_RATIO = 1.6
export OUTLINE_TOLERANCE = 1.0
export OUTLINE_MARGIN = 20.16
export OUTLINE_MAX_DIE_MM2 = 7.0
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)scripts/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scripts/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)scripts/pins.tcl
export MAKE_TRACKS = $(FLOW_DIR)scripts/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)scripts/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)scripts/macros.tcl
export MACRO_HALO = 10
# Keep-outs come from MACRO_PLACEMENT_TCL, so the macro placer adds none of its own.
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(FLOW_DIR)scripts/pdn.tcl
export REMOVE_ABC_BUFFERS = 0

# Placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)scripts/post_global_place.tcl
export SCAN_CHAINS = 16
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)scripts/reset_tree.tcl

# Clock tree
# The cells' fanout limit of 8 binds the tree's leaves too. Single-strength buffers are left out,
# since on long branches they took the SRAM read registers 0.7 ns late.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export PRE_CTS_TCL = $(FLOW_DIR)scripts/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)scripts/post_cts.tcl
export SRAM_CLOCK_LEAD = 0.5
export HOLD_SLACK_MARGIN = 0.1

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)scripts/route_layers.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/post_route.tcl

# Finishing
# Decap cells break rule M1.b, so only fill cells are placed.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
