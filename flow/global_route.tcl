# =============================================================================
# global_route.tcl  layer capacity for global and detailed routing
# =============================================================================

# Metal2 keeps most of its room for pin access, since crowding it slows the
# detailed router. Placement ran at a flat 0.3, which this stage replaces.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
