# Clock tree check

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set project [file normalize [file join [file dirname [info script]] ..]]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set sram_dir [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set def [setting CLOCK_DEF ""]
set work [file normalize [setting CLOCK_WORK build/checks/clocks]]
set threads [setting CLOCK_THREADS 4]
set modes [setting CLOCK_MODES {func shift}]
set sdc_dir [setting CLOCK_SDC_DIR $project/flow/sdc]
set corners [setting CLOCK_CORNERS {slow typical fast}]

# Limits of the specification
set max_latency [setting CLOCK_MAX_LATENCY 3.0]
set latency_corner slow
set max_slew [setting CLOCK_MAX_SLEW 1.2]
set sram_lead_min [setting CLOCK_SRAM_LEAD_MIN 0.0]
set sram_lead_max [setting CLOCK_SRAM_LEAD_MAX 1.0]

# Parasitics: a SPEF given, extraction from the kit's rules, or a placement estimate
set spef [setting CLOCK_SPEF ""]
set parasitics [setting CLOCK_PARASITICS [expr {$spef ne "" ? "spef" : "extract"}]]
set rules [setting CLOCK_RCX_RULES $platform/IHP_rcx_patterns.rules]

proc stop {message} {
    if {[info commands verdict] ne ""} {
        verdict 0 "cannot run: $message"
    } else {
        puts "Clocks: cannot run: $message"
        puts "0 passed, 1 failed"
    }
    exit 1
}

proc load_layout {libraries} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    foreach master $::sram_masters {
        read_lef $::sram_dir/lef/$master.lef
    }
    foreach library $libraries {
        read_liberty $library
    }
    if {[catch {read_def $::def} message]} {
        stop "$::def was not read: $message"
    }
}

proc corner_libraries {corner} {
    set cells [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set macros [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    set libraries [list $::platform/lib/sg13g2_stdcell_$cells.lib]
    foreach master $::sram_masters {
        lappend libraries $::sram_dir/lib/${master}_$macros.lib
    }
    return $libraries
}

if {$def eq "" || ![file readable $def]} {
    stop "no readable layout in CLOCK_DEF ($def)"
}

# Check one mode at one corner
# Pin arrivals and slews read back as the worst over every scene of a session,
# so each mode and corner is checked in a session of its own.
if {[info exists ::env(CLOCK_SCENE)]} {
    lassign $::env(CLOCK_SCENE) mode corner
    set scene "$mode $corner"
    set results [open $::env(CLOCK_RESULTS) w]
    proc verdict {ok text} {
        set line [format "%-4s  %-14s %s" [expr {$ok ? "pass" : "FAIL"}] $::scene $text]
        puts $line
        puts $::results $line
        flush $::results
    }
    proc note {text} {
        puts [format "      %-14s %s" $::scene $text]
    }

    load_layout [corner_libraries $corner]
    set ::clock_tree_built 1
    read_sdc $sdc_dir/$mode.sdc
    switch $parasitics {
        placement {
            source $platform/setRC.tcl
            estimate_parasitics -placement
            note "parasitics estimated from placement, so every figure is an estimate"
        }
        default {
            read_spef $spef
        }
    }

    # Sort the register instances into flops and SRAMs
    set register_cells {}
    foreach cell [all_registers] {
        dict set register_cells [get_full_name $cell] 1
    }

    # Walk the tree from the clock port through buffers, inverters, gates and muxes
    set clock [lindex [all_clocks] 0]
    set source [get_property $clock sources]
    set source_net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
    set visit [list [get_nets [$source_net getName]]]
    set tree [list $source]
    set kinds {}
    set flop_pins {}
    set sram_pins {}
    set data_pins 0
    set seen {}
    while {[llength $visit]} {
        set visit [lassign $visit net]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[dict exists $register_cells $name]} {
                if {![get_property $pin is_register_clock]} {
                    incr data_pins
                    continue
                }
                if {[get_property $cell is_memory]} {
                    lappend sram_pins $pin
                } else {
                    lappend flop_pins $pin
                }
                lappend tree $pin
                dict incr kinds "clock pins"
                continue
            }
            set library_cell [get_lib_cells -of_objects $cell]
            if {[get_property $cell is_clock_gate]} {
                set kind "clock gates"
            } elseif {[get_property $library_cell is_buffer]} {
                set kind buffers
            } elseif {[get_property $library_cell is_inverter]} {
                set kind inverters
            } else {
                set kind "other gates"
            }
            lappend tree $pin
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            dict incr kinds $kind
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend tree $output
                set next [get_nets -quiet -of_objects $output]
                if {$next ni {"" NULL}} {
                    lappend visit $next
                }
            }
        }
    }
    note "tree of [get_name $clock] from [get_full_name $source]: [join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }]"
    if {$data_pins} {
        note "$data_pins register data pins take the clock, and are left out"
    }
    set unreached [expr {[llength [all_registers -clock_pins]] - [llength $flop_pins] - [llength $sram_pins]}]
    if {$unreached} {
        note "$unreached register clock pins are not on this tree"
    }

    # Check that a tree was built
    set buffers 0
    foreach kind {buffers inverters} {
        if {[dict exists $kinds $kind]} {
            incr buffers [dict get $kinds $kind]
        }
    }
    verdict [expr {$buffers > 0 && [llength $flop_pins] > 0}] \
        "tree built: $buffers buffers and inverters ahead of [llength $flop_pins] register clock pins"

    # Measure insertion delay to the register clock pins
    set arrival {}
    foreach pin $flop_pins {
        dict set arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    set delays [dict values $arrival]
    if {![llength $delays]} {
        stop "no register clock pin found on the tree"
    }
    set latest [tcl::mathfunc::max {*}$delays]
    set earliest [tcl::mathfunc::min {*}$delays]
    set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    set text [format "insertion delay max %.3f ns, mean %.3f ns, min %.3f ns over %d registers" \
        $latest $mean $earliest [llength $delays]]
    if {$corner eq $latency_corner} {
        verdict [expr {$latest <= $max_latency}] "$text (limit $max_latency ns)"
    } else {
        note $text
    }

    # Measure skew at the registers that launch or capture a port path
    # Each search frees the path ends of the one before, so read them at once.
    set port_registers {}
    foreach side {endpoint startpoint} {
        if {$side eq "endpoint"} {
            set ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        } else {
            set ends [find_timing_paths -to [all_outputs] -path_delay max \
                -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        }
        foreach path_end $ends {
            if {$side eq "endpoint" && [$path_end check_role] ne "setup"} continue
            set cell [get_cells -of_objects [get_property $path_end $side]]
            foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
                set name [get_full_name $pin]
                if {[dict exists $arrival $name]} {
                    dict set port_registers $name [dict get $arrival $name]
                }
            }
        }
    }
    if {[dict size $port_registers]} {
        set port_delays [dict values $port_registers]
        set port_latest [tcl::mathfunc::max {*}$port_delays]
        set port_earliest [tcl::mathfunc::min {*}$port_delays]
        set off [expr {max($port_latest - $mean, $mean - $port_earliest)}]
        note [format "port registers: %d, skew %.3f ns, at most %.3f ns from the register mean" \
            [dict size $port_registers] [expr {$port_latest - $port_earliest}] $off]
    } else {
        note "no register launches or captures a port path"
    }

    # Measure each SRAM clock pin's lead on the register mean
    set leads {}
    foreach pin $sram_pins {
        dict set leads [get_full_name $pin] [expr {$mean - [get_property $pin arrival_max_rise]}]
    }
    if {[llength $sram_pins] == 0} {
        verdict 0 "no SRAM clock pin on the tree"
    } else {
        set order [lsort -real -stride 2 -index 1 $leads]
        set least [lindex $order 1]
        set most [lindex $order end]
        set outside [dict filter $leads script {pin lead} {
            expr {$lead < $sram_lead_min || $lead > $sram_lead_max}
        }]
        verdict [expr {[dict size $outside] == 0}] [format \
            "SRAM clock lead on the register mean %.3f to %.3f ns over %d pins (window %s to %s ns)" \
            $least $most [llength $sram_pins] $sram_lead_min $sram_lead_max]
        dict for {pin lead} $outside {
            note [format "SRAM lead %.3f ns at %s" $lead $pin]
        }
    }

    # Check the slew at every pin of the tree
    set slews {}
    foreach pin $tree {
        dict set slews [get_full_name $pin] [get_property $pin slew_max]
    }
    set order [lsort -real -decreasing -stride 2 -index 1 $slews]
    set over [dict filter $slews script {pin slew} {expr {$slew > $max_slew}}]
    verdict [expr {[dict size $over] == 0}] [format \
        "clock slew at most %.3f ns at %s, %d of %d tree pins over %s ns" \
        [lindex $order 1] [lindex $order 0] [dict size $over] [dict size $slews] $max_slew]
    foreach {pin slew} [lrange $order 0 19] {
        if {$slew <= $max_slew} break
        note [format "slew %.3f ns at %s" $slew $pin]
    }

    close $results
    exit 0
}

