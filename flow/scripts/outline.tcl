# Outline from the measured area

set block [ord::get_db_block]

# Scan flop of each plain flop
set ::scan_master {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Area of a master in um2
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Sum cells as they will be after the scan swap, and the SRAMs
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $name]}]
    } elseif {[dict exists $::scan_master $name]} {
        set cell_area [expr {$cell_area + [master_area [dict get $::scan_master $name]]}]
        incr flops
    } else {
        set cell_area [expr {$cell_area + [master_area $name]}]
    }
}
puts [format "Outline: %.0f um2 of cells after scan (%d flops swapped), %.0f um2 of SRAMs" \
    $cell_area $flops $macro_area]

# Size the core at the target utilization and aspect ratio
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set aspect $::env(OUTLINE_ASPECT_RATIO)
set site_width 0.48
set row_height 3.78
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {$site_width * round(sqrt($core_area / $aspect) / $site_width)}]
set core_height [expr {$row_height * round($aspect * $core_width / $row_height)}]

# Keep the die at the same aspect ratio, with the wider margin top and bottom
set margin_x $::env(OUTLINE_MARGIN)
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {0.01 * round(100 * $aspect * $die_width)}]
set margin_y [expr {0.005 * round(100 * ($die_height - $core_height))}]
set derived_die [list 0 0 $die_width $die_height]
set derived_core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Outline: derived core %.2f x %.2f um, die %.2f x %.2f um (%.3f mm2)" \
    $core_width $core_height $die_width $die_height [expr {$die_width * $die_height / 1e6}]]

# Use a frozen outline if one is given, else the derived one
if {[env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA]} {
    puts "Outline: frozen die $::env(DIE_AREA), core $::env(CORE_AREA)"
} else {
    set ::env(DIE_AREA) $derived_die
    set ::env(CORE_AREA) $derived_core
}

# Hold the outline to its targets
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set used [expr {100.0 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
set die_ratio [expr {($die_y1 - $die_y0) / ($die_x1 - $die_x0)}]
set die_mm2 [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0) / 1e6}]
puts [format "Outline: utilization %.2f%%, die aspect ratio %.4f, die %.3f mm2" $used $die_ratio $die_mm2]
if {abs($used - $::env(OUTLINE_UTILIZATION)) > $::env(OUTLINE_TOLERANCE)} {
    utl::error FLW 901 [format "Utilization %.2f%% is off the %s%% target" $used $::env(OUTLINE_UTILIZATION)]
}
if {abs($die_ratio - $aspect) > 0.01 * $aspect} {
    utl::error FLW 902 [format "Die aspect ratio %.4f is off %s" $die_ratio $aspect]
}
if {$die_mm2 > $::env(OUTLINE_MAX_DIE_MM2)} {
    utl::error FLW 903 [format "Die of %.3f mm2 is over %s mm2" $die_mm2 $::env(OUTLINE_MAX_DIE_MM2)]
}
