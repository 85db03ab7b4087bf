# Routing layers of the spare ties

# Set the global router's capacity as the base does, then hold every tie net of the spare islands to
# Metal2, with Metal1 only on the way into the pins, so that a fix can cut a spare off its tie in the
# lowest layers alone. laypnr keeps to the layers that set_net_routing gives a net in both routers,
# so this hook runs before global and before detailed routing.
source [file join [file dirname [info script]] .. flow scripts route_layers.tcl]
set tie_nets [get_nets -quiet {spare_i*_low_* spare_i*_high_*}]
set_net_routing -layers Metal2-Metal2 $tie_nets
puts "Ties: [llength $tie_nets] tie nets held to Metal2"
