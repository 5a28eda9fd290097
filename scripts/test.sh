#!/usr/bin/env bash
# The project's test: every check that runs at each landing, one line each, and a count.

set -u
cd "$(dirname "$0")/.." || exit 1
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        printf 'PASS  %-26s %4d s\n' "$name" $((SECONDS - start))
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf 'FAIL  %-26s %4d s  (%s)\n' "$name" $((SECONDS - start)) "$log"
        tail -n 15 "$log" | sed 's/^/      /'
    fi
}

# A check that must fail on its bad input, and fail for the stated rules only.
must_fail() {
    expect_exit 1 "$@"
}

# A check that must refuse to run on its bad input (exit 2), for the stated reasons.
must_stop() {
    expect_exit 2 "$@"
}

expect_exit() {
    local wanted=$1
    local expected=$2
    shift 2
    local output
    output=$("$@" 2>&1)
    local status=$?
    echo "$output"
    [ "$status" -eq "$wanted" ] || { echo "expected exit $wanted, got $status"; return 1; }
    while read -r rule; do
        [ -z "$rule" ] && continue
        grep -q "$rule" <<< "$output" || { echo "rule $rule did not fail"; return 1; }
    done < <(grep -v '^#' "$expected")
}

# reference model
step model python3 -m pytest -q -p no:cacheprovider model

# unit benches
step unit-fft tests/unit/fft/run.sh
step unit-slice tests/unit/slice/run.sh
step unit-top tests/unit/top/run.sh
step unit-merger tests/unit/merger/run.sh

# bench, mutants and lock at both levels
step function-fundao_caf signoff run signoff/fundao_caf.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff-fundao_caf
step function-lag_slice signoff run signoff/lag_slice.toml --only lock,design,bench,mutants \
    --out build/ci/signoff-lag_slice
# the bench at the 1.152 GHz grade's core clock (0.868 ns), with its search cycles
step bench-fundao_caf_1152 signoff run signoff/fundao_caf_1152.toml --only design,bench \
    --out build/ci/signoff-fundao_caf_1152

# release 2.0's top RTL against release 1.5's, and the proof seen to fail on exactly the ABORT
# condition's and ID's points when they are not excused, and on a WEAK_SEEN mutant
step fold-proof python3 scripts/fold_proof/fold_proof.py --out build/fold_proof/proof
step fold-proof-unexcused-bad must_fail tests/cases/release15_rtl_bad/fold_proof.failures \
    python3 scripts/fold_proof/fold_proof.py --no-excuse --out build/fold_proof/unexcused
step fold-proof-mutant-bad must_fail tests/cases/fold_proof_bad/weak_seen_clear_wins.failures \
    python3 scripts/fold_proof/fold_proof.py --patch tests/cases/fold_proof_bad/weak_seen_clear_wins.patch \
    --out build/fold_proof/weak_seen_clear_wins

# release 1.5's RTL under the testbench: the runs that read ID or abort at the end of a sequence
step bench-release15-bad must_fail tests/cases/release15_rtl_bad/expected_failures.txt \
    tests/cases/release15_rtl_bad/run.sh build/release15_rtl_bad
# the register port's handshake of f634df6 under the reset sweep, where a core reset made it
# carry out an answered access again
step bench-reset-sweep-bad must_fail tests/cases/reset_sweep_bad/expected_failures.txt \
    tests/cases/reset_sweep_bad/run.sh build/reset_sweep_bad

# the partition through global placement, its equivalence and its early checks
step place-lag_slice make place-lag_slice
step equiv-lag_slice make equiv-lag_slice
step early-lag_slice signoff run signoff/lag_slice.toml --early build/lag_slice/place.def \
    --out build/ci/early-lag_slice
step early-lag_slice_1152 signoff run signoff/lag_slice_1152.toml --early build/lag_slice/place.def \
    --out build/ci/early-lag_slice_1152

# the square derivative's tall partition through global placement, on the same synthesis, and its
# early checks
step place-lag_slice_tall make OUTLINE=square place-lag_slice
step early-lag_slice_tall signoff run signoff/lag_slice_tall.toml --early build/lag_slice_tall/place.def \
    --out build/ci/early-lag_slice_tall
