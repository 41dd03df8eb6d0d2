# Metal2 takes the pin access, so it and Metal3 keep more room than the upper layers. Harder
# adjustments (0.65 and 0.5) left 464 overflows around the inner context macros.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
