# Team tools: hand-off views of a routed revision and their read-back

VIEWS_TOOLS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(VIEWS_TOOLS)..)
BUILD_DIR ?= $(PROJECT_DIR)/build/needlefish_na
SHELL = /bin/bash

# Revision whose results and constraints are handed off: base, eco, compact, third, fourth, fifth or lp
REVISION ?= base
VIEWS_RESULTS_base = $(BUILD_DIR)/layout/results/ihp-sg13g2/needlefish_na/base
VIEWS_RESULTS_eco = $(ECO_RESULTS)
VIEWS_RESULTS_compact = $(BUILD_DIR)/layout/results/ihp-sg13g2/needlefish_na/compact
VIEWS_RESULTS_third = $(THIRD_RESULTS)
VIEWS_RESULTS_fourth = $(FOURTH_RESULTS)
VIEWS_RESULTS_fifth = $(FIFTH_RESULTS)
VIEWS_RESULTS_lp = $(BUILD_DIR)/layout/results/ihp-sg13g2/needlefish_na/lp
VIEWS_SDC_base = $(PROJECT_DIR)/flow/sdc
VIEWS_SDC_eco = $(PROJECT_DIR)/eco/sdc
VIEWS_SDC_compact = $(PROJECT_DIR)/flow/compact/sdc
VIEWS_SDC_third = $(PROJECT_DIR)/eco/sdc
VIEWS_SDC_fourth = $(PROJECT_DIR)/eco/sdc
VIEWS_SDC_fifth = $(PROJECT_DIR)/eco/sdc
VIEWS_SDC_lp = $(PROJECT_DIR)/flow/compact/sdc
VIEWS_RESULTS = $(VIEWS_RESULTS_$(REVISION))
VIEWS_SDC = $(VIEWS_SDC_$(REVISION))
ifeq ($(VIEWS_RESULTS),)
$(error REVISION must be base, eco, compact, third, fourth, fifth or lp, not '$(REVISION)')
endif

VIEWS_DIR = $(BUILD_DIR)/views/$(REVISION)
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_BAD = $(VIEWS_WORK)/bad
VIEW = $(VIEWS_DIR)/needlefish_na
VIEWS_SCRIPTS = $(PROJECT_DIR)/scripts
VIEWS_HELPERS = $(VIEWS_SCRIPTS)/view_checks.tcl

# Every session runs on four threads, so run these rules one at a time (no -j).
VIEWS_THREADS = 4
VIEWS_ROUTER = /usr/local/bin/laypnr -exit -threads $(VIEWS_THREADS)
VIEWS_OPENROAD = openroad -no_init -exit -threads $(VIEWS_THREADS)
VIEWS_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
VIEWS_CORNERS = slow fast
VIEWS_RC_CORNERS = slow fast typical
VIEWS_MODES = func shift
views_clock_func = core_clk
views_clock_shift = shift_clk

VIEWS_FILES = $(addprefix $(VIEW),.odb .def .v .gds .lef) $(VIEWS_MODES:%=$(VIEWS_DIR)/%.sdc) \
	$(VIEWS_CORNERS:%=$(VIEW)_%.lib) $(VIEWS_RC_CORNERS:%=$(VIEW)_%.spef)
VIEWS_CHECKS = odb def gds netlist lef $(VIEWS_MODES:%=sdc_%) $(VIEWS_CORNERS:%=liberty_%) $(VIEWS_RC_CORNERS:%=spef_%)

# The revisions that carry spare cells also hand off their spare map
VIEWS_SPARE_REVISIONS = fourth fifth lp
VIEWS_SPARES = $(filter $(REVISION),$(VIEWS_SPARE_REVISIONS))
VIEWS_BAD_SPARE = spare_i00_nand2_1_0
# Port whose input buffer the broken DEF loses. In the low-power revision rsp_ready keeps the buffer
# that the flow's port buffering named, so a buffer that the layout put back is taken instead.
VIEWS_BAD_PORT_lp = drn_addr_0
VIEWS_BAD_PORT = $(or $(VIEWS_BAD_PORT_$(REVISION)),rsp_ready)
ifneq ($(VIEWS_SPARES),)
VIEWS_FILES += $(VIEW)_spares.tsv
VIEWS_CHECKS += spare_map
endif

# Run check $(1) with the settings and command $(2), keep its log in $(3) and show its own lines
view_check = set -o pipefail; mkdir -p $(3); VIEW_CHECK=$(1) $(2) 2>&1 | tee $(3)/$(1).log | grep --line-buffered "^$(1):"

.PHONY: views views-self

