# Exposure of a routed layout to the second stepping's limits

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc stop {message} {
    puts "Exposure: cannot run: $message"
    exit 1
}

set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set sram_dir [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram
set def [setting EXPOSURE_DEF ""]
set spef [setting EXPOSURE_SPEF ""]
set sdc [setting EXPOSURE_SDC ""]
set corner [setting EXPOSURE_CORNER ""]
set out_file [setting EXPOSURE_OUT ""]
set slew_limit [setting EXPOSURE_SLEW 0.8]
set reach [setting EXPOSURE_REACH_UM 20.0]
foreach {name value} [list EXPOSURE_DEF $def EXPOSURE_SPEF $spef EXPOSURE_SDC $sdc] {
    if {$value eq "" || ![file readable $value]} {
        stop "no readable $name ($value)"
    }
}
if {$corner ni {slow fast} || $out_file eq ""} {
    stop "EXPOSURE_CORNER must be slow or fast and EXPOSURE_OUT set"
}
set mode [file rootname [file tail $sdc]]

# Read one corner's libraries and the routed layout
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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $out_file w]
set tag "$mode $corner:"

# Classify a hold endpoint by where its path starts and ends
proc hold_class {path} {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set end_name [get_full_name $end]
    if {[get_property $end is_port] || [get_property $start is_port]} {
        return port
    }
    set master [[[sta::sta_to_db_inst [$end instance]] getMaster] getName]
    if {[string match RM_IHPSG13_* $master]} {
        return sram_input
    }
    if {[regexp {/(SCD|SCE)$} $end_name]} {
        return scan
    }
    return register
}

# Measure hold with this mode's uncertainty
set hold_total [dict create]
set hold_worst [dict create]
set hold_count [dict create]
foreach class {sram_input scan port register} {
    dict set hold_total $class 0.0
    dict set hold_worst $class 0.0
    dict set hold_count $class 0
}
set paths [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000000 -endpoint_path_count 1]
foreach path $paths {
    set slack [get_property $path slack]
    set class [hold_class $path]
    dict incr hold_count $class
    dict set hold_total $class [expr {[dict get $hold_total $class] + $slack}]
    dict set hold_worst $class [expr {min([dict get $hold_worst $class], $slack)}]
    puts $out [join [list hold $class [format %.4f $slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]] \t]
}
foreach class {sram_input scan port register} {
    puts [format "%s hold %-10s %5d endpoints, worst %.3f ns, total %.3f ns" $tag $class \
        [dict get $hold_count $class] [dict get $hold_worst $class] [dict get $hold_total $class]]
}
puts [format "%s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $tag \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# Map the free room in bins, fill cells counting as free
set bin [expr {round(10.0 * $dbu)}]
set free [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $bin} {
        set key "[expr {$x / $bin}],[expr {[$box yMin] / $bin}]"
        set width [expr {min($bin, [$box xMax] - $x)}]
        set area [expr {double($width) * ([$box yMax] - [$box yMin])}]
        dict set free $key [expr {[dict exists $free $key] ? [dict get $free $key] + $area : $area}]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
    set box [$inst getBBox]
    set key "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]"
    if {[dict exists $free $key]} {
        dict set free $key [expr {[dict get $free $key] - double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    }
}
set site_area [expr {0.48 * 3.78 * $dbu * $dbu}]

# Count the free sites within reach of a point
proc free_sites {x y} {
    global free bin reach dbu site_area
    set span [expr {int(ceil($reach * $dbu / $bin))}]
    set total 0.0
    set bx [expr {$x / $bin}]
    set by [expr {$y / $bin}]
    for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
        for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
            if {[dict exists $free "$i,$j"]} {
                set total [expr {$total + max(0.0, [dict get $free "$i,$j"])}]
            }
        }
    }
    return [expr {int($total / $site_area)}]
}

# Find the clock, scan-enable and reset trees
source [file join [file dirname [info script]] tree_nets.tcl]
set clock_nets [tree_nets [get_nets clk]]
set scan_enable_nets [tree_nets [get_nets scan_en]]
# The reset passes the scan bypass mux on its way to the registers
set reset_nets [tree_nets [concat [get_nets rst_n] [get_nets -quiet -of_objects [get_pins -quiet -hierarchical u_reset_sync*/Q]]] {^sg13g2_(buf|inv|mux2)_}]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Classify a net over the limit by what it drives and where it runs
proc net_class {net} {
    global clock_nets scan_enable_nets reset_nets srams dbu
    set name [get_full_name $net]
    if {[dict exists $clock_nets $name]} { return clock }
    if {[dict exists $scan_enable_nets $name]} { return scan_enable_tree }
    if {[dict exists $reset_nets $name]} { return reset_tree }
    set db_net [sta::sta_to_db_net $net]
    if {[llength [$db_net getBTerms]]} { return port }
    foreach iterm [$db_net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { return sram_pin }
    }
    set box [$db_net getTermBBox]
    foreach sram $srams {
        lassign $sram x0 y0 x1 y1
        if {[$box xMin] < $x0 && [$box xMax] > $x1 || [$box yMin] < $y0 && [$box yMax] > $y1} {
            if {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) > 300 * $dbu} { return long_wire_across_srams }
        }
    }
    if {[llength [$db_net getITerms]] > 17} { return high_fanout }
    if {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) > 300 * $dbu} { return long_wire }
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {_[01]$} [[[$iterm getInst] getMaster] getName]]} {
            return weak_driver
        }
    }
    return other
}

# Measure the transition at every load and driver against the limit
set slew_worst [dict create]
set slew_count [dict create]
set seen [dict create]
foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew <= $slew_limit} continue
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
        dict set seen $name [expr {max([dict get $seen $name], $slew)}]
        continue
    }
    dict set seen $name $slew
}
foreach name [dict keys $seen] {
    set net [get_nets $name]
    set class [net_class $net]
    set slew [dict get $seen $name]
    dict incr slew_count $class
    set worst [expr {[dict exists $slew_worst $class] ? max([dict get $slew_worst $class], $slew) : $slew}]
    dict set slew_worst $class $worst
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set sites 0
    set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
    if {$driver ne ""} {
        set inst [sta::sta_to_db_inst [$driver instance]]
        set box [$inst getBBox]
        set sites [free_sites [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set cell [get_property [get_cells -of_objects $driver] ref_name]
    } else {
        set cell port
    }
    puts $out [join [list transition $class [format %.4f $slew] $name $cell $fanout $sites] \t]
}
foreach class [lsort [dict keys $slew_count]] {
    puts [format "%s transition %-24s %5d nets over %.2f ns, worst %.3f ns" $tag $class \
        [dict get $slew_count $class] $slew_limit [dict get $slew_worst $class]]
}
puts [format "%s %d nets over %.2f ns" $tag [dict size $seen] $slew_limit]
close $out
puts "Exposure: $tag items in $out_file"
