#!/usr/bin/env bash
# Run the front end unit testbench for both lane counts
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/front}
seeds=${SEEDS:-"1 2 3"}
rtl=${RTL_DIR:-$root/rtl}
kit_ram=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v

sources=(
  "$rtl/sne_clock_gate.sv"
  "$rtl/sne_fanout_copies.sv"
  "$rtl/sne_operand_gate.sv"
  "$rtl/sne_sram_256x64.sv"
  "$rtl/sne_intake.sv"
  "$rtl/sne_gather.sv"
  "$rtl/sne_write_buffer.sv"
  "$rtl/sne_point_banks.sv"
  "$root/tests/unit/front/ICGx1_ASAP7_75t_R.sv"
  "$kit_ram"
  "$root/tests/unit/front/sne_front_tb.sv"
)

if [ ! -f "$kit_ram" ]; then
  echo "FAIL: kit SRAM model $kit_ram not found"
  exit 1
fi

status=0
for lanes in 2 1; do
  out=$build/lanes$lanes
  mkdir -p "$out"
  echo "== build LANES=$lanes"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --x-assign unique --x-initial unique \
    --top-module sne_front_tb -GLANES=$lanes \
    --build-jobs 4 -j 4 -Mdir "$out" -o sne_front_tb \
    "${sources[@]}" > "$out/build.log" 2>&1 || { echo "FAIL: build, see $out/build.log"; exit 1; }

  for seed in $seeds; do
    echo "== run LANES=$lanes seed=$seed"
    log=$out/seed$seed.log
    timeout 300 "$out/sne_front_tb" +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1 || true
    grep '^\[front\]\|FIGURE' "$log" || true
    if grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
      echo "PASS LANES=$lanes seed=$seed"
    else
      tail -n 3 "$log"
      echo "FAIL LANES=$lanes seed=$seed"
      status=1
    fi
  done
done
exit $status
