# Corner parasitics of a routed layout

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set sram_dir [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram
set def [setting EXTRACT_DEF ""]
set out_dir [setting EXTRACT_DIR ""]
if {$def eq "" || ![file readable $def] || $out_dir eq ""} {
    puts "Extract: cannot run: no readable EXTRACT_DEF ($def) or no EXTRACT_DIR"
    exit 1
}
file mkdir $out_dir

# Read the routed layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $def

# Give the cuts the technology LEF's resistances, which the rules file leaves out
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract the nominal model
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set nominal [file join $out_dir typ.spef]
write_spef $nominal
puts "Extract: nominal parasitics in $nominal"

# Write the slow corner at maximum RC and the fast one at minimum RC
# The rules hold one nominal model: maximum RC is 1.12 times its capacitance and minimum RC 0.88.
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [file join $out_dir $corner.spef]
    set in [open $nominal]
    set out [open $spef w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT ([\d.]+) (\w+)} $line -> value unit]} {
            puts $out "*C_UNIT [expr {$value * $scale}] $unit"
            set found 1
            break
        }
        puts $out $line
    }
    if {!$found} {
        puts "Extract: cannot run: $nominal has no *C_UNIT line"
        exit 1
    }
    fcopy $in $out
    close $in
    close $out
    puts "Extract: $corner corner at $scale times nominal capacitance in $spef"
}
