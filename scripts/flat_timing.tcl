# ============================================================================
# flat_timing.tcl : flat setup and hold of the top and its slices
# ============================================================================
# Run by flat_timing.py in sta from the project root, one mode and corner a
# session. Inputs come from FLAT_* variables and SIGNOFF_MODE. Result lines
# start with "flat_timing:".

proc result {key value} {
  puts "flat_timing: $key $value"
}

proc stop {message} {
  puts "flat_timing: error $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
foreach library $::env(FLAT_LIBERTY) {
  if {[catch {read_liberty $library} message]} { stop "Liberty $library: $message" }
}
foreach netlist $::env(FLAT_NETLISTS) {
  if {[catch {read_verilog $netlist} message]} { stop "netlist $netlist: $message" }
}

# A cell or module that no library or netlist defines stops the link
# instead of becoming a black box
if {[catch {link_design -no_black_boxes $::env(FLAT_DESIGN)} linked] || !$linked} {
  stop "link of $::env(FLAT_DESIGN) failed: $linked"
}
set leaf_cells 0
set hierarchical 0
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    incr hierarchical
  } else {
    incr leaf_cells
  }
}
result leaf_cells $leaf_cells
result hierarchical_instances $hierarchical

# ----------------------------------------------------------------------------
# Parasitics: the top's, then the block's for each of its instances
# ----------------------------------------------------------------------------
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} { stop "SPEF $::env(FLAT_TOP_SPEF): $message" }
set blocks [get_cells -hierarchical -filter "ref_name == $::env(FLAT_BLOCK_CELL)" *]
result block_instances [llength $blocks]
foreach block $blocks {
  set path [get_full_name $block]
  if {$::env(FLAT_BLOCK_SPEF) eq ""} continue
  if {[catch {read_spef -path $path $::env(FLAT_BLOCK_SPEF)} message]} {
    stop "SPEF $::env(FLAT_BLOCK_SPEF) on $path: $message"
  }
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "report_parasitic_annotation not understood: [string range $annotation 0 200]"
}

# A driver without a net or load (spare ties, the tree's dummy loads) has
# no wire to extract, so only drivers with a load count. The routed top has
# 2,775 such drivers, 2,708 of them the trees' dummy loads (clkload*) in the
# top and the slices (run top-route-hb); the slices' SPEF left out leaves
# every driver inside the eight slices (29,274 cells each) unannotated. Past
# 10,000 every listed driver counts, since the test takes minutes.
set unannotated 0
set dangling 0
set names [lrange [split $annotation "\n"] 1 end]
if {$listed > 10000} {
  set unannotated $listed
  set names {}
}
foreach line $names {
  set name [string trim $line]
  if {[string match "Found * partially*" $name]} break
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [set port [get_ports -quiet $name]] ne ""} {
    set pin [sta::get_port_pin $port]
  }
  set loads 0
  if {$pin ne "" && [set net [$pin net]] ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads > 0} {
    incr unannotated
  } else {
    incr dangling
  }
}
result unannotated_drivers $unannotated
result partially_unannotated_drivers $partial
result unannotated_without_load $dangling

# ----------------------------------------------------------------------------
# Constraints of the mode, with the tree built
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  if {[catch {source $sdc} message]} { stop "SDC $sdc: $message" }
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
result setup_slack_ps [format %.1f [sta::worst_slack -max]]
result hold_slack_ps [format %.1f [sta::worst_slack -min]]
result setup_violations [sta::endpoint_violation_count max]
result hold_violations [sta::endpoint_violation_count min]

set report $::env(FLAT_REPORT)
report_parasitic_annotation -report_unannotated > $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
check_setup -verbose >> $report
result report $report
