# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set scan_cells {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}
set ::port_buffer [$db findMaster sg13g2_buf_4]

# Return the net on a pin, making one if it has none
proc net_on {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Put a port buffer between two nets, at a place in database units
proc port_buffer {name from to x y} {
    set buffer [odb::dbInst_create [ord::get_db_block] $::port_buffer $name]
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $to
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Collect the scan flops at their placed centres
# The first stage of the reset synchronizer must never end a chain, so it heads chain 0.
set flops {}
set head {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_cells} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match {u_reset_sync*stage1*} [$inst getName]]} {
        set head $inst
        continue
    }
    lappend flops [list $inst $x $y]
}
if {$head eq ""} {
    utl::error FLW 930 "The reset synchronizer's first stage is not a scan flop"
}
set total [expr {[llength $flops] + 1}]
puts "Scan: $total flops on $chains chains"

# Cut the flops into horizontal slabs of equal count, and run each slab in 20 um strips
set flops [lsort -integer -index 2 $flops]
set strip [expr {20 * $dbu}]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains)}]
    if {$chain == 0} {
        set slab [lrange $flops 0 [expr {$length - 2}]]
        set start [expr {$length - 1}]
    } else {
        set slab [lrange $flops $start [expr {$start + $length - 1}]]
        incr start $length
    }
    # Order the slab in strips that turn at each end
    set bottom [lindex $slab 0 2]
    set ordered {}
    foreach flop $slab {
        lassign $flop inst x y
        set row [expr {($y - $bottom) / $strip}]
        lappend ordered [list $inst [expr {$row % 2 ? -$x : $x}] $row]
    }
    # Tcl sorts are stable, so the second sort keeps the x order inside each strip
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 2 $ordered]
    set order [lmap flop $ordered {lindex $flop 0}]
    if {$chain == 0} {
        set order [linsert $order 0 $head]
    }

    # Feed the chain from scan_in through a port buffer
    set input [$block findBTerm "scan_in\[$chain\]"]
    set input_net [$input getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $input_net
    }
    # Name added cells and nets without brackets, which netlist and parasitics readers escape differently
    set first_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [[lindex $order 0] findITerm SCD] connect $first_net
    set pin_box [[lindex [$input getBPins] 0] getBBox]
    port_buffer "scan_in_buffer_$chain" $input_net $first_net [$pin_box xMin] [[$block getCoreArea] yMin]

    # Link each flop's Q to the next one's SCD
    set previous [lindex $order 0]
    foreach inst [lrange $order 1 end] {
        set net [net_on [$previous findITerm Q] "[$previous getName]_scan"]
        [$inst findITerm SCD] connect $net
        set previous $inst
    }

    # Drive scan_out through a port buffer in place of the RTL's tie
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    $output disconnect
    if {[llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$tied getITerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    set output_net [odb::dbNet_create $block "scan_out_port_$chain"]
    $output connect $output_net
    set last_net [net_on [$previous findITerm Q] "[$previous getName]_scan"]
    set pin_box [[lindex [$output getBPins] 0] getBBox]
    port_buffer "scan_out_buffer_$chain" $last_net $output_net [$pin_box xMin] [[$block getCoreArea] yMin]
    puts "Scan: chain $chain has [llength $order] flops"
}
