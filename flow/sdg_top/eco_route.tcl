# ============================================================================
# eco_route.tcl : detailed routing of the repaired top
# ============================================================================

# Runs through ORFS 'make run' on the database that eco.tcl writes
# (ECO_PLACED), whose global routes are up to date after the repairs.
#
# With ECO_FULL_ROUTE = 0 the router works incrementally: the touched nets,
# which have no wires, are routed and the rest repaired where they conflict.
# On run top-trunk that mode stopped with DRT-1231 ("Pin ... does not have
# access point") on scan pins of registers whose nets kept their wires, in
# its first pass (twice) and in its third, after 17,511 violations in the
# first pass and 4,500 in the second: the router's pin access, computed anew
# on the changed placement, no longer meets those wires. With ECO_FULL_ROUTE
# = 1 (the default) every signal net's wires are removed first and the whole
# top is routed again from the global routes, as in the route stage.
#
# In either mode a stop on DRT-1231 writes the pin's name to ECO_REROUTE and
# exits with code 3, and the stage (eco_route.sh) runs this session again;
# each run first removes the wires of every net on the instances that
# ECO_REROUTE names.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
read_db $::env(ECO_PLACED)
set block [ord::get_db_block]

set reroute_pins {}
if {[file exists $::env(ECO_REROUTE)]} {
  set stream [open $::env(ECO_REROUTE)]
  set reroute_pins [split [string trim [read $stream]] "\n"]
  close $stream
}
set cleared 0
foreach pin $reroute_pins {
  if {$pin eq ""} continue
  set inst_name [string range $pin 0 [expr {[string last "/" $pin] - 1}]]
  # The router writes the database's names, brackets escaped as they are
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
  if {$inst eq "NULL"} {
    error "eco_route: instance $inst_name of $pin, named in $::env(ECO_REROUTE), is not in the design"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
}
puts "eco_route: [llength $reroute_pins] pins named from earlier runs, wires of $cleared nets removed"

if {$::env(ECO_FULL_ROUTE)} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco_route: full route, wires of $cleared signal nets removed"
}

# The router's messages are kept so that a stop on DRT-1231 can name its pin
# (tee takes the command's own flags for its, so the call goes through a proc)
proc eco_route_call {} {
  detailed_route {*}$::eco_route_args
}
proc eco_detailed_route {route_args} {
  set ::eco_route_args $route_args
  set ::eco_route_log ""
  set failed [catch {tee -variable ::eco_route_log eco_route_call} message]
  if {!$failed} return
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $::eco_route_log -> pin]} {
    set stream [open $::env(ECO_REROUTE) a]
    puts $stream $pin
    close $stream
    puts "eco_route: stopped on DRT-1231 at $pin; it is added to $::env(ECO_REROUTE) for the next run"
    exit 3
  }
  error $message
}

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
eco_detailed_route $route_args
set repairs 0
while {[check_antennas] && $repairs < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  eco_detailed_route $route_args
  incr repairs
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_OUT)
file copy -force [file rootname $::env(ECO_PLACED)].sdc [file rootname $::env(ECO_OUT)].sdc
