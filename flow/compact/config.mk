# Needlefish-NA compact derivative: flow settings
# The base's settings, with the outline, band gap, constraints and repair targets below changed.
# The derivation of each figure is in the specification's section on the derivative.

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../config.mk
COMPACT_DIR := $(FLOW_DIR)compact/

# Constraints of the second stepping's package: 0.06 ns hold uncertainty, 0.8 ns transition
export SDC_FILE = $(COMPACT_DIR)sdc/flow.sdc

# Floorplan
# The base's width, which the two SRAM columns, the west strip and the centre column's 240 um floor
# set, and 686 rows of core instead of 778: 4.993 mm2 of die, under the 5.0 mm2 slot.
export DIE_AREA = 0 0 1877.28 2659.66
export CORE_AREA = 20.16 31.40 1857.12 2628.26
export OUTLINE_UTILIZATION = 70.18
export OUTLINE_ASPECT_RATIO = 1.4168
export OUTLINE_MAX_DIE_MM2 = 5.0
# Gap between the backs of neighbouring bands' counter SRAMs: one row above the floor of 40 um that
# holds the drain status and response pins between bands 1 and 2, since the snap of the SRAMs to the
# rows took an aim of 40 um to 37.3 um. The channels keep the rest.
export BAND_BACK_GAP = 44

# Repair
# Keep 10% of the 0.8 ns transition limit for routing, as the second stepping's ECO found it needs.
export SLEW_MARGIN = 10
# Aim setup past zero after detailed routing, by the repair on extracted wires, not at global route:
# aimed 0.2 ns past zero at global route (run 3), the repair there resized 7,284 cells, added 891
# buffers and took the overflow from 20 gcell edges to 230. The routed repair extracts at nominal
# capacitance, and on run 3 it read +0.298 ns where the flow's report at the slow corner's 1.12 times
# that capacitance read +0.017 ns: it aims 0.3 ns past zero to cover that gap.
export ROUTED_SETUP_MARGIN = 0.3

# Routing SRAMs at their band's foot, beside counter SRAM 2j, as in the base. Centred on the
# channel instead, they moved the global-route overflow to other SRAM corners without reducing it.
export BAND_ROUTE_PLACE = foot

# Align the SRAMs' pin edges and the routing SRAMs' east edge to the global router's gcell grid, of
# 15 Metal2 pitches: 16 of the 18 overflowing edges that run 1 listed lay at the pin-edge corners of
# routing SRAM 3 and counter SRAM 6, whose pin edges cut their gcells 3.3 and 3.0 um in. The pin
# edges of bands 0 and 2 cut theirs under 1.2 um and had none (band 1's cut 2.8 um and had none).
export BAND_GCELL_GRID = 7.2
