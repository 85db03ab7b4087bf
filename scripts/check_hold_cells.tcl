# Hold cell share

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set sram_dir [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram
set def [setting HOLD_DEF ""]
set max_share [setting HOLD_MAX_SHARE 2.0]

proc stop {message} {
    puts "Hold cells: cannot run: $message"
    puts "0 passed, 1 failed"
    exit 1
}

if {$def eq "" || ![file readable $def]} {
    stop "no readable layout in HOLD_DEF ($def)"
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
if {[catch {read_def $def} message]} {
    stop "$def was not read: $message"
}
puts "Hold cells: layout $def"

# Sum the area of logic cells, and of delay cells and hold buffers among them
# Hold repair names its buffers hold*, and the SRAM pin script sram_hold*.
# Fill, decap and tap cells carry no logic and are left out of the total.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set total 0.0
set cells 0
set hold {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set total [expr {$total + $area}]
    incr cells
    set delay [string match sg13g2_dlygate* $name]
    set buffer [expr {[regexp {^(sram_)?hold} [$inst getName]] && [regexp {^sg13g2_buf_\d+$} $name]}]
    if {$delay || $buffer} {
        dict update hold $name entry {
            lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count sum
            set entry [list [incr count] [expr {$sum + $area}]]
        }
    }
}

# Report each cell kind
set hold_count 0
set hold_area 0.0
foreach name [lsort [dict keys $hold]] {
    lassign [dict get $hold $name] count area
    puts [format "Hold cells: %-22s %6d cells %10.1f um2" $name $count $area]
    incr hold_count $count
    set hold_area [expr {$hold_area + $area}]
}
puts [format "Hold cells: %d of %d logic cells, %.1f of %.1f um2" $hold_count $cells $hold_area $total]

# Compare the share with the limit
set passed 0
set failed 0
if {$cells == 0} {
    puts "FAIL  the layout holds no logic cells"
    incr failed
} else {
    set share [expr {100.0 * $hold_area / $total}]
    if {$share < $max_share} {
        puts [format "pass  hold cells take %.3f%% of cell area, under %s%%" $share $max_share]
        incr passed
    } else {
        puts [format "FAIL  hold cells take %.3f%% of cell area, not under %s%%" $share $max_share]
        incr failed
    }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
