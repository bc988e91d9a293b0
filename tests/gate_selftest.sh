#!/bin/sh
# Clock gate check self-test
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${SELFTEST_BUILD:-$root/build/gate_selftest}
levels=${*:-partition top}
passed=0
failed=0

# Count one result
result() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "selftest: $2: ok"
  else
    failed=$((failed + 1))
    echo "selftest: $2: FAIL"
  fi
}

# Copy the RTL and patch the mutant selection into it
make_copy() {
  rm -rf "$work/$1"
  mkdir -p "$work/$1"
  cp -r "$root/rtl" "$work/$1/rtl"
  python3 "$root/tests/common/gate_mutants.py" "$1" "$work/$1/rtl"
}

# Require a mutant run to fail at the gate check of the mutated macro
# The bench may only fail with its own message, never pass or stop for another reason.
expect_gate_fail() {
  log=$1
  fail_line=$2
  macro=$3
  if grep -q "^${fail_line%% *} PASS" "$log"; then
    echo "selftest: the bench passed, see $log"
    return 1
  fi
  if ! grep -q "^$fail_line clock gate check" "$log"; then
    echo "selftest: no gate check failure in $log"
    tail -5 "$log"
    return 1
  fi
  if ! grep -qF "clock gate check: $macro at " "$log"; then
    echo "selftest: the gate check did not name $macro in $log"
    return 1
  fi
  grep -m 2 "clock gate check" "$log"
  return 0
}

mkdir -p "$work"

for level in $levels; do
  case $level in
    partition)
      # Pass on the RTL as it is
      echo "selftest: partition bench on the RTL"
      BUILD=$work/partition_rtl sh "$root/tests/partition/run.sh" > "$work/partition_rtl.log" 2>&1
      result $? "partition bench passes on the RTL"

      # Pass on the copy with no mutant selected
      echo "selftest: partition bench on the patched copy"
      status=0
      make_copy partition || status=1
      if [ "$status" -eq 0 ]; then
        RTL=$work/partition/rtl BUILD=$work/partition sh "$root/tests/partition/run.sh" \
          > "$work/partition/bench.txt" 2>&1 || status=1
      fi
      result $status "partition bench passes on the copy without a mutant"

      # Fail on each mutant of bank g_buffer[0].g_bank[0]
      for mutant in 1 2 3; do
        log=$work/partition/mutant$mutant.log
        echo "selftest: partition mutant $mutant"
        "$work/partition/obj/tone_partition_tb" +cases="$work/partition/cases" +seed="${SEED:-1}" +gate_mutant=$mutant \
          > "$log" 2>&1
        expect_gate_fail "$log" "BENCH FAIL" "g_buffer[0].g_bank[0]"
        result $? "partition mutant $mutant fails the gate check"
      done
      ;;
    top)
      # Pass on the RTL as it is, with the smoke build when it is newer than every source
      smoke=${SMOKE_BUILD:-$root/build/top/smoke}
      binary=$smoke/obj/Vtop_smoke_tb
      echo "selftest: top bench on the RTL"
      if [ -x "$binary" ] && [ -z "$(find "$root/rtl" "$root/tb/macros" "$root/tests/common" "$root/tests/top" \
          -name '*.sv' -newer "$binary" | head -1)" ]; then
        echo "selftest: reusing $binary"
        status=0
        "$binary" +case="$smoke" +log="$work" > "$work/top_rtl.log" 2>&1 || status=1
        grep -q "^SMOKE PASS" "$work/top_rtl.log" || status=1
      else
        status=0
        SMOKE_BUILD=$smoke bash "$root/tests/top/run_smoke.sh" > "$work/top_rtl.log" 2>&1 || status=1
      fi
      result $status "top bench passes on the RTL"

      # Fail on a case that leaves RU tables 0 and 1 unused
      echo "selftest: top bench on the entries case without +allow_unused_macros"
      log=$work/entries.log
      mkdir -p "$work/entries"
      "$binary" +case="$root/tests/cases/entries" +log="$work/entries" > "$log" 2>&1
      status=0
      grep -q "^SMOKE PASS" "$log" && status=1
      grep "^SMOKE FAIL clock gate check: .* 2 were never enabled" "$log" || status=1
      result $status "top bench fails on unused macros"

      # Pass on the copy with no mutant selected
      echo "selftest: top bench on the patched copy"
      status=0
      make_copy top || status=1
      if [ "$status" -eq 0 ]; then
        RTL=$work/top/rtl SMOKE_BUILD=$work/top bash "$root/tests/top/run_smoke.sh" \
          > "$work/top/bench.txt" 2>&1 || status=1
      fi
      result $status "top bench passes on the copy without a mutant"

      # Fail on each mutant of RU table 0
      for mutant in 1 2 3; do
        log=$work/top/mutant$mutant.log
        echo "selftest: top mutant $mutant"
        mkdir -p "$work/top/mutant$mutant"
        "$work/top/obj/Vtop_smoke_tb" +case="$work/top" +log="$work/top/mutant$mutant" +gate_mutant=$mutant \
          > "$log" 2>&1
        expect_gate_fail "$log" "SMOKE FAIL" "u_table_store.g_ru_table[0]"
        result $? "top mutant $mutant fails the gate check"
      done
      ;;
    *)
      echo "selftest: unknown level $level"
      failed=$((failed + 1))
      ;;
  esac
done

echo "selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
