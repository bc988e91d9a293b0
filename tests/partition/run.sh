#!/bin/sh
# Partition unit bench runner
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/partition}
rtl=${RTL:-$root/rtl}
seed=${SEED:-1}

echo "generating vectors with seed $seed"
python3 "$root/tests/partition/make_partition_cases.py" "$build/cases" --seed "$seed"

echo "building the bench"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tone_partition_tb -Mdir "$build/obj" -o tone_partition_tb \
  "$rtl"/common/*.sv "$root"/tb/macros/*.sv "$rtl"/partition/*.sv "$root"/tests/common/macro_clock_check.sv \
  "$root/tests/partition/tone_partition_tb.sv" > "$build/verilate.log" 2>&1 || {
  tail -40 "$build/verilate.log"
  exit 1
}

echo "running the bench"
status=0
"$build/obj/tone_partition_tb" +cases="$build/cases" +seed="$seed" > "$build/bench.log" 2>&1 || status=$?
grep -v "^- " "$build/bench.log"
if [ "$status" -ne 0 ] || grep -q "BENCH FAIL" "$build/bench.log" || ! grep -q "^BENCH PASS" "$build/bench.log"; then
  echo "partition bench failed"
  exit 1
fi
