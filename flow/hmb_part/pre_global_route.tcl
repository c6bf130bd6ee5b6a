# ============================================================================
# pre_global_route.tcl: partition routing capacity for global routing
# ============================================================================

# The merge window's entry registers crowd the horizontal layers in the
# partition's centre. After hold repair the incremental route left a few
# gcells there one track over capacity (run route15), so global routing
# keeps less of Metal3 and Metal5 in reserve than placement assumed.
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal5 0.10
