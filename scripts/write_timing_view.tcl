# Timing view of one corner

source [file join [file dirname [info script]] view_checks.tcl]
set database [input_file VIEW_DB]
set sdc [input_file VIEW_SDC]
set spef [input_file VIEW_SPEF]
set corner [setting VIEW_CORNER ""]
set clock [setting VIEW_CLOCK core_clk]
set liberty [setting VIEW_LIBERTY ""]
set slacks_file [setting VIEW_PORT_SLACKS ""]
if {$liberty eq "" || $slacks_file eq ""} {
    stop "VIEW_LIBERTY and VIEW_PORT_SLACKS must be set"
}

# Load the block at this corner alone
read_db $database
foreach file [corner_libraries $corner] {
    read_liberty $file
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
# Read the parasitics again, because a load set after them is timed wrongly until they are.
read_spef $spef
puts [format "$check_name: %s corner, setup WNS %.4f ns, hold WNS %.4f ns" $corner \
    [worst_slack -max] [worst_slack -min]]

# Find the register that the port budgets count from
set words [at_mean_arrival $clock]
if {[llength $words] != 4} {
    stop "the port budgets of $clock have no reference pin"
}
set reference [lindex $words end]
sta::with_output_to_variable text {report_arrival -digits 6 $reference}
if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    stop "no rising clock arrival at [get_full_name $reference]"
}
puts [format "$check_name: budgets count from %s, clock early %.4f ns, late %.4f ns" \
    [get_full_name $reference] $early $late]

# Record the slack at every port
set out [open $slacks_file w]
puts $out "corner $corner"
puts $out "clock $clock"
puts $out "reference [get_full_name $reference] $early $late"
puts $out "mean [mean_clock_arrival $clock]"
set lines {}
foreach object [get_ports *] {
    lappend lines "port [get_full_name $object] [get_property $object direction] [get_property $object slack_max] [get_property $object slack_min]"
}
puts $out [join [lsort $lines] "\n"]
close $out
puts "$check_name: port slacks in $slacks_file"

# Write the model
write_timing_model -library_name needlefish_na_$corner $liberty
puts "$check_name: wrote $liberty"
puts "$check_name: PASS"
