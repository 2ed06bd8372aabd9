#!/bin/sh
# usage: emitter_run.sh [BUILD_DIR] [SEED]
set -e

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$repo/build/emitter}
seed=${2:-1}
cases=$build/cases

mkdir -p "$cases"
python3 "$repo/tests/unit/emitter_vectors.py" "$cases" "$seed"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module emitter_tb \
  -Mdir "$build/obj" -o emitter_sim \
  "$repo/rtl/bse_emitter.sv" "$repo/tests/unit/emitter_tb.sv" > "$build/verilator.log"

passed=0
failed=0
for name in $(cat "$cases/cases.txt"); do
  folder=$cases/$name
  if "$build/obj/emitter_sim" +case="$folder" +runs=6 +seed="$seed" > "$folder/sim.log" 2>&1; then
    result=pass
    if [ -f "$folder/source.bin" ] && ! python3 "$repo/tests/unit/emitter_decode.py" "$folder" "$folder/got.hex" >> "$folder/sim.log" 2>&1; then
      result=fail
    fi
  else
    result=fail
  fi
  if [ $result = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "emitter: $name failed, see $folder/sim.log"
  fi
  grep -h "cycles start to done" "$folder/sim.log" | head -1 | sed "s/^emitter_tb:/emitter: $name/"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