step early-lag_slice_tall_1152 signoff run signoff/lag_slice_tall_1152.toml --early build/lag_slice_tall/place.def \
    --out build/ci/early-lag_slice_tall_1152

# the top's constraints on its synthesized netlist
step synth-fundao_caf make synth-fundao_caf
step early-fundao_caf signoff run signoff/fundao_caf.toml --early build/synth/fundao_caf/fundao_caf.v \
    --out build/ci/early-fundao_caf
step early-fundao_caf_1152 signoff run signoff/fundao_caf_1152.toml --early build/synth/fundao_caf/fundao_caf.v \
    --out build/ci/early-fundao_caf_1152

# the top through global placement, on the partition's views, and the square top on the tall
# partition's
step place-fundao_caf make place-fundao_caf
step place-fundao_caf_square make OUTLINE=square place-fundao_caf

# floorplan, scan and spare cell rules on both placed levels of each outline, and the check seen to
# fail
step floorplan-lag_slice python3 scripts/check_floorplan.py build/lag_slice/place.def
step floorplan-fundao_caf python3 scripts/check_floorplan.py build/fundao_caf/place.def
step floorplan-lag_slice_tall python3 scripts/check_floorplan.py --outline square build/lag_slice_tall/place.def
step floorplan-fundao_caf_square python3 scripts/check_floorplan.py --outline square \
    build/fundao_caf_square/place.def
step floorplan-bad must_fail tests/cases/floorplan_bad/expected_failures.txt \
    python3 scripts/check_floorplan.py tests/cases/floorplan_bad/top.def \
    --lef tests/cases/floorplan_bad/lag_slice.lef --only halos,pin_sides,orientation,channels
step port-rows-bad must_fail tests/cases/port_rows_bad/expected_failures.txt \
    python3 scripts/check_floorplan.py tests/cases/port_rows_bad/top.def \
    --lef tests/cases/port_rows_bad/lag_slice.lef --only channels,port_rows
step spares-bad must_fail tests/cases/spares_bad/expected_failures.txt \
    python3 scripts/check_floorplan.py tests/cases/spares_bad/lag_slice.def \
    --only spare_cells,spare_reach,spare_pins,spare_placement
step host-spares-bad must_fail tests/cases/host_spares_bad/expected_failures.txt \
    python3 scripts/check_floorplan.py tests/cases/host_spares_bad/fundao_caf.def --only host_spares
# the square outline's floorplans seen to fail: the tall partition's pin edges turned out of the
# die, a gap in a macro column and pins off their places, and a top die over 310 um
step tall-pin-faces-bad must_fail tests/cases/square_outline_bad/columns_swapped.failures \
    python3 scripts/check_floorplan.py tests/cases/square_outline_bad/columns_swapped.def \
    --outline square --only orientation,pin_faces,channels
step tall-column-gap-bad must_fail tests/cases/square_outline_bad/column_gap.failures \
    python3 scripts/check_floorplan.py tests/cases/square_outline_bad/column_gap.def \
    --outline square --only pin_faces,channels
step tall-pins-bad must_fail tests/cases/square_outline_bad/pins_moved.failures \
    python3 scripts/check_floorplan.py tests/cases/square_outline_bad/pins_moved.def \
    --outline square --only utilization,pin_sides
step square-die-bad must_fail tests/cases/square_outline_bad/wide_die.failures \
    python3 scripts/check_floorplan.py tests/cases/square_outline_bad/wide_die.def \
    --outline square --lef tests/cases/square_outline_bad/lag_slice.lef --only die_sides

# scan chains of both placed levels with the resets after the shift, the reset check of the RTL,
# and each seen to fail; the top's bad run leaves out the host reset
step scan-lag_slice tools/scan_shift.sh lag_slice
step scan-bad must_fail tests/cases/scan_broken_chain/expected_failures.txt \
    tools/scan_shift.sh lag_slice --edit tests/cases/scan_broken_chain/skip_flop.tcl \
    --out build/dft/scan_broken_chain
step scan-fundao_caf tools/scan_shift.sh fundao_caf
step scan-host-reset-bad must_fail tests/cases/scan_no_host_reset_bad/expected_failures.txt \
    tools/scan_shift.sh fundao_caf --resets core --out build/dft/scan_no_host_reset_bad
