# ============================================================================
# route.mk : top clock tree, routing and finishing settings
# ============================================================================

# ============================================================================
# Clock tree and repair
# ============================================================================

# The slices' views carry their internal insertion delay as clock tree path
# arcs, which the tree builder balances against the top's own registers
export BLOCK_SDC              = constraints/sdg_top.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/common/post_cts.tcl
export FLOW_EXCEPTIONS_SDC    = constraints/top_flow_exceptions.sdc
export HOLD_SLACK_MARGIN      = 10           # ps

# With the builder's own choice (50 um) a leaf took in a handful of the
# sparse top registers 100 um or more apart, and hold repair stopped at
# -121 ps (run top-route-base); at 20 um it stopped at -52.7 ps (run
# top-cts-d20), both with BUFx2 alone
export CTS_CLUSTER_DIAMETER   = 20           # um

# The tree builder leaves the clock gates on the slices' tree, ahead of the
# registers: their branches are delayed to the register tree before repair
export GATE_BALANCE_TCL       = flow/sdg_top/gate_balance.tcl
export GATE_BALANCE_THRESHOLD = 15           # ps

# Setup repair after the tree does not converge on the gather's lane
# registers at the spine centre: 2,400 iterations took 35 minutes from -149
# to -72 ps (run top-route-base), and the misses stand as the design's. The
# top repairs hold only, and repair in global routing is skipped.
export SKIP_POST_CTS_SETUP_REPAIR = 1
export SKIP_INCREMENTAL_REPAIR    = 1

# Hold repair with BUFx2 alone put about 2,100 buffers on the parser's
# read-data bitmap inputs at the spine's west end (run top-final-base), 83%
# of the cell area at x = 16 to 20 um, where global routing overflows at
# a 15% reduction and detailed routing stalled. With the delay cells the
# repair placed 2,349 cells, 657 of them west of x = 24 um against 2,133
# (run top-grt-hb).
export HOLD_DELAY_CELLS       = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# The repair's one delay cell ahead of a forked read-data bit drove five
# loads at a 351 ps slew and took the capture's beat register to -217 ps at
# global route (run top-grt-hb). With TOP_PORT_HOLD = 1, each load of a
# forked input port that fails hold first gets delay cells of its own, up to
# its own setup slack less the margin, which leaves room for the routed wires
# (port_hold.tcl). At global route that gave -188.7 ps and -34.2 ps for
# -217.3 ps and -76.9 ps, with 2,626 hold cells west of x = 24 um against 657
# (run top-port-hold). It is off here: the routed layout of record (run
# top-route-hb) was made without it, and its own detailed route was not
# finished.
TOP_PORT_HOLD                ?= 0
ifeq ($(TOP_PORT_HOLD),1)
export POST_CTS_TCL           = flow/sdg_top/post_cts.tcl
export PORT_HOLD_TCL          = flow/sdg_top/port_hold.tcl
export PORT_HOLD_CELLS        = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export PORT_HOLD_SETUP_MARGIN = 20           # ps
endif

# ============================================================================
# Routing and antennas
# ============================================================================

# Global routing keeps the placement's 15% reduction (fastroute.tcl). It
# overflowed at the spine's west end while the hold buffers there were BUFx2,
# and a 5% reduction then left detailed routing stalled at 6,249 violations
# (run top-final-base); with the delay cells it converged at 15% with no
# overflow (run top-grt-hb).

# Violations that the router cannot clear stop it here, not after 64 passes
export DETAILED_ROUTE_END_ITERATION = 20

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ============================================================================
# Final report and GDS
# ============================================================================

export PRE_FINAL_REPORT_TCL   = flow/sdg_top/pre_final_report.tcl
export ADDITIONAL_GDS         = build/sdg_slice/$(REVISION)/results/asap7/sdg_slice/$(REVISION)/6_final.gds
export GDS_ALLOW_EMPTY        = fake.*
