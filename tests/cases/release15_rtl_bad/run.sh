#!/usr/bin/env bash
# Release 1.5's RTL, a copy of rtl/ with the ABORT rule and ID commit reversed, under the
# testbench runs that read ID or end a sequence with an ABORT.
set -eu
cd "$(dirname "$0")/../../.."
out=${1:?folder}
mkdir -p "$out"
rm -rf "$out/rtl"
cp -r rtl "$out/rtl"
patch -d "$out" -p1 -s --fuzz=0 < tests/cases/release15_rtl_bad/rtl.patch
tools/bench_copy.sh --rtl "$out/rtl" --out "$out/bench" abort regs core_reset host_reset
