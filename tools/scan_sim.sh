#!/bin/sh
# Gate-level scan simulation in poppy
set -eu

# Run the listed files in four states, from the list's own folder
list=$1
top=$2
cd "$(dirname "$list")"
exec poppy sim -f "$list" --top "$top" --seed 1 --threads "${SCAN_THREADS:-4}" -nospecify
