# Global routing capacity

# Hold back less of each layer for global routing than the placer was told
# Beside each row of routing SRAMs, which block Metal1 to Metal4, the west strip is the only way
# north for the bank traffic, and the mouths of the landing channels are the only way in. With 65% of
# Metal2, 50% of Metal3 and 15% above held back both overflowed. The placement keeps the scarcer
# figures, so that it does not pack these places tighter to fill the room.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
