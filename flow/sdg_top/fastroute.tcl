# ============================================================================
# fastroute.tcl : top global routing layers and adjustment
# ============================================================================

# The slices block M2 to M6, so every horizontal top wire runs in the spine.
# At the west end about 2,400 nets cross it, against about 2,900 tracks on M2,
# M4 and M6 after the platform's 25% reduction, which overflowed. A 15%
# reduction leaves enough room there; the rest of the spine is sparse.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
