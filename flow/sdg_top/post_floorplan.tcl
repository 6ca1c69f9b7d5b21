# ============================================================================
# post_floorplan.tcl : scan flops, then the spine regions of the plan
# ============================================================================

source [file join [file dirname [info script]] .. common scan.tcl]
scan_swap_flops scan_en

# ----------------------------------------------------------------------------
# Spine regions
# ----------------------------------------------------------------------------
# Each unit's cells must stay inside its region; other cells may share it.
# Cells that later stages add join no region.
set block [ord::get_db_block]
foreach entry $::top_regions {
  lassign $entry name box patterns
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "post_floorplan: region $name matches no cell ($patterns)"
  }

  # A register's next-state gate joins it when it feeds only the region. Left
  # outside, it is placed past the region's edge, and every bit then crosses
  # that edge three times (data in, next state back, register out).
  set gates 0
  foreach inst [$group getInsts] {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    set driver [[$data getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set gate [$driver getInst]
    if {[$gate getGroup] ne "NULL" || [[$gate getMaster] isSequential] || [[$gate getMaster] isBlock]} continue
    set inside 1
    foreach load [[$driver getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getInst] getGroup] ne $group} { set inside 0 }
    }
    if {$inside} {
      $group addInst $gate
      incr gates
    }
  }
  puts "region $name: $members cells and $gates next-state gates in $box"
}
