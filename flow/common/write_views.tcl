# ============================================================================
# write_views.tcl : a hardened block's abstract or one corner's timing model
# ============================================================================

# Run through ORFS 'make run' with CORNERS set to the single corner, so that
# the model carries only that corner's delays.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  exit
}

# From the tree on, port budgets count from the registers' mean clock arrival
set built [regexp {(^|/)[4-6]_[^/]*\.odb$} $::env(VIEW_ODB)]
if {$built} { set ::clock_tree_built 1 }
read_sdc $::env(BLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $::env(VIEW_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {$built} { set_propagated_clock [all_clocks] }

# The model counts the clock's latency inside the block, not a source latency
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Data inputs' transition
# ----------------------------------------------------------------------------
# The model's constraints are scalars, each read at one transition at the
# pin, and the delay behind a pin grows with its transition. Setup
# constraints are therefore read at VIEW_INPUT_SLEW (ps), which the view also
# sets as each data input's max_transition, so that the top's repair keeps
# its wires to the block within it; hold constraints are read at zero
# transition, where the delay behind the pin is shortest. Both then bound the
# block's paths for any transition up to the limit. Without the limit, the
# top drove slice inputs at up to 642 ps, and flat timing read setup 80 ps
# worse than the model on the same path.
set data_inputs [all_inputs -no_clocks]
set input_slew $::env(VIEW_INPUT_SLEW)
set hold_lib $::env(VIEW_LIB).hold
set_input_transition 0 $data_inputs
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) \
  -cell_name $::env(DESIGN_NAME) $hold_lib
set_input_transition $input_slew $data_inputs
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) \
  -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)

# A timing group's pin, related pin and timing type
proc view_check_key {pin group} {
  set text [join $group \n]
  set related ""
  set type ""
  regexp {related_pin : "([^"]+)";} $text -> related
  regexp {timing_type : (\w+);} $text -> type
  return [list $pin $related $type]
}

# Each pin group's timing groups, by pin, related pin and timing type, as
# lists of lines
proc view_checks {file} {
  set checks [dict create]
  set stream [open $file]
  set pin ""
  set group {}
  set depth 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} { set pin $name }
    if {[regexp {^\s*bus\(} $line]} { set pin "" }
    if {$pin ne "" && [regexp {^\s*timing\(\)\s*\{} $line]} { set group [list $line]; set depth 1; continue }
    if {$depth > 0} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} { dict set checks [view_check_key $pin $group] $group }
    }
  }
  close $stream
  return $checks
}

set zero [view_checks $hold_lib]
set data_names [dict create]
foreach port $data_inputs { dict set data_names [get_full_name $port] 1 }
set stream [open $::env(VIEW_LIB)]
set lines [split [read $stream] \n]
close $stream
set text {}
set pin ""
set group {}
set depth 0
set replaced 0
set limited 0
foreach line $lines {
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} continue
    set key [view_check_key $pin $group]
    if {[string match hold_* [lindex $key 2]] || [string match removal_* [lindex $key 2]]} {
      if {![dict exists $zero $key]} {
        error "write_views: no constraint $key at zero transition"
      }
      set group [dict get $zero $key]
      incr replaced
    }
    lappend text {*}$group
    continue
  }
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} { set pin $name }
  if {[regexp {^\s*bus\(} $line]} { set pin "" }
  if {$pin ne "" && [regexp {^\s*timing\(\)\s*\{} $line]} { set group [list $line]; set depth 1; continue }
  lappend text $line
  if {[regexp {^(\s*)direction : input;} $line -> indent] && [dict exists $data_names $pin]} {
    lappend text "${indent}max_transition : $input_slew;"
    incr limited
  }
}
set data_count [llength $data_inputs]
if {$limited != $data_count} {
  error "write_views: max_transition set on $limited of $data_count data inputs"
}
set stream [open $::env(VIEW_LIB) w]
puts -nonewline $stream [join $text \n]
close $stream
file delete $hold_lib
puts "write_views: $limited data inputs limited to $input_slew ps, $replaced hold constraints read at zero transition"

# ----------------------------------------------------------------------------
# Insertion delay for the top's tree builder
# ----------------------------------------------------------------------------

# The mean clock arrival at the block's registers goes into the view as clock
# tree path arcs on each clock pin, which the top's tree builder balances
# against its own registers. Timing arcs already include it.
if {$built} {
  set view [open $::env(VIEW_LIB)]
  set text [read $view]
  close $view
  foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set insertion [format %.2f [mean_clock_arrival [get_full_name $clock]]]
    set arcs ""
    foreach type {max_clock_tree_path min_clock_tree_path} {
      append arcs "      timing() {\n"
      append arcs "        timing_type : $type;\n"
      append arcs "        timing_sense : positive_unate;\n"
      append arcs "        cell_rise(scalar) { values(\"$insertion\"); }\n"
      append arcs "        cell_fall(scalar) { values(\"$insertion\"); }\n"
      append arcs "      }\n"
    }
    set pattern "(\\n\\s*pin\\s*\\(\\s*\"?$port\"?\\s*\\)\\s*\\x7b\\n)"
    if {![regsub $pattern $text "\\1$arcs" text]} {
      error "write_views: no pin group for clock port $port in $::env(VIEW_LIB)"
    }
    puts "write_views: $port insertion delay $insertion"
  }
  set view [open $::env(VIEW_LIB) w]
  puts -nonewline $view $text
  close $view
}
