#!/usr/bin/env bash
# Sign-off of every level from the checkout: both levels to GDS (built once, at the 1.152 GHz
# grade), the base's GDS against release 2.0's digests, the sign-off command at the partition and
# the top at both speed grades, and the project's own checks on each layout at both grades where
# the clock enters them. Ends with each verdict and its time. SIGNOFF_ARGS goes on to every
# sign-off run (--record, --release).
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff
results=()
failed=0
open=0

started=$SECONDS
record() {
    results+=("$(printf '%-22s %-60s %5d s' "$1" "$2" $((SECONDS - step_start)))")
}

# An own check listed in signoff/pending (a key without a colon) may fail and leaves the run open;
# a listed check that passes fails the run, so that its row is removed.
listed() {
    grep -qE "^$1[[:space:]]" signoff/pending 2>/dev/null
}

run() {
    local name=$1
    shift
    local log=build/signoff/$name.log
    step_start=$SECONDS
    if "$@" > "$log" 2>&1; then
        if listed "$name"; then
            record "$name" "PASS, but listed in signoff/pending: remove the row"
            failed=1
        else
            record "$name" "PASS"
        fi
    elif listed "$name"; then
        record "$name" "FAIL, listed in signoff/pending ($log)"
        open=1
    else
        record "$name" "FAIL ($log)"
        failed=1
    fi
}

# layouts and views
run layouts make final-lag_slice views-lag_slice final-fundao_caf

# The base's GDS against release 2.0's per-layer digests, the start of any later metal-only change
# of 2.0. A row for this step in signoff/pending is ignored: a base that moved on any layer fails
# the run.
step_start=$SECONDS
if make gds-gate > build/signoff/gds-gate-base.log 2>&1; then
    record gds-gate-base "PASS"
else
    record gds-gate-base "FAIL, never excused (build/signoff/gds-gate-base.log)"
    failed=1
fi

run handoff make handoff

# The sign-off command, one whole run a configuration: both grades of a level side by side with
# half the cores each, the partitions first, since each top reads its partition's report.
signoff_pair() {
    local level
    for level in "$@"; do
        # shellcheck disable=SC2086
        signoff run signoff/$level.toml --out build/signoff/$level -j 6 ${SIGNOFF_ARGS:-} \
            > build/signoff/$level.log 2>&1 &
    done
    wait
}

verdicts() {
    local level
    for level in "$@"; do
        step_start=$pair_start
        record "signoff $level" "$(grep -E '^SIGNOFF ' build/signoff/$level.log | tail -1)"
        grep -q '^SIGNOFF PASS' build/signoff/$level.log || failed=1
    done
}

pair_start=$SECONDS
signoff_pair lag_slice lag_slice_1152
verdicts lag_slice lag_slice_1152

# own checks of the targets the command does not measure
# Floorplan, H-tree taps, lockup window (shift mode), SLVT, hold buffers and scan shift read the
# one layout without the core clock's period, so they run once for both grades, beside the top's
# sign-off runs, which do not write to build/LEVEL.
pair_start=$SECONDS
signoff_pair fundao_caf fundao_caf_1152 &
tops=$!
run floorplan-lag_slice python3 scripts/check_floorplan.py build/lag_slice/place.def
run floorplan-fundao_caf python3 scripts/check_floorplan.py build/fundao_caf/place.def
run htree make htree-fundao_caf
run lockup make lockup-fundao_caf
run slvt python3 scripts/targets/slvt_share.py
run hold-buffers python3 scripts/targets/hold_share.py
run hold-fundao_caf make hold-fundao_caf
run scan-lag_slice tools/scan_shift.sh lag_slice
run scan-fundao_caf tools/scan_shift.sh fundao_caf
wait $tops
verdicts fundao_caf fundao_caf_1152

# Flat timing with both extractions, the hand-off model check, the four-state reset check, the
# clock gate check and the bench in four states, at each grade's core clock
for grade in 1024 1152; do
    suffix=$([ $grade = 1152 ] && echo _1152)
    period=$([ $grade = 1152 ] && echo 0.868 || echo 0.9765625)
    run flat-timing-$grade tools/flat_timing.sh --grade $grade --out build/targets/flat_$grade
    run flat-timing-signoff-rc-$grade tools/flat_timing.sh --grade $grade --out build/targets/flat_signoff_rc_$grade \
        --top-spef build/signoff/fundao_caf$suffix/parasitics/CORNER.spef \
        --partition-spef build/signoff/lag_slice$suffix/parasitics/CORNER.spef
    run model-check-$grade env CAF_GRADE=$grade tools/model_check.sh --handoff build/handoff \
        --out build/targets/model_check_$grade
    run xcheck-$grade tools/xcheck.sh --period-ns $period --out build/dft/xcheck_$grade
    run gate-check-$grade tools/gate_check.sh --design designs/fundao_caf$suffix.json --out build/gate_check/rtl_$grade
    run bench-four-state-$grade env DESIGN=designs/fundao_caf$suffix.json tools/bench_four_state.sh 1
done

printf '%s\n' "${results[@]}"
verdict=PASS
[ $open = 1 ] && verdict="OPEN (listed misses in signoff/pending)"
[ $failed = 1 ] && verdict=FAIL
printf 'total %d s, %s, %s\n' $((SECONDS - started)) "$(git rev-parse --short HEAD 2>/dev/null || echo 'no commit')" "$verdict"
exit $failed
