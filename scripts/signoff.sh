#!/usr/bin/env bash
# Sign-off of every level from the checkout: both levels to GDS, the sign-off command at the
# partition and the top, and the project's own checks on each layout. Ends with each verdict and its time. SIGNOFF_ARGS goes on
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

# layouts and views
run layouts make final-lag_slice views-lag_slice final-fundao_caf
run handoff make handoff

# the sign-off command, one whole run a level
for level in lag_slice fundao_caf; do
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
run lockup make lockup-fundao_caf
run slvt python3 scripts/targets/slvt_share.py
run hold-buffers python3 scripts/targets/hold_share.py
run flat-timing tools/flat_timing.sh --out build/targets/flat
run flat-timing-signoff-rc tools/flat_timing.sh --out build/targets/flat_signoff_rc \
    --top-spef build/signoff/fundao_caf/parasitics/CORNER.spef \
    --partition-spef build/signoff/lag_slice/parasitics/CORNER.spef
run model-check tools/model_check.sh --out build/targets/model_check
run scan-lag_slice tools/scan_shift.sh lag_slice
run scan-fundao_caf tools/scan_shift.sh fundao_caf
run xcheck tools/xcheck.sh
run gate-check tools/gate_check.sh --out build/gate_check/rtl
run bench-four-state tools/bench_four_state.sh 1

printf '%s\n' "${results[@]}"
printf 'total %d s, %s\n' $((SECONDS - started)) "$(git rev-parse --short HEAD 2>/dev/null || echo 'no commit')"
exit $failed
