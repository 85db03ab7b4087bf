# Reset tree

set block [ord::get_db_block]

# Find the scan-mode bypass mux at the synchronizer's output
set bypass {}
foreach inst [$block getInsts] {
    if {[string match {u_reset_sync.*} [$inst getName]] && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
        lappend bypass $inst
    }
}
if {[llength $bypass] != 1} {
    utl::error FLW 940 "Found [llength $bypass] bypass muxes in u_reset_sync"
}
set bypass [lindex $bypass 0]

# Return the buffers and inverters behind a net, and the count of other loads
proc fanout_tree {net} {
    set cells {}
    set loads 0
    set visit [list $net]
    while {[llength $visit]} {
        set visit [lassign $visit net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
                lappend cells $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend visit [$output getNet]
                    }
                }
            } else {
                incr loads
            }
        }
    }
    list $cells $loads
}

# Take out the buffers that placement strung on the reset net
# Never call remove_buffers with an empty list, which strips every buffer in the design.
lassign [fanout_tree [[$bypass findITerm X] getNet]] chain loads
puts "Reset: [llength $chain] buffers from placement in front of $loads loads"
if {[llength $chain]} {
    remove_buffers {*}[lmap inst $chain {get_cells [$inst getName]}]
}
set reset_net [[$bypass findITerm X] getNet]
lassign [fanout_tree $reset_net] left direct
if {[llength $left] || $direct != $loads} {
    utl::error FLW 941 "The reset net drives [llength $left] buffers and $direct loads after the removal"
}

# Build a balanced tree of strong buffers on it, as on a clock, with wider spacing on its branches
# Weak cells on long branches let neighbours throw the reset net, and were buffered again by repairs.
# The tree builder makes every clock propagated, so the placement's ideal clock is put back.
set clock_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
clock_tree_synthesis -clk_nets [list [$reset_net getName]] -sink_clustering_size 8 -apply_ndr full \
    -root_buf sg13g2_buf_16 -buf_list sg13g2_buf_16
unset_propagated_clock [all_clocks]
if {[llength [[[$block findBTerm clk] getNet] getITerms]] != $clock_loads} {
    utl::error FLW 942 "Building the reset tree changed the clock net"
}
lassign [fanout_tree [[$bypass findITerm X] getNet]] tree direct
foreach inst $tree {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
}
puts "Reset: $direct loads under a tree of [llength $tree] buffers and inverters"
