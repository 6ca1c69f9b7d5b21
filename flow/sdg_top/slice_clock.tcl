# ============================================================================
# slice_clock.tcl : slice clock trunk and the top tree's common delay
# ============================================================================

# The tree builder puts the slices' clock pins and the clock gates on one
# macro tree and then delays every other branch to the slices' internal
# insertion, mostly with chains ahead of single gates. The slice pins are
# taken off the clock net before the tree is built instead. Afterwards they
# are fed from the port by a balanced trunk along the spine, and one delay
# chain ahead of the top's own tree brings its registers' mean to the
# slices' internal arrival at both corners.

set ::slice_clock_master  sdg_slice
set ::slice_clock_pin     clk_core
set ::slice_clock_buffer  BUFx12f_ASAP7_75t_SL
set ::slice_clock_delay   BUFx12f_ASAP7_75t_L
set ::slice_clock_span    110.0

# ----------------------------------------------------------------------------
# Before the tree: detach the slice clock pins
# ----------------------------------------------------------------------------

proc slice_clock_detach {} {
  set block [ord::get_db_block]
  set ::slice_clock_detached {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::slice_clock_master} continue
    lappend ::slice_clock_detached [$inst getName]
    [$inst findITerm $::slice_clock_pin] disconnect
  }
  if {![llength $::slice_clock_detached]} { error "slice_clock: no $::slice_clock_master found" }
  puts "slice_clock: detached [llength $::slice_clock_detached] slice clock pins"
}

# ----------------------------------------------------------------------------
# After the tree: trunk from the port to every slice pin
# ----------------------------------------------------------------------------

proc slice_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {int($x * $micron)}] [expr {int($y * $micron)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

# Repeaters from the port to the spine's centre, a buffer between the two
# columns of each half, and a tap per column for its north and south slice
proc slice_clock_trunk {port} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set root [[$block findBTerm $port] getNet]

  set columns {}
  set ys {}
  foreach name $::slice_clock_detached {
    set box [[[$block findInst $name] findITerm $::slice_clock_pin] getBBox]
    dict lappend columns [format %.1f [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]] $name
    lappend ys [expr {[$box yMin] / double($micron)}]
  }
  set spine_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set xs [lsort -real [dict keys $columns]]
  set centre_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]

  set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set port_x [expr {[$port_box xMax] / double($micron) + 4.0}]
  set port_y [expr {[$port_box yMin] / double($micron)}]

  set steps [expr {int(ceil(($centre_x - $port_x) / $::slice_clock_span))}]
  set net $root
  for {set index 0} {$index < $steps} {incr index} {
    set x [expr {$port_x + $index * ($centre_x - $port_x) / $steps}]
    set y [expr {$port_y + ($spine_y - $port_y) * $index / double($steps)}]
    set net [slice_clock_buffer slice_clock_trunk_$index $::slice_clock_buffer $x $y $net]
  }
  set centre [slice_clock_buffer slice_clock_centre $::slice_clock_buffer $centre_x $spine_y $net]

  # The centre drove both halves' 160 um wires alone, with 171 ps of slew
  # at the west half's buffer and that half 14 ps later than the east at the
  # slow corner (run clean-base3): each half's run gets repeaters at the
  # trunk's span
  set half [expr {[llength $xs] / 2}]
  foreach side {west east} side_xs [list [lrange $xs 0 [expr {$half - 1}]] [lrange $xs $half end]] {
    set middle_x [expr {([lindex $side_xs 0] + [lindex $side_xs end]) / 2.0}]
    set run $centre
    set side_steps [expr {int(ceil(abs($middle_x - $centre_x) / $::slice_clock_span))}]
    for {set index 1} {$index < $side_steps} {incr index} {
      set x [expr {$centre_x + ($middle_x - $centre_x) * $index / double($side_steps)}]
      set run [slice_clock_buffer slice_clock_${side}_run_$index $::slice_clock_buffer $x $spine_y $run]
    }
    set middle [slice_clock_buffer slice_clock_$side $::slice_clock_buffer $middle_x $spine_y $run]
    foreach column_x $side_xs {
      set tap [slice_clock_buffer slice_clock_tap_[expr {int($column_x)}] $::slice_clock_buffer $column_x $spine_y $middle]
      foreach name [dict get $columns $column_x] {
        [[$block findInst $name] findITerm $::slice_clock_pin] connect $tap
      }
    }
  }
  puts [format "slice_clock: trunk along y %.1f um to the centre at x %.1f um, %d repeaters" $spine_y $centre_x $steps]
}

# ----------------------------------------------------------------------------
# After the trunk: common delay ahead of the top's own tree
# ----------------------------------------------------------------------------

# Arrival of a rising clock at a pin, midway between early and late, in ps
proc slice_clock_arrival {pin_name corner} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
    return [expr {[dict get $corners $corner] * 1e12}]
  }
  error "slice_clock: no clock arrives at $pin_name"
}

# The slice view's insertion at a corner, from its clock tree path arc
proc slice_clock_insertion {corner} {
  set variable [string toupper $corner]_LIB_FILES
  foreach file $::env($variable) {
    if {![string match *$::slice_clock_master* [file tail $file]]} continue
    set stream [open $file]
    set text [read $stream]
    close $stream
    # The first max_clock_tree_path arc is the one that the timer reads
    set start [string first max_clock_tree_path $text]
    if {$start >= 0 && [regexp -start $start {cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} $text -> value]} {
      return $value
    }
  }
  error "slice_clock: no insertion of $::slice_clock_master in $variable"
}

