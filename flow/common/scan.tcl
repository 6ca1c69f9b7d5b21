# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Swap plain flops for scan flops
# ----------------------------------------------------------------------------

# DFFHQNx1..3 and SDFHx1 share next state !D and output QN = IQN, so with SE low
# the swap keeps the function. SE joins the scan enable at once and SI stays open
# until the chains are stitched. The instance keeps its name, place and nets.
proc scan_swap_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  if {$enable_net eq "NULL"} { error "scan_swap_flops: port $scan_enable_port has no net" }

  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isSequential] || [$master isBlock]} continue
    if {![regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      if {![string match "SDFH*" $name] && ![string match "ICG*" $name]} { lappend left "[$inst getName] ($name)" }
      continue
    }
    set scan_master [[$master getLib] findMaster SDFHx1_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$flavour]
    }

    set inst_name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $enable_net
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    incr swapped
  }
  puts "scan_swap_flops: $swapped flops swapped to SDFHx1"
  foreach item $left { puts "scan_swap_flops: not swapped: $item" }
  return $swapped
}

# ----------------------------------------------------------------------------
# Stitch chains by location
# ----------------------------------------------------------------------------

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

proc scan_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_buffer_master {} {
  foreach name {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL} {
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL"} { return $master }
  }
  error "scan: no BUFx2 master loaded"
}

proc scan_new_buffer {name input_net output_net location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [scan_buffer_master] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The first cell of a chain reads the port through a buffer, the port's own if
# the flow has put one there, else a new one beside the port.
proc scan_chain_start {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {[string match "BUF*" [$master getName]] && [$load isInputSignal]} {
      return [[[$load getInst] findITerm Y] getNet]
    }
  }
  set stem [scan_plain_name $port_name]
  set inner [odb::dbNet_create $block ${stem}_scan]
  scan_new_buffer ${stem}_scan_buffer $net $inner [scan_centre $port]
  return $inner
}

# The port's tie-off goes, and the last cell drives the port through a buffer.
proc scan_chain_end {port_name chain_net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match "BUF*" $master_name]} {
      set input [$inst findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      [$inst findITerm A] connect $chain_net
      scan_remove_ties $tie_net
      return $inst
    }
    if {![string match "TIE*" $master_name]} {
      error "scan_chain_end: $port_name is driven by [$inst getName] ($master_name)"
    }
    $driver disconnect
    scan_remove_ties $net
  }
  return [scan_new_buffer [scan_plain_name $port_name]_scan_buffer $chain_net $net [scan_centre $port]]
}

# New cells and nets take the port's name without brackets (scan_in[2] gives
# scan_in_2): a bracket in a plain name is escaped differently by each tool
# that writes or reads the netlist and its parasitics.
proc scan_plain_name {port_name} {
  return [string map {[ _ ] ""} $port_name]
}

proc scan_remove_ties {net} {
  if {$net eq "NULL"} return
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match "TIE*" [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $net
  }
}

# Order one chain's cells in upright stripes, up the first and down the next,
# starting from the side nearest its scan input, so that it ends on the far side.
proc scan_order {flops start_x stripe_width} {
  set points {}
  foreach flop $flops { lappend points [list $flop {*}[scan_centre $flop]] }
  set xs [lmap point $points { lindex $point 1 }]
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set span [expr {max($high - $low, 1)}]
  set stripes [expr {max(2, 2 * round($span / (2.0 * $stripe_width)))}]
  set reverse [expr {abs($start_x - $high) < abs($start_x - $low)}]

  set by_stripe [dict create]
  foreach point $points {
    lassign $point flop x y
    set stripe [expr {min($stripes - 1, int(($x - $low) * $stripes / $span))}]
    if {$reverse} { set stripe [expr {$stripes - 1 - $stripe}] }
    dict lappend by_stripe $stripe [list $flop $y]
  }
  set ordered {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    if {![dict exists $by_stripe $stripe]} continue
    set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
    foreach item [lsort -integer $direction -index 1 [dict get $by_stripe $stripe]] {
      lappend ordered [lindex $item 0]
    }
  }

  # Flops behind one clock gate follow each other, so that a chain changes
  # gated clock once per gate and not at every hop: a hop between two gates'
  # trees sees their skew and would need a hold buffer.
  set groups [dict create]
  set positions [dict create]
  set position 0
  foreach flop $ordered {
    set clock_net [[$flop findITerm CLK] getNet]
    set key [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
    dict lappend groups $key $flop
    dict lappend positions $key $position
    incr position
  }
  set ranked {}
  dict for {key members} $groups {
    set places [dict get $positions $key]
    lappend ranked [list [expr {[tcl::mathop::+ {*}$places] / double([llength $places])}] $members]
  }
  set grouped {}
  foreach entry [lsort -real -index 0 $ranked] { lappend grouped {*}[lindex $entry 1] }
  return $grouped
}

# chains: list of {scan_in_port scan_out_port}, west to east. The cells are cut
# into as many groups of equal count by x, one group a chain.
proc scan_stitch_chains {chains flops {stripe_width_um 4.0}} {
  set block [ord::get_db_block]
  set stripe_width [ord::microns_to_dbu $stripe_width_um]
  set points {}
  foreach flop $flops {
    if {[[$flop findITerm SI] getNet] ne "NULL"} { error "scan_stitch_chains: [$flop getName] is already stitched" }
    lappend points [list $flop [lindex [scan_centre $flop] 0]]
  }
  set sorted [lmap point [lsort -integer -index 1 $points] { lindex $point 0 }]
  set count [llength $chains]
  set total [llength $sorted]

  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lassign [lindex $chains $chain] in_port out_port
    set start_x [lindex [scan_centre [$block findBTerm $in_port]] 0]
    set ordered [scan_order [lrange $sorted $first $last] $start_x $stripe_width]

    set net [scan_chain_start $in_port]
    foreach flop $ordered {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        [$flop findITerm QN] connect $net
      }
    }
    scan_chain_end $out_port $net
    lappend lengths [llength $ordered]
  }
  puts "scan_stitch_chains: [llength $chains] chains of [join $lengths {, }] cells"
  return $lengths
}
