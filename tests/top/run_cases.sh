#!/usr/bin/env bash
# Run the smoke testbench on the model's vector cases
set -u

repository=$(cd "$(dirname "$0")/../.." && pwd)
work=${SMOKE_BUILD:-$repository/build/top/smoke}
binary=$work/obj/Vtop_smoke_tb
status=0

if [ ! -x "$binary" ]; then
  echo "cases: no simulation in $work, run tests/top/run_smoke.sh first"
  exit 1
fi

if [ -z "$(ls -d "$repository"/tests/cases/*/ 2>/dev/null)" ]; then
  echo "cases: no case folders in tests/cases"
  exit 1
fi

for folder in "$repository"/tests/cases/*/; do
  name=$(basename "$folder")
  length_errors=$(sed -n 's/^length_errors \([0-9]*\)$/\1/p' "$folder/case.txt")
  dropped=$(sed -n 's/^dropped_symbols \([0-9]*\)$/\1/p' "$folder/case.txt")
  echo "cases: $name"
  if "$binary" +case="${folder%/}" +log="$work" +length_errors="${length_errors:-0}" +dropped_symbols="${dropped:-0}" +allow_unused_macros "$@" \
      > "$work/$name.log" 2>&1 && grep -q "SMOKE PASS" "$work/$name.log"; then
    grep "SMOKE PASS" "$work/$name.log"
  else
    grep -E "SMOKE FAIL|mismatch|want|seen|LENGTH|DROPPED" "$work/$name.log" | head -8
    status=1
  fi
done
exit $status
