# Reset assertion path check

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
set def [setting RESET_DEF ""]
set sdc [setting RESET_SDC $project/flow/sdc/func.sdc]
set work [file normalize [setting RESET_WORK build/checks/reset]]
set threads [setting RESET_THREADS 4]
set corners [setting RESET_CORNERS {slow fast}]
set rules [setting RESET_RCX_RULES $platform/IHP_rcx_patterns.rules]
set spef [setting RESET_SPEF ""]
set start_pattern [setting RESET_START {u_reset_sync*stage2*}]
set clear_pin_names {RESET_B SET_B}
set listed [setting RESET_LISTED 5]

proc stop {message} {
    if {[info commands verdict] ne ""} {
        verdict 0 "cannot run: $message"
    } else {
        puts "Reset paths: cannot run: $message"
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
    stop "no readable layout in RESET_DEF ($def)"
}
if {![file readable $sdc]} {
    stop "no readable constraints in RESET_SDC ($sdc)"
}

# Check one corner
# Slacks read back as the worst over every scene of a session, so each corner runs in a session of its own.
if {[info exists ::env(RESET_SCENE)]} {
    set corner $::env(RESET_SCENE)
    set results [open $::env(RESET_RESULTS) w]
    proc verdict {ok text} {
        set line [format "%-4s  %-5s %s" [expr {$ok ? "pass" : "FAIL"}] $::corner $text]
        puts $line
        puts $::results $line
        flush $::results
    }
    proc note {text} {
        puts [format "      %-5s %s" $::corner $text]
    }

    load_layout [corner_libraries $corner]
    set ::clock_tree_built 1
    read_sdc $sdc
    read_spef $::env(RESET_SPEF)

    # Let timing pass from a register's clear or preset pin to its outputs
    # The analysis stops at these pins by default, so paths through a cleared register are never timed.
    set ::sta_preset_clear_arcs_enabled 1

    # Find the synchronizer's second stage
    set start [get_cells -quiet -hierarchical $start_pattern]
    if {[llength $start] != 1} {
        stop "expected one register matching $start_pattern, found [llength $start]"
    }
    note "start point [get_full_name $start]"

    # Collect the registers' clear and preset pins
    set clear_pins {}
    foreach pin [all_registers -async_pins] {
        if {[get_property $pin lib_pin_name] in $clear_pin_names} {
            lappend clear_pins $pin
        }
    }
    if {![llength $clear_pins]} {
        stop "no register clear or preset pin found"
    }
    note "[llength $clear_pins] register clear and preset pins"

    # Collect the SRAM input pins and the output ports
    set sram_pins {}
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell ref_name] ni $sram_masters} continue
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} continue
            lappend sram_pins $pin
        }
    }
    if {![llength $sram_pins]} {
        stop "no SRAM input pin found"
    }
    set ports [all_outputs]
    note "[llength $sram_pins] SRAM input pins, [llength $ports] output ports"

    # Time each group through the clear arcs
    # Every path found here leaves the second stage, passes a clear or preset pin and ends at the group.
    foreach {group targets} [list "SRAM pins" $sram_pins "output ports" $ports] {
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths -from $start -through $clear_pins -to $targets -path_delay $delay \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
            set slacks {}
            foreach path_end $ends {
                set slack [get_property $path_end slack]
                if {![string is double -strict $slack]} {
                    stop "unreadable slack '$slack' on a $check path to [get_full_name [get_property $path_end endpoint]]"
                }
                lappend slacks [list $slack [get_full_name [get_property $path_end endpoint]]]
            }
            if {![llength $slacks]} {
                verdict 0 [format "%-12s %-5s no path through a clear arc reaches this group" $group $check]
                continue
            }
            set slacks [lsort -real -index 0 $slacks]
            lassign [lindex $slacks 0] worst endpoint
            verdict [expr {$worst >= 0.0}] [format "%-12s %-5s worst slack %7.3f ns over %d endpoints, at %s" \
                $group $check $worst [llength $slacks] $endpoint]
            foreach item [lrange $slacks 1 [expr {$listed - 1}]] {
                lassign $item slack endpoint
                note [format "%-12s %-5s slack %7.3f ns at %s" $group $check $slack $endpoint]
            }
            if {$check eq "setup"} {
                report_checks -from $start -through $clear_pins -to $targets -path_delay max \
                    -fields {slew cap fanout} -digits 3 > $::env(RESET_RESULTS).[string map {" " _} $group].rpt
            }
        }
    }

    # Note the clear paths into the other registers' data pins, which no statement depends on
    set other_pins {}
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin lib_pin_name] in $clear_pin_names} continue
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $sram_masters} {
            lappend other_pins $pin
        }
    }
    set ends [find_timing_paths -from $start -through $clear_pins -to $other_pins -path_delay max \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} {
        set path_end [lindex $ends 0]
        note [format "other registers setup worst slack %7.3f ns, at %s (not judged)" \
            [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
    }

    # Note the clear paths into the clock gates' enables
    # A late enable at E+2 can only change the clock of the gated registers in that cycle, and a
    # register without a reset may take any value there, as for the data pins above.
    set gate_pins {}
    foreach cell [get_cells -hierarchical *] {
        if {![string match *lgcp* [get_property $cell ref_name]]} continue
        lappend gate_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
    }
    if {![llength $gate_pins]} {
        stop "no clock gate enable pin found"
    }
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -from $start -through $clear_pins -to $gate_pins -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
        if {![llength $ends]} {
            stop "no path through a clear arc reaches a clock gate enable"
        }
        set missed 0
        set worst ""
        foreach path_end $ends {
            set slack [get_property $path_end slack]
            if {![string is double -strict $slack]} {
                stop "unreadable slack '$slack' at a clock gate enable"
            }
            if {$slack < 0.0} {
                incr missed
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set endpoint [get_full_name [get_property $path_end endpoint]]
            }
        }
        note [format "clock gates  %-5s worst slack %7.3f ns over %d enables, %d below zero, at %s (not judged)" \
            $check $worst [llength $ends] $missed $endpoint]
    }
    close $results
    exit 0
}

