# Global route settings

# Leave room on the crowded lower layers
# Metal2 carries most pin access and Metal3 the short horizontal hops, so the
# detailed router finishes far sooner when global routing keeps them light.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
