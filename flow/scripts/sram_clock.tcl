# SRAM clock branch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set halo $::env(MACRO_HALO)

# Return the rising-edge clock arrival at a pin, midway between early and late
proc rise_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        utl::error FLW 950 "No rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Aim the SRAM clock pins the lead ahead of the registers' mean at the slow corner
set mean [mean_clock_arrival core_clk slow]
set target [expr {$mean - $::env(SRAM_CLOCK_LEAD)}]
puts [format "SRAM clock: register mean %.3f ns, SRAM clock pins aimed at %.3f ns" $mean $target]

# Collect the nets of the ungated tree that have room for one more load
set taps {}
set visit [list $clock_net]
while {[llength $visit]} {
    set visit [lassign $visit net]
    if {[llength [$net getITerms]] <= 8} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lappend taps $net
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
            lappend visit [[$inst findITerm X] getNet]
        }
    }
}

# Time and place each tap by its driver's output
set tap_arrival {}
set tap_place {}
foreach net $taps {
    set driver [$net getFirstOutput]
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    dict set tap_arrival $net [rise_arrival $pin slow]
    set box [[$driver getInst] getBBox]
    dict set tap_place $net [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "SRAM clock: [llength $taps] nets of the tree can take a branch"

# Pick the tap within 300 um whose arrival plus the branch comes nearest the target
# The short reach keeps the slew on the branch's wire near that of the tree. The branch is first
# taken as 0.15 ns and 0.2 ns per mm, and later as measured.
proc pick_tap {x y offset per_um used} {
    upvar taps taps tap_arrival tap_arrival tap_place tap_place target target
    set best ""
    foreach net $taps {
        if {[llength [$net getITerms]] + [dict get $used $net] > 8} continue
        lassign [dict get $tap_place $net] tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
        if {$distance > 300} continue
        set miss [expr {abs([dict get $tap_arrival $net] + $offset + $per_um * $distance - $target)}]
        if {$best eq "" || $miss < $best_miss} {
            set best $net
            set best_miss $miss
        }
    }
    return $best
}

# Put one buffer in front of each SRAM's clock pins, just outside its halo
set branch_master [[ord::get_db] findMaster sg13g2_buf_8]
set branches {}
set used [dict create {*}[concat {*}[lmap net $taps {list $net 0}]]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] eq "NULL"} {
            lappend pins $iterm
        }
    }
    if {![llength $pins]} continue
    set x 0
    set y 0
    foreach iterm $pins {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
    }
    set sram_box [$inst getBBox]
    if {$y - [$sram_box yMin] < [$sram_box yMax] - $y} {
        set buffer_y [expr {[$sram_box yMin] - round(($halo + 4) * $dbu)}]
    } else {
        set buffer_y [expr {[$sram_box yMax] + round(($halo + 1) * $dbu)}]
    }
    set name [string map {. _ \\ {} [ _ ] {}} [$inst getName]]
    # Give buffer and net different names, since a netlist reader takes them as one name space
    set buffer [odb::dbInst_create $block $branch_master clk_sram_buffer_$name]
    $buffer setLocation $x $buffer_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_sram_net_$name]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    set tap [pick_tap $x $buffer_y 0.15 0.0002 $used]
    if {$tap eq ""} {
        utl::error FLW 951 "No net of the clock tree within reach of [$inst getName] has room for its branch"
    }
    [$buffer findITerm A] connect $tap
    dict incr used $tap
    dict set branches $buffer [list $tap [lindex $pins 0]]
}
global_connect

# Measure each branch and move it to a better tap where it misses by over 0.1 ns
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set moved 0
    dict for {buffer branch} $branches {
        lassign $branch tap iterm
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set arrival [rise_arrival $pin slow]
        if {abs($arrival - $target) <= 0.1} continue
        set delay [expr {$arrival - [dict get $tap_arrival $tap]}]
        dict incr used $tap -1
        set box [$buffer getBBox]
        set better [pick_tap [$box xMin] [$box yMin] $delay 0.0 $used]
        if {$better eq ""} {
            set better $tap
        }
        dict incr used $better
        if {$better ne $tap} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $better
            dict set branches $buffer [list $better $iterm]
            incr moved
        }
    }
    puts "SRAM clock: round $round moved $moved branches"
    if {!$moved} break
}

# Report the lead of every SRAM clock pin, and keep the repairs off the branches
estimate_parasitics -placement
dict for {buffer branch} $branches {
    $buffer setDoNotTouch 1
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        puts [format "SRAM clock: %-50s %.3f ns, %.3f ns ahead of the register mean" \
            [get_full_name $pin] [rise_arrival $pin slow] [expr {$mean - [rise_arrival $pin slow]}]]
    }
}
