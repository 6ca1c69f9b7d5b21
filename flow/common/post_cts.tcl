# ============================================================================
# post_cts.tcl : port budgets from the built tree, then timing repair
# ============================================================================

# The SDC counts port delays from the registers' mean clock arrival once the
# tree exists, so it is read again here (ORFS has unset SDC_FILE by now).
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
if {[info exists ::env(FLOW_EXCEPTIONS_SDC)]} {
  source $::env(FLOW_EXCEPTIONS_SDC)
}

# SRAM clock pins join the tree ahead of the registers (sram_clock.tcl)
if {[info exists ::sram_clock_detached]} {
  sram_clock_attach clk_core $::env(SRAM_CLOCK_LEAD) slow
}

# Clock gates' branches delayed to the register tree (gate_balance.tcl)
if {[info exists ::env(GATE_BALANCE_TCL)]} {
  source $::env(GATE_BALANCE_TCL)
  gate_balance clk_core $::env(GATE_BALANCE_THRESHOLD)
}

# Hold delay cells that the platform's don't-use list bars (HB1xp67 to
# HB4xp67), freed for hold repair only
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}

estimate_parasitics -placement
if {![info exists ::env(SKIP_POST_CTS_SETUP_REPAIR)] || !$::env(SKIP_POST_CTS_SETUP_REPAIR)} {
  repair_timing_helper -setup
}
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
