# Fifth stepping ECO, in metal only

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_DIR)/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_FIX)
source [file join $::env(PROJECT_DIR) scripts held_route.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Look a name up with the netlist reader's escapes, then as written
proc find_inst {name} {
    global block
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    return [expr {$inst ne "NULL" ? $inst : [$block findInst $name]}]
}

proc find_iterm {path} {
    set slash [string last / $path]
    set inst [find_inst [string range $path 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        utl::error FLW 970 "No instance for $path"
    }
    set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        utl::error FLW 971 "No pin for $path"
    }
    return $iterm
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

# Note every cell and its place, fill included, to show them unchanged at the end
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts [format "ECO: start has %d cells, fill included" [dict size $start_cells]]

# Read every net that the fix takes from the layout, before any pin moves
set source_nets [dict create]
foreach {gate master inputs} $fix_gates {
    foreach {pin source} $inputs {
        if {[string match pin:* $source]} {
            set net [[find_iterm [string range $source 4 end]] getNet]
            if {$net eq "NULL"} {
                utl::error FLW 972 "$source has no net"
            }
            dict set source_nets $source $net
        }
    }
}

# Spare cells that no earlier fix used: every input on a tie net of its island
set free_spares [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_i* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} continue
    set free 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$master eq "sg13g2_sdfrbpq_1" && $pin ne "D"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_i*_low_* [$net getName]]} {
            set free 0
        } elseif {[lsearch -regexp -not [wire_layers $net] {^(Metal[123]|Via[12]|Cont)$}] >= 0} {
            # Taking it off this tie would cut a wire above Metal3
            set free 0
        }
    }
    # Every register of the fix is reset, and some spare flops have their reset tied off
    if {$master eq "sg13g2_sdfrbpq_1" && [string match spare_i*_high_* [[[$inst findITerm RESET_B] getNet] getName]]} {
        set free 0
    }
    if {$free} {
        dict lappend free_spares $master $inst
    }
}

# Island of each spare, and the mean place of each island's spares
proc island_of {inst} {
    regexp {^spare_i(\d+)_} [$inst getName] -> number
    return $number
}
set island_places [dict create]
dict for {master insts} $free_spares {
    foreach inst $insts {
        dict lappend island_places [island_of $inst] [centre $inst]
    }
}

