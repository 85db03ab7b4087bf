# Needlefish-NA build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(PROJECT_DIR)/build/needlefish_na
SIGNOFF_CONFIG = signoff/needlefish_na.toml
ECO_SIGNOFF_CONFIG = signoff/needlefish_na_eco.toml
SHELL = /bin/bash

CHECK_STAGE ?= 6_final

include tools/tools.mk
include tools/checks.mk
include tools/views.mk
include scripts/arrival.mk
-include model/model.mk

.PHONY: all ci lock function bench unit early check-floorplan check-floorplan-self \
	check-clocks check-hold-cells check-reset-paths check-reset-paths-self check-routed check-routed-self eco-checks eco-routed eco-equiv eco-limits eco-limits-self \
	exposure signoff clean

all: final

# Sign-off limits against their locked copies
lock:
	signoff lock

# Testbench, design description, coverage and mutants by the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# Testbench runs in the simulator
bench:
	bash tb/run_bench.sh

# Unit-level testbenches
unit:
	bash tests/landing/run.sh
	bash tests/front/run.sh

# Constraints and taps on the placed design
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# Floorplan targets on the placed design
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py $(addprefix --config ,$(LAYOUT_CONFIGS)) \
	--netlist $(LAYOUT_NETLIST) --fastroute flow/scripts/fastroute.tcl \
	--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# Largest difference in scan chain length of each revision, as the check measured it on the final DEFs
# of release 1.3 (runs/release.rst). The flow balances the chains to within one flop, and the third
# and fourth steppings stitched each new flop into the nearest chain.
CHAIN_SPREAD_base = 1
CHAIN_SPREAD_compact = 1
CHAIN_SPREAD_eco = 1
CHAIN_SPREAD_third = 10
CHAIN_SPREAD_fourth = 16
CHAIN_SPREAD_fifth = 16
CHAIN_SPREAD_lp = 1

check-floorplan: $(PLACED_DEF)
	$(FLOORPLAN_CHECK) --def $(PLACED_DEF) --max-spread $(CHAIN_SPREAD_$(LAYOUT_VARIANT))

# Show the floorplan check failing on a DEF with one event pin moved east
check-floorplan-self: $(PLACED_DEF)
	python3 scripts/make_bad_def.py $(PLACED_DEF) $(BUILD_DIR)/bad_pin.def
	if $(FLOORPLAN_CHECK) --def $(BUILD_DIR)/bad_pin.def --max-spread $(CHAIN_SPREAD_$(LAYOUT_VARIANT)); then \
		echo "check-floorplan-self: the check passed a bad DEF"; exit 1; \
	else \
		echo "check-floorplan-self: the check failed the bad DEF, as it must"; \
	fi

# Clock insertion, SRAM clock lead and clock-pin slew at every corner and mode
check-clocks: $(CHECK_DEF)
	CLOCK_DEF=$(CHECK_DEF) CLOCK_WORK=$(CHECKS_DIR)/clocks/$(CHECK_STAGE) \
		openroad -no_init -exit -threads 4 scripts/check_clocks.tcl

# Hold buffers and delay cells against 2% of the cell area
check-hold-cells: $(CHECK_DEF)
	HOLD_DEF=$(CHECK_DEF) openroad -no_init -exit -threads 1 scripts/check_hold_cells.tcl

# Reset assertion: paths from the synchronizer through the register clear arcs to the SRAM pins
# and output ports, in the functional mode at the slow and fast corners
RESET_SDC ?= $(or $(CLOCK_SDC_DIR),$(PROJECT_DIR)/flow/sdc)/func.sdc
RESET_DIR = $(CHECKS_DIR)/reset/$(CHECK_STAGE)
check-reset-paths: $(CHECK_DEF)
	RESET_DEF=$(CHECK_DEF) RESET_SDC=$(RESET_SDC) RESET_WORK=$(RESET_DIR) \
		openroad -no_init -exit -threads 4 scripts/check_reset_paths.tcl

# Show the check failing with the clock period cut to RESET_BAD_PERIOD ns, on the same parasitics
RESET_BAD_PERIOD = 5.0
check-reset-paths-self: check-reset-paths
	mkdir -p $(RESET_DIR)/bad
	sed 's/-period 8.0/-period $(RESET_BAD_PERIOD)/' $(RESET_SDC) > $(RESET_DIR)/bad/func.sdc
	grep -q -- '-period $(RESET_BAD_PERIOD) ' $(RESET_DIR)/bad/func.sdc
	if RESET_DEF=$(CHECK_DEF) RESET_SDC=$(RESET_DIR)/bad/func.sdc RESET_WORK=$(RESET_DIR)/bad \
		RESET_SPEF=$(RESET_DIR)/needlefish_na.spef RESET_CORNERS=slow \
		openroad -no_init -exit -threads 4 scripts/check_reset_paths.tcl; then \
		echo "check-reset-paths-self: the check passed a $(RESET_BAD_PERIOD) ns period"; exit 1; \
	else \
		echo "check-reset-paths-self: the check failed a $(RESET_BAD_PERIOD) ns period, as it must"; \
	fi

# Routed layout: structure and constraints in each mode, router DRC and slack
ROUTED_DIR = $(CHECKS_DIR)/routed
ROUTED_REPORTS = $(LAYOUT_REPORTS)
ROUTED_LOGS = $(LAYOUT_LOGS)
ROUTED_GATE = python3 scripts/check_routed.py --pending signoff/pending --name $(LAYOUT_NAME_$(LAYOUT_VARIANT)) \
	--structure $(ROUTED_DIR)/func.log $(ROUTED_DIR)/shift.log

