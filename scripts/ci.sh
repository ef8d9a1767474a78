#!/usr/bin/env bash
# continuous integration: function sign-off groups, the slice flow through
# global placement with its equivalence proof, early sign-off of both levels,
# the slice's final stage limits and the floorplan check
set -uo pipefail
cd "$(dirname "$0")/.."

export HOME="${HOME:-$(mktemp -d)}"
export TMPDIR=/tmp
THREADS=4
passed=0
failed=0
failures=()

listed=0
misses=()

# a step that fails while signoff/pending lists it under its own key is a
# listed miss: it still runs and prints, and is counted apart
step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    elif grep -q "^ci_${name//-/_} " signoff/pending; then
        listed=$((listed + 1))
        misses+=("$name")
        echo "=== $name: FAIL, listed in signoff/pending ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# verdict of a partial sign-off run
signoff_partial() {
    local log=$1
    shift
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -1 "$log" | grep -Eq 'SIGNOFF (PASS|PARTIAL|OPEN)'
}

# tools
step tools make --no-print-directory tools-check

mkdir -p build/ci

# function groups of the sign-off, coverage included from the RTL freeze on
step slice-function signoff_partial build/ci/slice_function.log \
    signoff/amo_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/slice_function
step top-function signoff_partial build/ci/top_function.log \
    signoff/hibbing_amo.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function

# the scheduler at the slice's deepest table, which the sign-off's bench
# cannot build
step slice-deep make --no-print-directory bench-slice-deep-sim BUILD=build/ci

# own checks against their bad inputs
step own-checks make --no-print-directory check-scripts

# the slice, the main partition, through global placement
step slice-place make --no-print-directory THREADS=$THREADS place-slice check-slice
step slice-check-cases make --no-print-directory THREADS=$THREADS check-slice-cases
step slice-equivalence make --no-print-directory THREADS=$THREADS equiv-slice
step slice-early make --no-print-directory THREADS=$THREADS early-slice

# the slice to its final database, held to the slew, capacitance and fanout
# limits of its stage reports, the SDC's clock-path limit among them
step slice-final make --no-print-directory THREADS=$THREADS final-slice

# the top placed on the slice's views, held to the floorplan targets
step top-place make --no-print-directory THREADS=$THREADS place-top
step floorplan make --no-print-directory THREADS=$THREADS check-floorplan-top
step top-early signoff_partial build/ci/top_early.log \
    signoff/hibbing_amo.toml --early build/hibbing_amo/results/asap7/hibbing_amo/base/3_place.def --out build/ci/top_early

for name in "${misses[@]}"; do
    echo "listed miss: $name ($(grep "^ci_${name//-/_} " signoff/pending | cut -c27-))"
done
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$listed listed misses"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
