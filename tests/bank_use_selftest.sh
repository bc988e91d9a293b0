#!/bin/sh
# Bank use check self-test
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${SELFTEST_BUILD:-$root/build/bank_use_selftest}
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

# Copy the RTL and patch the mask mutants into it
echo "selftest: patching a copy of the RTL in $work/rtl"
rm -rf "$work"
mkdir -p "$work"
cp -r "$root/rtl" "$work/rtl"
status=0
python3 "$root/tests/power/bank_mutants.py" "$work/rtl" || status=1
result $status "mask mutants patched into the copy"

# Pass on the copy with no mutant selected
echo "selftest: bank use check on the copy without a mutant"
status=0
if [ "$passed" -eq 1 ]; then
  RTL=$work/rtl BUILD=$work/copy sh "$root/tests/power/run_bank_use.sh" > "$work/copy.log" 2>&1 || status=1
  grep -q "^BANK USE PASS" "$work/copy.log" || status=1
else
  status=1
fi
tail -1 "$work/copy.log" 2>/dev/null
result $status "bank use check passes on the copy without a mutant"

# Fail on each mutant with the used-but-unread message
# 1 reads only the window's first word of an LDPC step, 2 leaves the chunk offset out of its last bit.
for mutant in 1 2; do
  log=$work/mutant$mutant.log
  echo "selftest: bank use check on mask mutant $mutant"
  status=0
  if [ -x "$work/copy/obj/bench" ]; then
    BENCH=$work/copy/obj/bench PLUSARGS=+bank_mutant=$mutant BUILD=$work/mutant$mutant \
      sh "$root/tests/power/run_bank_use.sh" > "$log" 2>&1 && status=1
    if grep -q "^BANK USE PASS\|^bank use: PASS" "$log"; then
      echo "selftest: the check passed, see $log"
      status=1
    fi
    if ! grep -q "^BANK_USE_FAIL .* used but not read" "$log"; then
      echo "selftest: no used-but-unread failure in $log"
      tail -5 "$log"
      status=1
    fi
    if ! grep -q "^BANK USE FAIL: .*\(used but not read\|used banks not read\)" "$log"; then
      echo "selftest: the table script did not fail on a used bank not read in $log"
      status=1
    fi
    grep -m 2 "used but not read" "$log"
    grep "^BANK USE FAIL" "$log"
  else
    echo "selftest: no bench was built in $work/copy"
    status=1
  fi
  result $status "bank use check fails on mask mutant $mutant"
done

echo "selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
