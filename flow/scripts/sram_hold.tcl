# SRAM input hold

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)
set margin $::env(HOLD_SLACK_MARGIN)

# Return the cell that drives a net, looking through buffers and inverters
proc source_cell {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Put one delay cell in front of each register-driven address and data pin that misses hold
# The cells stand beyond the first 30 um in front of the pins, which are left free for the ECO's buffers.
set delay_cell sg13g2_dlygate4sd3_1
set inserted 0
set checked 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set sram_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![regexp {^[AB]_(ADDR|DIN)\[} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set source [source_cell $net]
        if {$source eq "" || ![regexp {^sg13g2_s?dfrbp} [[$source getMaster] getName]]} continue
        incr checked
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[get_property $pin slack_min] >= $margin} continue
        set box [$iterm getBBox]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        if {[$box yMin] - [$sram_box yMin] < [$sram_box yMax] - [$box yMax]} {
            set y [expr {double([$sram_box yMin]) / $dbu - $halo - 34}]
        } else {
            set y [expr {double([$sram_box yMax]) / $dbu + $halo + 31}]
        }
        insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list $x $y] \
            -buffer_name sram_hold -net_name sram_hold
        incr inserted
    }
}
puts "SRAM hold: $inserted delay cells on $checked register-driven address and data pins"
