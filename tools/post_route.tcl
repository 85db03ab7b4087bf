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
source [file join [file dirname [info script]] .. flow scripts reset_paths.tcl]

# Ask more of the reset assertion paths, whose weak cells lose far more than the margin at sign-off's
# slow corner: one into a counter SRAM's address went from +0.45 ns at this extraction's nominal
# capacitance to -0.07 ns at 1.12 times it. Every net is extracted exactly, since the quick estimate
# of the nets off the worst paths left that path short. With 0.5 ns on the ports the repair spent
# about 2,000 buffers on rsp_valid, so they get less.
# ROUTED_RESET_SRAM_MARGIN and ROUTED_RESET_PORT_MARGIN let a flow variant whose setup aim already
# covers that loss ask less.
set reset_sram_margin [expr {[info exists ::env(ROUTED_RESET_SRAM_MARGIN)] ? $::env(ROUTED_RESET_SRAM_MARGIN) : 0.7}]
set reset_port_margin [expr {[info exists ::env(ROUTED_RESET_PORT_MARGIN)] ? $::env(ROUTED_RESET_PORT_MARGIN) : 0.3}]
set_path_margin -setup -from $::reset_start -through $::reset_clear_pins -to $::reset_sram_pins $reset_sram_margin
set_path_margin -setup -from $::reset_start -through $::reset_clear_pins -to [all_outputs] $reset_port_margin
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin 0.03 \
    -extract_args [list -ext_model_file $::env(RCX_RULES) -exact]
set_path_margin -setup -from $::reset_start -through $::reset_clear_pins -to $::reset_sram_pins 0
set_path_margin -setup -from $::reset_start -through $::reset_clear_pins -to [all_outputs] 0
reset_paths_off
if {[info exists ::env(ROUTED_MAX_TRANSITION)]} {
    set ::clock_tree_built 1
    source $::env(LAYOUT_SDC_FILE)
}
