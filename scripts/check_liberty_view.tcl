# Liberty view read-back

source [file join [file dirname [info script]] view_checks.tcl]
set liberty [input_file VIEW_LIBERTY]
set lef [input_file VIEW_LEF]
set facts [read_facts [input_file VIEW_FACTS]]
set flat_file [input_file VIEW_PORT_SLACKS]
set sdc [input_file VIEW_SDC]
set work [setting VIEW_WORK ""]
set corner [setting VIEW_CORNER ""]
set design [dict get $facts design]
if {$work eq ""} {
    stop "VIEW_WORK is not set"
}
file mkdir $work

# Check the operating point in the header
set conditions [dict create slow {1.08 125} fast {1.32 -40}]
if {![dict exists $conditions $corner]} {
    stop "no operating point known for corner '$corner'"
}
set in [open $liberty r]
set header [read $in 4000]
close $in
regexp {nom_voltage\s*:\s*([-0-9.]+)} $header -> voltage
regexp {nom_temperature\s*:\s*([-0-9.]+)} $header -> temperature
lassign [dict get $conditions $corner] want_voltage want_temperature
result [expr {[info exists voltage] && [info exists temperature] &&
              $voltage == $want_voltage && $temperature == $want_temperature}] \
    "operating point [expr {[info exists voltage] ? $voltage : "?"}] V, [expr {[info exists temperature] ? $temperature : "?"}] C (want $want_voltage V, $want_temperature C)"

