# ============================================================================
# fastroute.tcl: top global routing layers and capacity
# ============================================================================

# The top's logic lies in the spine, where the partitions' link and drain
# buses run along it to the centre. With the partition's reductions (0.65,
# 0.5, 0.15) the spine's west half overflowed by 55,000 after 15 iterations
# (run route02), so the top keeps less in reserve.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.10

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
