#!/usr/bin/env bash
# Merger, divider and sequencer testbenches: builds each with Verilator and runs it.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/merger
build=${MERGER_BUILD:-$root/build/seqmerge/unit}
random=${MERGER_RANDOM:-100}

# RTL sources from MERGER_RTL when it is set, for a patched copy of rtl/
rtl=${MERGER_RTL:-$root/rtl}
mkdir -p "$build"

python3 "$here/gen_cases.py" "$build/cases" --random "$random" > "$build/cases.log"
count=$(cat "$build/cases/count.txt")

merger=("$rtl"/caf_merger.sv "$rtl"/caf_merger_buffer.sv "$rtl"/caf_merger_divider.sv
        "$rtl"/caf_merger_fetch.sv "$rtl"/caf_merger_output.sv
        "$rtl"/caf_clock_gate.sv "$root"/sim/ICGx1_ASAP7_75t_R.sv)

failed=0
run() {
  local top=$1
  shift
  local sources=()
  while [ "$1" != "--" ]; do
    sources+=("$1")
    shift
  done
  shift
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" --Mdir "$build/$top" -o "$top" "${sources[@]}" \
    > "$build/$top.build.log" 2>&1 || { cat "$build/$top.build.log"; failed=$((failed + 1)); return; }
  if "$build/$top/$top" "$@" > "$build/$top.log" 2>&1 && grep -q '^PASS' "$build/$top.log"; then
    echo "$top: $(grep '^PASS' "$build/$top.log")"
  else
    echo "$top failed:"
    grep -E 'Error|ERROR|FAIL' "$build/$top.log" | head -20
    failed=$((failed + 1))
  fi
}

run tb_caf_merger_divider "$here/tb_caf_merger_divider.sv" "$rtl/caf_merger_divider.sv" --
run tb_caf_sequencer "$here/tb_caf_sequencer.sv" "$rtl/caf_sequencer.sv" --
run tb_caf_merger "$here/tb_caf_merger.sv" "${merger[@]}" -- +cases="$build/cases" +count="$count"

[ "$failed" -eq 0 ]