# Extract the parasitics once
# The kit's rules hold one process corner, so one extraction serves every corner.
file mkdir $work
puts "Clocks: layout $def"
switch $parasitics {
    spef {
        if {![file readable $spef]} {
            stop "no readable SPEF in CLOCK_SPEF ($spef)"
        }
        puts "Clocks: parasitics from $spef"
    }
    extract {
        load_layout {}
        set unrouted 0
        set nets 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
            incr nets
            if {[$net getWire] eq "NULL"} {
                incr unrouted
            }
        }
        if {$unrouted} {
            stop "$unrouted of $nets nets have no wires, so nothing can be extracted (give CLOCK_SPEF, or CLOCK_PARASITICS=placement for an estimate)"
        }
        puts "Clocks: extracting $nets nets with $rules"
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        set spef $work/needlefish_na.spef
        write_spef $spef
        puts "Clocks: parasitics in $spef"
    }
    placement {
        puts "Clocks: parasitics estimated from placement"
    }
    default {
        stop "CLOCK_PARASITICS is $parasitics, not spef, extract or placement"
    }
}

# Check each mode at each corner
set passed 0
set failed 0
foreach mode $modes {
    foreach corner $corners {
        puts "Clocks: mode $mode, $corner corner"
        set results $work/clocks_${mode}_$corner.txt
        file delete $results
        set log $work/clocks_${mode}_$corner.log
        set ::env(CLOCK_SCENE) "$mode $corner"
        set ::env(CLOCK_RESULTS) $results
        set ::env(CLOCK_SPEF) $spef
        set ::env(CLOCK_PARASITICS) $parasitics
        set status [catch {
            exec [info nameofexecutable] -no_init -no_splash -exit -threads $threads \
                -log $log [info script] >@ stdout 2>@ stderr
        } message]
        set lines {}
        if {[file readable $results]} {
            set file [open $results]
            set lines [split [string trim [read $file]] "\n"]
            close $file
        }
        set scene_failed 0
        foreach line $lines {
            if {[string match pass* $line]} {
                incr passed
            } elseif {[string match FAIL* $line]} {
                incr scene_failed
            }
        }
        if {$scene_failed == 0 && ($status || ![llength $lines])} {
            puts "FAIL  $mode $corner: the session ended early, see $log"
            incr scene_failed
        }
        incr failed $scene_failed
    }
}
unset ::env(CLOCK_SCENE)

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
