#!/usr/bin/env bash
# Top unit testbenches (register port, reshaper, ingress, reset synchronizer), each built with
# Verilator and run
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/top
build=${TOPUNITS_BUILD:-$root/build/topunits/unit}
seed=${TOPUNITS_SEED:-1}
mkdir -p "$build"

# RTL sources from TOPUNITS_RTL when it is set, for a patched copy of rtl/, and only the benches
# named in TOPUNITS_ONLY when that is set
rtl=${TOPUNITS_RTL:-$root/rtl}
only=${TOPUNITS_ONLY:-}

cases=$(python3 "$here/replica_cases.py" "$build/cases" --seed "$seed")

failed=0
run() {
  local top=$1
  shift
  if [ -n "$only" ] && [[ " $only " != *" $top "* ]]; then
    return
  fi
  local sources=()
  while [ "$1" != "--" ]; do
    case $1 in
      rtl/*) sources+=("$rtl/${1#rtl/}") ;;
      *) sources+=("$root/$1") ;;
    esac
    shift
  done
  shift
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" --Mdir "$build/$top" -o "$top" "$here/$top.sv" "${sources[@]}" \
    > "$build/$top.build.log" 2>&1 \
    || { cat "$build/$top.build.log"; failed=$((failed + 1)); return; }
  if "$build/$top/$top" +verilator+seed+"$seed" "$@" > "$build/$top.log" 2>&1 \
      && grep -q '^PASS' "$build/$top.log"; then
    grep "^$top:" "$build/$top.log" || true
    grep '^PASS' "$build/$top.log"
  else
    echo "$top failed:"
    grep -E 'ERROR|Fatal|Error' "$build/$top.log" | head -20
    failed=$((failed + 1))
  fi
}

run tb_caf_regs rtl/caf_regs.sv rtl/caf_sync.sv rtl/caf_reset_sync.sv rtl/caf_preamble.sv rtl/caf_clock_gate.sv sim/ICGx1_ASAP7_75t_R.sv --
run tb_caf_reshaper rtl/caf_reshaper.sv rtl/caf_quarter_wave.sv rtl/caf_preamble.sv rtl/caf_clock_gate.sv sim/ICGx1_ASAP7_75t_R.sv -- \
  +folder="$build/cases" +cases="$cases"
run tb_caf_ingress rtl/caf_ingress.sv rtl/caf_reset_sync.sv --
run tb_caf_reset_sync rtl/caf_reset_sync.sv --

[ "$failed" -eq 0 ]
