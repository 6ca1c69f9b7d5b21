# ============================================================================
# repair.tcl : the top's slew, setup and hold repair on global-route parasitics
# ============================================================================

# Sourced by the global route stage (grt_repair.tcl) and by the ECO stage on
# the routed top (eco.tcl). The caller has the design and its constraints
# loaded, global routing open for incremental updates and parasitics
# estimated from the global routes.
#
# Order: slew first, then setup, then hold. Setup's resizing undid hold
# repair's work when it came after (-34.5 ps from +2.8 ps on the routed top of
# run top-port-hold). The hold delay cells that the platform's don't-use list
# bars (HB1xp67 to HB4xp67) are released for hold repair only, as after the
# tree: released ahead of slew repair, an HB1xp67 served as a long wire's
# repeater, with 875 ps of slew and -286.7 ps into a slice (run
# top-trunk-eco).

proc top_repair_figures {tag label} {
  set slews [sta::max_slew_violation_count]
  set caps  [sta::max_capacitance_violation_count]
  puts [format "%s: %s: setup %.1f ps (TNS %.1f ns), hold %.1f ps, %d slew and %d load violations" \
    $tag $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] $slews $caps]
}

# Setup repair removes no buffer: in run clean-base3 its first pass removed
# 41 and took the worst slack from -99.7 ps to -389.0 ps at a slice's input
# (u_slice7/grp_data[452]), ending at -339.3 ps while its total improved.
#
# tag: the log's prefix; setup_margin in ps; slew_margin in percent of the
# limits (slew and load); setup_passes bounds setup repair (0: no setup repair)
proc top_repair {tag setup_margin slew_margin setup_passes hold_margin} {
  top_repair_figures $tag "before repair"
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  top_repair_figures $tag "after slew repair"
  if {$setup_passes > 0} {
    repair_timing -setup -max_passes $setup_passes -skip_gate_cloning -skip_buffer_removal \
      -setup_margin $setup_margin
    top_repair_figures $tag "after setup repair"
  }
  if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  }
  # Input ports' loads first get graded delay cells of their own
  # (port_hold.tcl), on these parasitics as after the tree: the repair below
  # inserts one cell type alone, chosen by delay per area, and put an
  # HB4xp67 (49 ps at the fast corner, 115 ps at the slow one) ahead of the
  # capture's beat register for a 2.7 ps shortfall, which then missed setup
  # by 40.6 ps at sign-off with 183 ps of hold slack at the slow corner and
  # 71.6 ps at the fast one (run clean-base3)
  if {[info exists ::env(PORT_HOLD_TCL)]} {
    if {[info commands port_hold] eq ""} { source $::env(PORT_HOLD_TCL) }
    port_hold $hold_margin $::env(PORT_HOLD_SETUP_MARGIN) $::env(PORT_HOLD_CELLS)
  }
  repair_timing -hold -hold_margin $hold_margin -max_utilization 90
  if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  }
  top_repair_figures $tag "after hold repair"
}
