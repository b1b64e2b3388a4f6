#!/usr/bin/env bash
# Check scripts against their bad inputs
set -u
cd "$(dirname "$0")/.."

cases=tests/cases
out=build/check_faults
mkdir -p "$out"
passed=0
failed=0

# Run one check and compare its verdict with the expected one
expect() {
    local verdict=$1
    local label=$2
    shift 2
    local log="$out/$label.log"
    "$@" >"$log" 2>&1
    local status=$?
    local last
    last=$(grep -E "^(PASS|FAIL) " "$log" | tail -n 1)
    if [ "$verdict" = FAIL ] && [ "$status" -ne 0 ] && [ -n "$last" ] && [ "${last%% *}" = FAIL ]; then
        echo "ok    $label fails as it should: $last"
        passed=$((passed + 1))
    elif [ "$verdict" = PASS ] && [ "$status" -eq 0 ] && [ "${last%% *}" = PASS ]; then
        echo "ok    $label passes: $last"
        passed=$((passed + 1))
    else
        echo "WRONG $label: expected $verdict, exit $status, last verdict '${last:-none}' (see $log)"
        failed=$((failed + 1))
    fi
}

# Clock arrival change at the moved clock leaves. The tables are the first six
# rows of build/clock_arrival/base.tsv and eco.tsv of the trial of run r17
# (head -6); the garbled one keeps three columns of the first three rows, and
# the other one names another net (sed on the release's table).
expect PASS clock_arrival_good python3 scripts/compare_clock_arrival.py $cases/clock_arrival_release.tsv $cases/clock_arrival_eco.tsv
expect FAIL clock_arrival_garbled python3 scripts/compare_clock_arrival.py $cases/clock_arrival_release.tsv $cases/clock_arrival_garbled.tsv
expect FAIL clock_arrival_disjoint python3 scripts/compare_clock_arrival.py $cases/clock_arrival_other.tsv $cases/clock_arrival_eco.tsv
expect FAIL clock_arrival_missing python3 scripts/compare_clock_arrival.py $cases/clock_arrival_release.tsv $out/missing.tsv

# SLVT share
expect PASS slvt_good python3 scripts/check_slvt.py $cases/slvt_good.v
expect FAIL slvt_over python3 scripts/check_slvt.py $cases/slvt_over.v
expect FAIL slvt_garbled python3 scripts/check_slvt.py $cases/netlist_garbled.v
expect FAIL slvt_missing python3 scripts/check_slvt.py $out/missing.v

# Register fanout
expect PASS fanout_good python3 scripts/check_fanout.py $cases/fanout_good.v
expect FAIL fanout_merged python3 scripts/check_fanout.py $cases/fanout_merged.v
expect FAIL fanout_garbled python3 scripts/check_fanout.py $cases/netlist_garbled.v
expect FAIL fanout_missing python3 scripts/check_fanout.py $out/missing.v

# Engine stage use
export STAGE_USE_SDC=$cases/stage_use_case.sdc
STAGE_USE_DESIGN=$cases/stage_use_idle.v expect FAIL stage_use_idle sta -no_splash -exit scripts/report_stage_use.tcl
STAGE_USE_DESIGN=$cases/slvt_good.v expect FAIL stage_use_no_engine sta -no_splash -exit scripts/report_stage_use.tcl
STAGE_USE_DESIGN=$out/missing.v expect FAIL stage_use_missing sta -no_splash -exit scripts/report_stage_use.tcl
unset STAGE_USE_SDC

# Floorplan, on databases written from the hand-made case
for fault in good aspect notch_row notch_obstruction orientation narrow_channel halo no_keepout pin_side plain_flop mixed_chain strap_m5 spine_off_column utilization; do
    echo "      writing floorplan case $fault"
    if ! openroad -python -no_splash -exit $cases/floorplan_case.py "$fault" "$out/floorplan_$fault.odb" >"$out/floorplan_case_$fault.log" 2>&1; then
        echo "WRONG floorplan case $fault could not be written (see $out/floorplan_case_$fault.log)"
        failed=$((failed + 1))
        continue
    fi
    verdict=FAIL
    [ "$fault" = good ] && verdict=PASS
    expect $verdict "floorplan_$fault" openroad -python -no_splash -exit scripts/check_floorplan.py "$out/floorplan_$fault.odb" \
        --config $cases/floorplan_config.mk --stage floorplan --scan
