# ============================================================================
# route_estimate.tcl : early global route of the placed top
# ============================================================================

# Run through ORFS 'make run'. The overflow and the congestion map show
# whether the spine carries the broadcast, packet and state bus wires.
read_db $::env(ESTIMATE_ODB)
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(ESTIMATE_REPORT)
