#!/usr/bin/env bash
# Sign-off of every level from the checkout: both levels of release 1.0 to GDS, the ECO of release
# 1.1 on 1.0's routed top, the sign-off command at the partition, the top and the ECO, and the
# project's own checks on each layout. Ends with each verdict and its time. SIGNOFF_ARGS goes on
# to every sign-off run (--record, --release).

set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff
results=()
failed=0

started=$SECONDS
record() {
    results+=("$(printf '%-22s %-60s %5d s' "$1" "$2" $((SECONDS - step_start)))")
}

run() {
    local name=$1
    shift
    local log=build/signoff/$name.log
    step_start=$SECONDS
    if "$@" > "$log" 2>&1; then
        record "$name" "PASS"
    else
        record "$name" "FAIL ($log)"
        failed=1
    fi
}

# layouts and views; the hand-off views are release 1.1's
run layouts make final-lag_slice views-lag_slice final-fundao_caf
run eco1 make eco1 htree-eco1 signoff/fundao_caf_eco1_frozen.toml
run handoff make handoff

# the sign-off command, one whole run a level
for level in lag_slice fundao_caf fundao_caf_eco1; do
    step_start=$SECONDS
    # shellcheck disable=SC2086
    signoff run signoff/$level.toml --out build/signoff/$level -j 8 ${SIGNOFF_ARGS:-} > build/signoff/$level.log 2>&1
    record "signoff $level" "$(grep -E '^SIGNOFF ' build/signoff/$level.log | tail -1)"
    grep -q '^SIGNOFF PASS' build/signoff/$level.log || failed=1
done

# own checks of the targets the command does not measure
run floorplan-lag_slice python3 scripts/check_floorplan.py build/lag_slice/place.def
run floorplan-fundao_caf python3 scripts/check_floorplan.py build/fundao_caf/place.def
run htree make htree-fundao_caf
run slvt python3 scripts/targets/slvt_share.py
run hold-buffers python3 scripts/targets/hold_share.py
run flat-timing tools/flat_timing.sh --out build/targets/flat
run scan-lag_slice tools/scan_shift.sh lag_slice
run scan-fundao_caf tools/scan_shift.sh fundao_caf
run xcheck tools/xcheck.sh
run bench-four-state tools/bench_four_state.sh 1

# the same on the ECO's layout, with the partition of 1.0
run floorplan-eco1 python3 scripts/check_floorplan.py build/eco1/scan.def
run htree-eco1 make htree-eco1
run lockup-eco1 make lockup-eco1
run slvt-eco1 python3 scripts/targets/slvt_share.py build/eco1/final.v build/lag_slice/lag_slice.v
run hold-buffers-eco1 python3 scripts/targets/hold_share.py build/eco1/final.v build/lag_slice/lag_slice.v \
    --before fundao_caf=build/fundao_caf/place.def --before lag_slice=build/lag_slice/place.def
run flat-timing-eco1 tools/flat_timing.sh --top-netlist build/eco1/final.v --top-spef build/eco1/final.spef \
    --sdc shift=constraints/fundao_caf_eco1_shift.sdc --out build/targets/flat_eco1
run model-check tools/model_check.sh --out build/targets/model_check
run scan-eco1 tools/scan_shift.sh fundao_caf --db build/eco1/final.odb --out build/dft/scan_eco1
run xcheck-eco1 tools/xcheck.sh --rtl build/eco1/src/rtl --out build/dft/xcheck_eco1
run bench-four-state-eco1 env DESIGN=designs/fundao_caf_eco1.json tools/bench_four_state.sh 1

printf '%s\n' "${results[@]}"
printf 'total %d s, %s\n' $((SECONDS - started)) "$(git rev-parse --short HEAD 2>/dev/null || echo 'no commit')"
exit $failed
