# Scan flop swap

# The stock scan insertion crashes once the grid exists on this kit, so swap by hand before it.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_master {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each plain flop by its scan twin under the same name
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_master $master]} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_master $master]] $name]
    dict for {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}

# Free the test pins of flops that synthesis took as scan flops for their set pin
set kept 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfbbp_1"} continue
    foreach pin {SCD SCE} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            $iterm disconnect
        }
    }
    [$inst findITerm SCE] connect $scan_enable
    incr kept
}

# Remove tie cells that no longer drive anything
set ties 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr ties
    }
}
puts "Scan: $swapped flops swapped, $kept scan flops with a set pin freed, $ties tie cells removed"