views: $(VIEWS_DIR)/views.txt
	@echo "views: $(REVISION) views in $(VIEWS_DIR), $(words $(VIEWS_CHECKS)) read-backs passed"

# Routed database, DEF, netlist, GDS and mode constraints as written
$(addprefix $(VIEW),.odb .def .v .gds): $(VIEW).%: $(VIEWS_RESULTS)/6_final.%
	mkdir -p $(VIEWS_DIR)
	cp $< $@.part && mv $@.part $@

$(VIEWS_MODES:%=$(VIEWS_DIR)/%.sdc): $(VIEWS_DIR)/%.sdc: $(VIEWS_SDC)/%.sdc
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# LEF abstract with pins and obstructions
$(VIEW).lef: $(VIEW).odb $(VIEWS_SCRIPTS)/write_abstract.tcl $(VIEWS_HELPERS)
	$(call view_check,abstract,VIEW_DB=$< VIEW_LEF=$@.part $(VIEWS_ROUTER) $(VIEWS_SCRIPTS)/write_abstract.tcl,$(VIEWS_WORK))
	mv $@.part $@

# SPEF at each RC corner from one extraction
$(VIEWS_RC_CORNERS:%=$(VIEW)_%.spef) &: $(VIEW).def $(VIEWS_SCRIPTS)/extract_views.tcl
	$(call view_check,extraction,VIEW_DEF=$< VIEW_SPEF_STEM=$(VIEW).part $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/extract_views.tcl,$(VIEWS_WORK))
	for corner in $(VIEWS_RC_CORNERS); do mv $(VIEW).part_$$corner.spef $(VIEW)_$$corner.spef; done

# Liberty model of each corner, each in a session of its own, from the constraints without driving cells
$(VIEWS_WORK)/func_model.sdc: $(VIEWS_DIR)/func.sdc
	mkdir -p $(VIEWS_WORK)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(VIEW)_%.lib $(VIEWS_WORK)/flat_%.txt: $(VIEW).odb $(VIEW)_%.spef $(VIEWS_WORK)/func_model.sdc \
		$(VIEWS_SCRIPTS)/write_timing_view.tcl $(VIEWS_HELPERS)
	$(call view_check,model_$*,VIEW_DB=$< VIEW_CORNER=$* VIEW_SPEF=$(VIEW)_$*.spef VIEW_SDC=$(VIEWS_WORK)/func_model.sdc \
		VIEW_LIBERTY=$(VIEW)_$*.lib.part VIEW_PORT_SLACKS=$(VIEWS_WORK)/flat_$*.txt \
		$(VIEWS_ROUTER) $(VIEWS_SCRIPTS)/write_timing_view.tcl,$(VIEWS_WORK))
	mv $(VIEW)_$*.lib.part $(VIEW)_$*.lib

# Spare map, with the reach of the spares in its header
$(VIEW)_spares.tsv: $(VIEW).def $(VIEWS_SCRIPTS)/spare_map.py
	$(call view_check,spares,python3 $(VIEWS_SCRIPTS)/spare_map.py write --def $< --out $@ --revision $(REVISION),$(VIEWS_WORK))

# Read-back of each view; a check that passes leaves a stamp
$(VIEWS_WORK)/layout.facts: $(VIEW).odb $(VIEWS_SCRIPTS)/check_odb_view.tcl $(VIEWS_HELPERS)
	$(call view_check,odb,VIEW_DB=$< VIEW_FACTS=$@.part $(VIEWS_ROUTER) $(VIEWS_SCRIPTS)/check_odb_view.tcl,$(VIEWS_WORK))
	mv $@.part $@

$(VIEWS_WORK)/odb.pass: $(VIEWS_WORK)/layout.facts
	touch $@