# Slices' internal arrival less the registers' mean at each corner
proc slice_clock_offsets {clock insertions} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set offsets {}
  dict for {corner insertion} $insertions {
    set sum 0.0
    foreach name $::slice_clock_detached {
      set sum [expr {$sum + [slice_clock_arrival $name/$::slice_clock_pin $corner] + $insertion}]
    }
    set slices [expr {$sum / [llength $::slice_clock_detached]}]
    set mean [mean_clock_arrival $clock $corner]
    dict set offsets $corner [expr {$slices - $mean}]
    puts [format "slice_clock: %s slices at %.1f ps, registers' mean %.1f ps" $corner $slices $mean]
  }
  return $offsets
}

proc slice_clock_chain {port count} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]

  # Undo an earlier chain
  set chain {}
  while {[set inst [$block findInst slice_clock_delay_[llength $chain]]] ne "NULL"} { lappend chain $inst }
  if {[llength $chain]} {
    set last [[[lindex $chain end] findITerm Y] getNet]
    set loads {}
    foreach iterm [$last getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    foreach iterm $loads { $iterm disconnect }
    foreach inst $chain {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    foreach iterm $loads { $iterm connect $root }
  }
  if {!$count} return

  # Everything on the port's net but the trunk moves behind the chain
  set trunk [[$block findInst slice_clock_trunk_0] findITerm A]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [$iterm getId] != [$trunk getId]} { lappend loads $iterm }
  }
  foreach iterm $loads { $iterm disconnect }
  set micron [$block getDbUnitsPerMicron]
  set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {[$port_box xMax] / double($micron) + 3.0}]
  set y [expr {[$port_box yMin] / double($micron)}]
  set net $root
  for {set index 0} {$index < $count} {incr index} {
    set net [slice_clock_buffer slice_clock_delay_$index $::slice_clock_delay $x $y $net]
  }
  foreach iterm $loads { $iterm connect $net }
}

# Two buffers give each corner's step; the length with the smaller worst
# residual of both corners is kept
proc slice_clock_attach {clock port corners} {
  set insertions {}
  foreach corner $corners { dict set insertions $corner [slice_clock_insertion $corner] }
  slice_clock_trunk $port
  set before [slice_clock_offsets $clock $insertions]
  slice_clock_chain $port 2
  set after [slice_clock_offsets $clock $insertions]
  set best_count 0
  set best_residual 1e9
  for {set count 0} {$count <= 24} {incr count} {
    set residual 0.0
    dict for {corner offset} $before {
      set step [expr {max(1.0, ($offset - [dict get $after $corner]) / 2.0)}]
      set residual [expr {max($residual, abs($offset - $count * $step))}]
    }
    if {$residual < $best_residual} {
      set best_residual $residual
      set best_count $count
    }
  }
  slice_clock_chain $port $best_count
  set ::slice_clock_count $best_count
  set ::slice_clock_insertions $insertions
  puts [format "slice_clock: %d delay buffers ahead of the top's tree, %.1f ps predicted residual" $best_count $best_residual]
  global_connect
  slice_clock_offsets $clock $insertions
}

# ----------------------------------------------------------------------------
# After the top's tree is balanced: the chain's length measured again
# ----------------------------------------------------------------------------

# The chain's length is predicted from the step of two buffers, but the
# step is not linear: six buffers, predicted to leave 2.7 ps (slow) and
# 15.9 ps (fast), left the slices 26.8 and 26.3 ps after the registers' mean
# at the tree (run clean-base3), and the leaves' balancing moves the mean
# afterwards. Here the chain is made one buffer longer or shorter while the
# measured worst offset of both corners falls, after the leaves are
# balanced; the chain sits ahead of the whole tree, so it moves every
# register alike and leaves the balance of gates and leaves as it is.
proc slice_clock_worst {offsets} {
  set worst 0.0
  dict for {corner offset} $offsets { set worst [expr {max($worst, abs($offset))}] }
  return $worst
}

proc slice_clock_refit {clock port} {
  if {![info exists ::slice_clock_count]} { error "slice_clock: refit before the chain" }
  set count $::slice_clock_count
  set offsets [slice_clock_offsets $clock $::slice_clock_insertions]
  set worst [slice_clock_worst $offsets]
  puts [format "slice_clock: refit from %d buffers, worst offset %.1f ps" $count $worst]
  for {set round 0} {$round < 6} {incr round} {
    set sum 0.0
    dict for {corner offset} $offsets { set sum [expr {$sum + $offset}] }
    # Slices late: a longer chain delays the top's registers towards them
    set next [expr {$sum > 0 ? $count + 1 : $count - 1}]
    if {$next < 0} break
    slice_clock_chain $port $next
    global_connect
    set next_offsets [slice_clock_offsets $clock $::slice_clock_insertions]
    set next_worst [slice_clock_worst $next_offsets]
    if {$next_worst >= $worst} {
      slice_clock_chain $port $count
      global_connect
      break
    }
    set count $next
    set offsets $next_offsets
    set worst $next_worst
  }
  set ::slice_clock_count $count
  set final [slice_clock_offsets $clock $::slice_clock_insertions]
  puts [format "slice_clock: refit to %d buffers, worst offset %.1f ps" $count [slice_clock_worst $final]]
}
