# Team tools: reset, scan and equivalence checks

CHECKS_TOOLS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(CHECKS_TOOLS)..)
BUILD_DIR ?= $(PROJECT_DIR)/build/needlefish_na
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
QUEUE_ENTRIES ?= 10
CHECKS_DIR ?= $(BUILD_DIR)/checks
CHECK_THREADS ?= 4
SHELL = /bin/bash

CHECK_ROUTER ?= /usr/local/bin/laypnr
CHECK_RTL_DIR ?= $(PROJECT_DIR)/rtl
CHECK_RTL = $(CHECK_RTL_DIR)/nf_pkg.sv $(filter-out %/nf_pkg.sv,$(wildcard $(CHECK_RTL_DIR)/*.sv))

# Kit models: SRAMs, cell primitives and cells
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS = +define+FUNCTIONAL \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Layout stage whose database the checks read: 3_place today, 6_final once routed
CHECK_STAGE ?= 3_place
CHECK_RESULTS ?= $(BUILD_DIR)/layout/results/ihp-sg13g2/needlefish_na/base
CHECK_DB ?= $(CHECK_RESULTS)/$(CHECK_STAGE).odb
CHECK_LAYOUT_DIR = $(CHECKS_DIR)/layout/$(CHECK_STAGE)
# The router writes the DEF and netlist into the checks folder only. CHECK_DEF or CHECK_NETLIST given
# on the command line point the checks at another file, which is read and never written.
CHECK_EXPORT_DEF = $(CHECK_LAYOUT_DIR)/needlefish_na.def
CHECK_EXPORT_NETLIST = $(CHECK_LAYOUT_DIR)/needlefish_na.v
CHECK_DEF ?= $(CHECK_EXPORT_DEF)
CHECK_NETLIST ?= $(CHECK_EXPORT_NETLIST)
CHECK_SYNTH_NETLIST ?= $(BUILD_DIR)/synth/needlefish_na.v

.PHONY: layout-views xcheck xreset xreset-self xreset-cover xreset-cover-self scan-shift equiv

# DEF and netlist of the checked database, written by the router
layout-views: $(CHECK_EXPORT_DEF)

$(CHECK_EXPORT_DEF) $(CHECK_EXPORT_NETLIST) &: $(CHECK_DB)
	mkdir -p $(CHECK_LAYOUT_DIR)
	EXPORT_DB=$(CHECK_DB) EXPORT_DEF=$(CHECK_EXPORT_DEF) EXPORT_VERILOG=$(CHECK_EXPORT_NETLIST) \
		$(CHECK_ROUTER) -exit -threads $(CHECK_THREADS) -log $(CHECK_LAYOUT_DIR)/export.log \
		$(PROJECT_DIR)/scripts/export_layout.tcl

# Four-state reset check on the RTL
XCHECK_DIR = $(CHECKS_DIR)/xcheck
xcheck:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(KIT_MODELS) $(CHECK_RTL) $(PROJECT_DIR)/tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/files.f
	bash $(CHECKS_TOOLS)poppy_run.sh xcheck $(XCHECK_DIR) $(XCHECK_DIR)/files.f xcheck_tb

# Registers without reset filled with X, then random bits, at the second edge of each reset
XRESET_DIR = $(CHECKS_DIR)/xreset
XRESET_SEED ?= 1
XRESET_RUN = bash $(CHECKS_TOOLS)poppy_run.sh
XRESET_ARGS = -GQUEUE_ENTRIES=$(QUEUE_ENTRIES) --seed $(XRESET_SEED)
$(XRESET_DIR)/files.f: FORCE
	mkdir -p $(XRESET_DIR)
	printf '%s\n' $(KIT_MODELS) $(CHECK_RTL) $(PROJECT_DIR)/tests/xcheck/xreset_tb.sv > $@

xreset: $(XRESET_DIR)/files.f
	$(XRESET_RUN) xreset $(XRESET_DIR) $(XRESET_DIR)/files.f xreset_tb $(XRESET_ARGS)

# The expander's scale of core 2 filled with X after release must fail the bench
xreset-self: $(XRESET_DIR)/files.f
	@if $(XRESET_RUN) xreset-bad $(XRESET_DIR)/bad $(XRESET_DIR)/files.f xreset_tb $(XRESET_ARGS) \
		+bad_deposit > $(XRESET_DIR)/bad.log 2>&1; then \
		tail -5 $(XRESET_DIR)/bad.log; echo "xreset-self: the bench passed with a used register filled"; exit 1; fi
	@grep -E 'FAIL .*drained words' $(XRESET_DIR)/bad.log | head -3
	@grep -qE 'FAIL .*drained words' $(XRESET_DIR)/bad.log || \
		{ echo "xreset-self: the bench failed, but not on the drained counts"; exit 1; }
	@tail -1 $(XRESET_DIR)/bad.log
	@echo "xreset-self: the filled scale fails the bench, as it must"

# Deposits of the bench against the synthesized registers without reset
$(XRESET_DIR)/deposits.txt: $(XRESET_DIR)/files.f
	$(XRESET_RUN) xreset-list $(XRESET_DIR)/list $(XRESET_DIR)/files.f xreset_tb $(XRESET_ARGS) +list_only
	sed -n 's/^xreset: deposit //p' $(XRESET_DIR)/list/xreset-list.log > $@

xreset-cover: $(XRESET_DIR)/deposits.txt
	python3 $(PROJECT_DIR)/scripts/reset_deposit_cover.py $(CHECK_SYNTH_NETLIST) $(XRESET_DIR)/deposits.txt

# A deposit list without the queue entries' counts must fail the cover
xreset-cover-self: $(XRESET_DIR)/deposits.txt
	grep -v 'u_queue\.g_entry\[[0-9]*\]\.count ' $(XRESET_DIR)/deposits.txt > $(XRESET_DIR)/deposits_bad.txt
	@if python3 $(PROJECT_DIR)/scripts/reset_deposit_cover.py $(CHECK_SYNTH_NETLIST) $(XRESET_DIR)/deposits_bad.txt; then \
		echo "xreset-cover-self: a list without the queue counts passed"; exit 1; fi
	@echo "xreset-cover-self: the short list fails the cover, as it must"

FORCE:

# Scan shift through every chain of the stitched netlist
SCAN_DIR = $(CHECKS_DIR)/scan/$(CHECK_STAGE)
SCAN_NETLIST ?= $(CHECK_NETLIST)
SCAN_CHAINS ?= $(SCAN_DIR)/chains.txt
scan-shift: $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)
	python3 $(PROJECT_DIR)/scripts/scan_chains.py $(SCAN_NETLIST) --output $(SCAN_DIR)/chains.txt
	printf '%s\n' $(KIT_MODELS) $(SCAN_NETLIST) $(PROJECT_DIR)/tests/scan/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	bash $(CHECKS_TOOLS)poppy_run.sh scan-shift $(SCAN_DIR) $(SCAN_DIR)/files.f scan_shift_tb \
		-nospecify +chains=$(SCAN_CHAINS)

# Equivalence of the synthesized and last netlists to the RTL
EQUIV_LAST ?= $(CHECK_NETLIST)
equiv: $(CHECK_SYNTH_NETLIST) $(EQUIV_LAST)
	EQUIV_DIR=$(CHECKS_DIR)/equiv EQUIV_RTL="$(CHECK_RTL)" EQUIV_SDC=$(PROJECT_DIR)/flow/sdc/flow.sdc \
	EQUIV_QUEUE_ENTRIES=$(QUEUE_ENTRIES) EQUIV_SYNTH=$(CHECK_SYNTH_NETLIST) EQUIV_LAST=$(EQUIV_LAST) \
	EQUIV_LIBS="$(KIT_LIBS)" EQUIV_BUDGET=1800 EQUIV_THREADS=$(CHECK_THREADS) \
		bash $(CHECKS_TOOLS)equiv.sh
