#!/bin/sh
# Stream parser unit bench runner
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/parser}
seed=${SEED:-1}

echo "parser: generating vectors with seed $seed"
python3 "$root/tests/parser/make_parser_cases.py" "$build/cases" --seed "$seed"

echo "parser: building the bench"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module stream_parser_tb -Mdir "$build/obj" -o stream_parser_tb \
  "$root"/rtl/common/clock_gate.sv "$root"/tb/macros/ICGx1_ASAP7_75t_R.sv "$root/rtl/top/mapper_tables_pkg.sv" \
  "$root/rtl/top/entry_fetch.sv" "$root/rtl/top/stream_packer.sv" "$root/rtl/top/stream_parser.sv" \
  "$root/tests/parser/stream_parser_tb.sv" > "$build/verilate.log" 2>&1 || {
  tail -40 "$build/verilate.log"
  exit 1
}

echo "parser: running the bench"
status=0
"$build/obj/stream_parser_tb" +cases="$build/cases" +seed="$seed" > "$build/bench.log" 2>&1 || status=$?
grep -v "^- " "$build/bench.log"
if [ "$status" -ne 0 ] || grep -q "BENCH FAIL" "$build/bench.log" || ! grep -q "^BENCH PASS" "$build/bench.log"; then
  echo "parser bench failed"
  exit 1
fi