# Read the model and compare its pins with the layout's ports
set warnings [read_quietly [list read_liberty $liberty]]
none_of $warnings "$liberty read without warnings" "warnings reading $liberty"
set cell [get_lib_cells -quiet */$design]
if {[llength $cell] != 1} {
    stop "$liberty has no single cell $design"
}
set pins [dict create]
foreach pin [get_lib_pins */$design/*] {
    if {[$pin is_bus] || [$pin is_pwr_gnd]} continue
    dict set pins [get_name $pin] [get_property $pin direction]
}
set missing {}
set turned {}
dict for {port direction} [dict get $facts ports] {
    if {![dict exists $pins $port]} {
        lappend missing $port
    } elseif {[dict get $pins $port] ne [string tolower $direction]} {
        lappend turned "$port [dict get $pins $port]"
    }
}
set extra [lmap port [dict keys $pins] {expr {[dict exists $facts ports $port] ? [continue] : $port}}]
none_of $missing "every port of the layout is a pin of $design" "ports without a pin"
none_of $turned "every pin has its port's direction" "pins of the wrong direction"
none_of $extra "no pin beyond the layout's ports" "pins beyond the layout's ports"

# Write a wrapper that holds one instance of the block
set buses [dict create]
dict for {port direction} [dict get $facts ports] {
    if {[regexp {^(.*)\[([0-9]+)\]$} $port -> base bit]} {
        dict lappend buses $base $bit
        dict set kinds $base [string tolower $direction]
    } else {
        dict set buses $port {}
        dict set kinds $port [string tolower $direction]
    }
}
set wrapper ${design}_wrapper
set verilog [file join $work $wrapper.v]
set out [open $verilog w]
puts $out "module $wrapper ([join [dict keys $buses] ", "]);"
dict for {base bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $out "  [dict get $kinds $base] $range$base;"
}
puts $out "  $design u_block ([join [lmap base [dict keys $buses] {string cat .$base ($base)}] ", "]);"
puts $out "endmodule"
close $out

# Time the wrapper under the block's own constraints
read_lef $platform/lef/sg13g2_tech.lef
read_lef $lef
read_verilog $verilog
set warnings [read_quietly [list link_design $wrapper]]
none_of $warnings "wrapper $verilog linked without warnings" "warnings linking the wrapper"
set ::clock_tree_built 1
set warnings [read_quietly [list read_sdc $sdc]]
none_of $warnings "[file tail $sdc] read on the wrapper without warnings" "warnings reading [file tail $sdc]"

# Read the flat block's port slacks
set flat [dict create]
set in [open $flat_file r]
while {[gets $in line] >= 0} {
    set words [split $line " "]
    switch [lindex $words 0] {
        port {dict set flat [lindex $words 1] [lrange $words 2 4]}
        reference {lassign [lrange $words 1 3] reference early late}
        clock {set clock [lindex $words 1]}
    }
}
close $in
if {![info exists reference] || ![info exists clock]} {
    stop "$flat_file has no reference register or clock"
}
puts [format "$check_name: flat budgets count from %s at %.4f ns early, %.4f ns late" $reference $early $late]

# Compare setup and hold at every port that the flat block times
# The block's budgets count from the reference register's clock arrival and the wrapper's from its clock
# pin, so the wrapper's slack is larger by the late arrival at input setup and output hold, and smaller
# by the early arrival at the other two. Inputs must then agree to 5 ps, because the model's checks are
# the block's own. At outputs the block credits the clock path that the launching and the reference
# register share, which a model cannot carry, so the wrapper may read worse by up to the reference
# register's early-late spread, and by the inputs' rounding beyond it.
set rounding 0.005
set spread [expr {$late - $early}]
set clock_ports [get_full_name [get_property [get_clocks $clock] sources]]
# rst_n is bounded by set_max_delay -ignore_clock_latency, which the block times without clock
# latency and the wrapper against the model's clock pin, so its slack is only required to exist.
set unbounded [setting VIEW_UNCOMPARED rst_n]
set sample {evt_valid[0] evt_data[0] drn_valid[0] drn_addr[47] drn_half rsp_ready scan_in[0]
            evt_ready[0] drn_ready drn_rvalid[0] drn_rdata[0] drn_pending[0] rsp_valid rsp_data[0] scan_out[0]}
set untimed {}
set outside {}
set compared 0
set worst [dict create]
puts [format "$check_name: %-16s %-6s %-5s %9s %9s %9s" port dir check flat wrapper "off by"]
dict for {port values} $flat {
    lassign $values direction flat_setup flat_hold
    if {$direction ni {input output} || $port in $clock_ports} continue
    set object [get_ports -quiet $port]
    foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] property {slack_max slack_min} {
        if {$flat_slack eq "INF"} continue
        set slack [expr {[llength $object] ? [get_property $object $property] : "INF"}]
        # An untimed port reads INF or a huge number
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            lappend untimed "$port $check"
            continue
        }
        if {$port in $unbounded} continue
        set offset [expr {($direction eq "input") == ($check eq "setup") ? $late : -$early}]
        set off [expr {round(($slack - $flat_slack - $offset) * 1e4) / 1e4}]
        set low [expr {$direction eq "input" ? -$rounding : -$spread - $rounding}]
        if {$off < $low || $off > $rounding} {
            lappend outside [format "%s %s %.4f" $port $check $off]
        }
        incr compared
        set key "$direction $check"
        if {![dict exists $worst $key] || abs($off) > abs([lindex [dict get $worst $key] 0])} {
            dict set worst $key [list $off $port]
        }
        if {$port in $sample} {
            puts [format "$check_name: %-16s %-6s %-5s %9.4f %9.4f %9.4f" $port $direction $check $flat_slack $slack $off]
        }
    }
}
dict for {key value} $worst {
    lassign $value off port
    puts [format "$check_name: largest difference, %s: %.4f ns at %s" $key $off $port]
}
result [expr {$compared > 0}] "$compared port checks compared with the flat block"
none_of $untimed "every port check of the flat block is timed through the model" "port checks without a timing arc"
none_of $outside [format "every difference within %.3f ns at inputs, %.3f to %.3f ns at outputs" $rounding \
    [expr {-$spread - $rounding}] $rounding] \
    "port checks outside the tolerance"

finish
