# Repair after the clock tree

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
estimate_parasitics -placement

# Hang the SRAM clock pins on the tree ahead of the registers
set scripts [file dirname [info script]]
source [file join $scripts sram_clock.tcl]
source $::env(LAYOUT_SDC_FILE)
estimate_parasitics -placement

# Delay the SRAM inputs that the early branch leaves short of hold
source [file join $scripts sram_hold.tcl]
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
