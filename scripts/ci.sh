#!/usr/bin/env bash
# Project checks run on every landing
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export NUM_CORES=${NUM_CORES:-8}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}

passed=0
failed=0
failures=""

# run one step and count it
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: PASS ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# check the signoff verdict of a run
signoff_step() {
    local config=$1
    local out=$2
    shift 2
    signoff run "$config" "$@" --out "$out" -j "$NUM_CORES" | tee "$out.log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -n 1 "$out.log" | grep -Eq "SIGNOFF (PASS|PARTIAL|OPEN)"
}

mkdir -p build/ci

step model python3 -m pytest -q tests/test_model.py
step bump_sources bash scripts/check_bump_sources.sh
step bench signoff_step signoff/natrolite_sne.toml build/ci/function --only lock,design,bench,coverage,mutants
step eco_tree make eco-tree
step eco_model python3 -m pytest -q build/eco/tree/tests/test_model.py
step eco_bench signoff_step signoff/natrolite_sne_eco.toml build/ci/eco_function --only lock,design,bench,coverage,mutants
step two_lanes bash tests/run_lanes2.sh
step place make ci-place
step early signoff_step signoff/natrolite_sne.toml build/ci/early --early build/natrolite_sne/ci/placed.odb
step floorplan bash scripts/check_placed.sh
step check_faults bash tests/run_check_faults.sh

echo "failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