step xcheck tools/xcheck.sh
step xcheck-1152 tools/xcheck.sh --period-ns 0.868 --out build/dft/xcheck_1152
step xcheck-bad must_fail tests/cases/xcheck_no_reset/expected_failures.txt \
    tools/xcheck.sh --patch tests/cases/xcheck_no_reset/res_valid_no_reset.patch \
    --out build/dft/xcheck_no_reset
step xcheck-gate-bad must_fail tests/cases/xcheck_gate_unknown/expected_failures.txt \
    tools/xcheck.sh --patch tests/cases/xcheck_gate_unknown/read_done_held.patch \
    --out build/dft/xcheck_gate_unknown

# every clock gate against its unit's use and the FFT's gates against its schedule, and the check
# seen to fail on a gate held open and on one held shut
step gate-check tools/gate_check.sh --out build/gate_check/rtl
step gate-check-1152 tools/gate_check.sh --design designs/fundao_caf_1152.json --out build/gate_check/rtl_1152
step gate-high-bad must_fail tests/gating/enable_high.failures \
    tools/gate_check.sh --patch tests/gating/enable_high.patch --out build/gate_check/enable_high
step gate-low-bad must_fail tests/gating/enable_low.failures \
    tools/gate_check.sh --patch tests/gating/enable_low.patch --out build/gate_check/enable_low

# surviving mutants of sign-off's draws, each seen to fail: extra macro reads against the FFT's
# schedule, a butterfly sum that wraps, read tags kept through an abort, and lane 0 dropping the
# start-of-window marker
step mutant-ren-a-bad must_fail tests/mutants/fft_ren_a_issue.failures \
    tools/gate_check.sh --patch tests/mutants/fft_ren_a_issue.patch --test workload \
    --out build/mutants/fft_ren_a_issue
step mutant-ct-ren-bad must_fail tests/mutants/fft_ct_ren_stage.failures \
    tools/gate_check.sh --patch tests/mutants/fft_ct_ren_stage.patch --test workload \
    --out build/mutants/fft_ct_ren_stage
step mutant-sum-bad must_fail tests/mutants/butterfly_sum_unsaturated.failures \
    tests/mutants/run_unit.sh --bench fft --patch tests/mutants/butterfly_sum_unsaturated.patch \
    --out build/mutants/butterfly_sum_unsaturated
step mutant-tag-clear-bad must_fail tests/mutants/fft_tag_valid_clear.failures \
    tests/mutants/run_unit.sh --bench slice --patch tests/mutants/fft_tag_valid_clear.patch \
    --out build/mutants/fft_tag_valid_clear
step mutant-lane-sow-bad must_fail tests/mutants/lane_sow_flush.failures \
    tests/mutants/run_unit.sh --bench slice --patch tests/mutants/lane_sow_flush.patch \
    --out build/mutants/lane_sow_flush
# seed 2's survivors: a lane's positive saturation value off by one, and the reset synchronizer
# releasing at the first edge
step mutant-lane-sat-bad must_fail tests/mutants/lane_saturation_lsb.failures \
    tests/mutants/run_unit.sh --bench slice --patch tests/mutants/lane_saturation_lsb.patch \
    --out build/mutants/lane_saturation_lsb
step mutant-reset-sync-bad must_fail tests/mutants/reset_sync_stage_stuck.failures \
    tests/mutants/run_unit.sh --bench top --only tb_caf_reset_sync \
    --patch tests/mutants/reset_sync_stage_stuck.patch --out build/mutants/reset_sync_stage_stuck

# hand mutants of the ABORT rule's lines, each seen to fail (tests/mutants/README.rst)
while read -r name bench runs; do
    tests=()
    for run in $runs; do
        tests+=(--test "$run")
    done
    step "mutant-$name" must_fail "tests/mutants/abort_rule/$name.failures" \
        tests/mutants/run_unit.sh --bench "$bench" "${tests[@]}" \
        --patch "tests/mutants/abort_rule/$name.patch" --out "build/mutants/$name"
done < <(grep -v '^#' tests/mutants/abort_rule/mutants.txt)

# the target scripts seen to fail on their bad inputs
step slvt-bad must_fail tests/cases/targets_bad/slvt_heavy.failures \
    python3 scripts/targets/slvt_share.py tests/cases/targets_bad/slvt_heavy.v
