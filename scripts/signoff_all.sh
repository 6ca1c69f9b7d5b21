#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : every level to GDS, sign-off runs and own checks
# ============================================================================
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
failed=()

# Run one step with its own log and remember a failure
step() {
    local name=$1
    shift
    echo "== $name: $*"
    if ! "$@" >"$LOGS/$name.log" 2>&1; then
        failed+=("$name")
        echo "== $name failed (log: $LOGS/$name.log)"
        tail -n 20 "$LOGS/$name.log"
    fi
}

# A sign-off verdict other than PASS is a failure here
verdict() {
    local name=$1
    shift
    step "$name" "$@"
    grep -h "^SIGNOFF " "$LOGS/$name.log" | tail -n 1
    grep -q "^SIGNOFF PASS" "$LOGS/$name.log" || [[ " ${failed[*]} " == *" $name "* ]] || failed+=("$name")
}

# ============================================================================
# Layouts: the slice, its views, then the top, for each revision
# ============================================================================

# The top's synthesis and floorplan read the placed slice's views
for revision in $REVISIONS; do
    step "slice_placed_$revision" make slice-views-placed REVISION="$revision" SLICE_THREADS="$SLICE_THREADS"
    step "slice_$revision" make slice-views REVISION="$revision" SLICE_THREADS="$SLICE_THREADS"
done
for revision in $REVISIONS; do
    # The ECO stage on the routed top writes the layout of record
    # (REVISION_eco), which the sign-off configuration and the checks read
    step "top_$revision" make top-eco REVISION="$revision" TOP_THREADS="$TOP_THREADS" \
        TOP_ROUTE_THREADS="$TOP_ROUTE_THREADS"
done

# ============================================================================
# Sign-off command at each level, then the project's own checks
# ============================================================================

for revision in $REVISIONS; do
    verdict "signoff_slice_$revision" signoff run signoff/sdg_slice.toml -D revision="$revision"
    verdict "signoff_top_$revision" signoff run signoff/sdg_top.toml -D revision="$revision"
    step "project_checks_$revision" make project-checks REVISION="$revision"
done

echo
if [ ${#failed[@]} -eq 0 ]; then
    echo "signoff_all: every level passed"
else
    echo "signoff_all: not signed off: ${failed[*]}"
    exit 1
fi
