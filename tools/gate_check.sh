#!/usr/bin/env bash
# Clock gate checkers bound into the top-level testbench, in poppy

set -u
cd "$(dirname "$0")/.."
root=$PWD

patch_file=
out=build/gate_check
design=designs/fundao_caf.json
tests=()
while [ $# -gt 0 ]; do
    case $1 in
        --patch) patch_file=${2:?--patch needs a file}; shift 2 ;;
        --out) out=${2:?--out needs a folder}; shift 2 ;;
        --test) tests+=("${2:?--test needs a name}"); shift 2 ;;
        --design) design=${2:?--design needs a file}; shift 2 ;;
        *) echo "FAIL: cannot run, unknown argument $1 (--patch FILE, --out DIR, --test NAME, --design FILE)"; exit 1 ;;
    esac
done
[ ${#tests[@]} -gt 0 ] || tests=(workload gaps edges fullscale)

mkdir -p "$out" || { echo "FAIL: cannot run, no folder $out"; exit 1; }
out=$(cd "$out" && pwd)

# sources, from a patched copy when asked
rtl=$root/rtl
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || { echo "FAIL: cannot run, no patch $patch_file"; exit 1; }
    patch_file=$(cd "$(dirname "$patch_file")" && pwd)/$(basename "$patch_file")
    rm -rf "$out/rtl"
    cp -r "$root/rtl" "$out/rtl"
    if ! patch -p1 -s -d "$out" -i "$patch_file" > "$out/patch.log" 2>&1; then
        echo "FAIL: cannot run, $patch_file does not apply (see $out/patch.log)"
        exit 1
    fi
    rtl=$out/rtl
fi

# the core clock of the design description's grade
period=$(DESIGN=$design python3 -c 'import json, os; print(next(c["period_ns"] for c in json.load(open(os.environ["DESIGN"]))["clocks"] if c["port"] == "core_clk"))') \
    || { echo "FAIL: cannot run, no core clock in $design"; exit 1; }
echo "design $design, core clock period $period ns"

RTL=$rtl DESIGN=$design python3 - > "$out/files.f" <<'PY' || { echo "FAIL: cannot run, no file list"; exit 1; }
import glob
import json
import os
design = json.load(open(os.environ["DESIGN"]))
rtl = os.environ["RTL"]
files = [os.path.join(rtl, os.path.basename(f)) if f.startswith("rtl/") else f for f in design["files"]]
files += design["bench"]["files"] + sorted(glob.glob("tests/gating/*.sv"))
missing = [f for f in files if not os.path.isfile(f)]
if missing or not glob.glob("tests/gating/*.sv"):
    raise SystemExit(f"missing sources: {missing or 'tests/gating/*.sv'}")
print("\n".join(files))
PY

gate_types=28
failed=0
for test in "${tests[@]}"; do
    log=$out/$test.log
    start=$(date +%s.%N)
    timeout 120 poppy sim --threads 2 --timescale 1ns/1ps -f "$out/files.f" --top caf_tb \
        +test="$test" +period_ns="$period" +gating_report > "$log" 2>&1
    status=$?
    seconds=$(python3 -c "import time; print(f'{time.time() - $start:.1f}')")

    # verdict
    # The summary comes from final blocks, so it follows the bench's last line; we judge the
    # bench's verdict on the lines before it.
    last=$(grep -v -e '^\s*$' -e '^GATING SUMMARY ' "$log" | tail -1)
    verdict=$(grep '^BENCH ' "$log" | tail -1)
    summaries=$(grep -c '^GATING SUMMARY ' "$log")
    errors=$(grep -c -E '^(ERROR|%Error|Error)\b|GATING caf_tb' "$log")
    reason=
    if [ $status -eq 124 ]; then
        reason="time-out after 120 s"
    elif [ $status -ne 0 ]; then
        reason="exit $status"
    fi
    [ "$errors" -eq 0 ] || reason="${reason:+$reason, }$errors error lines"
    if [ "$verdict" != "BENCH PASS" ]; then
        reason="${reason:+$reason, }${verdict:-no bench verdict}"
    elif [ "$last" != "BENCH PASS" ]; then
        reason="${reason:+$reason, }lines after BENCH PASS"
    fi
    [ "$summaries" -eq $gate_types ] || reason="${reason:+$reason, }$summaries of $gate_types summary lines"

    if [ -z "$reason" ]; then
        echo "PASS  $test ($seconds s)"
    else
        echo "FAIL  $test ($seconds s): $reason"
        grep -m 6 'GATING caf_tb' "$log" | sed 's/^/      /'
        failed=1
    fi
    grep '^GATING SUMMARY ' "$log" > "$out/$test.summary"
done
exit $failed
