set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
# Tree nets keep to Metal3 to Metal5, above the pin layers, so that their
# routed delay stays near the estimate the tree was measured on; detailed
# routing follows the global route's layers.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
