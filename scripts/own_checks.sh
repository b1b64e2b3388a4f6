#!/usr/bin/env bash
# Project checks of the final layout
set -u
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# Release 1.1's layout by default, the ECO's with "eco"
variant=${1:-base}
case $variant in
    base) design_json=design.json; out=build/own_checks ;;
    eco) design_json=eco/design.json; out=build/own_checks_eco ;;
    *) echo "FAIL own_checks: unknown variant $variant"; exit 1 ;;
esac
results=build/natrolite_sne/results/asap7/natrolite_sne/$variant
mkdir -p "$out"
passed=0
failed=0
failures=""

# Run one check and keep its log
check() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "=== $name: PASS"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name: FAIL"
    fi
    grep -E "^(PASS|FAIL)|FIGURE|SCAN_FLUSH|FOUR_STATE|^Chain|^chain" "$out/$name.log" | tail -n 12
}

for file in "$results/6_final.odb" "$results/6_final.v" "$results/6_final.spef"; do
    if [ ! -f "$file" ]; then
        echo "FAIL own_checks: $file is missing, run make final first"
        exit 1
    fi
done

DESIGN_JSON=$design_json FOUR_STATE_SUFFIX=_$variant check four_state bash tests/run_four_state.sh
check scan_flush bash tests/run_scan_flush.sh "$results/6_final.v"
check scan_flush_fault bash tests/run_scan_flush.sh --self-test "$results/6_final.v"
check slvt openroad -python -no_splash -exit scripts/check_slvt.py "$results/6_final.odb"
check fanout python3 scripts/check_fanout.py "$results/6_final.v"
check utilization openroad -python -no_splash -exit scripts/check_floorplan.py "$results/6_final.odb" --config flow/config.mk --stage final --scan
STAGE_USE_DESIGN="$results/6_final.odb" STAGE_USE_SPEF="$results/6_final.spef" \
    check stage_use openroad -no_splash -threads 1 -exit scripts/report_stage_use.tcl
CLOCK_TREE_DB="$results/6_final.odb" CLOCK_TREE_SPEF_SLOW="$results/6_final.spef" CLOCK_TREE_SPEF_FAST="$results/6_final.spef" \
    check clock_tree openroad -no_splash -threads 1 -exit scripts/report_clock_tree.tcl

echo "failed checks:${failures:- none}"
echo "own checks ($variant): $passed passed, $failed failed"
[ "$failed" -eq 0 ]
