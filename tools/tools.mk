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

LAYOUT_DIR = $(BUILD_DIR)/layout
LAYOUT_RESULTS = $(LAYOUT_DIR)/results/ihp-sg13g2/needlefish_na/base
PLACED_DEF = $(BUILD_DIR)/needlefish_na_placed.def
PLACED_PICTURE = $(BUILD_DIR)/needlefish_na_placed.png

# The flow takes the netlist as given; -o on both keeps it from synthesizing again.
LAYOUT = $(MAKE) --no-print-directory -C $(LAYOUT_DIR) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(LAYOUT_DIR) \
	OPENROAD_EXE=$(ROUTER) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) NUM_CORES=$(NUM_CORES) \
	-o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts grt route placed-report picture layout-clean

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(TOOLS_DIR)synth.tcl $(FLOW_SDC)
	mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	$(SYNTHESIS) $(TOOLS_DIR)synth.tcl $(QUEUE_ENTRIES) $(SYNTH_DIR) $(FLOW_SDC) $(RTL_FILES) \
		2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

# Hand a new netlist to the flow, dropping every later result
$(LAYOUT_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(FLOW_SDC)
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/[1-6]_*
	cp $(SYNTH_NETLIST) $@
	cp $(FLOW_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc

# Layout stages
floorplan place cts grt route: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(LAYOUT) $@

layout-clean:
	rm -f $(LAYOUT_RESULTS)/[2-6]_*

# Placed timing, density by region and DEF
placed-report: place
	for mode in func shift; do \
		$(LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/report_placed.tcl PLACED_DEF=$(PLACED_DEF) \
			PLACED_SDC=$(PROJECT_DIR)/flow/sdc/$$mode.sdc RUN_LOG_NAME_STEM=3_placed_$$mode || exit 1; \
	done

# Picture of the placed DEF
picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(PLACED_DEF) PLACED_PICTURE=$(PLACED_PICTURE) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	$(VIEWER) -no_init -exit -threads $(NUM_CORES) \
		-log $(BUILD_DIR)/picture.log $(PROJECT_DIR)/flow/scripts/picture.tcl
	@echo "picture: $(PLACED_PICTURE)"

$(PLACED_DEF):
	$(MAKE) -f $(TOOLS_DIR)tools.mk placed-report
