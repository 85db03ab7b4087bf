# Reset assertion paths

# Time through the register clear arcs
# At reset assertion the synchronizer's second stage clears the registers at edge E+1, and the SRAM
# pins and output ports that they drive must settle before edge E+2. The timer stops at clear pins
# unless told otherwise, so no repair saw these paths.
set ::sta_preset_clear_arcs_enabled 1

# Hold scan_mode low, as the functional mode does, so that rst_n's scan bypass is left out
set_case_analysis 0 [get_ports scan_mode]

# Leave the clear paths into flop data pins out of the repair
# The hooks run inside procedures, so the names are global for the undo below.
# A flop with a clear is held by it from E+1 until the reset ends, and a flop without one holds no
# state that is read before it is written again after the reset, so what either takes at E+2 is never
# used. Repaired, they cost thousands of buffers. This exception lives only in the repairing session.
set ::reset_start [get_cells -hierarchical u_reset_sync*stage2*]
if {[llength $::reset_start] != 1} {
    utl::error FLW 950 "Found [llength $::reset_start] second stages of the reset synchronizer"
}
set ::reset_clear_pins [all_registers -async_pins]
set ::reset_flop_pins {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] in {RESET_B SET_B}} continue
    if {[string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend ::reset_flop_pins $pin
    }
}
set_false_path -setup -from $::reset_start -through $::reset_clear_pins -to $::reset_flop_pins

# Collect the SRAM input pins, the ends that the repair must reach besides the output ports
set ::reset_sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} {
            lappend ::reset_sram_pins $pin
        }
    }
}
puts "Reset paths: timed through [llength $::reset_clear_pins] clear pins to [llength $::reset_sram_pins] SRAM pins and the ports,\
    [llength $::reset_flop_pins] flop data pins left out"

# Take the exception and the clear arcs out again once the repair is done
# The case analysis stays, since the functional constraints set it too and the flow's own
# constraints are not timed again in the session.
proc reset_paths_off {} {
    unset_path_exceptions -setup -from $::reset_start -through $::reset_clear_pins -to $::reset_flop_pins
    set ::sta_preset_clear_arcs_enabled 0
}
