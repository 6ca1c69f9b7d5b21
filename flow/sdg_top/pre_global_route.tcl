# ============================================================================
# pre_global_route.tcl : top routing reduction for global routing
# ============================================================================

# About 3,400 nets cross the spine at the AXI capture region's east edge,
# among them the hold buffers of the read-data inputs. With the 15% reduction
# of placement, global routing still overflowed there by 207 in 111 cells after
# 30 passes (run top-route-base). The router gets 5%; placement keeps 15%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
