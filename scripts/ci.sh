#!/bin/bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one named step and count it
step() {
    local name=$1
    shift
    echo "=== step $name: $* ($(date -u +%H:%M:%S))"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== step $name FAILED in $((SECONDS - start)) s"
    fi
}

# Accept a sign-off verdict other than FAIL or ERROR
verdict() {
    local log=$1
    shift
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    tail -1 "$log" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)' && [ "$status" -eq 0 ]
}

mkdir -p build/ci

step model python3 -m pytest -q model
step script_tests make test-power-share test-macro-clocks test-enables test-macro-clock-estimate test-bank-use test-flat-power
step grade make grade
step xcheck sh tools/xcheck.sh
step partition_unit sh tests/partition/run.sh
step parser_unit sh tests/parser/run.sh
step monitor_unit sh tests/monitor/run.sh
step top_smoke sh tests/top/run_smoke.sh
step gate_selftest sh tests/gate_selftest.sh partition
step rtl_top verdict build/ci/top_function.log signoff/tone_mapper.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_top
step rtl_partition verdict build/ci/partition_function.log signoff/tone_partition.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_partition
step place_partition make place-partition
step floorplan_check make check-floorplan
step scan_shift make scan-shift-partition scan-shift-selftest
step equivalence make eq-partition
step early_partition verdict build/ci/partition_early.log signoff/tone_partition.toml --early build/tone_partition/global_place/design.def --out build/ci/early_partition
step partition_views make abstract-partition synth-top ABSTRACT_SOURCE=detail_place
step early_top verdict build/ci/top_early.log signoff/tone_mapper.toml --early build/synth/tone_mapper/synth.v --out build/ci/early_top

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
