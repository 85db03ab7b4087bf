# Clock arrival at every sink

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc stop {message} {
    puts "Arrival: cannot run: $message"
    exit 1
}

set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set sram_dir [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram
set def [setting ARRIVAL_DEF ""]
set spef [setting ARRIVAL_SPEF ""]
set sdc [setting ARRIVAL_SDC ""]
set corner [setting ARRIVAL_CORNER ""]
set out_file [setting ARRIVAL_OUT ""]
set clock_name [setting ARRIVAL_CLOCK core_clk]
foreach {name value} [list ARRIVAL_DEF $def ARRIVAL_SPEF $spef ARRIVAL_SDC $sdc] {
    if {$value eq "" || ![file readable $value]} {
        stop "no readable $name ($value)"
    }
}
if {$corner ni {slow fast} || $out_file eq ""} {
    stop "ARRIVAL_CORNER must be slow or fast and ARRIVAL_OUT set"
}
file delete $out_file

# Read one corner's libraries and the routed layout
# A session holds a single corner, because pin arrivals read back as the worst over every corner loaded.
puts "Arrival: $corner corner of $def"
set libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
        $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
        $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]]
foreach lib [dict get $libs $corner] {
    read_liberty $lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $def
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
if {[get_clocks -quiet $clock_name] eq ""} {
    stop "$sdc defines no clock $clock_name"
}

# Collect the register and SRAM clock pins
set sinks {}
set kinds [dict create flops 0 "SRAM pins" 0 "clock gates" 0]
foreach pin [all_registers -clock_pins] {
    lappend sinks $pin
    dict incr kinds [expr {[get_property [get_cells -of_objects $pin] is_memory] ? "SRAM pins" : "flops"}]
}

# Add the clock pin of every clock gate
# Integrated clock gates are not registers to the timer, so their clock pin is taken from the Liberty cell.
set gate_pins [dict create]
foreach cell [get_cells -hierarchical -filter "is_clock_gate == 1"] {
    set master [get_property $cell ref_name]
    if {![dict exists $gate_pins $master]} {
        set lib_cell [lindex [get_lib_cells */$master] 0]
        dict set gate_pins $master [lmap port [get_lib_pins -of_objects $lib_cell -filter "is_clock == 1"] {
            get_name $port
        }]
        if {[llength [dict get $gate_pins $master]] != 1} {
            stop "clock gate $master has [llength [dict get $gate_pins $master]] clock pins, not one"
        }
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq [dict get $gate_pins $master]} {
            lappend sinks $pin
            dict incr kinds "clock gates"
        }
    }
}
if {![llength $sinks]} {
    stop "no register or clock gate in $def"
}
puts "Arrival: [join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }]"

# Read each sink's clock and rise arrival
# A sink off the clock or without an arrival stops the run, so that no sink drops out of the comparison.
set lines {}
set faults {}
foreach pin $sinks {
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {![llength $clocks]} {
        lappend faults "$name has no clock"
        continue
    }
    if {$clocks ne [list $clock_name]} {
        lappend faults "$name is clocked by [join $clocks {, }], not by $clock_name alone"
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || !($arrival > -1e6 && $arrival < 1e6)} {
        lappend faults "$name has no rise arrival ($arrival)"
        continue
    }
    lappend lines [join [list $name $clock_name [format %.6f $arrival]] \t]
}
if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
        puts "Arrival: $fault"
    }
    stop "[llength $faults] of [llength $sinks] clock sinks have no arrival from $clock_name"
}

# Write the table through a temporary file
set out [open $out_file.part w]
puts $out [join $lines \n]
close $out
file rename -force $out_file.part $out_file
set arrivals [lmap line $lines {lindex [split $line \t] 2}]
puts [format "Arrival: %d sinks of %s, rise arrival %.3f to %.3f ns, mean %.3f ns, in %s" \
    [llength $lines] $clock_name [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $out_file]
