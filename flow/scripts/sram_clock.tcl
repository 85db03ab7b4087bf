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

# Pick the tap within reach (300 um unless SRAM_CLOCK_REACH sets it) whose arrival plus the branch
# comes nearest the target
# The short reach keeps the slew on the branch's wire near that of the tree. The branch is first
# taken as 0.15 ns and 0.2 ns per mm, and later as measured.
set reach [expr {[info exists ::env(SRAM_CLOCK_REACH)] ? $::env(SRAM_CLOCK_REACH) : 300}]
proc pick_tap {x y offset per_um used} {
    upvar taps taps tap_arrival tap_arrival tap_place tap_place target target reach reach
    set best ""
    foreach net $taps {
        if {[llength [$net getITerms]] + [dict get $used $net] > 8} continue
        lassign [dict get $tap_place $net] tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
        if {$distance > $reach} continue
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

# Where a branch still misses, put a second cell in it halfway, a buffer or a delay cell, fed from
# its own tap or from the latest tap that is early enough, whichever lands nearest the target
# Behind gates that clock whole units, as in the low-power revision, the free-running tree near an
# SRAM can hold few nets with room, all late or all early. SRAM_CLOCK_CHAIN set to 1 allows this.
proc try_chain {buffer source master} {
    set block [ord::get_db_block]
    set box [$buffer getBBox]
    set driver [[$source getFirstOutput] getInst]
    set tap_box [$driver getBBox]
    set name [string range [$buffer getName] [string length clk_sram_buffer_] end]
    set chain [odb::dbInst_create $block $master clk_sram_chain_$name]
    $chain setLocation [expr {([$tap_box xMin] + [$box xMin]) / 2}] [expr {([$tap_box yMin] + [$box yMin]) / 2}]
    $chain setPlacementStatus PLACED
    set chain_net [odb::dbNet_create $block clk_sram_chain_net_$name]
    $chain_net setSigType CLOCK
    [$chain findITerm A] connect $source
    [$chain findITerm X] connect $chain_net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $chain_net
    return $chain
}
proc drop_chain {buffer chain tap} {
    set chain_net [[$chain findITerm X] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap
    odb::dbInst_destroy $chain
    odb::dbNet_destroy $chain_net
}
set chains {}
if {[info exists ::env(SRAM_CLOCK_CHAIN)] && $::env(SRAM_CLOCK_CHAIN)} {
    set chain_masters [list $branch_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]]
    estimate_parasitics -placement
    dict for {buffer branch} $branches {
        lassign $branch tap iterm
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set arrival [rise_arrival $pin slow]
        if {abs($arrival - $target) <= 0.1} continue
        set box [$buffer getBBox]
        set sources [list $tap]
        set early ""
        foreach net $taps {
            if {[llength [$net getITerms]] + [dict get $used $net] > 8} continue
            lassign [dict get $tap_place $net] tap_x tap_y
            if {(abs($tap_x - [$box xMin]) + abs($tap_y - [$box yMin])) / 1000.0 > $reach} continue
            set tap_time [dict get $tap_arrival $net]
            if {$tap_time > $target - 0.4} continue
            if {$early eq "" || $tap_time > [dict get $tap_arrival $early]} {
                set early $net
            }
        }
        if {$early ne "" && $early ne $tap} {
            lappend sources $early
        }
        set best ""
        set best_miss [expr {abs($arrival - $target)}]
        foreach source $sources {
            foreach master $chain_masters {
                set chain [try_chain $buffer $source $master]
                estimate_parasitics -placement
                set miss [expr {abs([rise_arrival $pin slow] - $target)}]
                drop_chain $buffer $chain $tap
                if {$miss < $best_miss} {
                    set best [list $source $master]
                    set best_miss $miss
                }
            }
        }
        if {$best eq ""} continue
        lassign $best source master
        lappend chains [try_chain $buffer $source $master]
        dict incr used $tap -1
        dict incr used $source
        dict set branches $buffer [list $source $iterm]
        puts [format "SRAM clock: %s through a %s from %s, %.3f ns off the aim for %.3f ns" [$buffer getName] \
            [$master getName] [$source getName] $best_miss [expr {abs($arrival - $target)}]]
    }
}
global_connect

# Report the lead of every SRAM clock pin, and keep the repairs off the branches
estimate_parasitics -placement
foreach chain $chains {
    $chain setDoNotTouch 1
}
dict for {buffer branch} $branches {
    $buffer setDoNotTouch 1
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        puts [format "SRAM clock: %-50s %.3f ns, %.3f ns ahead of the register mean" \
            [get_full_name $pin] [rise_arrival $pin slow] [expr {$mean - [rise_arrival $pin slow]}]]
    }
}
