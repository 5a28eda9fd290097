#!/usr/bin/env bash
# Every run of the top-level testbench in poppy, four states, from the design description.
# Usage: tools/bench_four_state.sh [SEED] [TEST ...]; exits 1 if any run fails. DESIGN names
# another design description (the 1.152 GHz grade's, say), whose core clock sets the period.

set -u
cd "$(dirname "$0")/.."
seed=${1:-1}
shift || true
design=${DESIGN:-designs/fundao_caf.json}
out=build/bench_four_state/$(basename "$design" .json)
mkdir -p "$out"

DESIGN_FILE=$design python3 - > "$out/files.f" <<'PY'
import json
import os
design = json.load(open(os.environ["DESIGN_FILE"]))
print("\n".join(design["files"] + design["bench"]["files"]))
PY
period=$(python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("'"$design"'"))["clocks"] if c["port"] == "core_clk"))') \
    || { echo "FAIL: no core clock in $design"; exit 1; }
echo "design $design, core clock period $period ns"
# Each run's plusargs as the design description gives them, or +test=NAME for the runs named.
runs=()
if [ $# -eq 0 ]; then
    mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("'"$design"'"))["bench"]["plusargs"]))')
else
    for test in "$@"; do
        runs+=("+test=$test")
    done
fi
[ ${#runs[@]} -gt 0 ] || { echo "FAIL: no run in $design"; exit 1; }

failed=0
for plusargs in "${runs[@]}"; do
    test=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<< "$plusargs")
    [ -n "$test" ] || { echo "FAIL: no +test in '$plusargs'"; failed=1; continue; }
    log=$out/$test.log
    # shellcheck disable=SC2086
    poppy sim --threads 2 --timescale 1ns/1ps -f "$out/files.f" --top caf_tb --seed "$seed" \
        $plusargs +period_ns="$period" > "$log" 2>&1
    status=$?
    last=$(grep -v '^\s*$' "$log" | tail -1)
    if [ $status -eq 0 ] && grep -q '^BENCH PASS' <<< "$last"; then
        echo "PASS  $test"
    else
        echo "FAIL  $test (exit $status: $last)"
        failed=1
    fi
done
exit $failed
