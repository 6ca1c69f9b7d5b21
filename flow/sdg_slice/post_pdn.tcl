# ============================================================================
# post_pdn.tcl : keep the slice's supply pins on M6 only
# ============================================================================

# The rails end on the die's west and east edges, where pdngen makes pin
# shapes of them too. The top joins the slice on the M6 straps alone, so each
# supply pin is made again from its M6 shapes.
foreach net {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $net]
  foreach bpin [$bterm getBPins] {
    set kept {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $kept { odb::dbBox_create $bpin {*}$shape }
    $bpin setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# No cells in the two rows along the pin edge
# ----------------------------------------------------------------------------

# The first VDD rail, 0.27 um from the pin edge, feeds the two rows beside
# it. Its via stacks to the M5 straps go where they would crowd the edge's M3
# pins (pin_clearance.tcl), which leaves that rail joined to the grid at
# seven points along 148 um. An output buffer there dropped 0.72% on VDD
# against 0.5% (run slice-route-grid). The two rows are kept free of cells
# that draw current; the tap cells stay.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
# Each row's blockage runs between its tap and end cells, which stay placed
set boxes 0
foreach row {0 1} {
  set low [expr {[$core yMin] + $row * $row_height}]
  set high [expr {$low + $row_height}]
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] < $high && [$box yMax] > $low} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set x [$core xMin]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span start end
    if {$start > $x} {
      odb::dbBlockage_create $block $x $low $start $high
      incr boxes
    }
    set x [expr {max($x, $end)}]
  }
  if {$x < [$core xMax]} {
    odb::dbBlockage_create $block $x $low [$core xMax] $high
    incr boxes
  }
}
puts "post_pdn: $boxes placement blockages on the two rows along the pin edge, between their tap and end cells"
