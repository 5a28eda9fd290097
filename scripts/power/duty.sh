#!/usr/bin/env bash
# Share of open cycles of every clock gate on the bench's workload run, for the power plan
# (scripts/power/plan.py reads the DUTY lines of build/power/duty/workload.log).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/power/duty}
mkdir -p "$out"

files=$(python3 -c "
import json
design = json.load(open('$root/designs/fundao_caf.json'))
print(' '.join('$root/' + name for name in design['files'] + design['bench']['files']))")

verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module caf_tb --Mdir "$out/obj" -o duty $files "$root/scripts/power/gate_duty.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }
cd "$root"
"$out/obj/duty" +test=workload +period_ns=0.9765625 > "$out/workload.log" 2>&1
grep -q '^BENCH PASS' "$out/workload.log" || { echo "FAIL: the workload run did not pass"; exit 1; }
grep -c '^DUTY ' "$out/workload.log"
