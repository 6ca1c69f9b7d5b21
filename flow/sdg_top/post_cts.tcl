# ============================================================================
# post_cts.tcl : the top's repair after the clock tree
# ============================================================================

# The shared post_cts.tcl, with each load of a forked input port given its
# own hold delay (port_hold.tcl) ahead of the flow's hold repair
source $::env(PORT_HOLD_TCL)

rename repair_timing_helper port_hold_repair_timing_helper
proc repair_timing_helper {args} {
  if {"-hold" in $args} {
    port_hold $::env(HOLD_SLACK_MARGIN) $::env(PORT_HOLD_SETUP_MARGIN) $::env(PORT_HOLD_CELLS)
    estimate_parasitics -placement
  }
  port_hold_repair_timing_helper {*}$args
}

source flow/common/post_cts.tcl
