#!/bin/sh
# builds and runs the top-level unit tests with Verilator
# usage: tests/unit/top_run.sh [ENGINE_MODEL] [ENGINES] [test ...], ENGINE_MODEL defaults to tests/unit/top_engine_stub.sv
# SEEDS and VARIANTS (func short shift) select the runs
# ENGINE_MODEL is a behavioural bse_engine that packs the received bytes into words and ends each
# packet with a status word of bit length 8n (the tests check data against that packing)
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
engine_model=${1:-$root/tests/unit/top_engine_stub.sv}
engines=${2:-4}
shift 2 || true
build=${BUILD_DIR:-$root/build/top}/verilator_$engines
tests=${*:-"sizes config order queue pacing first out_cases reset_core reset_out reset_both offsets"}

mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
  --x-initial unique --x-assign unique -j 4 --threads 1 \
  -GENGINES="$engines" --top-module top_tb -Mdir "$build" -o top_tb \
  "$root/tests/unit/top_tb.sv" "$engine_model" \
  "$root/rtl/bse.sv" "$root/rtl/bse_dispatch.sv" "$root/rtl/bse_out_arbiter.sv" \
  "$root/rtl/bse_async_fifo.sv" "$root/rtl/bse_reset_sync.sv" "$root/rtl/bse_sync.sv" \
  "$root/rtl/bse_clock_gate.sv" "$root/sim/cells/ICGx1_ASAP7_75t_R.v" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

# clock and reset variants: functional clocks with 4 ns resets, 200 ps reset pulses, scan shift clocks
variants=${VARIANTS:-"func short shift"}

status=0

# clock gate with the cell model
verilator --binary --timing -Wno-fatal --timescale 1ps/1ps -Mdir "$build/clock_gate" -o top_clock_gate_tb \
  --top-module top_clock_gate_tb "$root/tests/unit/top_clock_gate_tb.sv" "$root/rtl/bse_clock_gate.sv" \
  "$root/sim/cells/ICGx1_ASAP7_75t_R.v" > "$build/clock_gate_build.log" 2>&1 \
  || { tail -30 "$build/clock_gate_build.log"; exit 1; }
for seed in ${SEEDS:-1 2}; do
  log="$build/clock_gate.$seed.log"
  "$build/clock_gate/top_clock_gate_tb" +seed="$seed" > "$log" 2>&1 || true
  if grep -q "^BENCH PASS" "$log"; then
    echo "pass  clock_gate seed $seed  $(grep -h "edges passed" "$log")"
  else
    echo "FAIL  clock_gate seed $seed  (see $log)"
    status=1
  fi
done

for variant in $variants; do
  case $variant in
    func)  args="+reset_ps=4000" ;;
    short) args="+reset_ps=200" ;;
    shift) args="+core_half_ps=5000 +out_half_ps=5000 +out_phase_ps=777 +reset_ps=40000" ;;
    *)     echo "unknown variant $variant"; exit 1 ;;
  esac
  for test in $tests; do
    for seed in ${SEEDS:-1 2}; do
      log="$build/$variant.$test.$seed.log"
      "$build/top_tb" +test="$test" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
        $args ${EXTRA_ARGS:-} > "$log" 2>&1 || true
      if grep -q "^BENCH PASS" "$log" && ! grep -q -E "BENCH FAIL|ERROR|%Error" "$log"; then
        echo "pass  $variant $test seed $seed  $(grep -h "packets," "$log" | tail -1 | cut -d' ' -f2-)"
      else
        echo "FAIL  $variant $test seed $seed  (see $log)"
        status=1
      fi
    done
  done
done
exit $status
