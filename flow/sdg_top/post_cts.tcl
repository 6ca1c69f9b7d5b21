# ============================================================================
# post_cts.tcl : the top's repair after the clock tree
# ============================================================================

# The shared post_cts.tcl, with the top's own steps around it: the slices'
# clock trunk and the common delay ahead of the top's tree (slice_clock.tcl)
# before the SDC's budgets are set from the tree, and before hold repair the
# budgets set again from the final tree (after the leaves are balanced, and
# again before hold repair) and, with TOP_PORT_HOLD = 1, each load of a
# forked input port given its own hold delay (port_hold.tcl).
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
if {[info exists ::slice_clock_detached]} {
  slice_clock_attach clk_core clk_core {slow fast}
}

# Lockup latches off the tree's leaves
# ----------------------------------------------------------------------------
# The tree builder left some lockup latches on upper nets of the register
# tree, with up to 228 ps of clock slew at the slow corner (run top-trunk).
# Each latch clocked from the root's tree moves to its nearest leaf.
proc lockup_ungated {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getName] eq $root} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc lockup_leaves {root} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {![string match "clknet_leaf_*_${root}_regs" [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend leaves [list $net $x $y]
      }
    }
  }
  if {![llength $leaves]} { error "lockup_leaves: no leaf nets of ${root}_regs" }
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match "scan_lockup_*" [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {[string match "*leaf_*" [$net getName]] || ![lockup_ungated $net $root]} continue
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    $clock disconnect
    $clock connect $best
    incr moved
    puts [format "lockup_leaves: %s from %s to %s, %.1f um away" [$inst getName] [$net getName] \
      [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
  puts "lockup_leaves: $moved latches moved"
}
lockup_leaves clk_core

# Far registers to the nearest leaf of their own branch
# ----------------------------------------------------------------------------
# The tree builder hung some registers on leaves far from them: at the tree
# of the strip top of run release-1.0, u_registers.g_counter[4].u_counter.
# low_near sat 116 um from its leaf buffer and others up to 87 um, and the
# routed top read up to 130.4 ps of clock slew at the typical corner on six
# register clock pins, against 60 ps. Each register farther than the
# distance from the buffer that drives its clock moves to the nearest leaf
# net (clknet_leaf_*) below the same clock gate or port, as the lockup
# latches do above; leaf balancing and repair follow.
# The tree that a clock net belongs to, from the tree builder's net names
# (clknet_leaf_3_clk_core_regs and clknet_4_13__leaf_clk_core_regs are of
# clk_core_regs, the register tree; clknet_leaf_7_clk_core of the gates'
# tree, which has no delay ahead of the gates)
proc far_sink_branch {net} {
  if {[regexp {^clknet_(?:leaf_\d+|\d+_\d+__leaf)_(.+)$} [$net getName] -> tree]} { return $tree }
  return ""
}

proc far_sink_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc far_sinks {distance_um} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $distance_um]
  # Leaf nets of the tree builder, by branch
  set leaves {}
  foreach net [$block getNets] {
    if {![string match "clknet_leaf_*" [$net getName]]} continue
    set driver [far_sink_driver $net]
    if {$driver eq ""} continue
    lassign [$driver getLocation] x y
    dict lappend leaves [far_sink_branch $net] [list $net $x $y]
  }
  if {![dict size $leaves]} { error "far_sinks: no leaf nets" }
  set moved 0
  set worst 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {[string match "scan_lockup_*" [$inst getName]]} continue
    # Clock gates keep their place on the gates' tree (gate_balance.tcl)
    if {[string match "ICG*" [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isClocked]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match "clknet_*" [$net getName]]} continue
      set driver [far_sink_driver $net]
      if {$driver eq ""} continue
      lassign [$inst getLocation] x y
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance <= $limit} continue
      set branch [far_sink_branch $net]
      if {$branch eq "" || ![dict exists $leaves $branch]} continue
      set best ""
      set best_distance $distance
      foreach leaf [dict get $leaves $branch] {
        lassign $leaf leaf_net leaf_x leaf_y
        set leaf_distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$leaf_distance < $best_distance} {
          set best $leaf_net
          set best_distance $leaf_distance
        }
      }
      if {$best eq ""} continue
      $iterm disconnect
      $iterm connect $best
      incr moved
      set worst [expr {max($worst, $best_distance)}]
      puts [format "far_sinks: %s from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$net getName] \
        [expr {$distance / double([$block getDbUnitsPerMicron])}] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }
  }
  puts [format "far_sinks: %d registers moved, farthest now %.1f um from its leaf" $moved \
    [expr {$worst / double([$block getDbUnitsPerMicron])}]]
}
if {[info exists ::env(FAR_SINK_DISTANCE)]} {
  far_sinks $::env(FAR_SINK_DISTANCE)
}

