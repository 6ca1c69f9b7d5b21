# ============================================================================
# pre_global_route.tcl : pin-edge via clearance, slew margin
# ============================================================================

source flow/sdg_slice/pin_clearance.tcl

# Repair in global routing works to a margin below the slew limit. Without
# one, three fanout nets of 35 to 72 loads (scan enables among them) that it
# left under 320 ps came out of detailed routing up to 35.6 ps over at the
# fast corner and 10.8 ps at the slow one (run clean-base).
set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