proc mean_place {places} {
    set x 0
    set y 0
    foreach place $places {
        incr x [lindex $place 0]
        incr y [lindex $place 1]
    }
    return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

# Places of the layout pins that a gate reads
proc pin_places {inputs} {
    set places {}
    foreach {pin source} $inputs {
        if {[string match pin:* $source]} {
            lappend places [centre [[find_iterm [string range $source 4 end]] getInst]]
        }
    }
    return $places
}

proc take_spare {gate master inst} {
    global free_spares spare_of
    dict set free_spares $master [lsearch -all -inline -not -exact [dict get $free_spares $master] $inst]
    dict set spare_of $gate $inst
}

# Give each group of gates the island nearest to the layout pins that they read, among those with a
# free spare for each of them
set spare_of [dict create]
set gate_master [dict create]
set gate_inputs [dict create]
foreach {gate master inputs} $fix_gates {
    dict set gate_master $gate $master
    dict set gate_inputs $gate $inputs
}
foreach group $fix_groups {
    set places {}
    set needed [dict create]
    foreach gate $group {
        lappend places {*}[pin_places [dict get $gate_inputs $gate]]
        dict incr needed [dict get $gate_master $gate]
    }
    set anchor [mean_place $places]
    set best ""
    dict for {number island_spots} $island_places {
        set room 1
        dict for {master count} $needed {
            set free 0
            foreach inst [expr {[dict exists $free_spares $master] ? [dict get $free_spares $master] : {}}] {
                if {[island_of $inst] eq $number} {
                    incr free
                }
            }
            if {$free < $count} {
                set room 0
            }
        }
        if {!$room} continue
        set d [distance [mean_place $island_spots] $anchor]
        if {$best eq "" || $d < $best_distance} {
            set best $number
            set best_distance $d
        }
    }
    if {$best eq ""} {
        utl::error FLW 984 "No island has free spares for the group $group"
    }
    foreach gate $group {
        set master [dict get $gate_master $gate]
        foreach inst [dict get $free_spares $master] {
            if {[island_of $inst] eq $best} {
                take_spare $gate $master $inst
                break
            }
        }
        puts [format "ECO: %s on %s, in the island %.1f um from the pins that its group reads" $gate \
            [[dict get $spare_of $gate] getName] [expr {double($best_distance) / $dbu}]]
    }
}

# Give each other gate the nearest free spare of its cell to the layout pins that it reads, or to
# the gates that it reads where it reads none
for {set round 0} {$round < 4} {incr round} {
    foreach {gate master inputs} $fix_gates {
        if {[dict exists $spare_of $gate]} continue
        set places [pin_places $inputs]
        if {$places eq {} && $round > 0} {
            foreach {pin source} $inputs {
                if {[string match gate:* $source] && [dict exists $spare_of [string range $source 5 end]]} {
                    lappend places [centre [dict get $spare_of [string range $source 5 end]]]
                }
            }
        }
        if {$places eq {}} continue
        set anchor [mean_place $places]
        set best ""
        foreach inst [expr {[dict exists $free_spares $master] ? [dict get $free_spares $master] : {}}] {
            set d [distance [centre $inst] $anchor]
            if {$best eq "" || $d < $best_distance} {
                set best $inst
                set best_distance $d
            }
        }
        if {$best eq ""} {
            utl::error FLW 973 "No free spare $master for $gate"
        }
        take_spare $gate $master $best
        puts [format "ECO: %s on %s, %.1f um from the pins that it reads" $gate [$best getName] \
            [expr {double($best_distance) / $dbu}]]
    }
}
foreach {gate master inputs} $fix_gates {
    if {![dict exists $spare_of $gate]} {
        utl::error FLW 974 "No place found for $gate"
    }
}

# Move a pin, with the repair guards of its cell and nets lifted only for the move
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set old_net [$iterm getNet]
    set guarded [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    if {$old_net ne "NULL"} {
        lappend guarded $old_net [$old_net isDoNotTouch]
    }
    foreach {object kept} $guarded {
        $object setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    foreach {object kept} $guarded {
        $object setDoNotTouch $kept
    }
}

# Output net of each gate: a new net, or a spare flop's own scan link
set output_of [dict create]
foreach {gate master inputs} $fix_gates {
    set inst [dict get $spare_of $gate]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "eco5_$gate"]
            reconnect $iterm $net
        }
        dict set output_of $gate $net
    }
}

# Note the pins of every net that the fix touches, then connect the gates and move the pins
set before [dict create]
proc note {net} {
    global before
    if {![dict exists $before [$net getName]]} {
        dict set before [$net getName] [net_pins $net]
    }
}
foreach net [dict values $source_nets] {
    note $net
}
foreach {gate master inputs} $fix_gates {
    set inst [dict get $spare_of $gate]
    foreach {pin source} $inputs {
        set iterm [$inst findITerm $pin]
        note [$iterm getNet]
        if {[string match pin:* $source]} {
            set net [dict get $source_nets $source]
        } else {
            set net [dict get $output_of [string range $source 5 end]]
        }
        note $net
        reconnect $iterm $net
    }
}
foreach {path gate} $fix_moves {
    set iterm [find_iterm $path]
    note [$iterm getNet]
    set net [dict get $output_of $gate]
    note $net
    reconnect $iterm $net
    puts "ECO: $path moved to [$net getName]"
}