step hold-bad must_fail tests/cases/targets_bad/hold_heavy.failures \
    python3 scripts/targets/hold_share.py tests/cases/targets_bad/hold_heavy.v
step flat-tables-bad must_fail tests/cases/targets_bad/wrong_chain.failures \
    python3 scripts/flat_timing.py --logs tests/cases/targets_bad/wrong_chain --modes func --corners SS \
    --allowance tests/cases/targets_bad/wrong_chain/input_hold_allowance.tsv \
    --chain u_slice0 u_slice1 u_slice2 u_slice3 u_slice7 u_slice6 u_slice5 u_slice4
# the flat reference offset against an input hold allowance that falls short of it
step flat-reference-bad must_fail tests/cases/targets_bad/reference_offset.failures \
    python3 scripts/flat_timing.py --logs tests/cases/targets_bad/reference_offset --modes func --corners SS \
    --allowance tests/cases/targets_bad/reference_offset/input_hold_allowance.tsv
step model-check-bad must_fail tests/cases/targets_bad/slow_model_at_ff.failures \
    python3 scripts/model_check.py --logs tests/cases/targets_bad/slow_model_at_ff --corners FF
# the model check on a flat session with two loaded nets left out of the top's parasitics
step model-check-unannotated-bad must_stop tests/cases/targets_bad/loaded_unannotated.failures \
    python3 scripts/model_check.py --logs tests/cases/targets_bad/loaded_unannotated --corners FF

# the port budgets: each outline's committed table and constraints from its measurements, and the
# derivation seen to stop on a missing group and to fail on a late output, an early broadcast and
# the other outline's budgets
step budgets-base python3 scripts/budgets/derive.py --outline base --measured tests/cases/budgets/lag_slice \
    --compare doc/generated/lag_slice_budget_derivation.csv --check-constraints
step budgets-square python3 scripts/budgets/derive.py --outline square --measured tests/cases/budgets/lag_slice_tall \
    --compare doc/generated/lag_slice_tall_budget_derivation.csv --check-constraints
step budgets-missing-group-bad must_stop tests/cases/budgets_bad/missing_group.failures \
    python3 scripts/budgets/derive.py --outline base --measured tests/cases/budgets_bad/missing_group
step budgets-late-output-bad must_fail tests/cases/budgets_bad/late_output_early_broadcast.failures \
    python3 scripts/budgets/derive.py --outline base --measured tests/cases/budgets_bad/late_output_early_broadcast
step budgets-other-outline-bad must_fail tests/cases/budgets_bad/other_outline.failures \
    python3 scripts/budgets/derive.py --outline square --measured tests/cases/budgets/lag_slice \
    --compare doc/generated/lag_slice_tall_budget_derivation.csv --check-constraints

# the H-tree's mirrored trunk wires, seen to fail on release 1.3's trunk
step htree-bad must_fail tests/cases/htree_bad/expected_failures.txt \
    env HTREE_SCOPE=wires HTREE_DEF=tests/cases/htree_bad/trunk.def \
    PARTITION_LEF=tests/cases/htree_bad/lag_slice.lef tools/htree_report.sh

# the per-layer GDS digest, seen to fail on a changed layout
step gds-digest-bad must_fail tests/cases/gds_digest_bad/expected_failures.txt \
    tests/cases/gds_digest_bad/run.sh build/ci/gds_digest_bad

# the gate of the base against release 2.0's digests (the start of a metal-only change of 2.0),
# seen to fail on a changed start
step gds-gate-bad must_fail tests/cases/gds_gate_bad/expected_failures.txt \
    tests/cases/gds_gate_bad/run.sh build/ci/gds_gate_bad

# make signoff's check of both outlines against the release's digests, seen to fail on a changed start
step gds-check-bad must_fail tests/cases/gds_check_bad/expected_failures.txt \
    tests/cases/gds_check_bad/run.sh build/ci/gds_check_bad

# the hand-off SDC writer on the committed constraints: reference pins escaped, nothing left of the
# helper or the environment, and a reference table without one of the file's clocks stops it
step handoff-sdc python3 -m pytest -q -p no:cacheprovider scripts/handoff/grade_sdc_test.py

echo
[ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