check-routed: final layout-report
	mkdir -p $(ROUTED_DIR)
	for mode in func shift; do \
		ROUTED_DEF=$(LAYOUT_RESULTS)/6_final.def ROUTED_SDC=$(LAYOUT_SDC_DIR)/$$mode.sdc \
			openroad -no_init -exit -threads 4 -log $(ROUTED_DIR)/$$mode.log scripts/check_routed.tcl > /dev/null; \
	done
	$(ROUTED_GATE) --drc $(ROUTED_REPORTS)/5_route_drc.rpt --route-log $(ROUTED_LOGS)/5_2_route.log \
		--timing $(ROUTED_LOGS)/6_final_{func,shift}_{slow,fast}.log

# Show the gate failing on a router marker and a negative slack
check-routed-self: check-routed
	mkdir -p $(ROUTED_DIR)/bad
	printf 'violation type: Short\n\tsrcs: net_a net_b\n' > $(ROUTED_DIR)/bad/drc.rpt
	sed 's/setup WNS \([0-9]\)/setup WNS -\1/' $(ROUTED_LOGS)/6_final_func_slow.log > $(ROUTED_DIR)/bad/6_final_func_slow.log
	if $(ROUTED_GATE) --drc $(ROUTED_DIR)/bad/drc.rpt --route-log $(ROUTED_LOGS)/5_2_route.log \
		--timing $(ROUTED_DIR)/bad/6_final_func_slow.log $(ROUTED_LOGS)/6_final_{func_fast,shift_slow,shift_fast}.log; then \
		echo "check-routed-self: the gate passed a bad layout"; exit 1; \
	else \
		echo "check-routed-self: the gate failed the bad layout, as it must"; \
	fi

# CI runs the base and the second to fifth steppings beside the compact derivative, each in order on
# its own, after the lock and the synthesis that they share. The RTL checks follow the derivative, which
# ends first. Each layout runs at its pinned thread count.
CI_BASE = placed-report check-floorplan check-floorplan-self early \
	final layout-report check-routed check-routed-self scan-shift equiv check-clocks check-hold-cells \
	check-reset-paths check-reset-paths-self \
	eco-limits eco-limits-self eco eco-report eco-routed eco-equiv eco-checks \
	third-patch-self third third-report third-early third-routed third-equiv \
	fourth fourth-report fourth-early fourth-routed fourth-equiv \
	fifth fifth-report fifth-early fifth-routed fifth-equiv fifth-masks fifth-masks-self fifth-floorplan-self
CI_COMPACT = compact-early compact compact-routed compact-checks function unit xcheck \
	xreset xreset-self xreset-cover xreset-cover-self \
	fifth-mutants fifth-mutants-self fifth-mutant-equiv fifth-mutant-equiv-self

# The low-power revision runs as a third stream: its own synthesis and layout, its gates' proofs,
# the lock-step test and the mutants of its power logic.
CI_LP = lp-early lp lp-routed lp-checks lp-ties-self lp-bench lp-lockstep lp-mutants lp-mutants-self \
	lp-equiv lp-equiv-self

.PHONY: ci-base ci-compact ci-lp
ci: lock
	$(MAKE) --no-print-directory synth third-sources fifth-sources lp-sources
	$(MAKE) --no-print-directory -j3 --output-sync=recurse ci-base ci-compact ci-lp

ci-lp:
	$(MAKE) --no-print-directory -j1 $(CI_LP)

ci-base:
	$(MAKE) --no-print-directory -j1 $(CI_BASE)
	$(MAKE) --no-print-directory released-layouts RELEASED="base eco third fourth fifth"

ci-compact:
	$(MAKE) --no-print-directory -j1 $(CI_COMPACT)
	$(MAKE) --no-print-directory released-layouts released-layouts-self RELEASED=compact

# Compact derivative: the same netlist in the smaller outline, with the project's checks on its layout
COMPACT_RESULTS = $(LAYOUT_DIR)/results/ihp-sg13g2/needlefish_na/compact
COMPACT_SIGNOFF_CONFIG = signoff/needlefish_na_compact.toml
COMPACT = $(MAKE) --no-print-directory LAYOUT_VARIANT=compact CHECK_RESULTS=$(COMPACT_RESULTS) \
	CHECKS_DIR=$(BUILD_DIR)/checks_compact CLOCK_SDC_DIR=$(PROJECT_DIR)/flow/compact/sdc CLOCK_MAX_SLEW=0.8

.PHONY: compact compact-early compact-routed compact-checks

# Its layout through the final GDS, and its timing in each mode at each corner alone
compact:
	$(COMPACT) final layout-report

# Its constraints and taps on the placed layout, and its floorplan targets
compact-early:
	$(COMPACT) placed-report check-floorplan
	signoff run $(COMPACT_SIGNOFF_CONFIG) --early $(BUILD_DIR)/needlefish_na_compact_placed.def

# Its routed-layout gate, against its own rows of the pending list
compact-routed:
	$(COMPACT) check-routed

# Floorplan and scan targets, clocks, hold cells, scan shift and equivalence on its final layout
compact-checks:
	$(COMPACT) CHECK_STAGE=6_final check-clocks check-hold-cells check-reset-paths scan-shift equiv
	$(COMPACT) CHECK_STAGE=6_final compact-floorplan-final

