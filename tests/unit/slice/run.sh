#!/usr/bin/env bash
# Builds the partition testbench with Verilator and runs each scenario
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/slice
build=${SLICE_BUILD:-$root/build/slice/unit}
seed=${SLICE_SEED:-1}
mkdir -p "$build"

# source folders searched ahead of rtl/ and sim/
search=()
for folder in ${SLICE_EXTRA_DIRS:-}; do
  search+=(-y "$folder")
done

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_lag_slice --Mdir "$build/obj" -o tb_lag_slice \
  "${search[@]}" -y "$root/rtl" -y "$root/sim" \
  "$here/tb_lag_slice.sv" "$root/tests/gating/gating_watch.sv" "$root/tests/gating/gating_schedule.sv" \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

passed=0
failed=0
# the last lane of the chain dumps after the broadcast has moved on
scenarios=("burst" "burst --partition 7" "full --partition 7" "constant --partition 7" "zero" "abort" "reset"
  "fft_abort")

for entry in "${scenarios[@]}"; do
  read -r scenario options <<< "$entry"
  name=$scenario${options:+-p${options##* }}
  folder=$build/$name
  python3 "$here/slice_model.py" $scenario "$folder" --seed "$seed" $options
  # The gate checkers report from final blocks, whose errors leave the exit code at 0.
  if "$build/obj/tb_lag_slice" +data="$folder" +verilator+seed+"$seed" > "$folder/sim.log" 2>&1 \
      && grep -q '^PASS' "$folder/sim.log" && ! grep -q '%Error' "$folder/sim.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "$name failed:"
    grep -E 'ERROR|%Error|Assertion|tb_lag_slice:' "$folder/sim.log" | head -20
  fi
  grep 'tb_lag_slice:' "$folder/sim.log" || true
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
