# Slack of the landing units' read-modify-write loop

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc stop {message} {
    puts "Loop: cannot run: $message"
    exit 1
}

set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set sram_dir [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram
set def [setting LOOP_DEF ""]
set spef [setting LOOP_SPEF ""]
set sdc [setting LOOP_SDC ""]
foreach {name value} [list LOOP_DEF $def LOOP_SPEF $spef LOOP_SDC $sdc] {
    if {$value eq "" || ![file readable $value]} {
        stop "no readable $name ($value)"
    }
}

# Read the slow corner's libraries and the routed layout
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $def
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# Report the worst setup slack into the loop's result registers and counter SRAM data pins, by unit
set result_pins [get_pins -quiet *newest_data*/D]
set data_pins [get_pins -quiet *u_sram.u_macro/B_DIN*]
set worst 1e9
for {set unit 0} {$unit < 8} {incr unit} {
    set prefix "g_landing\[$unit\].u_landing."
    set ends {}
    foreach pin [concat $result_pins $data_pins] {
        if {[string first $prefix [get_full_name $pin]] == 0} {
            lappend ends $pin
        }
    }
    if {[llength $ends] != 64} {
        stop "unit $unit has [llength $ends] result register and SRAM data pins, not 64"
    }
    set path [lindex [find_timing_paths -path_delay max -to $ends] 0]
    if {$path eq ""} {
        stop "no timed path into the loop of unit $unit"
    }
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    puts [format "Loop: unit %d worst setup slack %.3f ns, from %s to %s" $unit $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts [format "Loop: worst setup slack over the eight units %.3f ns" $worst]
