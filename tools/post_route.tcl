# Repair after detailed routing

# Repair setup and hold on extracted wires, then route the changes again
# The margins cover the gap between this extraction and sign-off's, where each corner has its own rules.
repair_routed_timing -setup_margin 0.03 -hold_margin 0.03 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
