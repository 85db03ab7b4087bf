# Repair after detailed routing

# Repair setup and hold on extracted wires, then route the changes again
# The margins cover the gap between this extraction and sign-off's, where each corner has its own rules.
# ROUTED_SETUP_MARGIN lets a flow variant aim setup further, where its paths carry more wire: this
# extraction is at nominal capacitance, and sign-off's slow corner at 1.12 times that.
set routed_setup_margin [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 0.03}]
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin 0.03 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
