Run 20, the surviving mutants of release 1.2
============================================

Sign-off's mutation check left six survivors on the gated RTL, three in the partition's draw and
three in the top's. We applied each by hand in a copy of the RTL, in the named instance alone
(the top-level patches pass a ``MUTANT`` parameter down from ``u_slice0`` or ``u_slice5``), and
logged every output port of the top on every core and host edge and every port of all eight
partitions on every core edge, in all twelve runs of the bench. Sign-off runs only the top-level
bench, so a mutant that shows itself on a partition port, on a unit's output or as a gated clock
pulse escapes it. Five of the six do, and each now fails a step of ``make test``.

The two extra-read mutants (12 and 106) change no port in any run, but each opens a macro gate in
cycles with no access. The clock gate check judged every gate against its own enable, so it passed
them too. The new checker ``tests/gating/gating_schedule.sv`` rebuilds the FFT's schedule from the
accepted start (two pairs of five 70-cycle stages and a 64-cycle output stage, reads in the first
64 cycles of a stage, a clear dropping every read in flight) and requires each FFT macro and
butterfly gate shut in every cycle that the schedule leaves idle. It is bound into every partition
of the top-level bench and into the partition bench. On the RTL it finds no fault in any of the
twelve runs. On the workload run the mutants give::

    GATING caf_tb.dut.u_slice0.u_fft.u_buffer_a.u_read_gate (schedule): 1 pulses in an idle cycle at 3340.819 ns
    GATING SUMMARY schedule: mem_stage.u_read_gate: 16 gates, 16 seen open and shut, 41152 pulses in 254496 cycles checked, 192 faults
    GATING caf_tb.dut.u_slice0.u_cturn.u_bank0.u_read_gate (schedule): 1 pulses in an idle cycle at 3278.319 ns
    GATING SUMMARY schedule: mem_cturn.u_read_gate: 16 gates, 16 seen open and shut, 13312 pulses in 254496 cycles checked, 5120 faults

That is 24 extra reads of buffer a an FFT for mutant 12 (the last six cycles of stages 1 and 3,
both pairs), 192 a search, and 640 extra corner-turn reads an FFT for mutant 106 (every stage
after 0), 5,120 a search and six times the bank's planned reads.

Mutant 96 keeps the FFT's read tags through a clear. Up to three words in flight then reach the
butterfly after an abort and clock its first and pair registers, which nothing uses. None of the
bench's runs aborts partition 5's FFT with reads in flight, so we added the run ``fft_abort`` to
the partition bench, an abort in the fourth stage of pass 1's FFT, and bound the schedule checker
there too::

    fft_abort failed:
    GATING tb_lag_slice.u_dut.u_fft.u_butterfly.u_pair_gate (schedule): 1 pulses in an idle cycle at 2277.008 ns

In the four-state gate check the same mutant also shows the butterfly's gate enables unknown for
one checked cycle at power-up, while the partition is still in reset. We did not use that as the
test.

Mutant 103 flushes lane 0's start-of-window marker. The lanes count the window from the clear
anyway, and every lane integrates exactly 1,024 products a pass, so no dump changes and the top's
ports are identical. The marker does leave the partition on ``rep_out_sow``, which stays low in
every partition (5,924 changed lines of partition ports over the twelve runs), and the partition
bench already checks that port on every cycle (``replica chain output in cycle 32``).

Mutant 18 lets bits 31:16 of the butterfly's sum wrap. From the partition's ports it cannot act.
The block shift keeps every operand within -8,192 to 8,191 (shift 2 maps -32,768 to -8,192, and
a maximum below 8,192 or 16,384 selects 0 or 1), so a sum lies within -16,384 to 16,382. Over the
twelve runs the butterflies of all eight partitions took 853,794 pairs with 0 sums past 16 bits,
the largest operand 8,191 and the largest sum 16,020. The model agrees. Its shift rule is the
same, every committed case has 0 saturated butterfly outputs, and random and extreme pairs (12,082
pairs, full-scale constants, alternating signs and 64 full-scale tones) give 0 saturated outputs
with the largest sum at exactly -16,384. The FFT unit bench reaches it all the same: its pass with
a forced corner-turn maximum of 0 keeps full-scale words unshifted, and the mutant gives 80 errors
in its bins and exponents, every reported one in that pass (``pass 19 pair 0 bin 0: got 0bc7031c0b67f1c60dca0f150ee209e7, expected
0bc7031c0b67f1c606d50f1507cf09e7``).

Mutant 1 sets ``column_load[3]`` on every returning read (this draw's mutant is column 3, where
run 05 had column 2). Column register 3 then loads 4,100 times on the workload run against 1,024,
but a column's word is read only in the cycle after the load its own read caused, so every
extra load lands after the word has gone, and the register has no clock gate. The port logs of
all twelve runs are identical, so it stays a survivor, as in run 05.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - verdict
     - test that kills it, or the reason it cannot be seen
   * - 12, partition
     - ``u_fft.ren_a_q`` without ``issue``
     - power: buffer a read in 24 idle cycles an FFT
     - ``mutant-ren-a-bad``, the gate check's schedule of buffer a's read and data gates
   * - 18, partition
     - sum saturation condition stuck at 0
     - unit output only: unreachable from the partition's ports
     - ``mutant-sum-bad``, the FFT unit bench's pass with a forced maximum of 0
   * - 103, partition
     - ``u_lane0.flush`` stuck at 1 for ``rep_sow``
     - partition port ``rep_out_sow``
     - ``mutant-lane-sow-bad``, the partition bench's replica chain check
   * - 1, top
     - ``column_load[3]`` always set
     - not observable
     - the extra load follows the return of the word, and column registers have no gate
   * - 96, top
     - ``u_slice5.u_fft.tag_valid_q`` not cleared
     - power: butterfly gates clocked after an abort
     - ``mutant-tag-clear-bad``, the partition bench's ``fft_abort`` run with the schedule
       checker
   * - 106, top
     - ``u_slice0.u_fft.ct_ren`` in every stage
     - power: 640 idle corner-turn reads an FFT
     - ``mutant-ct-ren-bad``, the gate check's schedule of the bank's read and data gates

The steps of ``make test`` that changed or are new, run in a copy of the tree:

.. list-table::
   :header-rows: 1

   * - step
     - before
     - after
   * - ``unit-fft``
     - 6 s
     - 6 s, sources can come from a patched copy
   * - ``unit-slice``
     - 8 s, seven runs
     - 11 s, eight runs with the schedule checker, and a final-block error fails a run
   * - ``gate-check``
     - about 4 s, 19 summary lines
     - 5 s, 28 summary lines
   * - ``mutant-ren-a-bad``, ``mutant-ct-ren-bad``
     - none
     - 1 s each
   * - ``mutant-sum-bad``
     - none
     - 6 s
   * - ``mutant-tag-clear-bad``, ``mutant-lane-sow-bad``
     - none
     - 10 s and 11 s

Sign-off's mutation check, run again in the release run (run record 21), still runs only the
top-level bench and reports these six as survivors, since the tests that kill five of them are a
gate check and two unit benches. The whole of ``make test`` then ran from a clean clone of commit 9580fe8
under CI's conditions: 31 steps passed, none failed, in 615 s.
