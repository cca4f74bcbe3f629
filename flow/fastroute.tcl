# Metal2 and Metal3 carry most cell pin access, so they get the larger reserve.
# At 0.65 and 0.5 global routing overflowed beside the tower pins, where cells
# are sparse, and the router then wired every such edge without a violation.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
