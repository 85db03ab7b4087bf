# After global placement, with spare islands

# The island script's procedures share its settings, so it runs at the global level. The islands
# go in before the chains are stitched and the reset tree is built, so both take in the spare flops.
set scripts [file dirname [info script]]
uplevel #0 [list source [file join $scripts spare_islands.tcl]]
source [file join $scripts post_global_place.tcl]
