# Pins by edge and band

source [file join [file dirname [info script]] bands.tcl]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]

# Spread pins evenly over a stretch of one edge
proc spread {names edge from to} {
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set layer [expr {$edge eq "south" ? "Metal2" : "Metal3"}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $::die_x1 $along] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}
set ::die_x1 $die_x1

# Place event ports 4j to 4j+3 on the west edge of band j
for {set j 0} {$j < $bands} {incr j} {
    set names {}
    for {set port [expr {4 * $j}]} {$port < 4 * $j + 4} {incr port} {
        lappend names "evt_valid\[$port\]" "evt_ready\[$port\]"
        for {set bit [expr {16 * $port}]} {$bit < 16 * $port + 16} {incr bit} {
            lappend names "evt_data\[$bit\]"
        }
    }
    set y0 [lindex $band_y0 $j]
    spread $names west [expr {$y0 + 20}] [expr {$y0 + $band_height - 20}]
}

# Place drain ports 2j and 2j+1 on the east edge in the lower and upper half of channel j
for {set unit 0} {$unit < 2 * $bands} {incr unit} {
    set names [list "drn_valid\[$unit\]" "drn_rvalid\[$unit\]"]
    for {set bit [expr {8 * $unit}]} {$bit < 8 * $unit + 8} {incr bit} {
        lappend names "drn_addr\[$bit\]"
    }
    for {set bit [expr {32 * $unit}]} {$bit < 32 * $unit + 32} {incr bit} {
        lappend names "drn_rdata\[$bit\]"
    }
    set j [expr {$unit / 2}]
    set y0 [lindex $channel_y0 $j]
    set middle [expr {($y0 + [lindex $channel_y1 $j]) / 2}]
    if {$unit % 2 == 0} {
        spread $names east [expr {$y0 + 5}] [expr {$middle - 5}]
    } else {
        spread $names east [expr {$middle + 5}] [expr {[lindex $channel_y1 $j] - 5}]
    }
}

# Place drain status and the response channel between the backs of bands 1 and 2
set names {drn_half drn_ready drn_pending[0] drn_pending[1] rsp_valid rsp_ready}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "rsp_data\[$bit\]"
}
set gap_y0 [expr {[lindex $upper_y 1] + $counter_height}]
set gap_y1 [lindex $lower_y 2]
spread $names east [expr {$gap_y0 + 2}] [expr {$gap_y1 - 2}]

# Place clock, reset and scan on the south edge of the centre column
set names {}
for {set chain 15} {$chain >= 0} {incr chain -1} {
    lappend names "scan_in\[$chain\]"
}
lappend names scan_mode rst_n clk scan_en
for {set chain 0} {$chain < 16} {incr chain} {
    lappend names "scan_out\[$chain\]"
}
spread $names south [expr {$route_x1 + 10}] [expr {$counter_x0 - 10}]
