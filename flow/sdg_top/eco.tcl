# ============================================================================
# eco.tcl : slew, hold and setup repair on the routed top
# ============================================================================

# Runs through ORFS 'make run' with CORNERS = slow fast on the routed and
# filled top (ECO_ODB). The final report's extraction (ECO_SPEF), read once
# for each corner, gives the figures before the repairs. The repairs place
# new cells and resize others; only those move, every other cell is locked.
# The wires of each net that touches a new, resized or moved cell are
# removed, the global route is brought up to date, and the result is written
# as ECO_PLACED, which eco_route.tcl routes.
#
# Parasitics for the repairs (ECO_PARASITICS): with 'spef' the repairs ran
# on the extraction, but the resizer reads no extraction (EST-0027, wire
# load models): its slew repair found 29 violations where the timer counted
# 422, the nets it changed lost their extraction, and the timer then counted
# 13 where the routed result had 144 (run top-trunk-eco). With
# 'global_routing' (the default) every net, new ones too, is estimated from
# its global route, as in the flow's global route stage. Those estimates read
# setup 14 ps better than the extraction on run top-trunk (-90.4 against
# -104.3 ps), which ECO_SETUP_MARGIN covers, and ECO_SLEW_MARGIN (percent)
# covers the same for slew.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)

set ::clock_tree_built 1
source $::env(BLOCK_SDC)
if {[info exists ::env(FLOW_EXCEPTIONS_SDC)]} {
  source $::env(FLOW_EXCEPTIONS_SDC)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set ::eco_block [ord::get_db_block]

source [file join [file dirname [info script]] repair.tcl]

# Every instance's master and location, to find what the repairs changed
proc eco_snapshot {} {
  set state {}
  foreach inst [$::eco_block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

top_repair_figures eco "before, extraction"

# ----------------------------------------------------------------------------
# Repairs, with every existing cell locked
# ----------------------------------------------------------------------------

remove_fillers
set before [eco_snapshot]
set locked {}
foreach inst [$::eco_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# The flow's layers and adjustment for global routing
source $::env(FASTROUTE_TCL)
global_route -start_incremental
if {$::env(ECO_PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} elseif {$::env(ECO_PARASITICS) ne "spef"} {
  error "eco: ECO_PARASITICS is '$::env(ECO_PARASITICS)', not spef or global_routing"
}

# Slew, setup (ECO_SETUP) and hold repair (repair.tcl)
set setup_passes [expr {[info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP) ? $::env(ECO_SETUP_PASSES) : 0}]
top_repair eco $::env(ECO_SETUP_MARGIN) $::env(ECO_SLEW_MARGIN) $setup_passes $::env(HOLD_SLACK_MARGIN)

# Resized cells may now overlap their neighbours: they and the new cells are
# legalized, the rest stays locked
foreach inst [$::eco_block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Wires of the touched nets removed, then routed again
# ----------------------------------------------------------------------------

# A cell that the repairs added, resized or moved
proc eco_changed {before inst} {
  set name [$inst getName]
  return [expr {![dict exists $before $name] || [dict get $before $name] ne \
      [list [[$inst getMaster] getName] [$inst getLocation]]}]
}

set touched {}
set changed 0
foreach inst [$::eco_block getInsts] {
  if {![eco_changed $before $inst]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}

# Cells beside a new, resized or moved one, in its row and the rows above
# and below, within ECO_NEIGHBOUR_GAP: the router computes their pin access
# anew on the changed placement, and a kept wire that ends at an access
# point that the new neighbour now covers stopped the incremental route on
# DRT-1231 at registers' scan pins (run top-trunk). Their nets are routed
# again too.
set gap [ord::microns_to_dbu $::env(ECO_NEIGHBOUR_GAP)]
set rows {}
foreach inst [$::eco_block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set neighbours 0
foreach inst [$::eco_block getInsts] {
  if {![eco_changed $before $inst]} continue
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [$box yMax]] {
    if {![dict exists $rows $y]} continue
    foreach entry [dict get $rows $y] {
      lassign $entry x_min x_max other
      if {$x_max < [$box xMin] - $gap || $x_min > [$box xMax] + $gap} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {![dict exists $touched [$net getName]]} {
          dict set touched [$net getName] $net
          incr neighbours
        }
      }
    }
  }
}
puts "eco: $neighbours more nets on the cells beside them"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed new, resized or moved cells, [dict size $touched] nets to route again"

# The repairs' own incremental updates left congestion that stopped this
# step (GRT-0116) on run top-trunk; the full detailed route settles it
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The repaired, unrouted-in-part database with its global routes is written
# for the routing stage (eco_route.tcl), which runs in a session of its own
write_db $::env(ECO_PLACED)
write_sdc -no_timestamp [file rootname $::env(ECO_PLACED)].sdc
