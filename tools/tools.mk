# Team tools: synthesis, layout and pictures

TOOLS_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(TOOLS_DIR)..)
BUILD_DIR ?= $(PROJECT_DIR)/build/needlefish_na
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
QUEUE_ENTRIES ?= 10
NUM_CORES = 8
SHELL = /bin/bash

SYNTHESIS = gatesyn
ROUTER = /usr/local/bin/laypnr
VIEWER = openroad

RTL_FILES ?= $(PROJECT_DIR)/rtl/nf_pkg.sv $(filter-out %/nf_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
FLOW_SDC = $(PROJECT_DIR)/flow/sdc/flow.sdc
SYNTH_DIR = $(BUILD_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/needlefish_na.v

# Layout variant that the stage rules build: base (the released revision), compact (the derivative)
# or lp (the low-power revision). Each variant has its own flow settings and constraints, and its own
# results folder. The low-power revision also has its own RTL and netlist.
LAYOUT_VARIANT ?= base
LAYOUT_CONFIGS_base = $(PROJECT_DIR)/flow/config.mk
LAYOUT_CONFIGS_compact = $(PROJECT_DIR)/flow/config.mk $(PROJECT_DIR)/flow/compact/config.mk
LAYOUT_CONFIGS_lp = $(PROJECT_DIR)/flow/config.mk $(PROJECT_DIR)/flow/lp/config.mk
LAYOUT_SDC_DIR_base = $(PROJECT_DIR)/flow/sdc
LAYOUT_SDC_DIR_compact = $(PROJECT_DIR)/flow/compact/sdc
LAYOUT_SDC_DIR_lp = $(PROJECT_DIR)/flow/compact/sdc
LAYOUT_CONFIGS = $(LAYOUT_CONFIGS_$(LAYOUT_VARIANT))
ifeq ($(LAYOUT_CONFIGS),)
$(error LAYOUT_VARIANT must be base, compact or lp, not '$(LAYOUT_VARIANT)')
endif
LAYOUT_CONFIG = $(lastword $(LAYOUT_CONFIGS))
LAYOUT_SDC_DIR = $(LAYOUT_SDC_DIR_$(LAYOUT_VARIANT))
LAYOUT_SDC = $(LAYOUT_SDC_DIR)/flow.sdc
LAYOUT_NAME_base = needlefish_na
LAYOUT_NAME_compact = needlefish_na_compact
LAYOUT_NAME_lp = needlefish_na_lp

# Low-power revision: its RTL tree and its own synthesis
LP_RTL_DIR = $(PROJECT_DIR)/lp/rtl
LP_RTL = $(LP_RTL_DIR)/nf_pkg.sv $(filter-out %/nf_pkg.sv,$(wildcard $(LP_RTL_DIR)/*.sv))
LP_SYNTH_DIR = $(BUILD_DIR)/lp/synth
LP_SYNTH_NETLIST = $(LP_SYNTH_DIR)/needlefish_na.v
LP_SYNTH_SDC = $(PROJECT_DIR)/flow/compact/sdc/flow.sdc

# Netlist that each variant lays out
LAYOUT_NETLIST_base = $(SYNTH_NETLIST)
LAYOUT_NETLIST_compact = $(SYNTH_NETLIST)
LAYOUT_NETLIST_lp = $(LP_SYNTH_NETLIST)
LAYOUT_NETLIST = $(LAYOUT_NETLIST_$(LAYOUT_VARIANT))

LAYOUT_DIR = $(BUILD_DIR)/layout
BASE_RESULTS = $(LAYOUT_DIR)/results/ihp-sg13g2/needlefish_na/base
LAYOUT_RESULTS = $(LAYOUT_DIR)/results/ihp-sg13g2/needlefish_na/$(LAYOUT_VARIANT)
LAYOUT_REPORTS = $(LAYOUT_DIR)/reports/ihp-sg13g2/needlefish_na/$(LAYOUT_VARIANT)
LAYOUT_LOGS = $(LAYOUT_DIR)/logs/ihp-sg13g2/needlefish_na/$(LAYOUT_VARIANT)
PLACED_DEF = $(BUILD_DIR)/$(LAYOUT_NAME_$(LAYOUT_VARIANT))_placed.def
PLACED_PICTURE = $(BUILD_DIR)/$(LAYOUT_NAME_$(LAYOUT_VARIANT))_placed.png

# Bound the skew of laypnr's tree builder, which else delays registers for timing on its own
# CTS_ARGS replaces the flow's CTS_CLUSTER_SIZE and CTS_BUF_LIST, so it repeats them.
ROUTER_CTS_ARGS = -sink_clustering_size 8 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -max_skew 0.25
# The low-power revision's tree aims at a register clock slew of 0.2 ns at the slow corner, where the
# builder's own aim is about 0.1 ns. With the sharper aim it put 107 buffers that drive a single load
# on the paths that see every edge, and larger cells than the loads need.
ROUTER_CTS_ARGS_lp = $(ROUTER_CTS_ARGS) -max_slew 0.2
LAYOUT_CTS_ARGS = $(or $(ROUTER_CTS_ARGS_$(LAYOUT_VARIANT)),$(ROUTER_CTS_ARGS))

# The flow takes the netlist as given; -o on both keeps it from synthesizing again.
# BASE_LAYOUT runs the flow with the base's settings, which the second stepping's ECO also uses.
# Run the flow -j1 whatever -j the project's make has: its do- step targets carry no order among
# themselves, so a shared job slot would start a step beside the one whose result it reads.
BASE_LAYOUT = $(MAKE) --no-print-directory -j1 -C $(LAYOUT_DIR) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(LAYOUT_DIR) \
	OPENROAD_EXE=$(ROUTER) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) NUM_CORES=$(NUM_CORES) \
	CTS_ARGS="$(ROUTER_CTS_ARGS)" \
	-o $(BASE_RESULTS)/1_2_yosys.v -o $(BASE_RESULTS)/1_2_yosys.sdc
LAYOUT = $(MAKE) --no-print-directory -j1 -C $(LAYOUT_DIR) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT_CONFIG) FLOW_VARIANT=$(LAYOUT_VARIANT) WORK_HOME=$(LAYOUT_DIR) \
	OPENROAD_EXE=$(ROUTER) SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) NUM_CORES=$(NUM_CORES) \
	CTS_ARGS="$(LAYOUT_CTS_ARGS)" \
	-o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: synth lp-synth floorplan place cts grt route final placed-report layout-report picture routed-picture layout-clean

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(TOOLS_DIR)synth.tcl $(FLOW_SDC)
	mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	$(SYNTHESIS) $(TOOLS_DIR)synth.tcl $(QUEUE_ENTRIES) $(SYNTH_DIR) $(FLOW_SDC) $(RTL_FILES) \
		2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

# The low-power revision's RTL, against its own constraints (0.8 ns transition)
lp-synth: $(LP_SYNTH_NETLIST)

$(LP_SYNTH_NETLIST): $(LP_RTL) $(TOOLS_DIR)synth.tcl $(LP_SYNTH_SDC)
	mkdir -p $(LP_SYNTH_DIR)
	@echo "lp-synth: RTL from $(LP_RTL_DIR)"
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	$(SYNTHESIS) $(TOOLS_DIR)synth.tcl $(QUEUE_ENTRIES) $(LP_SYNTH_DIR) $(LP_SYNTH_SDC) $(LP_RTL) \
		> $(LP_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(LP_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|clock gates) ' $(LP_SYNTH_DIR)/synth.log

# Layout stages, each with the stage it reads from, the flow steps that make it,
# the result that shows it done and the results that it and every later stage write
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
LAYOUT_STAGES = floorplan place cts grt route final

floorplan_steps = do-1_synth do-floorplan
floorplan_result = 2_floorplan.odb
floorplan_drop = [1-6]_* route.guide

place_from = floorplan
place_steps = do-place
place_result = 3_place.odb
place_drop = [3-6]_* route.guide

cts_from = place
cts_steps = do-cts
cts_result = 4_cts.odb
cts_drop = [4-6]_* route.guide

grt_from = cts
grt_steps = do-5_1_grt
grt_result = 5_1_grt.odb
grt_drop = [56]_* route.guide

route_from = grt
route_steps = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
route_result = 5_route.odb
route_drop = 5_[23]_* 5_route.* 6_*

final_from = route
final_steps = do-finish do-gds
final_result = 6_final.gds
final_drop = 6_*

# Files that each stage reads, beside the results of the stage before it
floorplan_inputs = $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_CONFIGS) \
	$(addprefix $(FLOW_SCRIPTS)/,outline.tcl scan_swap.tcl pins.tcl tracks.tcl fastroute.tcl bands.tcl macros.tcl pdn.tcl)
place_inputs = $(addprefix $(FLOW_SCRIPTS)/,pins.tcl post_global_place.tcl scan_stitch.tcl port_buffers.tcl reset_tree.tcl)
cts_inputs = $(addprefix $(FLOW_SCRIPTS)/,bands.tcl clock_trunk.tcl post_cts.tcl sram_clock.tcl sram_hold.tcl)
grt_inputs = $(addprefix $(FLOW_SCRIPTS)/,route_layers.tcl)
route_inputs = $(TOOLS_DIR)post_route.tcl $(FLOW_SCRIPTS)/reset_paths.tcl
final_inputs =
cts_settings = $(LAYOUT_CTS_ARGS)

# Scripts that only the low-power revision reads
floorplan_inputs += $(addprefix $(FLOW_SCRIPTS)/,$(floorplan_scripts_$(LAYOUT_VARIANT)))
place_inputs += $(addprefix $(FLOW_SCRIPTS)/,$(place_scripts_$(LAYOUT_VARIANT)))
cts_inputs += $(addprefix $(FLOW_SCRIPTS)/,$(cts_scripts_$(LAYOUT_VARIANT)))
grt_inputs += $(grt_files_$(LAYOUT_VARIANT))
route_inputs += $(route_files_$(LAYOUT_VARIANT))
floorplan_scripts_lp = pins_base.tcl
place_scripts_lp = post_global_place_spares.tcl spare_islands.tcl
cts_scripts_lp = pre_cts_gates.tcl gate_places.tcl
grt_files_lp = $(TOOLS_DIR)tie_routing.tcl
route_files_lp = $(TOOLS_DIR)tie_routing.tcl

# Hand the netlist to the flow before the floorplan
floorplan_first = cp $(LAYOUT_NETLIST) 1_2_yosys.v && cp $(LAYOUT_SDC) 1_2_yosys.sdc &&

floorplan: $(LAYOUT_NETLIST)
place: floorplan
cts: place
grt: cts
route: grt
final: route

# Run a stage when the hash of its inputs, its settings here and the stamp before it differs from
# its own stamp, after dropping its results and every later one. Dates play no part.
$(LAYOUT_STAGES):
	@set -o pipefail && mkdir -p $(LAYOUT_RESULTS) && cd $(LAYOUT_RESULTS) && \
	stamp=$(basename $($@_result)).sha256 && \
	hash=$$( (cat $($@_inputs) $(if $($@_from),$(basename $($($@_from)_result)).sha256); echo "$($@_settings)") \
		| sha256sum | cut -d" " -f1) && \
	if [ -f $($@_result) ] && [ "$$hash" = "$$(cat $$stamp 2>/dev/null)" ]; then \
		echo "$@: inputs unchanged since the last run"; \
	else \
		echo "$@: inputs changed, dropping $($@_drop)"; \
		rm -f $($@_drop) && $($@_first) $(LAYOUT) $($@_steps) && echo $$hash > $$stamp; \
	fi

layout-clean:
	rm -f $(LAYOUT_RESULTS)/[2-6]_* $(LAYOUT_RESULTS)/route.guide

# Placed timing, density by region and DEF
placed-report: place
	for mode in func shift; do \
		$(LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/report_placed.tcl PLACED_DEF=$(PLACED_DEF) \
			PLACED_SDC=$(LAYOUT_SDC_DIR)/$$mode.sdc RUN_LOG_NAME_STEM=3_placed_$$mode || exit 1; \
	done

# Timing, clock tree and hold cells of one stage, in each mode at each corner alone
REPORT_STAGE ?= 6_final

# Find the stage target whose result carries the REPORT_STAGE stem
REPORT_STAGE_TARGET = $(strip $(foreach stage,$(LAYOUT_STAGES),$(if $(filter $(REPORT_STAGE),$(basename $($(stage)_result))),$(stage))))
ifeq ($(REPORT_STAGE_TARGET),)
$(error REPORT_STAGE must be one of $(foreach stage,$(LAYOUT_STAGES),$(basename $($(stage)_result))), not '$(REPORT_STAGE)')
endif

layout-report: $(REPORT_STAGE_TARGET)
	for mode in func shift; do for corner in slow fast; do \
		$(LAYOUT) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_layout.tcl REPORT_STAGE=$(REPORT_STAGE) CORNERS=$$corner \
			REPORT_SDC=$(LAYOUT_SDC_DIR)/$$mode.sdc RUN_LOG_NAME_STEM=$(REPORT_STAGE)_$${mode}_$$corner || exit 1; \
	done; done

# Pictures of the placed and the final DEF
PICTURE = QT_QPA_PLATFORM=offscreen \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	$(VIEWER) -no_init -exit -threads $(NUM_CORES)
ROUTED_PICTURE = $(BUILD_DIR)/$(LAYOUT_NAME_$(LAYOUT_VARIANT))_routed.png

picture: $(PLACED_DEF)
	LAYOUT_DEF=$(PLACED_DEF) LAYOUT_PICTURE=$(PLACED_PICTURE) \
		$(PICTURE) -log $(BUILD_DIR)/picture.log $(FLOW_SCRIPTS)/picture.tcl
	@echo "picture: $(PLACED_PICTURE)"

routed-picture: final
	LAYOUT_DEF=$(LAYOUT_RESULTS)/6_final.def LAYOUT_PICTURE=$(ROUTED_PICTURE) \
		$(PICTURE) -log $(BUILD_DIR)/routed_picture.log $(FLOW_SCRIPTS)/picture.tcl
	@echo "routed-picture: $(ROUTED_PICTURE)"

$(PLACED_DEF):
	$(MAKE) -f $(TOOLS_DIR)tools.mk LAYOUT_VARIANT=$(LAYOUT_VARIANT) placed-report

# Second stepping ECO on the routed base, as the flow variant eco
include $(PROJECT_DIR)/eco/config.mk
ECO_RESULTS = $(LAYOUT_DIR)/results/ihp-sg13g2/needlefish_na/eco
eco_inputs = $(PROJECT_DIR)/eco/eco.tcl $(FLOW_SCRIPTS)/reset_paths.tcl $(ECO_SDC_DIR)/func.sdc $(ECO_SDC_DIR)/shift.sdc \
	$(PROJECT_DIR)/scripts/tree_nets.tcl $(PROJECT_DIR)/eco/config.mk

.PHONY: eco eco-report
eco: final
	@set -o pipefail && mkdir -p $(ECO_RESULTS) && cd $(ECO_RESULTS) && \
	hash=$$( (cat $(eco_inputs) $(BASE_RESULTS)/6_final.sha256; echo "$(ECO_SETTINGS)") | sha256sum | cut -d" " -f1) && \
	if [ -f 6_final.gds ] && [ "$$hash" = "$$(cat 6_final.sha256 2>/dev/null)" ]; then \
		echo "eco: inputs unchanged since the last run"; \
	else \
		echo "eco: inputs changed, running the ECO on the routed base" && \
		rm -f 6_* && \
		$(BASE_LAYOUT) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_DIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
			ECO_BASE=$(BASE_RESULTS) ECO_SDC_DIR=$(ECO_SDC_DIR) PROJECT_DIR=$(PROJECT_DIR) $(ECO_SETTINGS) && \
		cp 6_1_fill.sdc 6_final.sdc && \
		$(BASE_LAYOUT) FLOW_VARIANT=eco do-6_report do-gds && echo $$hash > 6_final.sha256; \
	fi

# Timing of the ECO layout in each mode at each corner alone
eco-report: eco
	for mode in func shift; do for corner in slow fast; do \
		$(BASE_LAYOUT) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_layout.tcl REPORT_STAGE=6_final CORNERS=$$corner \
			REPORT_SDC=$(ECO_SDC_DIR)/$$mode.sdc RUN_LOG_NAME_STEM=6_final_$${mode}_$$corner || exit 1; \
	done; done

# Third stepping: the patched RTL's copies, their synthesis and the functional ECO on the second
# stepping's routed layout, as the flow variant third
include $(PROJECT_DIR)/eco/third/config.mk
THIRD_DIR = $(BUILD_DIR)/third
THIRD_RTL_DIR = $(THIRD_DIR)/rtl
THIRD_RTL = $(THIRD_RTL_DIR)/nf_pkg.sv $(addprefix $(THIRD_RTL_DIR)/,$(filter-out nf_pkg.sv,$(notdir $(wildcard $(PROJECT_DIR)/rtl/*.sv))))
THIRD_SYNTH_DIR = $(THIRD_DIR)/synth
THIRD_SYNTH_NETLIST = $(THIRD_SYNTH_DIR)/needlefish_na.v
THIRD_RESULTS = $(LAYOUT_DIR)/results/ihp-sg13g2/needlefish_na/third
THIRD_PATCH = $(THIRD_DIR)/patch.tcl
THIRD_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: third-sources third-synth third third-report

third-sources:
	bash $(PROJECT_DIR)/eco/third/apply.sh $(THIRD_DIR)

third-synth: third-sources
	@set -o pipefail && mkdir -p $(THIRD_SYNTH_DIR) && \
	hash=$$(cat $(THIRD_RTL) $(TOOLS_DIR)synth.tcl $(FLOW_SDC) | sha256sum | cut -d" " -f1) && \
	if [ -f $(THIRD_SYNTH_NETLIST) ] && [ "$$hash" = "$$(cat $(THIRD_SYNTH_DIR)/netlist.sha256 2>/dev/null)" ]; then \
		echo "third-synth: patched RTL unchanged since the last run"; \
	else \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
		$(SYNTHESIS) $(TOOLS_DIR)synth.tcl $(QUEUE_ENTRIES) $(THIRD_SYNTH_DIR) $(FLOW_SDC) $(THIRD_RTL) \
			> $(THIRD_SYNTH_DIR)/synth.log 2>&1 && echo $$hash > $(THIRD_SYNTH_DIR)/netlist.sha256 && \
		grep -E '^(cells|registers|area) ' $(THIRD_SYNTH_DIR)/synth.log; \
	fi

third_inputs = $(PROJECT_DIR)/eco/third/eco.tcl $(FLOW_SCRIPTS)/reset_paths.tcl $(PROJECT_DIR)/eco/third/config.mk $(PROJECT_DIR)/scripts/eco_patch.py \
	$(ECO_SDC_DIR)/func.sdc $(ECO_SDC_DIR)/shift.sdc $(PROJECT_DIR)/scripts/tree_nets.tcl $(THIRD_SYNTH_NETLIST)

third: eco third-synth
	@set -o pipefail && mkdir -p $(THIRD_RESULTS) && cd $(THIRD_RESULTS) && \
	hash=$$( (cat $(third_inputs) $(ECO_RESULTS)/6_final.sha256; echo "$(THIRD_SETTINGS)") | sha256sum | cut -d" " -f1) && \
	if [ -f 6_final.gds ] && [ "$$hash" = "$$(cat 6_final.sha256 2>/dev/null)" ]; then \
		echo "third: inputs unchanged since the last run"; \
	else \
		echo "third: inputs changed, running the functional ECO on the second stepping" && \
		rm -f 6_* && \
		python3 $(PROJECT_DIR)/scripts/eco_patch.py --old $(ECO_RESULTS)/6_final.v --new $(THIRD_SYNTH_NETLIST) \
			--liberty $(THIRD_LIBERTY) --tcl $(THIRD_PATCH) $(THIRD_EXPECT:%=--expect '%') && \
		$(BASE_LAYOUT) FLOW_VARIANT=third run RUN_SCRIPT=$(PROJECT_DIR)/eco/third/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
			ECO_START=$(ECO_RESULTS) ECO_PATCH=$(THIRD_PATCH) ECO_SDC_DIR=$(ECO_SDC_DIR) PROJECT_DIR=$(PROJECT_DIR) \
			$(THIRD_SETTINGS) && \
		cp 6_1_fill.sdc 6_final.sdc && \
		$(BASE_LAYOUT) FLOW_VARIANT=third do-6_report do-gds && echo $$hash > 6_final.sha256; \
	fi

# Timing of the third stepping's layout in each mode at each corner alone
third-report: third
	for mode in func shift; do for corner in slow fast; do \
		$(BASE_LAYOUT) FLOW_VARIANT=third run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_layout.tcl REPORT_STAGE=6_final CORNERS=$$corner \
			REPORT_SDC=$(ECO_SDC_DIR)/$$mode.sdc RUN_LOG_NAME_STEM=6_final_$${mode}_$$corner || exit 1; \
	done; done

# Fourth stepping: spare cells on the third stepping's routed layout, as the flow variant fourth
include $(PROJECT_DIR)/eco/fourth/config.mk
FOURTH_RESULTS = $(LAYOUT_DIR)/results/ihp-sg13g2/needlefish_na/fourth
fourth_inputs = $(PROJECT_DIR)/eco/fourth/eco.tcl $(FLOW_SCRIPTS)/reset_paths.tcl $(PROJECT_DIR)/eco/fourth/config.mk $(PROJECT_DIR)/scripts/tree_nets.tcl \
	$(PROJECT_DIR)/scripts/held_route.tcl \
	$(ECO_SDC_DIR)/func.sdc $(ECO_SDC_DIR)/shift.sdc

.PHONY: fourth fourth-report
fourth: third
	@set -o pipefail && mkdir -p $(FOURTH_RESULTS) && cd $(FOURTH_RESULTS) && \
	hash=$$( (cat $(fourth_inputs) $(THIRD_RESULTS)/6_final.sha256; echo "$(FOURTH_SETTINGS)") | sha256sum | cut -d" " -f1) && \
	if [ -f 6_final.gds ] && [ "$$hash" = "$$(cat 6_final.sha256 2>/dev/null)" ]; then \
		echo "fourth: inputs unchanged since the last run"; \
	else \
		echo "fourth: inputs changed, placing spare cells on the third stepping" && \
		rm -f 6_* && \
		$(BASE_LAYOUT) FLOW_VARIANT=fourth run RUN_SCRIPT=$(PROJECT_DIR)/eco/fourth/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
			ECO_START=$(THIRD_RESULTS) ECO_SDC_DIR=$(ECO_SDC_DIR) PROJECT_DIR=$(PROJECT_DIR) $(FOURTH_SETTINGS) && \
		cp 6_1_fill.sdc 6_final.sdc && \
		$(BASE_LAYOUT) FLOW_VARIANT=fourth do-6_report do-gds && echo $$hash > 6_final.sha256; \
	fi

# Timing of the fourth stepping's layout in each mode at each corner alone
fourth-report: fourth
	for mode in func shift; do for corner in slow fast; do \
		$(BASE_LAYOUT) FLOW_VARIANT=fourth run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_layout.tcl REPORT_STAGE=6_final CORNERS=$$corner \
			REPORT_SDC=$(ECO_SDC_DIR)/$$mode.sdc RUN_LOG_NAME_STEM=6_final_$${mode}_$$corner || exit 1; \
	done; done

# Fifth stepping: the twice-patched RTL's copies, their synthesis and the metal-only fix on the
# fourth stepping's routed layout, as the flow variant fifth
FIFTH_DIR = $(BUILD_DIR)/fifth
FIFTH_RTL_DIR = $(FIFTH_DIR)/rtl
FIFTH_RTL = $(FIFTH_RTL_DIR)/nf_pkg.sv $(addprefix $(FIFTH_RTL_DIR)/,$(filter-out nf_pkg.sv,$(notdir $(wildcard $(PROJECT_DIR)/rtl/*.sv))))
FIFTH_SYNTH_DIR = $(FIFTH_DIR)/synth
FIFTH_SYNTH_NETLIST = $(FIFTH_SYNTH_DIR)/needlefish_na.v
FIFTH_RESULTS = $(LAYOUT_DIR)/results/ihp-sg13g2/needlefish_na/fifth

.PHONY: fifth-sources fifth-synth fifth fifth-report

fifth-sources:
	bash $(PROJECT_DIR)/eco/fifth/apply.sh $(FIFTH_DIR)

fifth-synth: fifth-sources
	@set -o pipefail && mkdir -p $(FIFTH_SYNTH_DIR) && \
	hash=$$(cat $(FIFTH_RTL) $(TOOLS_DIR)synth.tcl $(FLOW_SDC) | sha256sum | cut -d" " -f1) && \
	if [ -f $(FIFTH_SYNTH_NETLIST) ] && [ "$$hash" = "$$(cat $(FIFTH_SYNTH_DIR)/netlist.sha256 2>/dev/null)" ]; then \
		echo "fifth-synth: twice-patched RTL unchanged since the last run"; \
	else \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
		$(SYNTHESIS) $(TOOLS_DIR)synth.tcl $(QUEUE_ENTRIES) $(FIFTH_SYNTH_DIR) $(FLOW_SDC) $(FIFTH_RTL) \
			> $(FIFTH_SYNTH_DIR)/synth.log 2>&1 && echo $$hash > $(FIFTH_SYNTH_DIR)/netlist.sha256 && \
		grep -E '^(cells|registers|area) ' $(FIFTH_SYNTH_DIR)/synth.log; \
	fi

# A mutant of the fix's logic proved equal to the twice-patched RTL: its copies are synthesized and
# given to the equivalence check as both netlists (MUTANT from MUTANT_LIST; a killable one must fail)
MUTANT_LIST ?= $(PROJECT_DIR)/tests/cases/fifth_mutants_bad.txt
MUTANT ?= clear_loses_event
FIFTH_MUTANT_DIR = $(BUILD_DIR)/fifth_mutant_equiv/$(MUTANT)
.PHONY: fifth-mutant-equiv fifth-mutant-equiv-self
fifth-mutant-equiv: fifth-sources
	@set -o pipefail && rm -rf $(FIFTH_MUTANT_DIR) && mkdir -p $(FIFTH_MUTANT_DIR)/rtl $(FIFTH_MUTANT_DIR)/synth && \
	cp $(FIFTH_RTL) $(FIFTH_MUTANT_DIR)/rtl/ && \
	python3 $(PROJECT_DIR)/scripts/apply_mutant.py $(MUTANT_LIST) $(MUTANT) $(FIFTH_RTL_DIR)/nf_config_port.sv \
		$(FIFTH_MUTANT_DIR)/rtl/nf_config_port.sv && \
	if ! PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
		$(SYNTHESIS) $(TOOLS_DIR)synth.tcl $(QUEUE_ENTRIES) $(FIFTH_MUTANT_DIR)/synth $(FLOW_SDC) \
		$(addprefix $(FIFTH_MUTANT_DIR)/rtl/,$(notdir $(FIFTH_RTL))) > $(FIFTH_MUTANT_DIR)/synth/synth.log 2>&1; then \
		echo "fifth-mutant-equiv: synthesis of $(MUTANT) failed, see $(FIFTH_MUTANT_DIR)/synth/synth.log"; exit 1; \
	fi
	EQUIV_DIR=$(FIFTH_MUTANT_DIR)/equiv EQUIV_RTL="$(FIFTH_RTL)" EQUIV_SDC=$(FLOW_SDC) \
	EQUIV_QUEUE_ENTRIES=$(QUEUE_ENTRIES) EQUIV_SYNTH=$(FIFTH_MUTANT_DIR)/synth/needlefish_na.v \
	EQUIV_LAST=$(FIFTH_MUTANT_DIR)/synth/needlefish_na.v EQUIV_LIBS="$(KIT_LIBS)" EQUIV_BUDGET=1800 \
	EQUIV_THREADS=$(CHECK_THREADS) bash $(TOOLS_DIR)equiv.sh

# The same proof must fail on a mutant that the bench kills
fifth-mutant-equiv-self: fifth-sources
	@if $(MAKE) --no-print-directory fifth-mutant-equiv MUTANT_LIST=$(PROJECT_DIR)/tests/cases/fifth_mutants.txt \
		MUTANT=revision_1 > $(BUILD_DIR)/fifth_mutant_equiv_self.log 2>&1; then \
		cat $(BUILD_DIR)/fifth_mutant_equiv_self.log; \
		echo "fifth-mutant-equiv-self: mutant revision_1 was proved equal"; exit 1; \
	fi; \
	grep -E '^(FAIL|pass|equiv:.*Verdict|[0-9]+ passed)' $(BUILD_DIR)/fifth_mutant_equiv_self.log; \
	if ! grep -q '^0 passed, 2 failed$$' $(BUILD_DIR)/fifth_mutant_equiv_self.log; then \
		echo "fifth-mutant-equiv-self: the check failed, but not by two failed proofs"; exit 1; \
	fi; \
	echo "fifth-mutant-equiv-self: mutant revision_1 failed both proofs, as it must"

fifth_inputs = $(PROJECT_DIR)/eco/fifth/eco.tcl $(PROJECT_DIR)/eco/fifth/fix.tcl $(PROJECT_DIR)/eco/fifth/config.mk \
	$(PROJECT_DIR)/scripts/held_route.tcl $(ECO_SDC_DIR)/func.sdc $(ECO_SDC_DIR)/shift.sdc

fifth: fourth
	@set -o pipefail && mkdir -p $(FIFTH_RESULTS) && cd $(FIFTH_RESULTS) && \
	hash=$$( (cat $(fifth_inputs) $(FOURTH_RESULTS)/6_final.sha256; echo "$(FIFTH_SETTINGS)") | sha256sum | cut -d" " -f1) && \
	if [ -f 6_final.gds ] && [ "$$hash" = "$$(cat 6_final.sha256 2>/dev/null)" ]; then \
		echo "fifth: inputs unchanged since the last run"; \
	else \
		echo "fifth: inputs changed, making the metal-only fix on the fourth stepping" && \
		rm -f 6_* && \
		$(BASE_LAYOUT) FLOW_VARIANT=fifth run RUN_SCRIPT=$(PROJECT_DIR)/eco/fifth/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
			ECO_START=$(FOURTH_RESULTS) ECO_FIX=$(PROJECT_DIR)/eco/fifth/fix.tcl ECO_SDC_DIR=$(ECO_SDC_DIR) \
			PROJECT_DIR=$(PROJECT_DIR) $(FIFTH_SETTINGS) && \
		cp 6_1_fill.sdc 6_final.sdc && \
		$(BASE_LAYOUT) FLOW_VARIANT=fifth do-6_report do-gds && echo $$hash > 6_final.sha256; \
	fi

# Timing of the fifth stepping's layout in each mode at each corner alone
fifth-report: fifth
	for mode in func shift; do for corner in slow fast; do \
		$(BASE_LAYOUT) FLOW_VARIANT=fifth run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_layout.tcl REPORT_STAGE=6_final CORNERS=$$corner \
			REPORT_SDC=$(ECO_SDC_DIR)/$$mode.sdc RUN_LOG_NAME_STEM=6_final_$${mode}_$$corner || exit 1; \
	done; done
