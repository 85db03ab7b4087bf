# Parasitic views

source [file join [file dirname [info script]] view_checks.tcl]
set def [input_file VIEW_DEF]
set stem [setting VIEW_SPEF_STEM ""]
set rules [setting VIEW_RCX_RULES [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules]
if {$stem eq ""} {
    stop "VIEW_SPEF_STEM is not set"
}
if {![file readable $rules]} {
    stop "no extraction rules at $rules"
}

# Read the routed layout
read_kit_lefs
if {[catch {read_def $def} message]} {
    stop "$def was not read: $message"
}
puts "$check_name: layout $def"

# Set the via resistances, in ohms a cut
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set found [$tech findLayer $layer]
    if {$found eq "NULL"} {
        stop "the technology has no layer $layer"
    }
    $found setResistance $ohms
}

# Extract the typical corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef ${stem}_typical.spef
puts "$check_name: wrote ${stem}_typical.spef"

# Scale capacitance for the slow and fast corners
# The rules hold one nominal model, so max and min RC differ from it by the capacitance unit alone.
proc write_scaled {source target unit} {
    global check_name
    set in [open $source r]
    set out [open $target w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            puts $out "*C_UNIT $unit PF"
            set found 1
            break
        }
        puts $out $line
    }
    if {$found} {
        fcopy $in $out
    }
    close $in
    close $out
    if {!$found} {
        file delete $target
        stop "$source has no line *C_UNIT 1 PF"
    }
    puts "$check_name: wrote $target with *C_UNIT $unit PF"
}
write_scaled ${stem}_typical.spef ${stem}_slow.spef 1.12
write_scaled ${stem}_typical.spef ${stem}_fast.spef 0.88
puts "$check_name: PASS"
