# View check helpers

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set sram_dir [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set check_name [setting VIEW_CHECK view]
set passed 0
set failed 0

proc result {ok message} {
    global failed passed check_name
    if {$ok} {
        puts "$check_name: pass  $message"
        incr passed
    } else {
        puts "$check_name: FAIL  $message"
        incr failed
    }
}

proc stop {message} {
    global check_name
    puts "$check_name: cannot run: $message"
    puts "$check_name: FAIL (0 passed, 1 failed)"
    exit 1
}

proc finish {} {
    global failed passed check_name
    if {$failed == 0 && $passed > 0} {
        puts "$check_name: PASS ($passed passed, 0 failed)"
        exit 0
    }
    puts "$check_name: FAIL ($passed passed, $failed failed)"
    exit 1
}

proc input_file {name} {
    set path [setting $name ""]
    if {$path eq "" || ![file readable $path]} {
        stop "no readable file in $name ($path)"
    }
    return $path
}

# Run a reader, stop on an error and return its warnings
proc read_quietly {script} {
    if {[catch {sta::with_output_to_variable text [list uplevel #0 $script]} message]} {
        stop "$script: $message"
    }
    return [regexp -all -inline -line {^\[WARNING [^\n]*} $text]
}

proc read_kit_lefs {} {
    global platform sram_dir srams
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        read_lef $sram_dir/lef/$sram.lef
    }
}

# Liberty of the cells and SRAMs at one corner
proc corner_libraries {corner} {
    global platform sram_dir srams
    switch $corner {
        slow {set cells slow_1p08V_125C; set macros slow_1p08V_125C}
        fast {set cells fast_1p32V_m40C; set macros fast_1p32V_m55C}
        typical {set cells typ_1p20V_25C; set macros typ_1p20V_25C}
        default {stop "unknown corner $corner"}
    }
    set files [list $platform/lib/sg13g2_stdcell_$cells.lib]
    foreach sram $srams {
        lappend files $sram_dir/lib/${sram}_$macros.lib
    }
    return $files
}

# Facts of the routed database: design, die, ports and cells
proc read_facts {path} {
    set facts [dict create ports {} masters {}]
    set in [open $path r]
    while {[gets $in line] >= 0} {
        set words [split $line " "]
        switch [lindex $words 0] {
            port {dict set facts ports [lindex $words 1] [lindex $words 2]}
            master {dict set facts masters [lindex $words 1] [lindex $words 2]}
            default {dict set facts [lindex $words 0] [lrange $words 1 end]}
        }
    }
    close $in
    foreach key {design die dbu nets ports masters} {
        if {![dict exists $facts $key] || [dict get $facts $key] eq ""} {
            stop "$path has no $key"
        }
    }
    return $facts
}

# Pass when names is empty, else fail with a count and the first few
proc none_of {names good bad} {
    if {[llength $names] == 0} {
        result 1 $good
        return
    }
    set shown [join [lrange $names 0 4] ", "]
    if {[llength $names] > 5} {
        append shown ", ..."
    }
    result 0 "$bad: [llength $names] ($shown)"
}
