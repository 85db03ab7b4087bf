# Clock trunk and band branches

source [file join [file dirname [info script]] bands.tcl]
set clock_net [[$block findBTerm clk] getNet]

# Take the SRAM clock pins off the clock, to be hung on the built tree at their own lead
set sram_pins 0
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        $iterm disconnect
        incr sram_pins
    }
}
puts "Clock: $sram_pins SRAM clock pins taken off the clock"

# Sort the other sinks by band
set sinks {}
foreach iterm [$clock_net getITerms] {
    set box [[$iterm getInst] getBBox]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set band [expr {min($bands - 1, max(0, int(($y - $core_y0) / $band_height)))}]
    dict lappend sinks $band [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Return the database instance of a buffer that insert_buffer made
proc trunk_cell {buffer} {
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    lappend ::trunk_cells $inst
    return $inst
}
set ::trunk_cells {}

# Put the root at the clock pin, on the south edge of the centre column
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set trunk_x [expr {($route_x1 + $counter_x0) / 2}]
set buffer sg13g2_buf_16
set all_sinks [concat {*}[dict values $sinks]]
trunk_cell [insert_buffer -load_pins $all_sinks -buffer_cell $buffer -location [list $clock_x [expr {$core_y0 + 5}]] \
    -buffer_name clk_root -net_name clk_trunk]

# Run the trunk north to the middle of the core and split it in halves and then bands
# Both halves and all four bands lie the same way from the middle, which balances the branches.
trunk_cell [insert_buffer -load_pins $all_sinks -buffer_cell $buffer \
    -location [list $trunk_x [expr {$core_y0 + 2 * $band_height}]] -buffer_name clk_trunk_middle -net_name clk_trunk_split]
foreach {half lower upper} {south 0 1 north 2 3} {
    set loads [concat [dict get $sinks $lower] [dict get $sinks $upper]]
    trunk_cell [insert_buffer -load_pins $loads -buffer_cell $buffer \
        -location [list $trunk_x [expr {$core_y0 + ($lower + 1) * $band_height}]] \
        -buffer_name clk_trunk_$half -net_name clk_trunk_$half]
    foreach band [list $lower $upper] {
        set tap [trunk_cell [insert_buffer -load_pins [dict get $sinks $band] -buffer_cell $buffer \
            -location [list $trunk_x [expr {$core_y0 + ($band + 0.5) * $band_height}]] \
            -buffer_name clk_band_$band -net_name clk_band_$band]]
        puts [format "Clock: band %d branch at %.1f um with %d sinks" $band \
            [expr {double([lindex [$tap getLocation] 1]) / $dbu}] [llength [dict get $sinks $band]]]
    }
}

# Keep the tree builder and the repairs from rebuilding the trunk
foreach inst $::trunk_cells {
    $inst setDoNotTouch 1
}
