# Clock gates beside their sinks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the sinks below a gate's output: its flops, and with nested set those of the gates below it
proc gate_sinks {gate nested} {
    set sinks {}
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq [[$gate getMaster] getName]} {
            if {$nested} {
                lappend sinks {*}[gate_sinks $inst 1]
            } else {
                lappend sinks $inst
            }
        } else {
            lappend sinks $inst
        }
    }
    return $sinks
}

# Move each gate to the centre of what it clocks, the landing units' gates to that of their whole subtree
# Placement puts a gate by its enable logic, since the clock nets carry no weight there. A gate away
# from its sinks leaves the tree builder a long gated branch, which adds latency that every free-running
# sink then waits for on buffers that see every edge. The spare islands' gates stay where they are.
set moved 0
set distance 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL) || [$inst isFixed]} continue
    set nested [regexp $::env(CLOCK_GATE_ROOTS) [$inst getName]]
    set sinks [gate_sinks $inst $nested]
    if {![llength $sinks]} continue
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        set box [$sink getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $sinks]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $sinks]}]
    }
    set box [$inst getBBox]
    set step [expr {abs($x - ([$box xMin] + [$box xMax]) / 2.0) + abs($y - ([$box yMin] + [$box yMax]) / 2.0)}]
    if {$nested} {
        puts [format "Gates: %s moved %.1f um to the centre of its %d sinks" [$inst getName] [expr {$step / $dbu}] \
            [llength $sinks]]
    }
    $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2.0)}] \
        [expr {round($y - [[$inst getMaster] getHeight] / 2.0)}]
    set distance [expr {$distance + $step / $dbu}]
    incr moved
}
puts [format "Gates: %d clock gates moved %.0f um in all" $moved $distance]
detailed_placement
check_placement
