# SPEF view read-back

source [file join [file dirname [info script]] view_checks.tcl]
set spef [input_file VIEW_SPEF]
set netlist [input_file VIEW_NETLIST]
set corner [setting VIEW_CORNER ""]
set design [setting VIEW_DESIGN needlefish_na]
# The netlist leaves out antenna diodes, the router's and the spare ones, which the SPEF, extracted
# from the DEF, still names.
set diodes [setting VIEW_DIODES "ANTENNA_* spare_i*_antennanp_*"]
set units [dict create slow 1.12 fast 0.88 typical 1]
if {![dict exists $units $corner]} {
    stop "no capacitance unit known for corner '$corner'"
}

# Check the header and count the nets
set in [open $spef r]
set text [read $in]
close $in
regexp -line {^\*DESIGN\s+"([^"]*)"} $text -> named
regexp -line {^\*C_UNIT\s+([0-9.]+)\s+PF} $text -> unit
set spef_nets [regexp -all -line {^\*D_NET } $text]
unset text
result [expr {[info exists named] && $named eq $design}] "*DESIGN [expr {[info exists named] ? $named : "missing"}] (want $design)"
result [expr {[info exists unit] && $unit == [dict get $units $corner]}] \
    "*C_UNIT [expr {[info exists unit] ? $unit : "missing"}] PF (want [dict get $units $corner] for the $corner corner)"
puts "$check_name: $spef_nets nets in [file tail $spef]"

# Read the netlist and the parasitics
read_kit_lefs
foreach file [corner_libraries $corner] {
    read_liberty $file
}
read_verilog $netlist
link_design $design
set warnings [read_quietly [list read_spef $spef]]
set strange {}
set named_diodes {}
set limited {}
foreach line $warnings {
    if {[regexp {^\[WARNING STA-16(48|50)\] .* (instance|net) ([^ :]+)[^ ]* not found\.$} $line -> code kind name] &&
        [llength [lmap pattern $diodes {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
        lappend named_diodes $name
    } elseif {[regexp {^\[WARNING STA-(1648|1650)\] message limit \(\d+\) reached} $line -> code]} {
        # The reader stops listing a message after 1000, and the spare diodes take it past that. A
        # missing name that it no longer lists leaves its net unannotated, which the checks below catch.
        lappend limited STA-$code
    } else {
        lappend strange $line
    }
}
if {$limited ne {}} {
    puts "$check_name: note: the reader stopped listing [join $limited {, }] after its message limit"
}
puts "$check_name: [llength [lsort -unique $named_diodes]] antenna diodes named in the SPEF and absent from the netlist"
none_of $strange "[file tail $spef] read without other warnings" "other warnings reading [file tail $spef]"

# Count the drivers without parasitics
sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $report -> unannotated] ||
    ![regexp {Found ([0-9]+) partially unannotated drivers} $report -> partial]} {
    stop "report_parasitic_annotation gave no counts"
}
set loaded {}
set dangling 0
set open_outputs 0
foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
        set net [get_nets -quiet $name]
    } else {
        lappend loaded "$name (not in the netlist)"
        continue
    }
    # An output on no net at all, as a spare gate's, has nothing to annotate
    if {[llength $net] == 0 || $net eq "NULL"} {
        incr open_outputs
        continue
    }
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                     [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    if {$loads > 0} {
        lappend loaded $name
    } else {
        incr dangling
    }
}
set nets [llength [get_nets *]]
puts "$check_name: $nets nets in the netlist, $unannotated drivers unannotated, of which $dangling drive nothing and $open_outputs are on no net"
none_of $loaded "every driver with a load annotated" "drivers with a load and no parasitics"
result [expr {$partial == 0}] "$partial drivers annotated in part"
result [expr {$spef_nets + $dangling == $nets}] \
    "$spef_nets annotated nets and $dangling that drive nothing make up the $nets nets of the netlist"

finish