# Every input of a used spare is driven, and every gate drives a load
foreach gate [dict keys $spare_of] {
    set inst [dict get $spare_of $gate]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            utl::error FLW 975 "[$inst getName]/[[$iterm getMTerm] getName] is left open"
        }
    }
    set loads [expr {[llength [[dict get $output_of $gate] getITerms]] - 1}]
    if {$loads < 1} {
        utl::error FLW 976 "$gate drives no load"
    }
}
foreach name [dict keys $before] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set driven 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driven 1
                }
            }
            if {!$driven} {
                utl::error FLW 977 "[$net getName] has loads and no driver"
            }
            break
        }
    }
}

# Sort the touched nets: a net that only gained pins keeps its wires and gets a branch from its
# pin nearest to the new ones; any other is routed again, and must hold no wire above Metal3
set branch_nets [dict create]
set route_nets [dict create]
set held_layers {Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
dict for {name pins} $before {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set now [net_pins $net]
    if {$now eq $pins} continue
    set lost 0
    foreach pin $pins {
        if {[lsearch -exact $now $pin] < 0} {
            set lost 1
        }
    }
    if {!$lost && $pins ne {} && [$net getWire] ne "NULL"} {
        dict set branch_nets $name [lmap pin $now {expr {[lsearch -exact $pins $pin] < 0 ? $pin : [continue]}}]
        continue
    }
    foreach layer [wire_layers $net] {
        if {[lsearch -exact $held_layers $layer] >= 0} {
            utl::error FLW 978 "$name loses pins and has wires on $layer"
        }
    }
    dict set route_nets $name $net
}
puts [format "ECO: %d nets routed again, %d nets get a branch" [dict size $route_nets] [dict size $branch_nets]]
dict for {name net} $route_nets {
    puts "ECO: route $name ([llength [$net getITerms]] pins)"
}

write_def $::env(RESULTS_DIR)/6_0_eco_placed.def

# Route the fix on Metal2 and Metal3 only, with every other wire held. Wires that the fourth
# stepping ran over the used spares may move on Metal3 and below, since a spare's output pin had
# no way in kept for it.
set loose_boxes {}
set margin [expr {2 * $dbu}]
foreach inst [dict values $spare_of] {
    set box [$inst getBBox]
    lappend loose_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
held_route $route_nets $branch_nets Metal2 Metal3 fix $loose_boxes

# Show that no cell was added, removed, moved or resized
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] ||
        [dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        incr changed
    }
}
if {$changed || [llength [$block getInsts]] != [dict size $start_cells]} {
    utl::error FLW 981 "$changed cells changed by the fix"
}
puts "ECO: every cell as it was, fill included"
check_antennas
if {[ant::antenna_violation_count] > 0} {
    utl::error FLW 983 "The fix breaks antenna rules on [ant::antenna_violation_count] nets"
}

# Judge the fix on extracted wires at each corner's RC
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal [file join $::env(OBJECTS_DIR) eco_fix.spef]
write_spef $nominal
# The rules hold one nominal model: maximum RC is 1.12 times its capacitance and minimum RC 0.88.
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [file join $::env(OBJECTS_DIR) eco_fix_$corner.spef]
    set in [open $nominal]
    set out [open $spef w]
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
        utl::error FLW 982 "$nominal has no *C_UNIT line"
    }
    fcopy $in $out
    close $in
    close $out
    read_spef -corner $corner $spef
}
puts [format "ECO fix: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Slack of the new paths
set new_flops {}
set new_ends {}
foreach gate {errors_reserved saturated_seen} {
    set inst [dict get $spare_of $gate]
    lappend new_flops [get_cells [$inst getName]]
    lappend new_ends [get_pins [$inst getName]/D]
}
foreach {path gate} $fix_moves {
    set iterm [find_iterm $path]
    lappend new_ends [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
foreach {corner delay} {slow max fast min} {
    report_checks -corner $corner -path_delay $delay -to $new_ends -group_path_count 8 -format end
    report_checks -corner $corner -path_delay $delay -from $new_flops -group_path_count 8 -format end
}
foreach gate [dict keys $spare_of] {
    puts "ECO: used [[dict get $spare_of $gate] getName] for $gate"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
