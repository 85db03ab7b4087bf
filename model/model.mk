# Protocol models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(abspath build/model)
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODEL_CC ?= cc
export MODEL_BUILD MODEL_THREADS MODEL_TIME_LIMIT MODEL_CC

MODEL_CHECK := $(MODEL_DIR)/check.sh

MODEL_RUNS := \
	landing \
	landing_increments \
	landing_skid \
	landing_late_bypass \
	landing_late_bypass_no_drains \
	landing_ready_ignores_flight \
	timestep \
	timestep_no_rule_4 \
	timestep_no_spike_hold \
	timestep_no_half_hold \
	timestep_wait_1

.PHONY: model $(addprefix model-,$(MODEL_RUNS))

# Run one model at a time to keep to MODEL_THREADS
.NOTPARALLEL: model
model: $(addprefix model-,$(MODEL_RUNS))

# Landing pipeline
model-landing:
	$(MODEL_CHECK) landing landing pass ''

model-landing_increments:
	$(MODEL_CHECK) landing landing_increments pass '' MAX_INCREMENT=2 CHECK_PROGRESS=false

model-landing_skid:
	$(MODEL_CHECK) landing landing_skid pass '' COMBINE=1

model-landing_late_bypass:
	$(MODEL_CHECK) landing landing_late_bypass fail \
		'increment lost|counted twice|drain misses|never written' LATE_BYPASS=true

model-landing_late_bypass_no_drains:
	$(MODEL_CHECK) landing landing_late_bypass_no_drains fail \
		'increment lost|counted twice' LATE_BYPASS=true DRAIN_REQUESTS=false

model-landing_ready_ignores_flight:
	$(MODEL_CHECK) landing landing_ready_ignores_flight fail \
		'dropped at the skid' COMBINE=1 READY_IGNORES_FLIGHT=true

# Timestep barrier
model-timestep:
	$(MODEL_CHECK) timestep timestep pass ''

model-timestep_no_rule_4:
	$(MODEL_CHECK) timestep timestep_no_rule_4 fail \
		'being drained|another timestep|unexpected' HOLD_SPIKES=false HOLD_HALF=false

model-timestep_no_spike_hold:
	$(MODEL_CHECK) timestep timestep_no_spike_hold fail \
		'being drained|another timestep' HOLD_SPIKES=false

model-timestep_no_half_hold:
	$(MODEL_CHECK) timestep timestep_no_half_hold fail \
		'another timestep|unexpected' HOLD_HALF=false

model-timestep_wait_1:
	$(MODEL_CHECK) timestep timestep_wait_1 fail \
		'missing from its timestep' STEP2_WAIT=1