done
expect FAIL floorplan_missing openroad -python -no_splash -exit scripts/check_floorplan.py "$out/missing.odb" --config $cases/floorplan_config.mk
expect FAIL floorplan_no_settings openroad -python -no_splash -exit scripts/check_floorplan.py "$out/floorplan_good.odb" --config "$out/missing.mk"

# IR feed points, against a copy with one point moved
expect PASS bump_sources_good bash scripts/check_bump_sources.sh
sed '0,/"M9", \([0-9.]*\), \([0-9.]*\)\]/s//"M9", \1, 1.5]/' signoff/natrolite_sne.power.toml >"$out/power_moved.toml"
expect FAIL bump_sources_moved bash scripts/check_bump_sources.sh "$out/power_moved.toml"
expect FAIL bump_sources_missing bash scripts/check_bump_sources.sh "$out/missing.toml"

# Hand-off views, on folders written from the hand-made case
for fault in good notch_obstruction axi_core_clk same_corner pin_order budget missing_fast func_scan_free models_driver; do
    echo "      writing views case $fault"
    if ! python3 $cases/views_case.py "$fault" "$out/views_$fault" >"$out/views_case_$fault.log" 2>&1; then
        echo "WRONG views case $fault could not be written (see $out/views_case_$fault.log)"
        failed=$((failed + 1))
        continue
    fi
    verdict=FAIL
    [ "$fault" = good ] && verdict=PASS
    expect $verdict "views_$fault" python3 scripts/check_views.py "$out/views_$fault"
done
expect FAIL views_missing python3 scripts/check_views.py "$out/missing_views"

# Clock tree, on the CI placement, which has no tree yet
if [ -f build/natrolite_sne/ci/placed.odb ]; then
    CLOCK_TREE_DB=build/natrolite_sne/ci/placed.odb expect FAIL clock_tree_none openroad -no_splash -threads 1 -exit scripts/report_clock_tree.tcl
else
    echo "WRONG clock_tree_none: build/natrolite_sne/ci/placed.odb is missing, run make ci-place first"
    failed=$((failed + 1))
fi
CLOCK_TREE_DB=$out/missing.odb expect FAIL clock_tree_missing openroad -no_splash -threads 1 -exit scripts/report_clock_tree.tcl

# Scan enable report
SCAN_ENABLE_DB=$out/missing.odb expect FAIL scan_enable_missing openroad -no_splash -threads 1 -exit scripts/scan_enable_report.tcl

# At-speed report
AT_SPEED_DB=$out/missing.odb expect FAIL at_speed_missing openroad -no_splash -threads 1 -exit scripts/at_speed_report.tcl

# DRC windows, on folders written from the hand-made case
for fault in good same_cell gap count empty_outside; do
    echo "      writing drc windows case $fault"
    if ! ${PYTHON_EXE:-python3} $cases/drc_windows_case.py "$fault" "$out/drc_windows_$fault" >"$out/drc_windows_case_$fault.log" 2>&1; then
        echo "WRONG drc windows case $fault could not be written (see $out/drc_windows_case_$fault.log)"
        failed=$((failed + 1))
        continue
    fi
    verdict=FAIL
    [ "$fault" = good ] && verdict=PASS
    expect $verdict "drc_windows_$fault" ${PYTHON_EXE:-python3} scripts/drc_windows.py "$out/drc_windows_$fault/drc" --notch 24,21.6
done
expect FAIL drc_windows_no_gds ${PYTHON_EXE:-python3} scripts/drc_windows.py $cases

echo "check faults: $passed as expected, $failed not"
if [ "$failed" -ne 0 ]; then
    echo "FAIL run_check_faults"
    exit 1
fi
echo "PASS run_check_faults"