compact-floorplan-final: $(CHECK_DEF)
	$(FLOORPLAN_CHECK) --def $(CHECK_DEF) --max-spread $(CHAIN_SPREAD_compact)

# Second stepping: the project's checks on the ECO layout, against its own constraints
ECO_CHECKS = $(MAKE) --no-print-directory CHECK_RESULTS=$(ECO_RESULTS) CHECKS_DIR=$(BUILD_DIR)/checks_eco CLOCK_MAX_SLEW=0.8
ECO_REPORTS = $(LAYOUT_DIR)/reports/ihp-sg13g2/needlefish_na/eco
ECO_LOGS = $(LAYOUT_DIR)/logs/ihp-sg13g2/needlefish_na/eco
ECO_ROUTED_DIR = $(BUILD_DIR)/checks_eco/routed

eco-routed: eco eco-report
	mkdir -p $(ECO_ROUTED_DIR)
	for mode in func shift; do \
		ROUTED_DEF=$(ECO_RESULTS)/6_final.def ROUTED_SDC=$(ECO_SDC_DIR)/$$mode.sdc \
			openroad -no_init -exit -threads 4 -log $(ECO_ROUTED_DIR)/$$mode.log scripts/check_routed.tcl > /dev/null; \
	done
	python3 scripts/check_routed.py --pending signoff/pending --name needlefish_na_eco \
		--structure $(ECO_ROUTED_DIR)/func.log $(ECO_ROUTED_DIR)/shift.log \
		--drc $(ECO_REPORTS)/6_0_eco_drc.rpt --route-log $(ECO_LOGS)/6_0_eco.log \
		--timing $(ECO_LOGS)/6_final_{func,shift}_{slow,fast}.log

eco-equiv: eco
	$(ECO_CHECKS) equiv

# The second stepping's hold uncertainty and transition limit, which the included limits file
# holds at the base's values, so that only the ECO's constraints carry them
eco-limits:
	python3 scripts/check_eco_limits.py $(ECO_SDC_DIR)/func.sdc $(ECO_SDC_DIR)/shift.sdc

# Show the limit check failing on constraints with the base's hold uncertainty
eco-limits-self:
	mkdir -p $(BUILD_DIR)/checks_eco
	sed 's/-hold 0.06/-hold 0.04/' $(ECO_SDC_DIR)/func.sdc > $(BUILD_DIR)/checks_eco/bad_func.sdc
	if python3 scripts/check_eco_limits.py $(BUILD_DIR)/checks_eco/bad_func.sdc; then \
		echo "eco-limits-self: the check passed the base's uncertainty"; exit 1; \
	else \
		echo "eco-limits-self: the check failed the base's uncertainty, as it must"; \
	fi

# The SRAM placement, clocks, hold cells and scan chains of the ECO layout
eco-checks: eco
	$(ECO_CHECKS) RESET_SDC=$(PROJECT_DIR)/eco/sdc/func.sdc check-clocks check-hold-cells check-reset-paths \
		scan-shift
	$(FLOORPLAN_CHECK) --def $(BUILD_DIR)/checks_eco/layout/6_final/needlefish_na.def --max-spread $(CHAIN_SPREAD_eco)

# Third stepping: the project's checks on its layout, against the second stepping's constraints
# and the patched RTL
THIRD_SIGNOFF_CONFIG = signoff/needlefish_na_third.toml
THIRD_CHECKS_DIR = $(BUILD_DIR)/checks_third
THIRD_CHECKS = $(MAKE) --no-print-directory CHECK_RESULTS=$(THIRD_RESULTS) CHECKS_DIR=$(THIRD_CHECKS_DIR) \
	CHECK_STAGE=6_final CLOCK_MAX_SLEW=0.8 CHECK_RTL_DIR=$(THIRD_RTL_DIR) CHECK_SYNTH_NETLIST=$(THIRD_SYNTH_NETLIST)
THIRD_REPORTS = $(LAYOUT_DIR)/reports/ihp-sg13g2/needlefish_na/third
THIRD_LOGS = $(LAYOUT_DIR)/logs/ihp-sg13g2/needlefish_na/third
THIRD_ROUTED_DIR = $(THIRD_CHECKS_DIR)/routed

.PHONY: third-early third-routed third-equiv third-checks third-function third-patch-self loop-report

# Show the patch script stopping where the change alters registers that it does not name
third-patch-self: eco third-synth
	if python3 scripts/eco_patch.py --old $(ECO_RESULTS)/6_final.v --new $(THIRD_SYNTH_NETLIST) \
		--liberty $(THIRD_LIBERTY) --tcl $(THIRD_DIR)/bad_patch.tcl --expect 'u_config.rsp_data[*]' \
		> $(THIRD_DIR)/bad_patch.log 2>&1; then \
		echo "third-patch-self: the script passed a change with unnamed registers"; exit 1; \
	else \
		grep -m 2 'not expected' $(THIRD_DIR)/bad_patch.log; \
		echo "third-patch-self: the script stopped on the unnamed registers, as it must"; \
	fi

# Constraints and taps on the patched layout before it is routed again
third-early: third
	signoff run $(THIRD_SIGNOFF_CONFIG) --early $(THIRD_RESULTS)/6_0_eco_placed.def

