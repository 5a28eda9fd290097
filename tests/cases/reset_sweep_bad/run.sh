#!/usr/bin/env bash
# The register port of f634df6, whose core reset cleared the acknowledge and the request's
# synchronizer, under the reset_sweep run.
set -eu
cd "$(dirname "$0")/../../.."
out=${1:?folder}
mkdir -p "$out"
rm -rf "$out/rtl"
cp -r rtl "$out/rtl"
patch -d "$out" -p1 -s --fuzz=0 < tests/cases/reset_sweep_bad/rtl.patch
tools/bench_copy.sh --rtl "$out/rtl" --out "$out/bench" reset_sweep
