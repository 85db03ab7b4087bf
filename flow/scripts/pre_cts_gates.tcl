# Before the clock tree, with the clock gates beside their sinks

set scripts [file dirname [info script]]
source [file join $scripts gate_places.tcl]
source [file join $scripts clock_trunk.tcl]