third-routed: third third-report
	mkdir -p $(THIRD_ROUTED_DIR)
	for mode in func shift; do \
		ROUTED_DEF=$(THIRD_RESULTS)/6_final.def ROUTED_SDC=$(ECO_SDC_DIR)/$$mode.sdc \
			openroad -no_init -exit -threads 4 -log $(THIRD_ROUTED_DIR)/$$mode.log scripts/check_routed.tcl > /dev/null; \
	done
	python3 scripts/check_routed.py --pending signoff/pending --name needlefish_na_third \
		--structure $(THIRD_ROUTED_DIR)/func.log $(THIRD_ROUTED_DIR)/shift.log \
		--drc $(THIRD_REPORTS)/6_0_eco_repair_drc.rpt --route-log $(THIRD_LOGS)/6_0_eco.log \
		--timing $(THIRD_LOGS)/6_final_{func,shift}_{slow,fast}.log

# The final netlist against the patched RTL and its synthesis
third-equiv: third
	$(THIRD_CHECKS) equiv

# Clocks, hold cells, scan shift through the new chain lengths and the floorplan targets
third-checks: third
	$(THIRD_CHECKS) RESET_SDC=$(PROJECT_DIR)/eco/sdc/func.sdc check-clocks check-hold-cells check-reset-paths \
		scan-shift
	$(FLOORPLAN_CHECK) --def $(THIRD_CHECKS_DIR)/layout/6_final/needlefish_na.def --max-spread $(CHAIN_SPREAD_third)

