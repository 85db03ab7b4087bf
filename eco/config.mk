# Second stepping ECO settings

ECO_SDC_DIR = $(PROJECT_DIR)/eco/sdc

# Keep 10% of the 0.8 ns transition limit for the wires that the new and resized cells get, since
# with 5% the worst pin ended at 0.792 ns after routing
ECO_SLEW_MARGIN = 10
# Mend only hold ends that miss the 0.06 ns uncertainty, since the router else pads every narrow end
# for coupling, which sign-off does not count. Aim setup 20 ps past zero.
ECO_HOLD_MARGIN = -0.001
ECO_SETUP_MARGIN = 0.02

ECO_SETTINGS = ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
