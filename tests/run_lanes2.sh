#!/bin/bash
# Natrolite-SNE two-lane bench
set -u
cd "$(dirname "$0")/.."

build=build/lanes2_tb
mkdir -p "$build"

# build the LANES = 2 top with Verilator
echo "run_lanes2: building natrolite_sne_lanes2_tb"
if ! verilator --binary --timing -Wno-fatal --top-module natrolite_sne_lanes2_tb -Itb \
    tb/natrolite_sne_lanes2_tb.sv tb/natrolite_sne_kit_models.svh rtl/*.sv \
    --Mdir "$build" --build-jobs 4 -j 4 -o sim > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "run_lanes2: FAIL (build)"
  exit 1
fi

# run every test of the sign-off bench
status=0
for test in workload conflicts edges ordering origin stalls core_reset axi_reset both_resets registers random; do
  echo "run_lanes2: +test=$test"
  "$build/sim" +test=$test +seed=1 +period_ns=0.889 > "$build/$test.log" 2>&1
  grep -E "^FIGURE|BENCH" "$build/$test.log"
  last=$(grep -v '^- ' "$build/$test.log" | tail -1)
  if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$build/$test.log"; then
    echo "run_lanes2: $test failed, see $build/$test.log"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "run_lanes2: PASS"
else
  echo "run_lanes2: FAIL"
fi
exit $status
