#!/bin/bash
# ============================================================================
# eco_route.sh : runs eco_route.tcl until it routes, or stops for a new reason
# ============================================================================
# Usage: eco_route.sh REROUTE_FILE ATTEMPTS -- ORFS command line ...
# The ORFS command line gets RUN_LOG_NAME_STEM=6_eco_route_<attempt> and
# ECO_REROUTE=REROUTE_FILE added. A run that fails and named a new pin in
# REROUTE_FILE (see eco_route.tcl) is run again; any other failure, or a
# failure on the last attempt, ends the stage with that failure.
set -u
reroute=$1; attempts=$2; shift 2
[ "$1" = "--" ] && shift
: > "$reroute"
for attempt in $(seq 1 "$attempts"); do
  before=$(wc -l < "$reroute")
  "$@" ECO_REROUTE="$reroute" RUN_LOG_NAME_STEM=6_eco_route_$attempt run && exit 0
  rc=$?
  after=$(wc -l < "$reroute")
  if [ "$after" -le "$before" ]; then
    echo "eco_route.sh: attempt $attempt failed (rc $rc) without naming a pin to route again" >&2
    exit "$rc"
  fi
  echo "eco_route.sh: attempt $attempt stopped on $(tail -1 "$reroute"); running again"
done
echo "eco_route.sh: still stopping after $attempts attempts; pins: $(tr '\n' ' ' < "$reroute")" >&2
exit 1
