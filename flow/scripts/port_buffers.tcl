# Port buffers

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set core_box [$block getCoreArea]

# Tell a buffer from other cells by its master
proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Buffer every input that reaches logic directly
# Timing-driven placement can replace a port buffer by its own rebuffering, which leaves a
# port driving a gate straight, so each such input gets a buffer back here.
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] eq "clk" ||
        [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        continue
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $buffer_master input_port_buffer_$name]
    set inner [odb::dbNet_create $block input_port_net_$name]
    foreach load $loads {
        $load disconnect
        $load connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner

    # Place it just inside the core, in front of the pin
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {min(max([$pin xMin], [$core_box xMin]), [$core_box xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core_box yMin]), [$core_box yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
}
puts "Port buffers: $added inputs buffered again"

# Keep every port buffer through later repairs
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] eq "clk" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "Port buffers: $kept kept from repair"
