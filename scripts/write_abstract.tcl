# LEF abstract of the routed block

source [file join [file dirname [info script]] view_checks.tcl]
set database [input_file VIEW_DB]
set lef [setting VIEW_LEF ""]
if {$lef eq ""} {
    stop "VIEW_LEF is not set"
}

read_db $database
write_abstract_lef $lef
puts "$check_name: wrote $lef from $database"
