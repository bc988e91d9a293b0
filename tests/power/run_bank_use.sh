#!/bin/sh
# Bank read use of the bench runs
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL:-$root/rtl}
build=${BUILD:-$root/build/power/bank_use}
threads=${THREADS:-3}
mkdir -p "$build"

# List the sources from $rtl, the bench and its runs
files=$(cd "$root" && RTL_DIR="$rtl" python3 -c '
import json, os
design = json.load(open("design.json"))
rtl = os.environ["RTL_DIR"]
sources = [os.path.join(rtl, name[len("rtl/"):]) if name.startswith("rtl/") else name for name in design["files"]]
print(" ".join(sources + design["bench"]["files"]))')
models=$(cd "$root" && ls tb/macros/*.sv)

# Build the bench, or take the one that BENCH names
bench=${BENCH:-}
if [ -n "$bench" ]; then
  echo "bank use: reusing $bench"
  [ -x "$bench" ] || { echo "bank use: FAIL, no bench $bench"; exit 1; }
else
  bench=$build/obj/bench
  echo "bank use: building the bench from $rtl with a counter bound to every partition"
  rm -rf "$build/obj"
  (cd "$root" && verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --x-initial unique --x-assign unique --top-module tone_mapper_tb \
    -Mdir "$build/obj" -o bench $models $files tests/power/count_bank_use.sv) \
    > "$build/verilate.log" 2>&1 || {
    tail -40 "$build/verilate.log"
    echo "bank use: FAIL, the bench did not build"
    exit 1
  }
fi

# Run every bench run as sign-off does, with the clock period last
# PLUSARGS go in front of each run's own, for the self-test's mutant selection.
extra=${PLUSARGS:-}
rm -f "$build"/run_*.log
failed=0
number=0
(cd "$root" && python3 -c '
import json
for plusargs in json.load(open("design.json"))["bench"]["plusargs"]:
    print(plusargs)') > "$build/runs.txt"
while read -r plusargs; do
  number=$((number + 1))
  log="$build/run_$number.log"
  echo "bank use: running $plusargs"
  status=0
  # shellcheck disable=SC2086
  (cd "$root" && "$bench" $extra $plusargs +period_ns=1) > "$log" 2>&1 || status=$?
  # The counters print after the bench's verdict, so the last verdict line is read instead of the last line.
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error" "$log"; then
    grep "%Error\|BENCH FAIL" "$log" | head -5 || true
    echo "bank use: FAIL in $plusargs (status $status)"
    failed=1
  fi
  grep -m 3 "^BANK_USE_FAIL" "$log" || true
done < "$build/runs.txt"
if [ "$number" -eq 0 ]; then
  echo "bank use: FAIL, design.json lists no bench run"
  exit 1
fi

python3 "$root/tests/power/bank_use.py" --runs "$build/runs.txt" --logs "$build" --out "$build/bank_use.csv" \
  || failed=1
if [ "$failed" -ne 0 ]; then
  echo "bank use: FAIL"
  exit 1
fi
echo "bank use: PASS"
