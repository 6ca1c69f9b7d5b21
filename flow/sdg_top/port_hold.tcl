# ============================================================================
# port_hold.tcl : hold delay at each load of a forked input port
# ============================================================================

# An input's minimum delay counts from one register's early clock arrival
# (the port budgets in constraints/sdg_top.sdc), so most paths from a port
# to a register need hold delay. Hold repair puts one delay cell on the
# input buffer's output, ahead of every load that fails hold, and judges
# setup by the load with the most setup slack. On a read-data bit that feeds
# both the parser's bitmap register and the capture's beat logic, one
# HB4xp67 drove five loads at a 351 ps slew and took the beat register to
# -217 ps at global route (run top-grt-hb).
#
# Here each load of an input port that fails hold gets delay cells of its
# own, placed by the load and sized up only while the load's own setup slack
# stays above the margin. Hold repair then does the rest. Ports with one
# load are taken too: hold repair inserts one cell type alone (the one with
# the most delay per area), which overshoots a small shortfall by up to
# 100 ps of setup at the slow corner. It runs after the tree and again on
# the global routes, ahead of hold repair (repair.tcl).

proc port_hold_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc port_hold_slacks {pin} {
  return [list [get_property $pin slack_min] [get_property $pin slack_max]]
}

# The net that an input port's loads hang on: the port's own net, or the
# output of the input buffer when that is the port's only load
proc port_hold_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return "" }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match "BUF*" [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { return [$output getNet] }
      }
    }
  }
  return $net
}

# The loads of a port's net, through the buffers that placement and repair
# put on it: on the base top of run gather-skew2 the read-data bit
# axi_rdata[74] reached the finder's bitmap register through a placement
# buffer that also drove the capture's logic, so the buffer's input was the
# one load that this repair saw, its setup slack was the capture's, and the
# bitmap register kept -30.6 ps of hold at global route. Each register or
# gate behind such buffers is a load of its own here. The delay cells that
# this repair inserts (PORT_HOLD_CELLS) are loads, not buffers to descend.
proc port_hold_loads {net} {
  set loads {}
  set nets [list $net]
  for {set depth 0} {[llength $nets] && $depth < 8} {incr depth} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "BUF*" $master] && ![string match "port_hold*" [$inst getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
          continue
        }
        lappend loads $iterm
      }
    }
    set nets $next
  }
  return $loads
}

# Delay cells ahead of one load: the smallest cell that meets the hold margin,
# the next size only while setup keeps its margin, and a second cell in series
# when the largest is not enough. Returns the number of cells kept.
proc port_hold_load {iterm cells hold_margin setup_margin} {
  set kept 0
  for {set stage 0} {$stage < 2} {incr stage} {
    set pin [port_hold_pin $iterm]
    lassign [port_hold_slacks $pin] hold setup
    if {$hold >= $hold_margin || $setup < $setup_margin} { break }
    set cell [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $pin] \
      -buffer_name port_hold -net_name port_hold_net]
    set size 0
    while {1} {
      lassign [port_hold_slacks $pin] hold_now setup_now
      if {$setup_now < $setup_margin} {
        # Too slow for setup: one size back, or no cell at all
        if {$size == 0} {
          remove_buffers $cell
          return $kept
        }
        incr size -1
        replace_cell $cell [lindex $cells $size]
        incr kept
        return $kept
      }
      if {$hold_now >= $hold_margin || $size == [llength $cells] - 1} { break }
      incr size
      replace_cell $cell [lindex $cells $size]
    }
    incr kept
  }
  return $kept
}

# A port's hold margin: the repair's margin, and PORT_HOLD_EXTRA_MARGIN
# (route.mk) for the routed tree's move against the ports' reference, on
# every port that PORT_HOLD_EXTRA_EXCLUDE (patterns) does not name
proc port_hold_margin {hold_margin {port ""}} {
  if {![info exists ::env(PORT_HOLD_EXTRA_MARGIN)]} { return $hold_margin }
  if {$port ne "" && [info exists ::env(PORT_HOLD_EXTRA_EXCLUDE)]} {
    foreach pattern $::env(PORT_HOLD_EXTRA_EXCLUDE) {
      if {[string match $pattern $port]} { return $hold_margin }
    }
  }
  return [expr {$hold_margin + $::env(PORT_HOLD_EXTRA_MARGIN)}]
}

proc port_hold {hold_margin setup_margin cells} {
  set block [ord::get_db_block]
  set forks 0
  set loads 0
  set total 0
  set setup_bound 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    if {[$bterm getSigType] in {CLOCK POWER GROUND}} continue
    set net [port_hold_net $bterm]
    if {$net eq "" || [$net getSigType] eq "CLOCK"} continue
    set iterms [port_hold_loads $net]
    if {![llength $iterms]} continue
    set port_margin [port_hold_margin $hold_margin [$bterm getName]]
    set failing {}
    foreach iterm $iterms {
      lassign [port_hold_slacks [port_hold_pin $iterm]] hold setup
      if {$hold < $port_margin} { lappend failing $iterm }
    }
    if {![llength $failing]} continue
    incr forks
    foreach iterm $failing {
      incr loads
      set added [port_hold_load $iterm $cells $port_margin $setup_margin]
      if {!$added} { incr setup_bound }
      incr total $added
    }
  }
  puts "port_hold: $forks ports, $loads loads failing hold, $total delay cells,\
    $setup_bound loads left to hold repair for want of setup slack"
}
