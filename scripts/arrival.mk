# Clock arrival before and after an ECO

ARRIVAL_DIR = $(BUILD_DIR)/arrival
ARRIVAL_START_third = eco
ARRIVAL_START_fourth = third
ARRIVAL_START_fifth = fourth
ARRIVAL_RESULTS_eco = $(ECO_RESULTS)
ARRIVAL_RESULTS_third = $(THIRD_RESULTS)
ARRIVAL_RESULTS_fourth = $(FOURTH_RESULTS)
ARRIVAL_RESULTS_fifth = $(FIFTH_RESULTS)
ARRIVAL_START = $(ARRIVAL_START_$(REVISION))
ARRIVAL_REPORT = $(ARRIVAL_DIR)/$(REVISION)/report.txt
ARRIVAL_COMPARE = python3 scripts/compare_arrival.py \
	--start-slow $(ARRIVAL_DIR)/$(ARRIVAL_START)/slow.tsv --start-fast $(ARRIVAL_DIR)/$(ARRIVAL_START)/fast.tsv

.PHONY: arrival arrival-self

# Check that a layout is there before any session starts
define arrival_check
	@test -r "$(ARRIVAL_RESULTS_$(1))/6_final.def" || \
		{ echo "arrival: no readable $(1) layout, 6_final.def in '$(ARRIVAL_RESULTS_$(1))'"; exit 1; }
endef

# Extract one layout and write the arrival at every clock sink at each corner
define arrival_layout
	set -o pipefail && mkdir -p $(ARRIVAL_DIR)/$(1) && \
	EXTRACT_DEF=$(ARRIVAL_RESULTS_$(1))/6_final.def EXTRACT_DIR=$(ARRIVAL_DIR)/$(1) \
		openroad -no_init -exit -threads 4 -log $(ARRIVAL_DIR)/$(1)/extract.log scripts/extract_corners.tcl \
		| grep '^Extract:' && \
	for corner in slow fast; do \
		ARRIVAL_DEF=$(ARRIVAL_RESULTS_$(1))/6_final.def ARRIVAL_SPEF=$(ARRIVAL_DIR)/$(1)/$$corner.spef \
		ARRIVAL_SDC=$(ECO_SDC_DIR)/func.sdc ARRIVAL_CORNER=$$corner ARRIVAL_OUT=$(ARRIVAL_DIR)/$(1)/$$corner.tsv \
			openroad -no_init -exit -threads 4 -log $(ARRIVAL_DIR)/$(1)/$$corner.log scripts/clock_arrival.tcl \
			| grep '^Arrival:' || { echo "arrival: the $$corner session on $(1) failed, see $(ARRIVAL_DIR)/$(1)/$$corner.log"; exit 1; }; \
	done
endef

# Every sink's shift from the revision's start layout, with the sinks added and removed
arrival:
	@test -n "$(ARRIVAL_START)" || { echo "arrival: REVISION must be third, fourth or fifth, not '$(REVISION)'"; exit 1; }
	$(call arrival_check,$(ARRIVAL_START))
	$(call arrival_check,$(REVISION))
	$(call arrival_layout,$(ARRIVAL_START))
	$(call arrival_layout,$(REVISION))
	$(ARRIVAL_COMPARE) --result-slow $(ARRIVAL_DIR)/$(REVISION)/slow.tsv \
		--result-fast $(ARRIVAL_DIR)/$(REVISION)/fast.tsv --report $(ARRIVAL_REPORT)

# Show the comparison failing on a result with one line cut short and on one with a sink listed twice
arrival-self: arrival
	mkdir -p $(ARRIVAL_DIR)/$(REVISION)/bad
	sed '2s/\t[^\t]*$$//' $(ARRIVAL_DIR)/$(REVISION)/slow.tsv > $(ARRIVAL_DIR)/$(REVISION)/bad/cut.tsv
	sed '3p' $(ARRIVAL_DIR)/$(REVISION)/slow.tsv > $(ARRIVAL_DIR)/$(REVISION)/bad/twice.tsv
	for bad in cut twice; do \
		if $(ARRIVAL_COMPARE) --result-slow $(ARRIVAL_DIR)/$(REVISION)/bad/$$bad.tsv \
			--result-fast $(ARRIVAL_DIR)/$(REVISION)/fast.tsv > /dev/null; then \
			echo "arrival-self: the check passed the bad input $$bad.tsv"; exit 1; \
		fi; \
	done
	@echo "arrival-self: the check failed the bad input, as it must"
