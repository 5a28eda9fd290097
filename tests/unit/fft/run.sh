#!/usr/bin/env bash
# Builds the FFT engine's testbench with Verilator and runs it on 40 random passes
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${FFT_BUILD:-$root/build/fft/unit}
mkdir -p "$build"
cd "$root"

# sources, with rtl/ taken from FFT_RTL when it is set
sed "s#^rtl/#${FFT_RTL:-rtl}/#" tests/unit/fft/files.f > "$build/files.f"

python3 tests/unit/fft/gen_vectors.py "$build/vectors" --passes 40 > "$build/vectors.log"
verilator --binary --timing -j 2 --timescale 1ns/1ps --top-module tb_slice_fft \
  -Mdir "$build/obj" -f "$build/files.f" -o tb_slice_fft > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; exit 1; }
"$build/obj/tb_slice_fft" +vectors="$build/vectors" | tee "$build/run.log" | tail -3
grep -q "PASS" "$build/run.log"
