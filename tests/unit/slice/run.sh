#!/usr/bin/env bash
# Lane and partition testbenches: builds both with Verilator, runs the lane bench and each scenario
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

# one lane at the ends of its range
lane=0
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_slice_lane --Mdir "$build/lane" -o tb_slice_lane \
  "${search[@]}" -y "$root/rtl" -y "$root/sim" "$here/tb_slice_lane.sv" \
  > "$build/lane.build.log" 2>&1 || { cat "$build/lane.build.log"; exit 1; }
if "$build/lane/tb_slice_lane" +verilator+seed+"$seed" > "$build/lane.log" 2>&1 \
    && grep -q '^PASS' "$build/lane.log"; then
  grep '^tb_slice_lane:' "$build/lane.log"
else
  lane=1
  echo "tb_slice_lane failed:"
  grep -E 'ERROR|%Error' "$build/lane.log" | head -20
  grep '^tb_slice_lane:' "$build/lane.log" || true
fi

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
[ "$failed" -eq 0 ] && [ "$lane" -eq 0 ]
