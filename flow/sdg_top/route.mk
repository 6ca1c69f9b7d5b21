# ============================================================================
# route.mk : top clock tree, routing and finishing settings
# ============================================================================

# ============================================================================
# Clock tree and repair
# ============================================================================

export BLOCK_SDC              = constraints/sdg_top.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/sdg_top/post_cts.tcl
export FLOW_EXCEPTIONS_SDC    = constraints/top_flow_exceptions.sdc
export HOLD_SLACK_MARGIN      = 10           # ps

# The tree builder put the slices' clock pins and the clock gates on one
# macro tree and delayed every other branch to the slices' internal
# insertion: the registers' mean clock arrival was 681 ps at the slow
# corner, with a 134 ps spread, measured after the tree on the placed top of
# run top-route-base with clock wires estimated on M5. The slices' pins stay
# off the net while the tree is built, and are then fed by a trunk of their
# own along the spine, with one delay chain ahead of the top's tree for their
# internal insertion (slice_clock.tcl). With that, an SLVT tree buffer and
# clock gates clustered at 20 um, the same placement gave a 560 ps mean and
# an 83 ps spread (59 ps at the fast corner), the slices within 10 ps of the
# registers' mean. Clock wires are estimated on M5 (19 ohm/um, against the
# platform's 51), which put the routed tree's mean within 15 ps of its
# extraction, where the platform's figure was 108 ps late.
export PRE_CTS_TCL            = flow/sdg_top/pre_cts.tcl
export SLICE_CLOCK_TCL        = flow/sdg_top/slice_clock.tcl

# Leaves of 20 um: with the builder's own choice (50 um) a leaf took in a
# handful of the sparse top registers 100 um or more apart, and hold repair
# stopped at -121 ps (run top-route-base); at 20 um it stopped at -52.7 ps
# (run top-cts-d20), both with BUFx2 alone. CTS_ARGS replaces the builder's
# separate settings, so the diameter is a flag here.
#
# Leaves of ten sinks at most: the builder scales x and y of a net's sinks
# each to its own span before it clusters, and takes the diameter against
# the smaller span, so on the register tree's 413 x 49 um spine region 20 um
# allowed about 170 um along x. With the size left open it bounds a leaf by
# its load alone: leaves of 30 registers over 94 to 131 um, 99 register
# clock pins over the 60 ps clock slew at sign-off and a merge register
# 54 ps after the registers' mean (run clean-base3). With both bounds set
# the load bound is off: at the clock tree the register clock pins over
# 60 ps at the slow corner went from 97 to 7 (worst 87.2 to 84.4 ps) on the
# same placement, with 138 register-tree leaves for 53 (run cts-size10).
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_max_diameter 20 -sink_clustering_size 10 \
                                -macro_clustering_max_diameter 20 -macro_clustering_size 4 \
                                -buf_list BUFx12f_ASAP7_75t_SL

# Clock gates whose registers lead the others get a delay chain ahead of
# their clock pin before repair (gate_balance.tcl)
export GATE_BALANCE_TCL       = flow/sdg_top/gate_balance.tcl
export GATE_BALANCE_THRESHOLD = 15           # ps
export GATE_BALANCE_CELL      = BUFx2_ASAP7_75t_SL

# Gates whose registers are balanced to a later target than the registers'
# mean, as instance and ps after it (useful skew). The gather's lane
# registers capture the merge queues' head packets through the slot select
# and the lane placement (about ten gates and the wire from the queues to
# the spine's centre), the worst setup class of both tops in run
# release-1.0: base -19.5 ps on 9 endpoints, strip -34.4 ps on 48. There the
# gather's branch arrived 21.4 ps (base) and 26.6 ps (strip) before the
# registers' mean at the slow corner on the routed tops, though at the tree
# it was balanced to 5.3 ps (base) or led by less than the threshold
# (strip). Their own paths out go one register hop to the state bus, with
# 62.5 ps or more of setup slack on the strip top, and their hold slack
# from the merge queues was 33.6 ps (base) and 34.7 ps (strip) at the slow
# corner, which hold repair makes up where the later clock takes it.
export GATE_BALANCE_LATE      = u_gather.u_lane_gate.u_icg 25

# Leaf buffers whose registers lead the registers' mean get a delay chain
# ahead of their input as well: the tree builder's repair of long clock wires
# had left leaves from 76 ps before to 43 ps after the mean at the slow corner
# (run top-slew30) (gate_balance.tcl)
export LEAF_BALANCE_THRESHOLD = 15           # ps

# Lockup latches farther than this from their clock driver get a buffer of
# their own beside them (post_cts.tcl)
export LOCKUP_BUFFER_DISTANCE = 25           # um
export LOCKUP_BUFFER_CELL     = BUFx4f_ASAP7_75t_SL

