# ============================================================================
# sdg_top.sdc : top-level clocks, port budgets and exceptions
# ============================================================================
# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# func or shift, from sdc_mode or the sign-off run's SIGNOFF_MODE. scan_en is
# held only in sign-off, so that the flow's functional run also times and
# repairs the shift paths.
if {[info exists ::sdc_mode]} {
  set top_mode $::sdc_mode
} elseif {[info exists ::SIGNOFF_MODE]} {
  set top_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set top_mode $::env(SIGNOFF_MODE)
} else {
  set top_mode func
}
if {$top_mode ni {func shift}} {
  error "sdg_top.sdc: unknown mode '$top_mode'"
}
set top_signoff [expr {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set top_core_period [dict get {func 938 shift 10000} $top_mode]
set top_ring_period [dict get {func 5000 shift 10000} $top_mode]

create_clock -name clk_core -period $top_core_period [get_ports clk_core]
create_clock -name clk_ring -period $top_ring_period [get_ports clk_ring]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only. It is seen here only when the slices are
# read as netlists for flat timing; the slices' own views carry it otherwise.
set top_typical_only [get_lib_cells -quiet */fakeregfile_64x64]
if {[llength $top_typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $top_typical_only
  set_timing_derate -late  1.10 -cell_delay $top_typical_only
}

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------
if {$top_mode eq "func"} {
  # Functional mode: the reset synchronizers drive the resets
  set_case_analysis 0 [get_ports test_mode]
}
if {$top_mode eq "func" && $top_signoff} {
  # Functional sign-off: scan multiplexers and clock-gate test enables off
  set_case_analysis 0 [get_ports scan_en]
}
if {$top_mode eq "shift"} {
  # Scan shift: chains and clock gates open, reset synchronizers bypassed
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]

  # Both resets stay released while the chains shift, since the bypass
  # passes them straight to the registers' synchronous resets
  set_case_analysis 1 [get_ports rst_core_n]
  set_case_analysis 1 [get_ports rst_ring_n]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Timing views are written without the driver (SDG_TOP_VIEWS = 1)
if {![info exists ::env(SDG_TOP_VIEWS)] || !$::env(SDG_TOP_VIEWS)} {
  source constraints/sdg_top_driver.sdc
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Each budget counts from the mean clock arrival at the registers. The test
# ports carry no traffic in the functional mode, so there they take only
# 100 ps: a lockup latch at a chain's end launches half a cycle late.
source /opt/signoff/sdc.tcl

proc top_ports_in {direction patterns} {
  set found {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq $direction} {
        lappend found $port
      }
    }
  }
  return $found
}

# Chains 0 to 15 shift on clk_core, chain 16 on clk_ring
set top_ring_chain 16
set top_core_test  {scan_en test_mode}
for {set top_chain 0} {$top_chain < $top_ring_chain} {incr top_chain} {
  lappend top_core_test "scan_in\[$top_chain\]" "scan_out\[$top_chain\]"
}
set top_ring_test  [list "scan_in\[$top_ring_chain\]" "scan_out\[$top_ring_chain\]"]

# clock, port patterns, functional input and output budget
set top_budgets [list \
  [list clk_core {axi_*}        500  470 ] \
  [list clk_core {sb_*}         330  330 ] \
  [list clk_core {tile_*}       420  420 ] \
  [list clk_core $top_core_test 100  100 ] \
  [list clk_ring {ring_*}       2000 2000] \
  [list clk_ring $top_ring_test 100  100 ] \
]

# Sign-off sees the slices as macros, so the budgets count from the top's own
# registers. The flat timing check reads the slices' registers as well and
# names a command in top_port_reference that picks the reference pin among
# the top's registers by the same rule.
set top_arrival [dict create]
foreach top_clock {clk_core clk_ring} {
  if {[info exists ::top_port_reference]} {
    dict set top_arrival $top_clock [list -clock $top_clock -reference_pin [{*}$::top_port_reference $top_clock]]
  } else {
    dict set top_arrival $top_clock [at_mean_arrival $top_clock]
  }
}

foreach top_budget $top_budgets {
  lassign $top_budget top_clock top_patterns top_input_budget top_output_budget
  if {$top_mode eq "shift"} {
    set top_input_budget  4000
    set top_output_budget 4000
  }
  set top_inputs  [top_ports_in input  $top_patterns]
  set top_outputs [top_ports_in output $top_patterns]
  set top_outside [dict get $top_arrival $top_clock]
  if {[llength $top_inputs]} {
    set_input_delay  {*}$top_outside -max $top_input_budget  $top_inputs
    set_input_delay  {*}$top_outside -min 0                  $top_inputs
  }
  if {[llength $top_outputs]} {
    set_output_delay {*}$top_outside -max $top_output_budget $top_outputs
    set_output_delay {*}$top_outside -min 0                  $top_outputs
  }
}

# ----------------------------------------------------------------------------
# Clock domain crossing
# ----------------------------------------------------------------------------
# clk_core and clk_ring are asynchronous. Every crossing goes through the
# request and acknowledge synchronizers or holds its data until they have
# settled, so each is bounded to one core period of wire and logic instead of
# a clock relation.
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Ring to core crossings, bounded the same way
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]

# No hold relation exists from core to ring
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# No hold relation exists from ring to core
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset asserts asynchronously and is released through its synchronizer,
# so it has no clock of its own. Its paths into the synchronizers are
# bounded to one core period.
set top_reset_ports [get_ports {rst_core_n rst_ring_n}]
set_max_delay 938 -ignore_clock_latency -from $top_reset_ports -to [all_registers -async_pins]

# An asynchronous input has no hold relation to either clock
set_false_path -hold -from $top_reset_ports
