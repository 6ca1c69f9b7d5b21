# ============================================================================
# gate_balance.tcl : gated clock branches delayed to the register tree
# ============================================================================

# The tree builder balances the slices' clock pins against the registers by
# delaying the register tree, but it leaves the clock gates on the slices'
# tree, so most gates' registers arrive before the others (up to 80 ps at the
# slow corner in run top-cts-base). Hops from them need more hold delay than
# repair can give, and hops into them lose setup. A chain of buffers ahead of
# each leading gate's clock pin takes up its lead, with the length chosen for
# the smaller residual of both corners.
proc gate_balance_pin_arrival {pin_name corner} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  dict for {clock corners} $times { return [expr {[dict get $corners $corner] * 1e12}] }
  error "gate_balance: no clock arrives at $pin_name"
}

# Register clock pins below a net, through buffers and inverters
proc gate_balance_sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        lappend found [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

# Mean latency in ps of the listed pins that are register clock pins
proc gate_balance_mean {latencies pins corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    if {[dict exists $latencies $pin $corner]} {
      set sum [expr {$sum + [dict get $latencies $pin $corner] * 1e12}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Lead of a branch's registers at each corner over a target that lies the
# offset (ps) after the registers' mean
proc gate_balance_leads {latencies means sinks {offset 0.0}} {
  set leads {}
  dict for {corner mean} $means {
    set branch [gate_balance_mean $latencies $sinks $corner]
    dict set leads $corner [expr {$branch eq "" ? 0.0 : $mean + $offset - $branch}]
  }
  return $leads
}

# A branch's target after the registers' mean in ps, from GATE_BALANCE_LATE
# (pairs of instance and ps); 0 for every other branch
proc gate_balance_offset {inst} {
  if {![info exists ::env(GATE_BALANCE_LATE)]} { return 0.0 }
  set name [string map {\\ ""} [$inst getName]]
  foreach {pattern offset} $::env(GATE_BALANCE_LATE) {
    if {$name eq $pattern} { return $offset }
  }
  return 0.0
}

proc gate_balance_latencies {clock} {
  sta::worst_slack_cmd max
  set found {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} { error "gate_balance: $clock reaches no register" }
  dict for {pin corners} [dict get $all $clock] {
    dict set found [string map {\\ ""} [sta::get_full_name $pin]] $corners
  }
  return $found
}

# The chains' cell (GATE_BALANCE_CELL): an SLVT buffer, as the tree's, tracks
# the tree from the slow to the fast corner; the RVT BUFx4 that the chains
# had before left a merge slot's gate 22.7 ps late at the slow corner when
# it was 10.2 ps early at the fast one (run leaf-balance)
set ::gate_balance_buffer $::env(GATE_BALANCE_CELL)

# Rebuild the delay chain ahead of an instance's clock input with the given
# number of buffers, named from the stem
proc gate_balance_chain_at {inst pin_name stem source count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::gate_balance_buffer]
  if {$master eq "NULL"} { error "gate_balance: no master $::gate_balance_buffer" }
  set clock_pin [$inst findITerm $pin_name]
  $clock_pin disconnect
  for {set index 0} {1} {incr index} {
    set old [$block findInst ${stem}_$index]
    if {$old eq "NULL"} break
    set net [[$old findITerm Y] getNet]
    odb::dbInst_destroy $old
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
  lassign [$inst getLocation] x y
  set net $source
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${stem}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${stem}_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $clock_pin connect $net
}

# Chain lengths for the leading branches. Each entry is {instance pin stem
# source sinks leads}; the means are those of the registers listed. A first buffer gives each corner's step; the step is
# measured again on the chosen length and the length set again, for three
# rounds, since the first buffer's step is not the later ones' (with
# BUFx2 SLVT chains the first step read half the later ones, and a length
# from it overshot by 35 ps in a trial). The length minimizes the larger
# residual of the corners.
proc gate_balance_fit {clock entries means registers tag} {
  set counts {}
  foreach entry $entries {
    lassign $entry inst pin stem source sinks leads offset
    gate_balance_chain_at $inst $pin $stem $source 1
    dict set counts $stem 1
  }
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set latencies [gate_balance_latencies $clock]
    set changed 0
    foreach entry $entries {
      lassign $entry inst pin stem source sinks leads offset
      set count [dict get $counts $stem]
      if {$count == 0} continue
      set after [gate_balance_leads $latencies $means $sinks $offset]
      set best_count 0
      set best_residual 1e9
      for {set candidate 0} {$candidate <= 24} {incr candidate} {
        set residual 0.0
        dict for {corner lead} $leads {
          set step [expr {max(1.0, ($lead - [dict get $after $corner]) / double($count))}]
          set residual [expr {max($residual, abs($lead - $candidate * $step))}]
        }
        if {$residual < $best_residual} {
          set best_residual $residual
          set best_count $candidate
        }
      }
      if {$best_count != $count} {
        gate_balance_chain_at $inst $pin $stem $source $best_count
        dict set counts $stem $best_count
        incr changed
      }
    }
    puts "$tag: round [expr {$round + 1}], $changed chains changed length"
    if {!$changed} break
  }

  estimate_parasitics -placement
  set latencies [gate_balance_latencies $clock]
  set total 0
  foreach entry $entries {
    lassign $entry inst pin stem source sinks leads offset
    set after [gate_balance_leads $latencies $means $sinks $offset]
    set text {}
    dict for {corner lead} $leads {
      lappend text [format "%s %.1f to %.1f ps" $corner $lead [dict get $after $corner]]
    }
    set count [dict get $counts $stem]
    incr total $count
    set target [expr {$offset ? [format " (target %.0f ps after the mean)" $offset] : ""}]
    puts "$tag: [$inst getName] ([llength $sinks] registers, $count buffers) lead [join $text {, }]$target"
  }
  foreach corner [dict keys $means] {
    puts [format "%s: registers' mean %.1f ps before, %.1f ps after (%s)" $tag [dict get $means $corner] \
      [gate_balance_mean $latencies $registers $corner] $corner]
  }
  return $total
}

# Means over the listed registers, the branches that lead them by the
# threshold or more at every corner, and their chains (gate_balance_fit).
# Each branch is {instance sinks source}; stem names a branch's chain.
proc gate_balance_branches {clock latencies branches registers pin stem threshold_ps tag noun} {
  set corners [dict keys [lindex [dict values $latencies] 0]]
  set means {}
  foreach corner $corners {
    dict set means $corner [gate_balance_mean $latencies $registers $corner]
    puts [format "%s: %d %s, %d registers at %.1f ps mean (%s)" \
      $tag [llength $branches] $noun [llength $registers] [dict get $means $corner] $corner]
  }

  set entries {}
  foreach branch $branches {
    lassign $branch inst sinks source
    set offset [gate_balance_offset $inst]
    set leads [gate_balance_leads $latencies $means $sinks $offset]
    if {[tcl::mathfunc::min {*}[dict values $leads]] >= $threshold_ps} {
      lappend entries [list $inst $pin [$stem $inst] $source $sinks $leads $offset]
    }
  }
  puts "$tag: [llength $entries] $noun lead by $threshold_ps ps or more at every corner"
  if {![llength $entries]} return
  set total [gate_balance_fit $clock $entries $means $registers $tag]
  puts "$tag: $total delay buffers ahead of [llength $entries] $noun"
}

proc gate_balance_stem {gate} {
  return "gate_delay_[string map {. _ [ _ ] _ \\ ""} [$gate getName]]"
}

proc gate_balance {clock threshold_ps} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set latencies [gate_balance_latencies $clock]

  # Each gate's registers, and the registers behind no gate
  set gates {}
  set gated {}
  foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    if {[$output getNet] eq "NULL"} continue
    set sinks [gate_balance_sinks [$output getNet]]
    lappend gates [list $inst $sinks [[$inst findITerm CLK] getNet]]
    lappend gated {*}$sinks
  }
  set gated [lsort -unique $gated]
  set free {}
  dict for {pin times} $latencies {
    if {[lsearch -sorted $gated $pin] < 0} { lappend free $pin }
  }
  gate_balance_branches $clock $latencies $gates $free CLK gate_balance_stem $threshold_ps \
    gate_balance gates
}

# Leaf buffers delayed to the registers' mean
# ----------------------------------------------------------------------------
# The tree builder's repair of long clock wires puts a buffer on some of a
# tree net's loads and not on the others, after the tree is balanced: at the
# routed top of run top-slew30 the leaves behind two such buffers were 43 ps
# after the registers' mean at the slow corner and their siblings 56 to 76 ps
# before it, and the port registers among them spread 67.4 ps about their
# mean. Each leaf buffer whose registers lead the mean of all registers by
# the threshold or more at every corner gets a chain of buffers ahead of its
# input, with the length chosen for the smaller residual of both corners.
proc leaf_balance_stem {leaf} {
  return "leaf_delay_[string map {. _ [ _ ] _ \\ ""} [$leaf getName]]"
}

proc leaf_balance {clock threshold_ps} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set latencies [gate_balance_latencies $clock]

  # Buffers that drive register clock pins, with those pins
  set leaves {}
  set registers {}
  foreach inst [$block getInsts] {
    if {![string match "BUF*" [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL"} continue
    if {[$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $latencies $name]} { lappend sinks $name }
    }
    if {![llength $sinks]} continue
    lappend leaves [list $inst $sinks [$input getNet]]
    lappend registers {*}$sinks
  }
  gate_balance_branches $clock $latencies $leaves $registers A leaf_balance_stem $threshold_ps \
    leaf_balance "leaf buffers"
}
