# Nets of a buffered tree

# Walk from the root nets through cells whose master matches the pattern, and return the nets as a dict
proc tree_nets {roots {cells {^sg13g2_(buf|inv|slgcp)_}}} {
    set nets {}
    set front $roots
    while {[llength $front]} {
        set next {}
        foreach net $front {
            set name [get_full_name $net]
            if {[dict exists $nets $name]} continue
            dict set nets $name 1
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                if {[regexp $cells [get_property $cell ref_name]]} {
                    lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                }
            }
        }
        set front $next
    }
    return $nets
}