# Registers farther than this from their leaf buffer move to the nearest
# leaf of the same branch (post_cts.tcl). The tree builder hung
# u_registers.g_counter[4].u_counter.low_near on a leaf 116 um away, and
# others up to 87 um, already at the tree of the strip top of run
# release-1.0; the routed top then read 130.4 ps of clock slew at the
# typical corner on 6 register clock pins against 60 ps.
export FAR_SINK_DISTANCE      = 40           # um

# Setup repair after the tree did not converge on the gather's lane
# registers at the spine centre: 2,400 iterations took 35 minutes from -149
# to -72 ps (run top-route-base). The gather's lanes are in rank order since
# RTL freeze, and the repair runs again. The flow's own repair in global
# routing is skipped: it has no margins and bars the hold delay cells.
export SKIP_INCREMENTAL_REPAIR    = 1

# The top's repair in global routing (grt_repair.tcl): slew, setup and hold
# on every net's global route, with the margins for the global routes'
# optimism against the extraction (14 ps of setup on run top-trunk), before
# the one detailed route. Setup in ps, slew and load in percent.
export POST_GLOBAL_ROUTE_TCL      = flow/sdg_top/grt_repair.tcl
export GRT_REPAIR_SETUP_MARGIN    = 15
# The slew margin is the slice's (30%): at 10% the routed top of run
# clean-base3 kept 9 pins over the 320 ps slew at the slow corner on two
# nets that the repair had left under its margin, ctl_enable[7] from one
# INVx3 to slice 7 (372.1 ps) and a BUFx6f with 43 loads (325.3 ps), and the
# slice's routed slew read up to 44% above its global route (run clean-base2)
export GRT_REPAIR_SLEW_MARGIN     = 30
export GRT_REPAIR_SETUP_PASSES    = 2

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
# (run top-port-hold), which routed clean and is the layout of record.
TOP_PORT_HOLD                ?= 1
ifeq ($(TOP_PORT_HOLD),1)
export PORT_HOLD_TCL          = flow/sdg_top/port_hold.tcl
export PORT_HOLD_CELLS        = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export PORT_HOLD_SETUP_MARGIN = 20           # ps
# Input ports' loads are repaired to the hold margin and this much more. On
# the base top of run release-1.0 hold repair at global route ended at
# +0.3 ps, and sign-off then read -22.5 ps at the slow corner on scan_in[13]
# into a merge register's scan input (-13.8 ps typical, -11.0 ps fast) and
# the strip top -2.7 ps at the fast corner on tile_desc[2]: the port budgets
# count from one register's early arrival, and the routed tree moved the
# capture registers by up to 23 ps against it. Internal paths, which see
# both ends of the tree move alike, keep the plain margin.
export PORT_HOLD_EXTRA_MARGIN = 25           # ps
# but not on the AXI ports, whose read data is setup-bound and passed hold
# at sign-off without it: on them the extra margin took setup at global
# route from -60.2 ps (run release-1.0) to -114.2 ps, into the capture's
# beat register and the finder's segment bits (run gather-skew)
export PORT_HOLD_EXTRA_EXCLUDE = axi_*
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
# ECO on the routed top (eco.tcl)
# ============================================================================

# For the last violations on the routed top (make top-eco), after the final
# report; make signoff takes the final report's layout and does not run it.
# The repairs are those of the global route stage (repair.tcl). Setup repair
# is bounded, since each resized cell reroutes its nets.
export ECO_SETUP             ?= 1
export ECO_SETUP_PASSES      ?= 2
# Parasitics for the repairs, and the margins for their optimism (eco.tcl):
# setup in ps, slew and load in percent. The slew margin is the global route
# stage's, for the same reason (above: at 10% the routed top kept pins over
# the slew limit)
export ECO_PARASITICS        ?= global_routing
export ECO_SETUP_MARGIN      ?= 15
export ECO_SLEW_MARGIN       ?= $(GRT_REPAIR_SLEW_MARGIN)
# Every signal net routed again after the repairs (eco_route.tcl)
export ECO_FULL_ROUTE        ?= 1
# With ECO_FULL_ROUTE = 0, the nets of cells this close (um) beside a new,
# resized or moved cell are routed again as well (eco.tcl)
export ECO_NEIGHBOUR_GAP     ?= 1.0

# ============================================================================
# Final report and GDS
# ============================================================================

export PRE_FINAL_REPORT_TCL   = flow/sdg_top/pre_final_report.tcl
export ADDITIONAL_GDS         = build/sdg_slice/$(REVISION)/results/asap7/sdg_slice/$(REVISION)/6_final.gds
export GDS_ALLOW_EMPTY        = fake.*
