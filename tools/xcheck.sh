#!/bin/sh
# Four-state reset simulation in poppy
set -eu

# Take the RTL, and the bench's folder, from a copy when one is named
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
rtl=$(cd "$rtl" && pwd)
tb=${2:-$root/tb}
tb=$(cd "$tb" && pwd)
work=${XCHECK_DIR:-$root/build/tb/xcheck}
mkdir -p "$work"
work=$(cd "$work" && pwd)

# List the sources in compile order
list=$work/files.f
{
  ls "$rtl"/common/*.sv
  ls "$rtl"/partition/*.sv
  ls "$rtl"/top/*_pkg.sv 2>/dev/null || true
  ls "$rtl"/top/*.sv | grep -v '_pkg\.sv$'
  ls "$tb"/macros/*.sv
  echo "$tb/xcheck_tb.sv"
} > "$list"
echo "xcheck: $(wc -l < "$list") files from $rtl"

# Simulate from an unknown start
log=$work/xcheck.log
status=0
(cd "$work" && poppy sim -f "$list" --top xcheck_tb --seed 1 --threads 4) > "$log" 2>&1 || status=$?
grep '^XCHECK' "$log" || true
if [ "$status" -eq 0 ] && grep -q '^XCHECK PASS' "$log"; then
  exit 0
fi
echo "xcheck: FAIL (exit $status), see $log"
grep -i 'error' "$log" | head -10 || true
exit 1
