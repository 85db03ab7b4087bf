# Routed layout gate

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set sram_dir [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram
set def [setting ROUTED_DEF ""]
set sdc_files [setting ROUTED_SDC ""]
set failed 0
set passed 0

proc result {ok message} {
    global failed passed
    if {$ok} {
        puts "pass  $message"
        incr passed
    } else {
        puts "FAIL  $message"
        incr failed
    }
}

proc stop {message} {
    puts "Routed: cannot run: $message"
    puts "0 passed, 1 failed"
    exit 1
}

# Read the routed layout
if {$def eq "" || ![file readable $def]} {
    stop "no readable layout in ROUTED_DEF ($def)"
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
if {[catch {read_def $def} message]} {
    stop "$def was not read: $message"
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
set block [ord::get_db_block]

# Check the placement, macros included
set illegal [catch {check_placement} message]
result [expr {!$illegal}] "placement is legal[expr {$illegal ? ": $message" : ""}]"

set outside 0
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] ||
            [$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
            incr outside
        }
    }
}
result [expr {$outside == 0}] "every SRAM placed inside the die ($outside not)"

# Check every supply pin is on a net
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result [expr {[llength $loose] == 0}] "every supply pin connected ([llength $loose] not: [lrange $loose 0 4])"

# Check every signal net with two or more pins has wires
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
result [expr {[llength $unrouted] == 0}] "every signal net routed ([llength $unrouted] not: [lrange $unrouted 0 4])"

# Check the mode's constraints: no unconstrained endpoint, no loop, no clock missing
set ::clock_tree_built 1
if {$sdc_files eq "" || ![file readable $sdc_files]} {
    stop "no readable constraints in ROUTED_SDC ($sdc_files)"
}
if {[catch {read_sdc $sdc_files} message]} {
    result 0 "[file tail $sdc_files] read: $message"
} else {
    sta::with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }
    set report [string trim $report]
    result [expr {$report eq ""}] "[file tail $sdc_files]: check_setup reports nothing"
    if {$report ne ""} {
        puts [join [lrange [split $report "\n"] 0 20] "\n"]
    }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
