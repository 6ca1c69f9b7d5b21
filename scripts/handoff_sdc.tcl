# ============================================================================
# handoff_sdc.tcl : one mode's constraints written out as plain SDC
# ============================================================================

# Run through ORFS 'make run' with CORNERS set to every corner and
# SIGNOFF_MODE to the mode, which is how the sign-off reads the constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
foreach corner $::env(CORNERS) spef $::env(HANDOFF_SPEFS) {
  read_spef -corner $corner $spef
}

# The port budgets count from the register nearest the registers' mean clock
# arrival at all three corners, which write_sdc keeps as a reference pin
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC_FILES) {
  read_sdc $sdc
}
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_SDC)

# ----------------------------------------------------------------------------
# Mode header
# ----------------------------------------------------------------------------

set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
set file [open $::env(HANDOFF_SDC) w]
puts $file "# $::env(DESIGN_NAME), mode $::env(SIGNOFF_MODE)"
puts $file "# [join $::env(HANDOFF_SDC_FILES)] with SIGNOFF_MODE=$::env(SIGNOFF_MODE), resolved on the routed database"
puts $file "set_units -time ps -capacitance fF"
puts -nonewline $file $text
close $file
puts "handoff_sdc: $::env(HANDOFF_SDC)"
