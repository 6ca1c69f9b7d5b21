# ============================================================================
# scan_stitch.tcl : top scan chains through the slices' chains
# ============================================================================

source [file join [file dirname [info script]] .. common scan.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------
# The clock pin is followed back through clock gates, buffers and inverters
# to the port that feeds it.
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { return [$port getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------
# A synchronizer's first stage must feed its second stage and nothing else,
# so the second stage follows the first in the chain. Returns a dictionary
# from first to second stage.
proc synchronizer_pairs {flops} {
  set pairs [dict create]
  foreach flop $flops {
    if {![string match "*first_stage*" [$flop getName]]} continue
    set second ""
    set nets [list [[$flop findITerm QN] getNet]]
    for {set level 0} {$level < 2 && $second eq ""} {incr level} {
      set next {}
      foreach net $nets {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {$inst eq $flop} continue
          set master [[$inst getMaster] getName]
          if {[string match "SDFH*" $master] && [[$load getMTerm] getName] eq "D"} {
            set second $inst
          } elseif {[regexp {^(BUF|INV)} $master] && [$load isInputSignal]} {
            lappend next [[$inst findITerm Y] getNet]
          }
        }
      }
      set nets $next
    }
    if {$second eq ""} {
      error "synchronizer_pairs: no second stage found after [$flop getName]"
    }
    dict set pairs $flop $second
  }
  return $pairs
}

proc with_second_stages {ordered pairs} {
  set result {}
  foreach flop $ordered {
    lappend result $flop
    if {[dict exists $pairs $flop]} { lappend result [dict get $pairs $flop] }
  }
  return $result
}

# ----------------------------------------------------------------------------
# Lockup latches and slice pins
# ----------------------------------------------------------------------------
proc latch_master {} {
  foreach name {DLLx1_ASAP7_75t_L DLLx1_ASAP7_75t_R DLLx1_ASAP7_75t_SL} {
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL"} { return $master }
  }
  error "scan_stitch: no DLLx1 master loaded"
}

# The latch is transparent while its clock is low, so it holds the launched
# bit for half a cycle and the next element may be clocked later.
proc lockup_latch {name data_net clock_net location} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [latch_master] $name]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $output
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  return $output
}

# A place in the spine, just off the slice pin
proc beside_pin {slice pin_name} {
  lassign [scan_centre [$slice findITerm $pin_name]] x y
  set step [ord::microns_to_dbu 2.5]
  if {[$slice getOrient] eq "R0"} {
    return [list $x [expr {$y - $step}]]
  }
  return [list $x [expr {$y + $step}]]
}

# In the spine at the mouth of the channel that leads to a south-edge port.
# There the latch shares a leaf of the tree with the spine's registers; at
# the port, 95 um from the spine, its leaf came 92 ps after the registers'
# mean at the slow corner (run top-trunk).
proc spine_mouth {port_name slices} {
  set x [lindex [scan_centre [[ord::get_db_block] findBTerm $port_name]] 0]
  dict for {number slice} $slices {
    if {[$slice getOrient] eq "MX"} {
      set edge [[$slice getBBox] yMax]
      break
    }
  }
  return [list $x [expr {$edge + [ord::microns_to_dbu 2.5]}]]
}

proc drive_slice_pin {slice pin_name net} {
  set iterm [$slice findITerm $pin_name]
  if {$iterm eq "NULL"} { error "scan_stitch: [$slice getName] has no pin $pin_name" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    scan_remove_ties $old
  }
  $iterm connect $net
}

proc slice_pin_net {slice pin_name} {
  set iterm [$slice findITerm $pin_name]
  if {$iterm eq "NULL"} { error "scan_stitch: [$slice getName] has no pin $pin_name" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$slice getName]_$pin_name"]
    $iterm connect $net
  }
  return $net
}

proc shift_through {flops net} {
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $net
    }
  }
  return $net
}

# ----------------------------------------------------------------------------
# Flops by domain, slices by number
# ----------------------------------------------------------------------------
set core_flops {}
set ring_flops {}
foreach flop [scan_flops] {
  switch -- [clock_port $flop] {
    clk_core { lappend core_flops $flop }
    clk_ring { lappend ring_flops $flop }
    default  { error "scan_stitch: no clock port found for [$flop getName]" }
  }
}

