#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : every level to GDS, sign-off runs and own checks
# ============================================================================
# Steps that do not read each other's results run side by side, within the
# machine's 15 cores:
#
#   1. the slice to placement and its placed views
#   2. the slice to GDS and its views   | the top to placement, bump file
#   3. the top's clock tree to GDS      | the slice's sign-off run
#   4. the top's sign-off run, then the project's own checks
#   5. after the last revision, the pin comparison of the two routed tops
#
# A revision's steps follow each other; revisions follow each other.
set -uo pipefail
cd "$(dirname "$0")/.."

REVISIONS=${*:-base strip}
# The thread counts of the recorded runs: a stage repeats exactly only at
# the count that it ran with
SLICE_THREADS=${SLICE_THREADS:-8}
TOP_THREADS=${TOP_THREADS:-6}
TOP_ROUTE_THREADS=${TOP_ROUTE_THREADS:-12}
LOGS=build/release
mkdir -p "$LOGS"
rm -f "$LOGS"/*.failed

# Run one step with its own log; a failure leaves NAME.failed, which a step
# in a background group can leave as well as one in the foreground
step() {
    local name=$1
    shift
    echo "== $(date -u +%H:%M) $name: $*"
    if ! "$@" >"$LOGS/$name.log" 2>&1; then
        touch "$LOGS/$name.failed"
        echo "== $name failed (log: $LOGS/$name.log)"
        tail -n 20 "$LOGS/$name.log"
    fi
    echo "== $(date -u +%H:%M) $name done"
}

# A sign-off verdict other than PASS is a failure here
verdict() {
    local name=$1
    shift
    step "$name" "$@"
    grep -h "^SIGNOFF " "$LOGS/$name.log" | tail -n 1
    grep -q "^SIGNOFF PASS" "$LOGS/$name.log" || touch "$LOGS/$name.failed"
}

# The bump file of each revision is generated from the top's floorplan and
# committed under signoff/; a stale committed file is a failure, and the
# sign-off run reads the one generated here
bumps() {
    local revision=$1
    step "top_bumps_$revision" make top-bumps REVISION="$revision" TOP_THREADS="$TOP_THREADS"
    step "top_bumps_committed_$revision" git diff --exit-code -- "signoff/sdg_top_power_$revision.toml"
}

for revision in $REVISIONS; do
    # 1. The top's synthesis and floorplan read the placed slice's views
    step "slice_placed_$revision" make slice-views-placed REVISION="$revision" SLICE_THREADS="$SLICE_THREADS"

    # 2. The routed slice beside the top's floorplan and placement
    step "slice_$revision" make slice-views REVISION="$revision" SLICE_THREADS="$SLICE_THREADS" &
    { step "top_place_$revision" make top-place REVISION="$revision" TOP_THREADS="$TOP_THREADS"
      bumps "$revision"; } &
    wait

    # 3. The top from its clock tree, which reads the routed slice's views,
    # to its final report and GDS, the layout of record; the ECO stage on the
    # routed top (make top-eco) is for its last violations and not run here
    step "top_$revision" make top-final REVISION="$revision" TOP_THREADS="$TOP_THREADS" \
        TOP_ROUTE_THREADS="$TOP_ROUTE_THREADS" &
    verdict "signoff_slice_$revision" signoff run signoff/sdg_slice.toml -D revision="$revision" &
    wait

    # 4. The top's sign-off run, then the project's checks, whose flat timing
    # reads that run's extraction of both levels (in run clean-base2 the two
    # ran side by side and flat timing could read a half-written extraction)
    verdict "signoff_top_$revision" signoff run signoff/sdg_top.toml -D revision="$revision"
    step "project_checks_$revision" make project-checks REVISION="$revision"
done

# 5. Kept edges and slice pins between the revisions' routed databases. A
# revision without its final top fails the comparison.
step pin_compare make pin-compare

echo
failed=$(cd "$LOGS" && ls -- *.failed 2>/dev/null | sed 's/\.failed$//' | tr '\n' ' ')
if [ -z "$failed" ]; then
    echo "signoff_all: every level passed"
else
    echo "signoff_all: not signed off: $failed"
    exit 1
fi
