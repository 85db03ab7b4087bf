# Pins at the base revision's places

# The base placed its pins on its band grid, before any SRAM edge was moved onto the gcell grid.
# Place them on that grid, so that the pins and their order stay the base's exactly.
set gcell_grid [expr {[info exists ::env(BAND_GCELL_GRID)] ? $::env(BAND_GCELL_GRID) : ""}]
unset -nocomplain ::env(BAND_GCELL_GRID)
source [file join [file dirname [info script]] pins.tcl]
if {$gcell_grid ne ""} {
    set ::env(BAND_GCELL_GRID) $gcell_grid
}
