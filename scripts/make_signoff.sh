#!/usr/bin/env bash
# Recipe of make signoff: release 1.1's sign-off and own checks, the ECO build
# of release 1.2, then release 1.2's sign-off and own checks.
# Every part runs whatever the verdicts before it, except that release 1.2 is
# not judged when its build stopped. The last lines give each part's verdict,
# and the exit status is 0 only when both sign-offs give SIGNOFF PASS and both
# own-check runs pass.
set -u
cd "$(dirname "$0")/.."
design=natrolite_sne
cores=${NUM_CORES:-8}
make_command=${MAKE:-make}
logs=build/signoff
mkdir -p "$logs"

# Run a command with its output on the screen and in a log, and return the
# command's own status, not that of tee
logged() {
    local log=$1
    shift
    "$@" 2>&1 | tee "$log"
    return "${PIPESTATUS[0]}"
}

# A sign-off passes with exit status 0 and SIGNOFF PASS on its last line;
# SIGNOFF OPEN and PARTIAL also exit 0, so the line decides
signoff_passed() {
    local status=$1 log=$2
    [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -q "^SIGNOFF PASS "
}

failures=""

logged "$logs/$design.log" signoff run "signoff/$design.toml" --record -j "$cores"
base_status=$?
signoff_passed "$base_status" "$logs/$design.log" || failures="$failures release-1.1-signoff"

logged "$logs/own_checks_base.log" bash scripts/own_checks.sh base
base_checks=$?
[ "$base_checks" -eq 0 ] || failures="$failures release-1.1-own-checks"

logged "$logs/eco_build.log" $make_command --no-print-directory eco-final NUM_CORES="$cores"
eco_build=$?
if [ "$eco_build" -eq 0 ]; then
    logged "$logs/${design}_eco.log" signoff run "signoff/${design}_eco.toml" --record -j "$cores"
    eco_status=$?
    signoff_passed "$eco_status" "$logs/${design}_eco.log" || failures="$failures release-1.2-signoff"
    logged "$logs/own_checks_eco.log" bash scripts/own_checks.sh eco
    eco_checks=$?
    [ "$eco_checks" -eq 0 ] || failures="$failures release-1.2-own-checks"
else
    failures="$failures release-1.2-build"
fi

echo "release 1.1: $(tail -n 1 "$logs/$design.log") (exit $base_status)"
echo "release 1.1 own checks: $(tail -n 1 "$logs/own_checks_base.log") (exit $base_checks)"
if [ "$eco_build" -eq 0 ]; then
    echo "release 1.2: $(tail -n 1 "$logs/${design}_eco.log") (exit $eco_status)"
    echo "release 1.2 own checks: $(tail -n 1 "$logs/own_checks_eco.log") (exit $eco_checks)"
else
    echo "release 1.2: not judged, its ECO build stopped (exit $eco_build, $logs/eco_build.log)"
    echo "release 1.2 own checks: not run, its ECO build stopped"
fi
if [ -n "$failures" ]; then
    echo "make signoff: FAIL:$failures"
    exit 1
fi
echo "make signoff: PASS, both releases signed off and both own-check runs passed"
