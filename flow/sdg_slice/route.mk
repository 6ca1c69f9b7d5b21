# ============================================================================
# route.mk : slice clock tree, routing and finishing settings
# ============================================================================

# ============================================================================
# Clock tree and repair
# ============================================================================

# Port budgets count from the built tree, so the SDC is read again after it
# and the repair runs there, at both corners (post_cts.tcl)
export BLOCK_SDC              = constraints/sdg_slice.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/common/post_cts.tcl

# The SRAM clock pins are detached for the tree and joined ahead of the
# registers: the lead covers the macro's 50 ps hold with the 10% derate
export PRE_CTS_TCL            = flow/sdg_slice/pre_cts.tcl
export SRAM_CLOCK_LEAD        = 80           # ps

# Flat timing reads hold inside the slice a few ps worse than the slice alone,
# and the routed slice read 11.7 ps below the repair's 10 ps margin at the
# fast corner, where a gated clock's 28-sink leaf captures (run
# slice-route-grid). In ps.
export HOLD_SLACK_MARGIN      = 15

# ============================================================================
# Routing and antennas
# ============================================================================

# Supply via stacks beside the spine-edge pins go before routing, and the
# repair in global routing keeps a slew margin, in percent
export PRE_GLOBAL_ROUTE_TCL   = flow/sdg_slice/pre_global_route.tcl
export GRT_SLEW_MARGIN        = 30

# Violations that the router cannot clear stop it here, not after 64 passes
export DETAILED_ROUTE_END_ITERATION = 30

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
