#!/usr/bin/env bash
# A unit testbench (fft, slice, top or merger), or runs of the top-level testbench (caf), on a
# patched copy of rtl/
set -u
cd "$(dirname "$0")/../.."
root=$PWD

bench=
patch_file=
out=
only=
tests=()
while [ $# -gt 0 ]; do
    case $1 in
        --bench) bench=${2:?--bench needs fft, slice, top, merger or caf}; shift 2 ;;
        --patch) patch_file=${2:?--patch needs a file}; shift 2 ;;
        --out) out=${2:?--out needs a folder}; shift 2 ;;
        --only) only=${2:?--only needs a testbench name}; shift 2 ;;
        --test) tests+=("${2:?--test needs a run of the top-level testbench}"); shift 2 ;;
        *) echo "FAIL: cannot run, unknown argument $1 (--bench fft|slice|top|merger|caf, --patch FILE, --out DIR, --only TB, --test RUN)"; exit 2 ;;
    esac
done
case $bench in
    fft|slice|top|merger) ;;
    caf) [ ${#tests[@]} -gt 0 ] || { echo "FAIL: cannot run, --bench caf needs --test"; exit 2; } ;;
    *) echo "FAIL: cannot run, no bench named '$bench' (fft, slice, top, merger or caf)"; exit 2 ;;
esac
[ -f "$patch_file" ] || { echo "FAIL: cannot run, no patch ${patch_file:-given}"; exit 2; }
out=${out:-build/mutants/$bench}

mkdir -p "$out" || { echo "FAIL: cannot run, no folder $out"; exit 2; }
out=$(cd "$out" && pwd)
patch_file=$(cd "$(dirname "$patch_file")" && pwd)/$(basename "$patch_file")
rm -rf "$out/rtl"
cp -r "$root/rtl" "$out/rtl"
if ! patch -p1 -s -d "$out" -i "$patch_file" > "$out/patch.log" 2>&1; then
    echo "FAIL: cannot run, $patch_file does not apply (see $out/patch.log)"
    exit 2
fi

# The FFT bench prints only its totals, so we show its first error lines too.
if [ "$bench" = fft ]; then
    FFT_RTL=$out/rtl FFT_BUILD=$out/unit tests/unit/fft/run.sh
    status=$?
    grep -m 5 '^ERROR' "$out/unit/run.log" 2>/dev/null
elif [ "$bench" = top ]; then
    TOPUNITS_RTL=$out/rtl TOPUNITS_BUILD=$out/unit TOPUNITS_ONLY=$only tests/unit/top/run.sh
    status=$?
elif [ "$bench" = merger ]; then
    MERGER_RTL=$out/rtl MERGER_BUILD=$out/unit tests/unit/merger/run.sh
    status=$?
elif [ "$bench" = caf ]; then
    tools/bench_copy.sh --rtl "$out/rtl" --bench tb/caf_tb.sv --cases tests/cases --out "$out/bench" "${tests[@]}"
    status=$?
    [ $status -eq 2 ] && exit 2
else
    SLICE_EXTRA_DIRS=$out/rtl SLICE_BUILD=$out/unit tests/unit/slice/run.sh
    status=$?
fi
[ $status -eq 0 ] || exit 1
