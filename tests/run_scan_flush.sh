#!/usr/bin/env bash
# Scan flush of a gate-level netlist
set -u

usage="usage: tests/run_scan_flush.sh [--self-test] [netlist.v | database.odb]"
self_test=0
netlist=build/natrolite_sne/results/asap7/natrolite_sne/base/6_final.v
for argument in "$@"; do
  case $argument in
    --self-test) self_test=1 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage"; echo "SCAN_FLUSH FAIL"; exit 2 ;;
    *) netlist=$argument ;;
  esac
done
[ -f "$netlist" ] && netlist=$(realpath "$netlist")
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
build=${SCAN_FLUSH_DIR:-build/scan_flush}
margin=${SCAN_FLUSH_MARGIN:-256}
compile_limit=${SCAN_FLUSH_COMPILE_TIMEOUT:-900}
run_limit=${SCAN_FLUSH_RUN_TIMEOUT:-3600}
mkdir -p "$build"
rm -f "$build/netlist.v" "$build/chains.txt" "$build/cells.v" "$build/scan_tb.vvp" "$build/flush.log"
start=$SECONDS
times=""

say() {
  echo "run_scan_flush: $*"
}

finish() {
  say "runtime: ${times}total $((SECONDS - start)) s"
  echo "SCAN_FLUSH $1"
  [ "$1" = PASS ] && exit 0
  exit 1
}

# Run one step under a time limit and log it
step() {
  local name=$1
  local limit=$2
  local log=$3
  shift 3
  local begin=$SECONDS
  timeout "$limit" "$@" > "$log" 2>&1
  local status=$?
  times="$times$name $((SECONDS - begin)) s, "
  if [ $status -eq 124 ]; then
    say "$name timed out after $limit s, see $log"
  elif [ $status -ne 0 ]; then
    say "$name exited with $status, see $log"
  fi
  return $status
}

# Check the tools and the netlist
for tool in python3 iverilog vvp timeout; do
  if ! command -v $tool > /dev/null; then
    say "$tool not found"
    finish FAIL
  fi
done
if [ ! -f "$netlist" ]; then
  say "netlist $netlist not found"
  finish FAIL
fi
say "netlist $netlist"

# Write the netlist of a database
if [[ $netlist == *.odb ]]; then
  say "writing the netlist of $netlist"
  if ! step netlist 600 "$build/netlist.log" env NETLIST_DB="$netlist" NETLIST_FILE="$build/netlist.v" \
      openroad -no_splash -exit scripts/write_netlist.tcl || [ ! -s "$build/netlist.v" ]; then
    tail -n 5 "$build/netlist.log"
    finish FAIL
  fi
  netlist=$build/netlist.v
fi

# Trace the chains
say "tracing the chains"
step trace 600 "$build/trace.log" python3 scripts/scan_chains.py "$netlist" --table "$build/chains.txt"
trace_status=$?
grep -E "^scan_chains: (chain|FAIL|[0-9])|^(PASS|FAIL) " "$build/trace.log"
if [ $trace_status -ne 0 ] || [ ! -s "$build/chains.txt" ]; then
  finish FAIL
fi

# Write the cell models from the kit Liberty
say "writing cell models"
if ! step models 600 "$build/models.log" python3 scripts/liberty_models.py "$netlist" "$build/cells.v"; then
  tail -n 3 "$build/models.log"
  finish FAIL
fi
tail -n 1 "$build/models.log"

# Make the faulty copy for the self-test
simulated=$netlist
if [ $self_test -eq 1 ]; then
  say "self-test: writing a copy with two scan inputs swapped and one left open"
  simulated=$(mktemp "$build/faulty_XXXXXX.v")
  if ! step faults 600 "$build/faults.log" python3 scripts/scan_chains.py "$netlist" \
      --fault swap --fault break --fault-output "$simulated"; then
    rm -f "$simulated"
    finish FAIL
  fi
  grep -E "fault" "$build/faults.log"
  faulty=$(sed -n 's/^scan_chains: faulty chains: //p' "$build/faults.log")

  # Trace the copy, which must fail
  say "self-test: tracing the faulty copy"
  begin=$SECONDS
  timeout 600 python3 scripts/scan_chains.py "$simulated" > "$build/trace_faulty.log" 2>&1
  copy_trace_status=$?
  times="${times}trace_copy $((SECONDS - begin)) s, "
  grep -E "^scan_chains: FAIL|^(PASS|FAIL) " "$build/trace_faulty.log"
fi

# Compile with Icarus
# Icarus is used for its four-state values and because it elaborates the
# flat netlist in under a minute, where Verilator needs over a quarter of an hour.
say "compiling with Icarus"
if ! step compile "$compile_limit" "$build/compile.log" iverilog -g2012 -o "$build/scan_tb.vvp" \
    -s natrolite_sne_scan_tb tb/natrolite_sne_scan_tb.sv "$build/cells.v" "$simulated"; then
  head -n 20 "$build/compile.log"
  [ $self_test -eq 1 ] && rm -f "$simulated"
  finish FAIL
fi

# Shift the pattern through every chain
say "shifting with scan_en held at 1"
step simulate "$run_limit" "$build/flush.log" vvp -n "$build/scan_tb.vvp" \
  +chains="$build/chains.txt" +margin="$margin"
run_status=$?
[ $self_test -eq 1 ] && rm -f "$simulated"
grep -E "^scan_tb: " "$build/flush.log"
verdict=$(grep -E "^SCAN_FLUSH (PASS|FAIL)$" "$build/flush.log" | tail -n 1)
if [ -z "$verdict" ]; then
  say "no SCAN_FLUSH verdict in $build/flush.log"
fi

# Judge the normal run
if [ $self_test -eq 0 ]; then
  if [ $run_status -eq 0 ] && [ "$verdict" = "SCAN_FLUSH PASS" ]; then
    finish PASS
  fi
  finish FAIL
fi

# Judge the self-test
# It passes when the trace fails and the flush fails on exactly the faulty chains.
echo "${verdict:-no verdict}"
mismatching=$(awk '$1 == "scan_tb:" && $2 ~ /^[0-9]+$/ && $7 > 0 {printf "%s ", $2}' "$build/flush.log")
mismatching=${mismatching% }
say "self-test: chains with mismatches: ${mismatching:-none}, faulty chains: ${faulty:-none}"
say "runtime: ${times}total $((SECONDS - start)) s"
if [ $copy_trace_status -ne 0 ] && [ $run_status -eq 0 ] && [ "$verdict" = "SCAN_FLUSH FAIL" ] \
    && [ -n "$faulty" ] && [ "$mismatching" = "$faulty" ]; then
  say "self-test: the trace and the flush both reject the faulty copy"
  echo "SCAN_FLUSH SELF-TEST PASS"
  exit 0
fi
say "self-test: the faulty copy was not rejected as expected"
echo "SCAN_FLUSH SELF-TEST FAIL"
exit 1
