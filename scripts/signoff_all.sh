#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : every level of every revision to GDS, sign-off runs and
# the project's own checks
# ============================================================================
# Both revisions go through each phase side by side, within the machine's
# 15 cores, and steps that do not read each other's results overlap:
#
#   0. the shared netlists: the slice's synthesis
#   1. each slice to placement and its placed views; the top's synthesis
#   2. each slice to GDS, its views and | each top to placement, bump file
#      its sign-off run
#   3. each top's clock tree to GDS, and nothing beside them: a top's
#      detailed route takes about 20 GB of the machine's 47, and with a
#      third large session beside two of them the kernel stopped one for
#      want of memory (run top-base4)
#   4. each top's sign-off run in turn, then the project's checks of each
#      revision
#   5. the pin comparison of the two routed tops and slices, after its own
#      failure on a moved pin is seen
#
# The thread counts are pinned: a stage repeats exactly only at the count
# that it ran with. Two slices at 8 threads and two tops at 6 (placement and
# clock tree) and 7 (routing and final report) fill the machine.
set -uo pipefail
cd "$(dirname "$0")/.."

REVISIONS=${*:-base strip}
SLICE_THREADS=${SLICE_THREADS:-8}
TOP_THREADS=${TOP_THREADS:-6}
TOP_ROUTE_THREADS=${TOP_ROUTE_THREADS:-7}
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

# A revision's later steps are skipped once a step that they read has
# failed; the failure stays on record
failed_before() {
    local revision=$1
    shift
    local name
    for name in "$@"; do
        [ -f "$LOGS/${name}_$revision.failed" ] && return 0
    done
    return 1
}

# The bump file of each revision is generated from the top's floorplan and
# committed under signoff/; a stale committed file is a failure, and the
# sign-off run reads the one generated here
bumps() {
    local revision=$1
    step "top_bumps_$revision" make -o top-synth top-bumps REVISION="$revision" TOP_THREADS="$TOP_THREADS"
    step "top_bumps_committed_$revision" git diff --exit-code -- "signoff/sdg_top_power_$revision.toml"
}

# 0. The slice's netlist, which both revisions share
step slice_synth make slice-synth SLICE_THREADS="$SLICE_THREADS"

# 1. Each slice's placement and placed views; the top's synthesis reads the
# base slice's placed views, and its netlist serves both revisions
for revision in $REVISIONS; do
    step "slice_placed_$revision" make -o slice-synth slice-views-placed REVISION="$revision" \
        SLICE_THREADS="$SLICE_THREADS" &
done
wait
step top_synth make top-synth TOP_THREADS="$TOP_THREADS"

# 2. The routed slices beside the tops' floorplans and placements
for revision in $REVISIONS; do
    failed_before "$revision" slice_placed && continue
    { step "slice_$revision" make -o slice-synth slice-views REVISION="$revision" SLICE_THREADS="$SLICE_THREADS"
      failed_before "$revision" slice || \
          verdict "signoff_slice_$revision" signoff run signoff/sdg_slice.toml -D revision="$revision"; } &
    { step "top_place_$revision" make -o top-synth top-place REVISION="$revision" TOP_THREADS="$TOP_THREADS"
      bumps "$revision"; } &
done
wait

# 3. Each top from its clock tree, which reads its routed slice's views, to
# its final report and GDS, the layout of record (the ECO stage on the routed
# top, make top-eco, is for its last violations and not run here)
for revision in $REVISIONS; do
    failed_before "$revision" slice_placed slice top_place && continue
    step "top_$revision" make -o top-synth top-final REVISION="$revision" TOP_THREADS="$TOP_THREADS" \
        TOP_ROUTE_THREADS="$TOP_ROUTE_THREADS" &
done
wait

# 4. The tops' sign-off runs one after the other (two side by side took
# more than the machine's memory, and the kernel stopped one, in run
# strip-top), then the project's checks of each revision,
# whose flat timing reads that revision's sign-off extraction of both levels
# (in run clean-base2 the two ran side by side and flat timing could read a
# half-written extraction). The checks of the two revisions share the
# four-state run's folders, so they follow each other.
for revision in $REVISIONS; do
    failed_before "$revision" top && continue
    verdict "signoff_top_$revision" signoff run signoff/sdg_top.toml -D revision="$revision"
done
for revision in $REVISIONS; do
    failed_before "$revision" top && continue
    step "project_checks_$revision" make project-checks REVISION="$revision"
done

# 5. Kept edges and slice pins between the revisions' routed databases, once
# the comparison is seen to fail on a pin moved by one track. A revision
# without its final top fails the comparison.
step pin_compare_self_test make pin-compare-self-test
step pin_compare make pin-compare

echo
failed=$(cd "$LOGS" && ls -- *.failed 2>/dev/null | sed 's/\.failed$//' | tr '\n' ' ')
if [ -z "$failed" ]; then
    echo "signoff_all: every level passed"
else
    echo "signoff_all: not signed off: $failed"
    exit 1
fi
