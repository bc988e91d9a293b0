#!/bin/sh
# Overrun monitor unit bench runner
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/monitor}
mkdir -p "$build"

echo "monitor: building the bench"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module overrun_monitor_tb -Mdir "$build/obj" -o overrun_monitor_tb \
  "$root/rtl/top/overrun_monitor.sv" "$root/tests/monitor/overrun_monitor_tb.sv" > "$build/verilate.log" 2>&1 || {
  tail -40 "$build/verilate.log"
  exit 1
}

echo "monitor: running the bench"
status=0
"$build/obj/overrun_monitor_tb" > "$build/bench.log" 2>&1 || status=$?
cat "$build/bench.log"
if [ "$status" -ne 0 ] || ! grep -q "^UNIT PASS" "$build/bench.log"; then
  echo "monitor bench failed"
  exit 1
fi