set pairs [synchronizer_pairs [concat $core_flops $ring_flops]]
set seconds [dict values $pairs]
set core_heads {}
foreach flop $core_flops {
  if {$flop ni $seconds} { lappend core_heads $flop }
}
set ring_heads {}
foreach flop $ring_flops {
  if {$flop ni $seconds} { lappend ring_heads $flop }
}

set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sdg_slice"} continue
  regexp {u_slice(\d+)$} [$inst getName] -> number
  dict set slices $number $inst
}

# ----------------------------------------------------------------------------
# Core chains
# ----------------------------------------------------------------------------
# Chain k takes the k-th sixteenth of the core flops from the west, then the
# two chains 2(k mod 2) and 2(k mod 2)+1 of slice k/2, which stands in the
# same column. A lockup latch sits wherever the chain enters or leaves a
# slice: the one after a slice on the slice's clock, the others on the root
# clock.
set core_chains    16
set stripe_width   [ord::microns_to_dbu 4.0]
set report         {}
set points {}
foreach flop $core_heads {
  lappend points [list $flop [lindex [scan_centre $flop] 0]]
}
set sorted [lmap point [lsort -integer -index 1 $points] { lindex $point 0 }]
set total  [llength $sorted]

set root_clock [[$block findBTerm clk_core] getNet]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set in_port  "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  set slice [dict get $slices [expr {$chain / 2}]]
  set first_slice_chain [expr {2 * ($chain % 2)}]

  set first [expr {$chain * $total / $core_chains}]
  set last  [expr {($chain + 1) * $total / $core_chains - 1}]
  set start_x [lindex [scan_centre [$block findBTerm $in_port]] 0]
  set ordered [scan_order [lrange $sorted $first $last] $start_x $stripe_width]
  set ordered [with_second_stages $ordered $pairs]

  set net [scan_chain_start $in_port]
  set net [shift_through $ordered $net]
  # The first latch takes the root clock too, not the last top flop's: that
  # flop may be on a gated clock, whose leaf stood up to 132 um from the
  # latch beside the slice's pin, with 180 ps of clock slew on 64 pins at TT
  # (run clean-base2). In shift mode scan_en opens every clock gate, so the
  # two rise together.
  set clock_net $root_clock
  set slice_clock [[$slice findITerm clk_core] getNet]
  set latches 0

  foreach slice_chain [list $first_slice_chain [expr {$first_slice_chain + 1}]] {
    set pin "scan_in\[$slice_chain\]"
    set net [lockup_latch scan_lockup_${chain}_$latches $net $clock_net [beside_pin $slice $pin]]
    incr latches
    drive_slice_pin $slice $pin $net
    set net [slice_pin_net $slice "scan_out\[$slice_chain\]"]
    set clock_net $slice_clock
  }
  # The last latch takes the root clock and launches on the falling edge.
  # The wire to the port follows it, which the shift budget allows.
  set net [lockup_latch scan_lockup_${chain}_$latches $net $root_clock \
    [spine_mouth $out_port $slices]]
  incr latches
  scan_chain_end $out_port $net

  lappend report [format "%-12s %5d top flops, %-9s chains %d and %d, %d lockup latches" \
    "chain $chain" [llength $ordered] [$slice getName] $first_slice_chain \
    [expr {$first_slice_chain + 1}] $latches]
}

# ----------------------------------------------------------------------------
# Ring chain
# ----------------------------------------------------------------------------
set ring_chain 16
set in_port  "scan_in\[$ring_chain\]"
set out_port "scan_out\[$ring_chain\]"
set start_x  [lindex [scan_centre [$block findBTerm $in_port]] 0]
set ordered  [with_second_stages [scan_order $ring_heads $start_x $stripe_width] $pairs]
set net [shift_through $ordered [scan_chain_start $in_port]]
scan_chain_end $out_port $net
lappend report [format "%-12s %5d ring flops" "chain $ring_chain" [llength $ordered]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report_file [open $::env(TOP_SCAN_REPORT) w]
foreach line $report {
  puts $line
  puts $report_file $line
}
puts $report_file "synchronizer pairs kept together: [dict size $pairs]"
close $report_file
