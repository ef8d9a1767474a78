#!/usr/bin/env bash
# every level from its sources to GDS, the whole sign-off of each level, and
# the project's own checks beside it; a failing step does not stop the rest
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
THREADS=${THREADS:-8}
LOG=build/signoff_run
mkdir -p "$LOG"
rm -f "$LOG"/*.status

# Each step writes its status file, so that steps that run side by side can
# be counted at the end.
step() {
    local name=$1
    shift
    echo "=== $name: start $(date -u +%H:%M:%S)"
    local start=$SECONDS
    if "$@" > "$LOG/$name.log" 2>&1; then
        echo "pass $((SECONDS - start))" > "$LOG/$name.status"
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        echo "FAIL $((SECONDS - start))" > "$LOG/$name.status"
        echo "=== $name: FAIL ($((SECONDS - start)) s), see $LOG/$name.log"
    fi
    tail -3 "$LOG/$name.log"
}

# a whole sign-off run passes only on SIGNOFF PASS
signoff_whole() {
    local config=$1
    local out=$2
    local cores=$3
    signoff run "$config" --out "$out" -j "$cores"
    python3 -c "import json, sys; sys.exit(json.load(open('$out/report.json'))['verdict'] != 'PASS')"
}

run_make() {
    local threads=$1
    shift
    make --no-print-directory THREADS="$threads" "$@"
}

passed() {
    grep -q '^pass' "$LOG/$1.status" 2>/dev/null
}

# The slice comes first, since the top places its views. The slice's two
# sign-offs then run beside the top's layout, and the top's own checks beside
# its sign-off. Only one whole sign-off runs at a time, because the top's
# takes most of the machine's memory at its peak.
step slice-layout run_make "$THREADS" gds-slice views-slice
step slice-eco run_make "$THREADS" eco-slice gds-eco-slice views-eco-slice

(
    step slice-final-checks run_make 2 final-slice
    step signoff-slice signoff_whole signoff/amo_slice.toml build/signoff/amo_slice 4
    step signoff-slice-eco signoff_whole signoff/amo_slice_eco.toml build/signoff/amo_slice_eco 4
) &
slice_jobs=$!

step top-layout run_make "$THREADS" gds-top
step top-final-checks run_make "$THREADS" final-top
step top-eco run_make "$THREADS" eco-top gds-eco-top

(
    step xcheck run_make 1 xcheck
    step flat-timing run_make 1 flat-timing-top TOP_FLAT_STAGE=final
    step flat-timing-eco run_make 1 flat-timing-eco-top
    step skew run_make 1 skew-top TOP_SKEW_STAGE=final
    step floorplan run_make 1 check-floorplan-top
    step scan-shift-top run_make 1 scan-shift-top
) &
own_jobs=$!

wait "$slice_jobs"
step signoff-top signoff_whole signoff/hibbing_amo.toml build/signoff/hibbing_amo 12
step signoff-top-eco signoff_whole signoff/hibbing_amo_eco.toml build/signoff/hibbing_amo_eco 12
wait "$own_jobs"

passes=0
fails=0
for status in "$LOG"/*.status; do
    name=$(basename "$status" .status)
    if passed "$name"; then
        passes=$((passes + 1))
    else
        fails=$((fails + 1))
        echo "failed: $name"
    fi
done
echo "$passes passed, $fails failed"
[ "$fails" -eq 0 ]
