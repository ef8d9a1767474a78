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
if grep -q '^eco-slice:' flow/amo_slice/eco.mk 2>/dev/null; then
    step slice-eco run_make eco-slice gds-eco-slice
fi
if grep -q '^eco-top:' flow/hibbing_amo/eco.mk 2>/dev/null; then
    step top-eco run_make eco-top gds-eco-top
fi

# sign-off, one whole run at a time
step signoff-slice signoff_whole signoff/amo_slice.toml build/signoff/amo_slice
step signoff-top signoff_whole signoff/hibbing_amo.toml build/signoff/hibbing_amo
for config in signoff/amo_slice_eco.toml signoff/hibbing_amo_eco.toml; do
    if [ -f "$config" ]; then
        name=$(basename "$config" .toml)
        step "signoff-$name" signoff_whole "$config" "build/signoff/$name"
    fi
done

# own checks beside the sign-off
step xcheck run_make xcheck
step flat-timing run_make flat-timing-top TOP_FLAT_STAGE=final
step skew run_make skew-top TOP_SKEW_STAGE=final
step floorplan run_make check-floorplan-top
step scan-shift-top run_make scan-shift-top

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
