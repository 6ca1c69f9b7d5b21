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
# Reference of the port budgets
# ----------------------------------------------------------------------------
# The top's sign-off reads the slices as macros, so its port budgets count
# from the register nearest the mean clock arrival at the top's own
# registers. Read flat, the slices' registers (four times as many) would
# move that mean, so the SDC calls the proc named in top_port_reference
# instead of at_mean_arrival. The rule is the same: each register at its
# active edge, midway between early and late, and the nearest rising-edge
# register as the reference.
set block_prefixes [lmap block $blocks { string cat [get_full_name $block] / }]

proc outside_blocks {pins} {
  set kept {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set inside 0
    foreach prefix $::block_prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} { set inside 1; break }
    }
    if {!$inside && ![get_property [get_cells -of_objects $pin] is_clock_gate]} { lappend kept $pin }
  }
  return $kept
}

proc top_register_reference {clock} {
  if {![llength $::block_prefixes]} {
    error "no $::env(FLAT_BLOCK_CELL) instance to leave out of the mean"
  }
  set_propagated_clock [all_clocks]
  set falling_edge [sta::time_sta_ui [[sta::find_clock $clock] time fall]]

  set rising  [outside_blocks [all_registers -clock_pins -rise_clock $clock]]
  set falling [outside_blocks [all_registers -clock_pins -fall_clock $clock]]

  # A register that the clock does not reach at its active edge has no
  # arrival and is left out of the mean. The count is reported, and the
  # check fails unless every register is reached.
  set latency [dict create]
  set total 0.0
  set count 0
  foreach {edge pins} [list rise $rising fall $falling] {
    foreach pin $pins {
      set early [get_property $pin arrival_min_$edge]
      set late  [get_property $pin arrival_max_$edge]
      if {!([string is double -strict $early] && [string is double -strict $late]
            && abs($early) < 1e6 && abs($late) < 1e6)} continue
      set time [expr {($early + $late) / 2.0}]
      if {$edge eq "rise"} {
        dict set latency $pin $time
      } else {
        set time [expr {$time - $falling_edge}]
      }
      set total [expr {$total + $time}]
      incr count
    }
  }
  if {![dict size $latency]} {
    error "$clock reaches no rising-edge register outside the [llength $::block_prefixes] block instances"
  }
  set mean [expr {$total / $count}]

  # Nearest rising-edge register, the first name on a tie
  set ranked {}
  dict for {pin time} $latency {
    lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin $time]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name pin time
  set registers [expr {[llength $rising] + [llength $falling]}]
  result reference_$clock "$name [format %.1f $time] mean [format %.1f $mean] registers $count of $registers"
  return $pin
}
set ::top_port_reference top_register_reference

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

# ----------------------------------------------------------------------------
# Slew against each pin's Liberty limit
# ----------------------------------------------------------------------------
# The slice's timing view gives its input pins no transition limit, so the
# top's sign-off reads no limit there; flat, the slices' first cells behind
# those pins are checked against their own. Every violator line is parsed,
# and the count must equal the tool's own count.
set slew_report "[file rootname $::env(FLAT_REPORT)]_slew.rpt"
report_check_types -max_slew -violators -no_line_splits -digits 1 > $slew_report
set counted [sta::max_slew_violation_count]
set parsed 0
set inside 0
set worst_slew 0.0
set worst_pin none
set stream [open $slew_report]
while {[gets $stream line] >= 0} {
  if {![string match "*VIOLATED*" $line]} continue
  if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)\s*$} $line -> pin limit slew slack]} {
    close $stream
    stop "unparsed slew line: $line"
  }
  incr parsed
  if {[string match "u_slice*/*" $pin]} { incr inside }
  if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin $pin }
}
close $stream
if {$parsed != $counted} {
  stop "slew report lists $parsed violators, the tool counts $counted"
}
result slew_violations $counted
result slew_inside_slices $inside
result slew_worst "$worst_pin [format %.1f $worst_slew]"

set report $::env(FLAT_REPORT)
report_parasitic_annotation -report_unannotated > $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
check_setup -verbose >> $report
result report $report
