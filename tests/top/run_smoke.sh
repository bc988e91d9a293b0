#!/usr/bin/env bash
# Build and run the top-level smoke test
set -euo pipefail

repository=$(cd "$(dirname "$0")/../.." && pwd)
work=${SMOKE_BUILD:-$repository/build/top/smoke}
rtl=${RTL:-$repository/rtl}
threads=${THREADS:-4}

echo "smoke: writing the case into $work"
python3 "$repository/tests/top/make_smoke.py" "$work"

echo "smoke: building the simulation"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_smoke_tb -Mdir "$work/obj" \
  "$rtl/top/mapper_tables_pkg.sv" \
  $(ls "$rtl"/top/*.sv | grep -v mapper_tables_pkg) \
  "$rtl"/common/*.sv "$rtl"/partition/*.sv "$repository"/tb/macros/*.sv \
  "$repository/tests/common/macro_clock_check.sv" "$repository/tests/top/top_smoke_tb.sv" > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }

echo "smoke: running"
"$work/obj/Vtop_smoke_tb" +case="$work" "$@" | tee "$work/run.log"
grep -q "SMOKE PASS" "$work/run.log"

echo "smoke: checking the store writes"
python3 "$repository/tests/top/check_store.py" "$work"

echo "smoke: releasing the core reset across the first write after the fabric reset"
"$work/obj/Vtop_smoke_tb" +reset_release | tee "$work/reset_release.log"
grep -q "RESET RELEASE PASS" "$work/reset_release.log"
