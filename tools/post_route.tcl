# Repair after detailed routing

# Repair setup and hold on extracted wires, then route the changes again
# The margins cover the gap between this extraction and sign-off's, where each corner has its own rules.
# ROUTED_SETUP_MARGIN lets a flow variant aim setup further, where its paths carry more wire: this
# extraction is at nominal capacitance, and sign-off's slow corner at 1.12 times that.
set routed_setup_margin [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 0.03}]

# ROUTED_MAX_TRANSITION has the repair mend slew against that limit instead of the constraints' own,
# for the same reason: it calls its slew repair only where its own extraction breaks the limit.
# The constraints are read again afterwards, so that their limit is what the flow writes and times.
if {[info exists ::env(ROUTED_MAX_TRANSITION)]} {
    set_max_transition $::env(ROUTED_MAX_TRANSITION) [current_design]
}
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin 0.03 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
if {[info exists ::env(ROUTED_MAX_TRANSITION)]} {
    set ::clock_tree_built 1
    source $::env(LAYOUT_SDC_FILE)
}
