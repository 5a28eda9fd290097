#!/usr/bin/env bash
# Sign-off of both outlines from the checkout, the base and the square derivative: every level to
# GDS (built once, at the 1.152 GHz grade), each outline's GDS against the release's committed
# digests, the sign-off command at each partition and top at both speed grades, and the project's
# own checks on each layout at both grades where the clock enters them. Ends with each verdict and
# its time. SIGNOFF_ARGS goes on to every sign-off run (--record, --release).

set -u
cd "$(dirname "$0")/.." || exit 1
mkdir -p build/signoff
results=()
failed=0
open=0

started=$SECONDS
record() {
    results+=("$(printf '%-34s %-60s %5d s' "$1" "$2" $((SECONDS - step_start)))")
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

# A check run on its bad input: the step passes when the command fails and prints the pattern.
must_fail() {
    local name=$1 pattern=$2
    shift 2
    local log=build/signoff/$name.log
    step_start=$SECONDS
    if "$@" > "$log" 2>&1; then
        record "$name" "FAIL, took its bad input ($log)"
        failed=1
    elif grep -qE "$pattern" "$log"; then
        record "$name" "PASS, failed on its bad input"
    else
        record "$name" "FAIL, failed without '$pattern' ($log)"
        failed=1
    fi
}

# layouts and views of the base
run layouts make final-lag_slice views-lag_slice final-fundao_caf

# the base's GDS against the release's committed per-layer digests
run gds-check make gds-check
run handoff make OUTLINE=base handoff

# layouts, views and hand-off of the square derivative
run layouts-square make OUTLINE=square final-lag_slice views-lag_slice final-fundao_caf

# the derivative's GDS against the release's committed digests
run gds-check-square make OUTLINE=square gds-check
run handoff-square make OUTLINE=square handoff

# Each hand-off SDC of both outlines read alone against its level's final session, and the read
# seen to fail on a copy with its reference register renamed
run handoff-read make OUTLINE=base handoff-read
run handoff-read-square make OUTLINE=square handoff-read
must_fail handoff-read-bad 'read alone: exit 1, naming the renamed pin' make OUTLINE=base handoff-read-bad
must_fail handoff-read-bad-square 'read alone: exit 1, naming the renamed pin' make OUTLINE=square handoff-read-bad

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
        record "signoff $level" "$(grep -E '^SIGNOFF ' "build/signoff/$level.log" | tail -1)"
        grep -q '^SIGNOFF PASS' "build/signoff/$level.log" || failed=1
    done
}

# Own checks of the targets the command does not measure
# Floorplan, H-tree taps, lockup window (shift mode), SLVT, hold buffers and scan shift read the
# one layout without the core clock's period, so they run once for both grades, beside the top's
# sign-off runs, which do not write to build/LEVEL. The arguments are the outline, the suffix of
# the step names and the partition's and top's build folders; the floorplan check takes the
# options after them. Make takes the outline as OUTLINE, the scripts as CAF_OUTLINE.
layout_checks() {
    local outline=$1 suffix=$2 partition=$3 top=$4
    shift 4
    run "floorplan-lag_slice$suffix" python3 scripts/check_floorplan.py "$@" "build/$partition/place.def"
    run "floorplan-fundao_caf$suffix" python3 scripts/check_floorplan.py "$@" "build/$top/place.def"
    run "htree$suffix" make OUTLINE="$outline" htree-fundao_caf
    run "lockup$suffix" make OUTLINE="$outline" lockup-fundao_caf
    run "slvt$suffix" env CAF_OUTLINE="$outline" python3 scripts/targets/slvt_share.py
    run "hold-buffers$suffix" env CAF_OUTLINE="$outline" python3 scripts/targets/hold_share.py
    run "hold-fundao_caf$suffix" make OUTLINE="$outline" hold-fundao_caf
    run "scan-lag_slice$suffix" env CAF_OUTLINE="$outline" tools/scan_shift.sh lag_slice
    run "scan-fundao_caf$suffix" env CAF_OUTLINE="$outline" tools/scan_shift.sh fundao_caf
}

# base
pair_start=$SECONDS
signoff_pair lag_slice lag_slice_1152
verdicts lag_slice lag_slice_1152

pair_start=$SECONDS
signoff_pair fundao_caf fundao_caf_1152 &
tops=$!
layout_checks base "" lag_slice fundao_caf
wait $tops
verdicts fundao_caf fundao_caf_1152

# square derivative
pair_start=$SECONDS
signoff_pair lag_slice_tall lag_slice_tall_1152
verdicts lag_slice_tall lag_slice_tall_1152

pair_start=$SECONDS
signoff_pair fundao_caf_square fundao_caf_square_1152 &
tops=$!
layout_checks square -square lag_slice_tall fundao_caf_square --outline square
wait $tops
verdicts fundao_caf_square fundao_caf_square_1152

# Flat timing with both extractions and the hand-off model check of each outline, then the
# four-state reset check, the clock gate check and the bench in four states, at each grade's core
# clock. The last three read the RTL, which both outlines share, so they run once a grade.
for grade in 1024 1152; do
    grade_suffix=$([ $grade = 1152 ] && echo _1152)
    period=$([ $grade = 1152 ] && echo 0.868 || echo 0.9765625)
    for outline in base square; do
        if [ $outline = base ]; then
            suffix="" partition=lag_slice top=fundao_caf handoff=build/handoff targets=build/targets
        else
            suffix=-square partition=lag_slice_tall top=fundao_caf_square handoff=build/handoff_square
            targets=build/targets_square
        fi
        run flat-timing-$grade$suffix env CAF_OUTLINE=$outline tools/flat_timing.sh --grade $grade \
            --out $targets/flat_$grade
        run flat-timing-signoff-rc-$grade$suffix env CAF_OUTLINE=$outline tools/flat_timing.sh --grade $grade \
            --out $targets/flat_signoff_rc_$grade \
            --top-spef "build/signoff/$top$grade_suffix/parasitics/CORNER.spef" \
            --partition-spef "build/signoff/$partition$grade_suffix/parasitics/CORNER.spef"
        run model-check-$grade$suffix env CAF_OUTLINE=$outline CAF_GRADE=$grade tools/model_check.sh \
            --handoff $handoff --out $targets/model_check_$grade
    done
    run xcheck-$grade tools/xcheck.sh --period-ns "$period" --out build/dft/xcheck_$grade
    run gate-check-$grade tools/gate_check.sh --design "designs/fundao_caf$grade_suffix.json" --out build/gate_check/rtl_$grade
    run bench-four-state-$grade env DESIGN="designs/fundao_caf$grade_suffix.json" tools/bench_four_state.sh 1
done

printf '%s\n' "${results[@]}"
verdict=PASS
[ $open = 1 ] && verdict="OPEN (listed misses in signoff/pending)"
[ $failed = 1 ] && verdict=FAIL
printf 'total %d s, %s, %s\n' $((SECONDS - started)) "$(git rev-parse --short HEAD 2>/dev/null || echo 'no commit')" "$verdict"
exit $failed
