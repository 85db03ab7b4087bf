# Routing a few nets with every other wire held

# The routers rip up neighbours of a net that they route, whatever its wire type. To keep every
# other wire as it is, each one is copied into special wiring, which they never move, and set
# aside until the chosen nets are routed.

set held_itr [odb::dbWireShapeItr]
set held_shape [odb::dbShape]

# Layers that a net's wire uses, cuts included
proc wire_layers {net} {
    global held_itr held_shape
    set layers [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    $held_itr begin $wire
    while {[$held_itr next $held_shape]} {
        if {[$held_shape isVia]} {
            foreach box [[$held_shape getTechVia] getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        } else {
            dict set layers [[$held_shape getTechLayer] getName] 1
        }
    }
    return [dict keys $layers]
}

# Shapes of a net's wire on the given layers, as text
proc wire_shapes {net layers} {
    global held_itr held_shape
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    $held_itr begin $wire
    while {[$held_itr next $held_shape]} {
        set box [$held_shape getBox]
        if {[$held_shape isVia]} {
            set name [[$held_shape getTechVia] getName]
            foreach via_box [[$held_shape getTechVia] getBoxes] {
                if {[lsearch -exact $layers [[$via_box getTechLayer] getName]] >= 0} {
                    lappend shapes "$name [$box xMin] [$box yMin]"
                    break
                }
            }
        } elseif {[lsearch -exact $layers [[$held_shape getTechLayer] getName]] >= 0} {
            lappend shapes "[[$held_shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    return [lsort $shapes]
}

# Boxes of a net's wire on the cut above the top layer and on the layer above it
proc held_holes {net cut_above layer_above holes_name} {
    global held_itr held_shape
    upvar $holes_name holes
    # Keep the blockages a spacing away from the wire, which else counts as too close to them
    set margin [expr {round(0.3 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    $held_itr begin [$net getWire]
    while {[$held_itr next $held_shape]} {
        set box [$held_shape getBox]
        set corners [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        if {[$held_shape isVia]} {
            foreach via_box [[$held_shape getTechVia] getBoxes] {
                set name [[$via_box getTechLayer] getName]
                if {$name eq $cut_above || $name eq $layer_above} {
                    dict lappend holes $name $corners
                }
            }
        } else {
            set name [[$held_shape getTechLayer] getName]
            if {$name eq $layer_above} {
                dict lappend holes $name $corners
            }
        }
    }
}

# Rectangles that cover an area but the holes in it, strip by strip
proc held_complement {area holes} {
    set ys [list [$area yMin] [$area yMax]]
    foreach hole $holes {
        lappend ys [lindex $hole 1] [lindex $hole 3]
    }
    set ys [lsort -integer -unique $ys]
    set boxes {}
    for {set k 0} {$k < [llength $ys] - 1} {incr k} {
        set y0 [lindex $ys $k]
        set y1 [lindex $ys [expr {$k + 1}]]
        set spans {}
        foreach hole $holes {
            if {[lindex $hole 1] < $y1 && [lindex $hole 3] > $y0} {
                lappend spans [list [lindex $hole 0] [lindex $hole 2]]
            }
        }
        set x [$area xMin]
        foreach span [lsort -integer -index 0 $spans] {
            if {[lindex $span 0] > $x} {
                lappend boxes [list $x $y0 [lindex $span 0] $y1]
            }
            set x [expr {max($x, [lindex $span 1])}]
        }
        if {$x < [$area xMax]} {
            lappend boxes [list $x $y0 [$area xMax] $y1]
        }
    }
    return $boxes
}

# Whether a net's wire comes within one of the boxes (xMin yMin xMax yMax) and has no shape on the
# upper layers, which the router would move with the rest of the net
proc held_near {net boxes upper_layers} {
    global held_itr held_shape
    if {$boxes eq {}} {
        return 0
    }
    set bbox [[$net getWire] getBBox]
    set near 0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$bbox xMin] < $x1 && [$bbox xMax] > $x0 && [$bbox yMin] < $y1 && [$bbox yMax] > $y0} {
            set near 1
        }
    }
    if {!$near} {
        return 0
    }
    if {[wire_shapes $net $upper_layers] ne {}} {
        return 0
    }
    $held_itr begin [$net getWire]
    while {[$held_itr next $held_shape]} {
        set shape_box [$held_shape getBox]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$shape_box xMin] < $x1 && [$shape_box xMax] > $x0 && [$shape_box yMin] < $y1 && [$shape_box yMax] > $y0} {
                return 1
            }
        }
    }
    return 0
}

proc held_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Copy a wire into special wiring of its net and set the wire aside
proc hold_wire {net} {
    global held_itr held_shape held
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    $held_itr begin $wire
    while {[$held_itr next $held_shape]} {
        set box [$held_shape getBox]
        if {[$held_shape isVia]} {
            set via [$held_shape getTechVia]
            set origin [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$held_shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    $wire detach
    dict set held [$net getName] [list $net $wire $swire [$net isSpecial]]
    $net setSpecial
}

# Route the nets of route_nets (name to net) from nothing, and give each net of branch_nets (name to
# the pins it gained) a branch from its own wire, between the bottom and top layers. Every other wire
# stays as it is, and so does every branch net's wire above the top layer.
proc held_route {route_nets branch_nets bottom top tag {loose_boxes {}}} {
    global held
    set block [ord::get_db_block]
    set held [dict create]

    # Hold the others. A branch net keeps its wire and every pin, and the router goes on from that
    # wire to the new pins.
    set tech [ord::get_db_tech]
    set top_level [[$tech findLayer $top] getRoutingLevel]
    set upper_layers {}
    foreach layer [$tech getLayers] {
        set lower [expr {[$layer getType] eq "CUT" ? [$layer getLowerLayer] : $layer}]
        if {$lower ne "NULL" && ([$layer getType] eq "CUT" ? [$lower getRoutingLevel] >= $top_level
                                 : [$lower getRoutingLevel] > $top_level)} {
            lappend upper_layers [$layer getName]
        }
    }
    set branch_upper [dict create]
    set loose 0
    foreach net [$block getNets] {
        set type [$net getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} continue
        if {[dict exists $route_nets [$net getName]]} continue
        if {[$net getWire] eq "NULL"} continue
        if {[dict exists $branch_nets [$net getName]]} {
            dict set branch_upper [$net getName] [wire_shapes $net $upper_layers]
            continue
        }
        if {[held_near $net $loose_boxes $upper_layers]} {
            dict set branch_upper [$net getName] [wire_shapes $net $upper_layers]
            incr loose
            continue
        }
        hold_wire $net
    }
    puts [format "Held route %s: %d nets held as special wiring, %d keep their wires for branches, %d more may move below %s" \
        $tag [dict size $held] [dict size $branch_nets] $loose $top]

    # The router taps a branch net's upper wire where it runs close. Block the cut and the layer
    # above the top layer everywhere but on the branch nets' own shapes there, so that no new shape
    # can go up.
    set cut_above [lindex $upper_layers 0]
    set layer_above [lindex $upper_layers 1]
    set holes [dict create $cut_above {} $layer_above {}]
    dict for {name shapes} $branch_upper {
        held_holes [$block findNet $name] $cut_above $layer_above holes
    }
    set blockages {}
    foreach layer_name [list $cut_above $layer_above] {
        set layer [$tech findLayer $layer_name]
        foreach box [held_complement [$block getDieArea] [dict get $holes $layer_name]] {
            lappend blockages [odb::dbObstruction_create $block $layer {*}$box]
        }
    }
    puts [format "Held route %s: %d blockages on %s and %s around %d and %d shapes of branch nets" $tag \
        [llength $blockages] $cut_above $layer_above [llength [dict get $holes $cut_above]] \
        [llength [dict get $holes $layer_above]]]

    # Start the routed nets from nothing
    dict for {name net} $route_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        $net clearSpecial
    }

    # Route between the given layers
    set_routing_layers -signal $bottom-$top
    global_route -verbose
    detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_${tag}_held_drc.rpt -droute_end_iter 64 -verbose 1
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }

    # Each net that the router may touch keeps its wire above the top layer as it was
    set changed {}
    dict for {name shapes} $branch_upper {
        set now [wire_shapes [$block findNet $name] $upper_layers]
        if {$now ne $shapes} {
            puts "Held route $tag: $name changed above $top, from {$shapes} to {$now}"
            lappend changed $name
        }
    }
    if {$changed ne {}} {
        utl::error FLW 992 "The route changed the wires of [join $changed] above $top"
    }

    # Give the held wires back
    dict for {name item} $held {
        lassign $item net wire swire special
        odb::dbSWire_destroy $swire
        if {!$special} {
            $net clearSpecial
        }
        $wire attach $net
    }
    dict for {name net} $route_nets {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            utl::error FLW 993 "$name was not routed"
        }
    }
    puts [format "Held route %s: %d nets routed, %d branches, every other wire as it was" $tag \
        [dict size $route_nets] [dict size $branch_nets]]

    # Check the whole layout again, since the route was judged against the blockages
    detailed_route -check_only -output_drc $::env(REPORTS_DIR)/6_0_eco_${tag}_drc.rpt
}
