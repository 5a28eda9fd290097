#!/usr/bin/env bash
# A unit testbench (fft, slice or top) on a patched copy of rtl/
set -u
cd "$(dirname "$0")/../.."
root=$PWD

bench=
patch_file=
out=
only=
while [ $# -gt 0 ]; do
    case $1 in
        --bench) bench=${2:?--bench needs fft, slice or top}; shift 2 ;;
        --patch) patch_file=${2:?--patch needs a file}; shift 2 ;;
        --out) out=${2:?--out needs a folder}; shift 2 ;;
        --only) only=${2:?--only needs a testbench name}; shift 2 ;;
        *) echo "FAIL: cannot run, unknown argument $1 (--bench fft|slice|top, --patch FILE, --out DIR, --only TB)"; exit 2 ;;
    esac
done
case $bench in
    fft|slice|top) ;;
    *) echo "FAIL: cannot run, no bench named '$bench' (fft, slice or top)"; exit 2 ;;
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
else
    SLICE_EXTRA_DIRS=$out/rtl SLICE_BUILD=$out/unit tests/unit/slice/run.sh
    status=$?
fi
[ $status -eq 0 ] || exit 1
