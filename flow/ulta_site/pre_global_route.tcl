# ============================================================================
# pre_global_route.tcl: per-layer capacity for the global router
# ============================================================================

# Crowded Metal2 slows detailed routing most, so it gives up the most
# capacity. Set here and not in fastroute.tcl, because the placer would
# inflate cells by the same figures.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