# Testbench, coverage and mutants of the patched RTL by the sign-off command
third-function: third-sources
	signoff run $(THIRD_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# Fourth stepping: the project's checks on its layout, against the second stepping's constraints and
# the third stepping's patched RTL, whose function the spares leave as it is
FOURTH_SIGNOFF_CONFIG = signoff/needlefish_na_fourth.toml
FOURTH_CHECKS_DIR = $(BUILD_DIR)/checks_fourth
FOURTH_CHECKS = $(MAKE) --no-print-directory CHECK_RESULTS=$(FOURTH_RESULTS) CHECKS_DIR=$(FOURTH_CHECKS_DIR) \
	CHECK_STAGE=6_final CLOCK_MAX_SLEW=0.8 CHECK_RTL_DIR=$(THIRD_RTL_DIR) CHECK_SYNTH_NETLIST=$(THIRD_SYNTH_NETLIST)
FOURTH_REPORTS = $(LAYOUT_DIR)/reports/ihp-sg13g2/needlefish_na/fourth
FOURTH_LOGS = $(LAYOUT_DIR)/logs/ihp-sg13g2/needlefish_na/fourth

.PHONY: fourth-early fourth-routed fourth-equiv fourth-checks

# Constraints and taps on the layout with its spares placed, before it is routed again
fourth-early: fourth
	signoff run $(FOURTH_SIGNOFF_CONFIG) --early $(FOURTH_RESULTS)/6_0_eco_placed.def

fourth-routed: fourth fourth-report
	mkdir -p $(FOURTH_CHECKS_DIR)/routed
	for mode in func shift; do \
		ROUTED_DEF=$(FOURTH_RESULTS)/6_final.def ROUTED_SDC=$(ECO_SDC_DIR)/$$mode.sdc \
			openroad -no_init -exit -threads 4 -log $(FOURTH_CHECKS_DIR)/routed/$$mode.log scripts/check_routed.tcl > /dev/null; \
	done
	python3 scripts/check_routed.py --pending signoff/pending --name needlefish_na_fourth \
		--structure $(FOURTH_CHECKS_DIR)/routed/func.log $(FOURTH_CHECKS_DIR)/routed/shift.log \
		--drc $(FOURTH_REPORTS)/6_0_eco_repair_drc.rpt --route-log $(FOURTH_LOGS)/6_0_eco.log \
		--timing $(FOURTH_LOGS)/6_final_{func,shift}_{slow,fast}.log

# The final netlist against the third stepping's patched RTL and its synthesis
fourth-equiv: fourth third-synth
	$(FOURTH_CHECKS) equiv

# Clocks, hold cells, scan shift through the chains with the spare flops, and the floorplan targets
fourth-checks: fourth
	$(FOURTH_CHECKS) RESET_SDC=$(PROJECT_DIR)/eco/sdc/func.sdc check-clocks check-hold-cells check-reset-paths \
		scan-shift
	$(FLOORPLAN_CHECK) --def $(FOURTH_CHECKS_DIR)/layout/6_final/needlefish_na.def --max-spread $(CHAIN_SPREAD_fourth)

# Fifth stepping: the project's checks on its layout, against the second stepping's constraints and
# the twice-patched RTL
FIFTH_SIGNOFF_CONFIG = signoff/needlefish_na_fifth.toml
FIFTH_CHECKS_DIR = $(BUILD_DIR)/checks_fifth
FIFTH_CHECKS = $(MAKE) --no-print-directory CHECK_RESULTS=$(FIFTH_RESULTS) CHECKS_DIR=$(FIFTH_CHECKS_DIR) \
	CHECK_STAGE=6_final CLOCK_MAX_SLEW=0.8 CHECK_RTL_DIR=$(FIFTH_RTL_DIR) CHECK_SYNTH_NETLIST=$(FIFTH_SYNTH_NETLIST)
FIFTH_REPORTS = $(LAYOUT_DIR)/reports/ihp-sg13g2/needlefish_na/fifth
FIFTH_LOGS = $(LAYOUT_DIR)/logs/ihp-sg13g2/needlefish_na/fifth

.PHONY: released-layouts released-layouts-self lp-equiv lp-equiv-self lp-bench fifth-early fifth-routed fifth-equiv fifth-checks fifth-floorplan-self fifth-function fifth-mutants \
	fifth-mutants-self fifth-masks fifth-masks-self spare-picture

# Constraints and taps on the layout with the fix connected, before it is routed
fifth-early: fifth
	signoff run $(FIFTH_SIGNOFF_CONFIG) --early $(FIFTH_RESULTS)/6_0_eco_placed.def

fifth-routed: fifth fifth-report
	mkdir -p $(FIFTH_CHECKS_DIR)/routed
	for mode in func shift; do \
		ROUTED_DEF=$(FIFTH_RESULTS)/6_final.def ROUTED_SDC=$(ECO_SDC_DIR)/$$mode.sdc \
			openroad -no_init -exit -threads 4 -log $(FIFTH_CHECKS_DIR)/routed/$$mode.log scripts/check_routed.tcl > /dev/null; \
	done
	python3 scripts/check_routed.py --pending signoff/pending --name needlefish_na_fifth \
		--structure $(FIFTH_CHECKS_DIR)/routed/func.log $(FIFTH_CHECKS_DIR)/routed/shift.log \
		--drc $(FIFTH_REPORTS)/6_0_eco_fix_drc.rpt --route-log $(FIFTH_LOGS)/6_0_eco.log \
		--timing $(FIFTH_LOGS)/6_final_{func,shift}_{slow,fast}.log

# The final netlist against the twice-patched RTL and its synthesis
fifth-equiv: fifth fifth-synth
	$(FIFTH_CHECKS) equiv

# Clocks, hold cells, scan shift and the floorplan targets, as in the fourth stepping
fifth-checks: fifth
	$(FIFTH_CHECKS) RESET_SDC=$(PROJECT_DIR)/eco/sdc/func.sdc check-clocks check-hold-cells check-reset-paths \
		scan-shift
	$(FLOORPLAN_CHECK) --def $(FIFTH_CHECKS_DIR)/layout/6_final/needlefish_na.def --max-spread $(CHAIN_SPREAD_fifth)

# Show the floorplan check failing on the fifth stepping's final DEF with two flops moved from its
# shortest chain to its longest, and on nothing else
FIFTH_BAD_CHAINS = $(FIFTH_CHECKS_DIR)/bad/chains
fifth-floorplan-self: fifth
	mkdir -p $(FIFTH_CHECKS_DIR)/bad
	python3 scripts/make_bad_def.py --restitch 2 $(FIFTH_RESULTS)/6_final.def $(FIFTH_BAD_CHAINS).def
	@if $(FLOORPLAN_CHECK) --def $(FIFTH_BAD_CHAINS).def --max-spread $(CHAIN_SPREAD_fifth) > $(FIFTH_BAD_CHAINS).log; then \
		echo "fifth-floorplan-self: the check passed unbalanced chains"; exit 1; \
	fi; \
	grep '^chain lengths\|^FAIL\|failed$$' $(FIFTH_BAD_CHAINS).log; \
	if [ "$$(grep -c '^FAIL' $(FIFTH_BAD_CHAINS).log)" != 1 ] || ! grep -q '^FAIL  chain lengths' $(FIFTH_BAD_CHAINS).log; then \
		echo "fifth-floorplan-self: the check failed, but not on the chain spread alone"; exit 1; \
	fi; \
	echo "fifth-floorplan-self: the check failed the unbalanced chains, as it must"

# Testbench, coverage and mutants of the twice-patched RTL by the sign-off command
fifth-function: fifth-sources
	signoff run $(FIFTH_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# Hand-written mutants of the fix's logic, each run through the fifth bench list and random seed 2
FIFTH_MUTANTS = bash tools/mutants_run.sh
FIFTH_MUTANT_ARGS = tests/cases/fifth_bench_runs.txt $(FIFTH_DIR)/rtl $(FIFTH_DIR)/tb nf_config_port.sv
fifth-mutants: fifth-sources
	$(FIFTH_MUTANTS) fifth-mutants tests/cases/fifth_mutants.txt $(FIFTH_MUTANT_ARGS) $(BUILD_DIR)/fifth_mutants

# The same check must fail on mutants that change nothing at the ports, and name each survivor
fifth-mutants-self: fifth-sources
	@if $(FIFTH_MUTANTS) fifth-mutants-self tests/cases/fifth_mutants_bad.txt $(FIFTH_MUTANT_ARGS) \
		$(BUILD_DIR)/fifth_mutants_self > $(BUILD_DIR)/fifth_mutants_self.log 2>&1; then \
		cat $(BUILD_DIR)/fifth_mutants_self.log; \
		echo "fifth-mutants-self: the check passed mutants that change nothing"; exit 1; \
	fi; \
	cat $(BUILD_DIR)/fifth_mutants_self.log; \
	if ! grep -q '^fifth-mutants-self: survivors: same_index same_revision clear_loses_event seen_reset_one$$' \
		$(BUILD_DIR)/fifth_mutants_self.log; then \
		echo "fifth-mutants-self: the check failed, but not on the four survivors"; exit 1; \
	fi; \
	echo "fifth-mutants-self: the check failed on the four survivors, as it must"

# Landing-unit gate (P2) against the twice-patched RTL: three proofs of the equivalence check
LP_EQUIV = bash tools/lp_equiv.sh
lp-equiv: fifth-sources
	$(LP_EQUIV) $(FIFTH_DIR)/rtl lp/rtl tests/cases/lp_equiv_variants.txt $(BUILD_DIR)/lp/equiv

# The unit proof must fail on a copy that drops the queue from the gate's enable
LP_EQUIV_BAD = unit_no_queue
lp-equiv-self: fifth-sources
	rm -rf $(BUILD_DIR)/lp/equiv_bad_rtl && mkdir -p $(BUILD_DIR)/lp/equiv_bad_rtl
	cp lp/rtl/*.sv $(BUILD_DIR)/lp/equiv_bad_rtl/
	python3 scripts/apply_mutant.py tests/cases/lp_mutants.txt $(LP_EQUIV_BAD) lp/rtl $(BUILD_DIR)/lp/equiv_bad_rtl
	@if $(LP_EQUIV) $(FIFTH_DIR)/rtl $(BUILD_DIR)/lp/equiv_bad_rtl tests/cases/lp_equiv_variants.txt \
		$(BUILD_DIR)/lp/equiv_bad > $(BUILD_DIR)/lp/equiv_bad.log 2>&1; then \
		cat $(BUILD_DIR)/lp/equiv_bad.log; echo "lp-equiv-self: the proofs passed $(LP_EQUIV_BAD)"; exit 1; \
	fi; \
	grep -E '^(pass|FAIL|[0-9]+ passed)' $(BUILD_DIR)/lp/equiv_bad.log; \
	if ! grep -q '^FAIL  unit' $(BUILD_DIR)/lp/equiv_bad.log || ! grep -q '^2 passed, 1 failed$$' $(BUILD_DIR)/lp/equiv_bad.log; then \
		echo "lp-equiv-self: the proofs failed, but not on the unit alone"; exit 1; \
	fi; \
	echo "lp-equiv-self: the unit proof failed $(LP_EQUIV_BAD), as it must"

# The six released configurations' final DEFs against their recorded SHA-256. RELEASED names those
# built so far: CI checks each stream's own at its end, and make signoff checks all six.
RELEASED_LIST = tests/cases/released_layouts.sha256
RELEASED ?= base eco compact third fourth fifth
RELEASED_DIR = $(LAYOUT_DIR)/results/ihp-sg13g2/needlefish_na
RELEASED_CHECK = python3 scripts/check_released.py --results $(RELEASED_DIR)
released-layouts:
	$(RELEASED_CHECK) --list $(RELEASED_LIST) $(RELEASED)

# Show the check failing on a list whose recorded hashes are each rotated by one digit
released-layouts-self:
	mkdir -p $(BUILD_DIR)
	sed 's/^\([0-9a-f]\)\([0-9a-f]\{63\}\)/\2\1/' $(RELEASED_LIST) > $(BUILD_DIR)/bad_released.sha256
	if $(RELEASED_CHECK) --list $(BUILD_DIR)/bad_released.sha256 $(RELEASED); then \
		echo "released-layouts-self: the check passed a changed hash"; exit 1; \
	else \
		echo "released-layouts-self: the check failed the changed hash, as it must"; \
	fi

# Low-power revision's testbench: the locked bench with the third and fifth steppings' patches and
# its own run of each half of a counter word
LP_TB_DIR = $(BUILD_DIR)/lp/tb
.PHONY: lp-sources
lp-sources:
	bash $(PROJECT_DIR)/eco/lp/apply.sh $(BUILD_DIR)/lp

# Every run of that testbench on the revision's RTL tree
LP_BENCH_DIR = $(BUILD_DIR)/lp/bench
lp-bench: lp-sources
	rm -rf $(LP_BENCH_DIR) && mkdir -p $(LP_BENCH_DIR)
	cp -r lp/rtl $(LP_BENCH_DIR)/rtl
	cp -r $(LP_TB_DIR) $(LP_BENCH_DIR)/tb
	BUILD_DIR=$(LP_BENCH_DIR)/build bash $(LP_BENCH_DIR)/tb/run_bench.sh

# Low-power revision: lock-step runs of lp/rtl against the twice-patched RTL through its own
# testbench and the scan run, with the power-logic checks of tests/lp, and mutants of its
# power logic through the same runs. Each prints its run time.
LP_RTL_DIR = $(PROJECT_DIR)/lp/rtl
LP_RUNS = tests/cases/lp_bench_runs.txt
LP_MUTANTS = bash tools/mutants_run.sh
LP_MUTANT_ARGS = $(LP_RUNS) $(LP_RTL_DIR) $(LP_TB_DIR) -
LP_SURVIVORS = unit_no_clearing unit_no_room unit_no_rvalid unit_no_clamp unit_no_clear busy_no_ring \
	settled_ready_before unit_settled_any_lane sram_gated

.PHONY: lp-lockstep lp-mutants lp-mutants-self
lp-lockstep: fifth-sources lp-sources
	@start=$$(date +%s); \
	bash tools/lockstep_run.sh lp-lockstep $(BUILD_DIR)/lp_lockstep $(FIFTH_RTL_DIR) $(LP_RTL_DIR) $(LP_TB_DIR) $(LP_RUNS); \
	status=$$?; echo "lp-lockstep: $$(( $$(date +%s) - start )) s"; exit $$status

lp-mutants: fifth-sources lp-sources
	@start=$$(date +%s); \
	$(LP_MUTANTS) lp-mutants tests/cases/lp_mutants.txt $(LP_MUTANT_ARGS) $(BUILD_DIR)/lp_mutants $(FIFTH_RTL_DIR); \
	status=$$?; echo "lp-mutants: $$(( $$(date +%s) - start )) s"; exit $$status

# The same check must fail on the equivalent mutants, and name each survivor
lp-mutants-self: fifth-sources lp-sources
	@start=$$(date +%s); \
	if $(LP_MUTANTS) lp-mutants-self tests/cases/lp_mutants_bad.txt $(LP_MUTANT_ARGS) $(BUILD_DIR)/lp_mutants_self \
		$(FIFTH_RTL_DIR) > $(BUILD_DIR)/lp_mutants_self.log 2>&1; then \
		cat $(BUILD_DIR)/lp_mutants_self.log; \
		echo "lp-mutants-self: the check passed mutants that change nothing"; exit 1; \
	fi; \
	cat $(BUILD_DIR)/lp_mutants_self.log; \
	echo "lp-mutants-self: $$(( $$(date +%s) - start )) s"; \
	if ! grep -q '^lp-mutants-self: survivors: $(LP_SURVIVORS)$$' $(BUILD_DIR)/lp_mutants_self.log; then \
		echo "lp-mutants-self: the check failed, but not on the nine survivors"; exit 1; \
	fi; \
	echo "lp-mutants-self: the check failed on the nine survivors, as it must"

# Masks that the fix changed: the shapes of each layer against the fourth stepping's
FIFTH_MASKS = python3 scripts/compare_masks.py --held Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
fifth-masks: fifth
	mkdir -p $(FIFTH_CHECKS_DIR)
	$(FIFTH_MASKS) --start $(FOURTH_RESULTS)/6_final.def --result $(FIFTH_RESULTS)/6_final.def \
		--report $(FIFTH_CHECKS_DIR)/masks.txt

# Show the mask comparison failing on a layout whose held layer changed
fifth-masks-self: fifth
	mkdir -p $(FIFTH_CHECKS_DIR)/bad
	python3 scripts/compare_masks.py --make-bad Metal4 --start $(FIFTH_RESULTS)/6_final.def \
		--result $(FIFTH_CHECKS_DIR)/bad/metal4.def
	if $(FIFTH_MASKS) --start $(FOURTH_RESULTS)/6_final.def --result $(FIFTH_CHECKS_DIR)/bad/metal4.def; then \
		echo "fifth-masks-self: the comparison passed a changed Metal4"; exit 1; \
	else \
		echo "fifth-masks-self: the comparison failed the changed Metal4, as it must"; \
	fi

# Picture of the spare islands, with the spares that the fifth stepping used
SPARE_PICTURE = $(BUILD_DIR)/needlefish_na_spares.png
spare-picture: fifth
	python3 scripts/spare_picture.py --def $(FIFTH_RESULTS)/6_final.def --out $(SPARE_PICTURE) \
		--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
		--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
		--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
		--used "$$(sed -n 's/^ECO: used \([^ ]*\) for .*/\1/p' $(FIFTH_LOGS)/6_0_eco.log | tr '\n' ' ')"

# Hold ends and transitions of a revision against the second stepping's limits, by class
EXPOSURE_DIR = $(BUILD_DIR)/exposure/$(REVISION)
EXPOSURE_SLEW ?= 0.8
exposure:
	set -o pipefail && mkdir -p $(EXPOSURE_DIR) && \
	EXTRACT_DEF=$(VIEWS_RESULTS)/6_final.def EXTRACT_DIR=$(EXPOSURE_DIR)/spef \
		openroad -no_init -exit -threads 4 -log $(EXPOSURE_DIR)/extract.log scripts/extract_corners.tcl > /dev/null && \
	for mode in func shift; do for corner in slow fast; do \
		EXPOSURE_DEF=$(VIEWS_RESULTS)/6_final.def EXPOSURE_SPEF=$(EXPOSURE_DIR)/spef/$$corner.spef \
		EXPOSURE_SDC=$(ECO_SDC_DIR)/$$mode.sdc EXPOSURE_CORNER=$$corner EXPOSURE_SLEW=$(EXPOSURE_SLEW) \
		EXPOSURE_OUT=$(EXPOSURE_DIR)/$${mode}_$$corner.tsv \
			openroad -no_init -exit -threads 4 -log $(EXPOSURE_DIR)/$${mode}_$$corner.log scripts/eco_exposure.tcl \
			| grep '^Exposure\|^[a-z]* [a-z]*: ' || exit 1; \
	done; done

# Setup slack of the landing units' read-modify-write loop of a revision, at the slow corner
LOOP_DIR = $(BUILD_DIR)/loop/$(REVISION)
loop-report:
	set -o pipefail && mkdir -p $(LOOP_DIR) && \
	EXTRACT_DEF=$(VIEWS_RESULTS)/6_final.def EXTRACT_DIR=$(LOOP_DIR)/spef \
		openroad -no_init -exit -threads 4 -log $(LOOP_DIR)/extract.log scripts/extract_corners.tcl > /dev/null && \
	LOOP_DEF=$(VIEWS_RESULTS)/6_final.def LOOP_SPEF=$(LOOP_DIR)/spef/slow.spef LOOP_SDC=$(VIEWS_SDC)/func.sdc \
		openroad -no_init -exit -threads 4 -log $(LOOP_DIR)/loop.log scripts/report_loop.tcl | grep '^Loop:'

# Low-power revision: its own RTL and synthesis, laid out in the base's outline with the base's pins,
# spare islands designed in, and the project's checks on its layout
LP_RESULTS = $(LAYOUT_DIR)/results/ihp-sg13g2/needlefish_na/lp
LP_SIGNOFF_CONFIG = signoff/needlefish_na_lp.toml
LP_CHECKS_DIR = $(BUILD_DIR)/checks_lp
LP_POWER_DIR = build/signoff/lp_power
LP = $(MAKE) --no-print-directory LAYOUT_VARIANT=lp CHECK_RESULTS=$(LP_RESULTS) CHECKS_DIR=$(LP_CHECKS_DIR) \
	CLOCK_SDC_DIR=$(PROJECT_DIR)/flow/compact/sdc CLOCK_MAX_SLEW=0.8 CHECK_RTL_DIR=$(LP_RTL_DIR) \
	CHECK_SYNTH_NETLIST=$(LP_SYNTH_NETLIST)

.PHONY: lp lp-early lp-routed lp-checks lp-floorplan-final lp-ties lp-ties-self lp-census lp-power

# Its layout through the final GDS, and its timing in each mode at each corner alone
lp:
	$(LP) final layout-report

# Its constraints and taps on the placed layout, and its floorplan targets
lp-early:
	$(LP) placed-report check-floorplan
	signoff run $(LP_SIGNOFF_CONFIG) --early $(BUILD_DIR)/needlefish_na_lp_placed.def

# Its routed-layout gate, against its own rows of the pending list
lp-routed:
	$(LP) check-routed

# Clocks, hold cells, scan shift, equivalence, floorplan targets and tie layers of its final layout
lp-checks:
	$(LP) CHECK_STAGE=6_final check-clocks check-hold-cells check-reset-paths scan-shift equiv
	$(LP) CHECK_STAGE=6_final lp-floorplan-final
	$(MAKE) --no-print-directory lp-ties

lp-floorplan-final: $(CHECK_DEF)
	$(FLOORPLAN_CHECK) --def $(CHECK_DEF) --max-spread $(CHAIN_SPREAD_lp)

# No spare tie net may have wire above Metal2, so that a fix cuts a spare off its tie in Metal1 and
# Metal2 alone
lp-ties:
	python3 scripts/check_tie_layers.py --def $(LP_RESULTS)/6_final.def

# Show the tie check failing on a copy whose first tie net has one wire moved up to Metal3
lp-ties-self:
	mkdir -p $(LP_CHECKS_DIR)/bad
	awk '!done && /^ *- spare_i[0-9]*_low_[0-9]* /{tie=1} tie && sub(/NEW Metal2 /, "NEW Metal3 "){done=1; tie=0} {print}' \
		$(LP_RESULTS)/6_final.def > $(LP_CHECKS_DIR)/bad/ties.def
	if python3 scripts/check_tie_layers.py --def $(LP_CHECKS_DIR)/bad/ties.def; then \
		echo "lp-ties-self: the check passed a tie net on Metal3"; exit 1; \
	else \
		echo "lp-ties-self: the check failed the tie net on Metal3, as it must"; \
	fi

# Buffers of the clock tree by the edges that they see, and the landing units' gates against their sinks
lp-census:
	python3 scripts/clock_census.py --def $(LP_RESULTS)/6_final.def

# Power on the workload by the sign-off command's power check alone, and its breakdown
lp-power:
	signoff run $(LP_SIGNOFF_CONFIG) --only power --out $(LP_POWER_DIR)
	python3 scripts/power_breakdown.py $(LP_POWER_DIR)

# Whole sign-off of every revision: each layout to GDS, the project's checks, then the command
# Build its prerequisites one at a time in the order listed, even under -j. The checks reach the layout
# folders through sub-makes and files that make cannot order against the stage runs, and the compact
# sub-make runs -j1 for the same reason.
.NOTPARALLEL: signoff
signoff: final layout-report check-floorplan check-routed check-clocks check-hold-cells check-reset-paths \
		xcheck xreset xreset-self xreset-cover xreset-cover-self scan-shift equiv \
		eco-limits eco eco-report eco-routed eco-equiv eco-checks \
		third third-report third-routed third-equiv third-checks \
		fourth fourth-report fourth-routed fourth-equiv fourth-checks \
		fifth fifth-report fifth-routed fifth-equiv fifth-checks fifth-masks
	$(MAKE) --no-print-directory -j1 compact compact-routed compact-checks
	$(MAKE) --no-print-directory released-layouts
	$(MAKE) --no-print-directory -j1 lp lp-routed lp-checks lp-bench lp-lockstep lp-equiv
	signoff run $(SIGNOFF_CONFIG)
	signoff run $(ECO_SIGNOFF_CONFIG)
	signoff run $(COMPACT_SIGNOFF_CONFIG)
	signoff run $(THIRD_SIGNOFF_CONFIG)
	signoff run $(FOURTH_SIGNOFF_CONFIG)
	signoff run $(FIFTH_SIGNOFF_CONFIG)
	signoff run $(LP_SIGNOFF_CONFIG)

clean:
	rm -rf $(BUILD_DIR)
