# Needlefish-NA low-power revision: flow settings

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../config.mk
LP_DIR := $(FLOW_DIR)lp/

# Constraints of the second stepping's package: 0.06 ns hold uncertainty, 0.8 ns transition. They are
# the compact derivative's, but for the spare clock gates, whose tied enables the timer would take
# as stopped clocks.
export SDC_FILE = $(LP_DIR)sdc/flow.sdc

# Floorplan
# The base's outline, core, band grid and pins. The SRAMs' pin edges and the routing SRAMs' east
# edge are put just past a line of the global router's gcell grid, as in the compact derivative, and
# the pins keep the base's places, which follow the grid without that alignment.
export BAND_GCELL_GRID = 7.2
export IO_CONSTRAINTS = $(FLOW_DIR)scripts/pins_base.tcl

# Repair
# Keep 10% of the 0.8 ns transition limit for routing, and aim setup 0.3 ns past zero after
# detailed routing, as the compact derivative does.
export SLEW_MARGIN = 10
export ROUTED_SETUP_MARGIN = 0.3
