# ============================================================================
# grt_repair.tcl : slew, setup and hold repair at the end of global routing
# ============================================================================

# POST_GLOBAL_ROUTE_TCL of the top (route.mk). The flow's own repair in
# global routing stays off (SKIP_INCREMENTAL_REPAIR): it repairs with no
# margin and with the hold delay cells barred. Here the repairs of repair.tcl
# run on every net's global route, with the margins that the ECO stage used
# on run top-trunk-eco2, where the same repairs took setup at global-route
# parasitics from -90.5 ps to +15 ps and slew from 388 to 4 pins. Until
# then they ran only after a full detailed route, which had then to be
# repeated (2 h 17 min at 12 threads); here the one detailed route that
# follows takes the repaired design. Cells move freely, then are legalized,
# and the global routes are brought up to date in the database, from which
# detailed routing takes them.
source [file join [file dirname [info script]] repair.tcl]

global_route -start_incremental
estimate_parasitics -global_routing
top_repair grt_repair $::env(GRT_REPAIR_SETUP_MARGIN) $::env(GRT_REPAIR_SLEW_MARGIN) \
  $::env(GRT_REPAIR_SETUP_PASSES) $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair.rpt
estimate_parasitics -global_routing
top_repair_figures grt_repair "after the global routes' update"
