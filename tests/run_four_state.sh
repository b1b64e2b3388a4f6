#!/usr/bin/env bash
# Natrolite-SNE four-state reset simulation
set -u
cd "$(dirname "$0")/.."

design_json=${DESIGN_JSON:-design.json}
build=build/four_state${FOUR_STATE_SUFFIX:-}
mkdir -p "$build"

# Install Icarus when it is missing
if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
    echo "run_four_state: installing iverilog"
    export DEBIAN_FRONTEND=noninteractive
    apt-get update -qq && apt-get install -y -qq iverilog >/dev/null
fi
if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
    echo "run_four_state: FAIL (iverilog is not installed and could not be installed)"
    exit 1
fi
echo "run_four_state: $(iverilog -V 2>&1 | head -n 1)"

# Take the RTL list from the design file
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
if [ "${#sources[@]}" -eq 0 ]; then
    echo "run_four_state: FAIL (no RTL files in $design_json)"
    exit 1
fi

# Compile both lane counts
# Icarus reports each constant select in an always_comb or always_ff as
# "sorry", but only makes the process sensitive to the whole vector.
for lanes in 1 2; do
    echo "run_four_state: compiling LANES=$lanes"
    log=$build/compile_lanes$lanes.log
    if ! iverilog -g2012 -o "$build/lanes$lanes.vvp" -s natrolite_sne_four_state_tb \
        -P natrolite_sne_four_state_tb.LANES=$lanes -I tb \
        tb/natrolite_sne_kit_models.svh "${sources[@]}" tb/natrolite_sne_four_state_tb.sv >"$log" 2>&1; then
        grep -v "sorry: constant selects" "$log" | head -n 20
        echo "run_four_state: FAIL (LANES=$lanes does not compile, see $log)"
        exit 1
    fi
    echo "run_four_state: $(grep -c "sorry: constant selects" "$log") constant-select notes, see $log"
done

passed=0
failed=0

# Run one simulation and compare its verdict with the expected one
# A run that expects PASS also fails on any assertion of the RTL.
expect() {
    local expected=$1
    local label=$2
    local image=$3
    shift 3
    local log=$build/$label.log
    echo "run_four_state: $label $*"
    timeout 300 vvp -n "$image" "$@" >"$log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E "^FOUR_STATE (PASS|FAIL)$" "$log" | tail -n 1)
    local assertions
    assertions=$(grep -c "^ERROR: " "$log")
    grep -E "^four_state: .*(ERROR|normal|edges run)" "$log" | head -n 8 | sed "s/^/    /"
    [ "$status" -eq 124 ] && verdict="time-out after 300 s"
    [ -z "$verdict" ] && verdict="no verdict line (exit $status)"
    if [ "$expected" = PASS ] && [ "$status" -eq 0 ] && [ "$verdict" = "FOUR_STATE PASS" ] && [ "$assertions" -eq 0 ]; then
        echo "ok    $label passes: $verdict"
        passed=$((passed + 1))
    elif [ "$expected" = FAIL ] && [ "$verdict" = "FOUR_STATE FAIL" ]; then
        echo "ok    $label fails as it should: $verdict"
        passed=$((passed + 1))
    else
        echo "WRONG $label: expected FOUR_STATE $expected, got $verdict with $assertions RTL assertion failures (see $log)"
        failed=$((failed + 1))
    fi
}

# Resets at their minimum length, released at the same edge
expect PASS together_lanes1 "$build/lanes1.vvp"
expect PASS together_lanes2 "$build/lanes2.vvp"

# Resets at their minimum length, asserted together at power-up
expect PASS power_up_lanes1 "$build/lanes1.vvp" +core_reset_edge=1
expect PASS power_up_lanes2 "$build/lanes2.vvp" +core_reset_edge=1

# Bad input: core_rst_n never asserted
mapfile -t case_args < <(grep -v "^#" tests/cases/four_state_no_core_reset.args)
expect FAIL no_core_reset "$build/lanes1.vvp" "${case_args[@]}"

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "run_four_state: FAIL"
    exit 1
fi
echo "run_four_state: PASS"
