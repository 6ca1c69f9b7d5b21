# ============================================================================
# eco_route.tcl : detailed routing of the repaired top
# ============================================================================

# Runs through ORFS 'make run' on the database that eco.tcl writes
# (ECO_PLACED), whose untouched nets keep their wires and whose touched nets
# have only their global routes. The router works incrementally: the nets
# without wires are routed, the rest are repaired where they now conflict.
#
# The incremental router can stop with DRT-1231 ("Pin ... does not have
# access point") on a pin of a net that kept its wires: it stopped so on a
# scan enable pin in both trials, 13 and 21 minutes in. This session then
# writes the pin's name to ECO_REROUTE and exits with code 3, and the stage
# (eco_route.sh) runs it again; each run first removes the wires of every net
# on the instances that ECO_REROUTE names, so that those nets are routed again
# from their global routes like the touched ones.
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
