# ============================================================================
# pre_global_route.tcl : pin-edge via clearance, slew margin
# ============================================================================

source flow/sdg_slice/pin_clearance.tcl

# Repair in global routing works to a margin below the slew limit. Without
# one, three fanout nets of 35 to 72 loads (scan enables among them) that it
# left under 320 ps came out of detailed routing up to 35.6 ps over at the
# fast corner and 10.8 ps at the slow one (run clean-base). With a 20%
# margin one of them, a BUFx10 with 102 loads, read 226 ps on its global
# route and came out at 325.1 ps at the fast corner at sign-off, 12 pins over
# (run clean-base2): the routed slew was 44% above the estimate. A 30% margin
# (224 ps) takes in that net and 13 others on the same global route. A fanout
# bound of 64 in this repair was tried instead: it buffered 57 nets and left
# the scan enable's tree at 517 ps, 1,808 pins over (run clean-base2).
set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
