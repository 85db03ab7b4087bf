# Placed timing, density by region and DEF

# Load the placed design under the constraints of one mode
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set mode [file rootname [file tail $::env(PLACED_SDC)]]
read_sdc $::env(PLACED_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report [file join $::env(REPORTS_DIR) 3_placed_timing_$mode.rpt]
puts "Placed: timing in mode $mode"

# Report setup at the slow corner
puts [format "Placed: slow corner worst setup slack %.3f ns, fast corner worst hold slack %.3f ns" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 30 -format end > $report
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "Placed: paths in $report"

# Sum the failing endpoints by register group, indices dropped
set ends [file join $::env(REPORTS_DIR) 3_placed_ends_$mode.rpt]
report_checks -path_delay max -corner slow -group_path_count 100000 \
    -slack_max 0 -format end > $ends
set worst {}
set count {}
set file [open $ends]
foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-[\d.]+)} $line -> pin slack]} {
        regsub -all {\[\d+\]} $pin {[*]} group
        dict incr count $group
        if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
            dict set worst $group $slack
        }
    }
}
close $file
foreach group [lsort -command {apply {{a b} {
    upvar worst worst
    expr {[dict get $worst $a] < [dict get $worst $b] ? -1 : 1}
}}} [dict keys $worst]] {
    puts [format "Failing: %7.3f ns %5d ends %s" [dict get $worst $group] [dict get $count $group] $group]
}

# Count the buffers and inverters behind scan_en
set tree 0
set visit [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $visit]} {
    set visit [lassign $visit net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            incr tree
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend visit [$output getNet]
                }
            }
        }
    }
}
puts "Placed: scan_en drives a tree of $tree buffers and inverters"

# Report cell density by region of the band grid
source [file join [file dirname [info script]] bands.tcl]
proc region_density {name x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] left bottom right top
    set cells 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[[$inst getMaster] isBlock] || $x < $left || $x >= $right || $y < $bottom || $y >= $top} continue
        set cells [expr {$cells + double([$box getDX]) * [$box getDY]}]
    }
    set free [expr {double($right - $left) * ($top - $bottom)}]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set width [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
        set height [expr {min([$box yMax], $top) - max([$box yMin], $bottom)}]
        if {$width > 0 && $height > 0} {
            set free [expr {$free - double($width) * $height}]
        }
    }
    puts [format "Density: %-24s %9.0f um2 free %6.1f%%" $name [expr {$free / $dbu / $dbu}] \
        [expr {$free > 0 ? 100.0 * $cells / $free : 0.0}]]
}
for {set j 0} {$j < $bands} {incr j} {
    set y0 [lindex $band_y0 $j]
    set y1 [expr {$y0 + $band_height}]
    region_density "band $j west strip" $core_x0 $y0 $route_x0 $y1
    region_density "band $j routing column" $route_x0 $y0 $route_x1 $y1
    region_density "band $j centre column" $route_x1 $y0 $counter_x0 $y1
    region_density "band $j channel" $counter_x0 [lindex $channel_y0 $j] $core_x1 [lindex $channel_y1 $j]
}

# Write the placed DEF for pictures and checks
write_def $::env(PLACED_DEF)
puts "Placed: DEF in $::env(PLACED_DEF)"
