#!/usr/bin/env bash
# Runs of the top-level testbench in poppy on the RTL of another folder, such as a patched copy
# of rtl/.
# Usage: tools/bench_copy.sh --rtl DIR --out DIR [--bench FILE] [--cases DIR] [--period-ns NS]
#        [--seed N] TEST ...
# Prints a line a run and the errors of each failed run; exits 1 if any run fails, 2 if none can.

set -u
cd "$(dirname "$0")/.."
rtl=
bench=tb/caf_tb.sv
cases=tests/cases
out=
period=0.9765625
seed=1
while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl=$2; shift 2 ;;
        --bench) bench=$2; shift 2 ;;
        --cases) cases=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --period-ns) period=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        --*) echo "FAIL: unknown option $1"; exit 2 ;;
        *) break ;;
    esac
done
for folder in "$rtl" "$cases"; do
    [ -d "$folder" ] || { echo "FAIL: no folder '$folder'"; exit 2; }
done
[ -f "$bench" ] || { echo "FAIL: no testbench '$bench'"; exit 2; }
[ -n "$out" ] || { echo "FAIL: no --out"; exit 2; }
[ $# -gt 0 ] || { echo "FAIL: no run named"; exit 2; }
mkdir -p "$out"

# the design's files in the order of its description, taken from the folder, then the memory
# models and the bench
python3 - "$rtl" > "$out/files.f" <<'PY' || { echo "FAIL: file list"; exit 2; }
import json
import os
import sys
design = json.load(open("designs/fundao_caf.json"))
rtl = sys.argv[1]
files = [os.path.join(rtl, os.path.basename(name)) for name in design["files"]]
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit(f"missing {' '.join(missing)}")
print("\n".join(files + [name for name in design["bench"]["files"] if name.startswith("sim/")]))
PY
echo "$bench" >> "$out/files.f"
echo "rtl $rtl, testbench $bench, cases $cases, core clock period $period ns, seed $seed"

failed=0
for test in "$@"; do
    log=$out/$test.log
    poppy sim --threads 2 --timescale 1ns/1ps -f "$out/files.f" --top caf_tb --seed "$seed" \
        +test="$test" +cases="$cases" +period_ns="$period" > "$log" 2>&1
    status=$?
    last=$(grep -v '^\s*$' "$log" | tail -1)
    if [ $status -eq 0 ] && grep -q '^BENCH PASS' <<< "$last"; then
        echo "PASS  $test"
    else
        echo "FAIL  $test (exit $status: $last)"
        grep -E 'ERROR|error' "$log" | sed "s/^/      $test: /"
        failed=1
    fi
done
exit $failed
