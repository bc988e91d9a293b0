#!/bin/sh
# Macro enable counts of the sustained workload
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
source=${SOURCE_ROOT:-$root}
build=${BUILD:-$root/build/power/enables}
threads=${THREADS:-3}
mkdir -p "$build"

# List the top's sources, the bench and the macro models
files=$(cd "$source" && python3 -c '
import json
design = json.load(open("design.json"))
print(" ".join(design["files"] + design["bench"]["files"]))')
models=$(cd "$source" && ls tb/macros/*.sv)

echo "enables: building the locked bench from $source with the counters bound to every macro"
rm -rf "$build/obj"
(cd "$source" && verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --x-initial unique --x-assign unique --top-module tone_mapper_tb \
  -Mdir "$build/obj" -o bench $models $files "$root/tests/power/count_enables.sv") \
  > "$build/verilate.log" 2>&1 || {
  tail -40 "$build/verilate.log"
  echo "enables: FAIL, the bench did not build"
  exit 1
}

# Run the workload as sign-off's power check does
# Its activity covers the whole run, reset and table writes included, so the counts take every cycle too.
echo "enables: running +test=workload"
status=0
(cd "$source" && "$build/obj/bench" +verilator+seed+1 +test=workload +period_ns=1) > "$build/workload.log" 2>&1 \
  || status=$?
tail -3 "$build/workload.log"
if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$build/workload.log" || grep -q "BENCH FAIL" "$build/workload.log"; then
  echo "enables: FAIL, the workload run did not pass (status $status)"
  exit 1
fi

python3 "$root/tests/power/enable_counts.py" "$build/workload.log" --out "$build/enables.csv"