# A buffer of its own beside each latch far from its leaf buffer
# ----------------------------------------------------------------------------
# The latches beside the slices' scan pins stand where the top has few
# registers, and the tree builder hung them on leaves up to 92 um away, with
# 81 ps of clock slew at the slow corner on placement parasitics (run
# latch-root). A latch whose clock driver stands farther than the distance
# gets a buffer beside it, so that the long wire ends at the buffer's input
# and the latch's clock pin sees a short one.
proc lockup_buffers {distance_um master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "lockup_buffers: no master $master_name" }
  set limit [ord::microns_to_dbu $distance_um]
  set added 0
  foreach inst [$block getInsts] {
    if {![string match "scan_lockup_*" [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance <= $limit} continue
    set name "clock_buffer_[$inst getName]"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $clock disconnect
    [$buffer findITerm A] connect $net
    set local [odb::dbNet_create $block "${name}_net"]
    $local setSigType CLOCK
    [$buffer findITerm Y] connect $local
    $clock connect $local
    incr added
    puts [format "lockup_buffers: %s, %.1f um from %s" [$inst getName] \
      [expr {$distance / double([$block getDbUnitsPerMicron])}] [$driver getName]]
  }
  puts "lockup_buffers: $added latches buffered"
}
lockup_buffers $::env(LOCKUP_BUFFER_DISTANCE) $::env(LOCKUP_BUFFER_CELL)

if {[info exists ::env(PORT_HOLD_TCL)]} {
  source $::env(PORT_HOLD_TCL)
}

rename repair_timing_helper top_repair_timing_helper
proc repair_timing_helper {args} {
  # Leaf buffers that lead the registers' mean delayed to it, once, after
  # the gates' branches are (gate_balance.tcl) and before any repair
  if {[info exists ::env(LEAF_BALANCE_THRESHOLD)] && ![info exists ::leaf_balanced]} {
    set ::leaf_balanced 1
    leaf_balance clk_core $::env(LEAF_BALANCE_THRESHOLD)
    if {[info exists ::slice_clock_detached]} {
      slice_clock_refit clk_core clk_core
    }
    source $::env(BLOCK_SDC)
    if {[info exists ::env(FLOW_EXCEPTIONS_SDC)]} {
      source $::env(FLOW_EXCEPTIONS_SDC)
    }
    estimate_parasitics -placement
  }
  if {"-hold" in $args} {
    # Clock gates' delay chains have moved the registers' mean: the port
    # budgets' reference register follows it
    source $::env(BLOCK_SDC)
    if {[info exists ::env(FLOW_EXCEPTIONS_SDC)]} {
      source $::env(FLOW_EXCEPTIONS_SDC)
    }
    if {[info exists ::env(PORT_HOLD_TCL)]} {
      port_hold $::env(HOLD_SLACK_MARGIN) $::env(PORT_HOLD_SETUP_MARGIN) $::env(PORT_HOLD_CELLS)
    }
    estimate_parasitics -placement
  }
  top_repair_timing_helper {*}$args
}

source flow/common/post_cts.tcl