$(VIEWS_WORK)/def.pass: $(VIEW).def $(VIEWS_WORK)/layout.facts $(VIEWS_SCRIPTS)/check_def_view.tcl $(VIEWS_HELPERS)
	$(call view_check,def,VIEW_DEF=$< VIEW_FACTS=$(VIEWS_WORK)/layout.facts \
		$(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/check_def_view.tcl,$(VIEWS_WORK))
	touch $@

$(VIEWS_WORK)/gds.pass: $(VIEW).gds $(VIEWS_WORK)/layout.facts $(VIEWS_SCRIPTS)/check_gds_view.py
	$(call view_check,gds,python3 $(VIEWS_SCRIPTS)/check_gds_view.py $< --facts $(VIEWS_WORK)/layout.facts \
		--macros $(VIEWS_MACROS),$(VIEWS_WORK))
	touch $@

$(VIEWS_WORK)/netlist.pass: $(VIEW).v $(VIEWS_WORK)/layout.facts $(VIEWS_SCRIPTS)/check_netlist_view.tcl $(VIEWS_HELPERS)
	$(call view_check,netlist,VIEW_NETLIST=$< VIEW_FACTS=$(VIEWS_WORK)/layout.facts \
		$(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/check_netlist_view.tcl,$(VIEWS_WORK))
	touch $@

$(VIEWS_WORK)/sdc_%.pass: $(VIEWS_DIR)/%.sdc $(VIEW).v $(VIEWS_SCRIPTS)/check_sdc_view.tcl $(VIEWS_HELPERS)
	$(call view_check,sdc_$*,VIEW_SDC=$< VIEW_NETLIST=$(VIEW).v VIEW_CLOCK=$(views_clock_$*) \
		$(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/check_sdc_view.tcl,$(VIEWS_WORK))
	touch $@

$(VIEWS_WORK)/lef.pass: $(VIEW).lef $(VIEW).v $(VIEWS_WORK)/layout.facts $(VIEWS_SCRIPTS)/check_lef_view.tcl $(VIEWS_HELPERS)
	$(call view_check,lef,VIEW_LEF=$< VIEW_NETLIST=$(VIEW).v VIEW_FACTS=$(VIEWS_WORK)/layout.facts \
		$(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/check_lef_view.tcl,$(VIEWS_WORK))
	touch $@

$(VIEWS_WORK)/liberty_%.pass: $(VIEW)_%.lib $(VIEWS_WORK)/flat_%.txt $(VIEW).lef $(VIEWS_WORK)/layout.facts \
		$(VIEWS_SCRIPTS)/check_liberty_view.tcl $(VIEWS_HELPERS)
	$(call view_check,liberty_$*,VIEW_LIBERTY=$< VIEW_CORNER=$* VIEW_PORT_SLACKS=$(VIEWS_WORK)/flat_$*.txt \
		VIEW_LEF=$(VIEW).lef VIEW_FACTS=$(VIEWS_WORK)/layout.facts VIEW_SDC=$(VIEWS_WORK)/func_model.sdc \
		VIEW_WORK=$(VIEWS_WORK)/wrapper_$* $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/check_liberty_view.tcl,$(VIEWS_WORK))
	touch $@

$(VIEWS_WORK)/spef_%.pass: $(VIEW)_%.spef $(VIEW).v $(VIEWS_SCRIPTS)/check_spef_view.tcl $(VIEWS_HELPERS)
	$(call view_check,spef_$*,VIEW_SPEF=$< VIEW_CORNER=$* VIEW_NETLIST=$(VIEW).v \
		$(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/check_spef_view.tcl,$(VIEWS_WORK))
	touch $@

$(VIEWS_WORK)/spare_map.pass: $(VIEW)_spares.tsv $(VIEW).def $(VIEWS_SCRIPTS)/spare_map.py
	$(call view_check,spare_map,python3 $(VIEWS_SCRIPTS)/spare_map.py check --def $(VIEW).def --map $< \
		--revision $(REVISION),$(VIEWS_WORK))
	touch $@

# Manifest, once every read-back has passed
$(VIEWS_DIR)/views.txt: $(VIEWS_FILES) $(VIEWS_CORNERS:%=$(VIEWS_WORK)/flat_%.txt) $(VIEWS_CHECKS:%=$(VIEWS_WORK)/%.pass)
	@set -e; cd $(VIEWS_DIR); { \
		echo "Needlefish-NA hand-off views, revision $(REVISION), commit $$(git -C $(PROJECT_DIR) rev-parse --short HEAD)"; \
		echo "Read back by make views: $(VIEWS_CHECKS)"; \
		printf '%-30s %12s  %s\n' file bytes sha256; \
		for file in $(notdir $(VIEWS_FILES)); do \
			printf '%-30s %12d  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum < $$file | cut -d' ' -f1); \
		done; } > $@.part
	mv $@.part $@
	cat $@

# Show every read-back failing on a broken copy of its view
view_must_fail = if $(call view_check,$(1),$(2),$(VIEWS_BAD)); then \
		echo "views-self: the $(1) check passed a broken view"; exit 1; \
	else \
		echo "views-self: the $(1) check failed the broken view, as it must"; \
	fi

views-self: views
	mkdir -p $(VIEWS_BAD)
	python3 $(VIEWS_SCRIPTS)/make_bad_views.py odb $(VIEW).odb $(VIEWS_BAD)/needlefish_na.odb
	python3 $(VIEWS_SCRIPTS)/make_bad_views.py def $(VIEW).def $(VIEWS_BAD)/needlefish_na.def --name $(VIEWS_BAD_PORT)
	python3 $(VIEWS_SCRIPTS)/make_bad_views.py gds $(VIEW).gds $(VIEWS_BAD)/needlefish_na.gds \
		--name RM_IHPSG13_2P_512x32_c2_bm_bist
	python3 $(VIEWS_SCRIPTS)/make_bad_views.py netlist $(VIEW).v $(VIEWS_BAD)/needlefish_na.v
	python3 $(VIEWS_SCRIPTS)/make_bad_views.py sdc $(VIEWS_DIR)/func.sdc $(VIEWS_BAD)/func.sdc
	python3 $(VIEWS_SCRIPTS)/make_bad_views.py lef $(VIEW).lef $(VIEWS_BAD)/needlefish_na.lef
	python3 $(VIEWS_SCRIPTS)/make_bad_views.py liberty $(VIEW)_slow.lib $(VIEWS_BAD)/needlefish_na_slow.lib
	python3 $(VIEWS_SCRIPTS)/make_bad_views.py liberty $(VIEW)_fast.lib $(VIEWS_BAD)/needlefish_na_fast.lib
	python3 $(VIEWS_SCRIPTS)/make_bad_views.py spef $(VIEW)_slow.spef $(VIEWS_BAD)/needlefish_na_slow.spef
ifneq ($(VIEWS_SPARES),)
	python3 $(VIEWS_SCRIPTS)/make_bad_views.py spares $(VIEW)_spares.tsv $(VIEWS_BAD)/needlefish_na_spares.tsv \
		--name $(VIEWS_BAD_SPARE)
endif
	$(call view_must_fail,odb,VIEW_DB=$(VIEWS_BAD)/needlefish_na.odb VIEW_FACTS=$(VIEWS_BAD)/layout.facts \
		$(VIEWS_ROUTER) $(VIEWS_SCRIPTS)/check_odb_view.tcl)
	$(call view_must_fail,def,VIEW_DEF=$(VIEWS_BAD)/needlefish_na.def VIEW_FACTS=$(VIEWS_WORK)/layout.facts \
		$(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/check_def_view.tcl)
	$(call view_must_fail,gds,python3 $(VIEWS_SCRIPTS)/check_gds_view.py $(VIEWS_BAD)/needlefish_na.gds \
		--facts $(VIEWS_WORK)/layout.facts --macros $(VIEWS_MACROS))
	$(call view_must_fail,netlist,VIEW_NETLIST=$(VIEWS_BAD)/needlefish_na.v VIEW_FACTS=$(VIEWS_WORK)/layout.facts \
		$(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/check_netlist_view.tcl)
	$(call view_must_fail,sdc_func,VIEW_SDC=$(VIEWS_BAD)/func.sdc VIEW_NETLIST=$(VIEW).v VIEW_CLOCK=$(views_clock_func) \
		$(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/check_sdc_view.tcl)
	$(call view_must_fail,lef,VIEW_LEF=$(VIEWS_BAD)/needlefish_na.lef VIEW_NETLIST=$(VIEW).v \
		VIEW_FACTS=$(VIEWS_WORK)/layout.facts $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/check_lef_view.tcl)
	$(foreach corner,$(VIEWS_CORNERS),$(call view_must_fail,liberty_$(corner), \
		VIEW_LIBERTY=$(VIEWS_BAD)/needlefish_na_$(corner).lib VIEW_CORNER=$(corner) \
		VIEW_PORT_SLACKS=$(VIEWS_WORK)/flat_$(corner).txt VIEW_LEF=$(VIEW).lef VIEW_FACTS=$(VIEWS_WORK)/layout.facts \
		VIEW_SDC=$(VIEWS_WORK)/func_model.sdc VIEW_WORK=$(VIEWS_BAD)/wrapper_$(corner) \
		$(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/check_liberty_view.tcl);)
	$(call view_must_fail,spef_slow,VIEW_SPEF=$(VIEWS_BAD)/needlefish_na_slow.spef VIEW_CORNER=slow \
		VIEW_NETLIST=$(VIEW).v $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/check_spef_view.tcl)
ifneq ($(VIEWS_SPARES),)
	$(call view_must_fail,spare_map,python3 $(VIEWS_SCRIPTS)/spare_map.py check --def $(VIEW).def \
		--map $(VIEWS_BAD)/needlefish_na_spares.tsv --revision $(REVISION))
endif
	@echo "views-self: every read-back failed its broken view"