# Extract the parasitics once, and scale them to each corner
# The kit's rules hold one nominal model. As at sign-off, the slow corner takes 1.12 times its
# capacitance and the fast corner 0.88 times, with the kit's via resistances.
file mkdir $work
puts "Reset paths: layout $def"
puts "Reset paths: constraints $sdc"
if {$spef ne ""} {
    if {![file readable $spef]} {
        stop "no readable SPEF in RESET_SPEF ($spef)"
    }
    puts "Reset paths: parasitics from $spef"
} else {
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
        stop "$unrouted of $nets nets have no wires, so nothing can be extracted"
    }
    puts "Reset paths: extracting $nets nets with $rules"
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set spef $work/needlefish_na.spef
    write_spef $spef
}
set corner_spef {}
foreach corner $corners {
    set scale [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
    set scaled $work/needlefish_na_$corner.spef
    set in [open $spef]
    set out [open $scaled w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT ([\d.]+) (\w+)} $line -> value unit]} {
            puts $out "*C_UNIT [expr {$value * $scale}] $unit"
            set found 1
            break
        }
        puts $out $line
    }
    if {!$found} {
        stop "$spef has no *C_UNIT line"
    }
    fcopy $in $out
    close $in
    close $out
    dict set corner_spef $corner $scaled
}

# Check the corners side by side, each in a session of its own
set jobs {}
foreach corner $corners {
    puts "Reset paths: $corner corner"
    set results $work/reset_$corner.txt
    file delete $results $work/reset_$corner.status
    set command [list env RESET_SCENE=$corner RESET_RESULTS=$results RESET_SPEF=[dict get $corner_spef $corner] \
        [info nameofexecutable] -no_init -no_splash -exit -threads $threads -log $work/reset_$corner.log \
        [info script]]
    lappend jobs "( [join [lmap word $command {string cat ' $word '}]]; echo \$? > $work/reset_$corner.status ) &"
}
catch {exec bash -c "[join $jobs { }] wait" >@ stdout 2>@ stderr}

# Gather the verdicts
set passed 0
set failed 0
set expected 4
foreach corner $corners {
    set results $work/reset_$corner.txt
    set status 1
    if {[file readable $work/reset_$corner.status]} {
        set file [open $work/reset_$corner.status]
        set status [string trim [read $file]]
        close $file
    }
    set lines {}
    if {[file readable $results]} {
        set file [open $results]
        set lines [split [string trim [read $file]] "\n"]
        close $file
    }
    set scene_passed 0
    set scene_failed 0
    foreach line $lines {
        if {[string match pass* $line]} {
            incr scene_passed
        } elseif {[string match FAIL* $line]} {
            incr scene_failed
        } else {
            puts "FAIL  $corner: unread result line '$line'"
            incr scene_failed
        }
    }
    if {$scene_failed == 0 && ($status ne "0" || $scene_passed != $expected)} {
        puts "FAIL  $corner: the session ended early or gave $scene_passed of $expected results, see $work/reset_$corner.log"
        incr scene_failed
    }
    incr passed $scene_passed
    incr failed $scene_failed
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
