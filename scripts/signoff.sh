#!/usr/bin/env bash
# every level from its sources to GDS, the whole sign-off of each level, and
# the project's own checks beside it; a failing step does not stop the rest
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
THREADS=${THREADS:-8}
LOG=build/signoff_run
mkdir -p "$LOG"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@" > "$LOG/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s), see $LOG/$name.log"
    fi
    tail -3 "$LOG/$name.log"
}

# a whole sign-off run passes only on SIGNOFF PASS
signoff_whole() {
    local config=$1
    local out=$2
    signoff run "$config" --out "$out"
    python3 -c "import json, sys; sys.exit(json.load(open('$out/report.json'))['verdict'] != 'PASS')"
}

run_make() {
    make --no-print-directory THREADS="$THREADS" "$@"
}

# layouts
step slice-layout run_make gds-slice views-slice
step slice-final-checks run_make final-slice
step top-layout run_make gds-top
step top-final-checks run_make final-top

# second stepping, as scripted stages on the routed databases
step slice-eco run_make eco-slice gds-eco-slice views-eco-slice
step top-eco run_make eco-top gds-eco-top

# sign-off, one whole run at a time
step signoff-slice signoff_whole signoff/amo_slice.toml build/signoff/amo_slice
step signoff-top signoff_whole signoff/hibbing_amo.toml build/signoff/hibbing_amo
step signoff-slice-eco signoff_whole signoff/amo_slice_eco.toml build/signoff/amo_slice_eco
step signoff-top-eco signoff_whole signoff/hibbing_amo_eco.toml build/signoff/hibbing_amo_eco

# own checks beside the sign-off
step xcheck run_make xcheck
step flat-timing run_make flat-timing-top TOP_FLAT_STAGE=final
step flat-timing-eco run_make flat-timing-eco-top
step skew run_make skew-top TOP_SKEW_STAGE=final
step floorplan run_make check-floorplan-top
step scan-shift-top run_make scan-shift-top

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
