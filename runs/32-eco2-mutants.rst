Run 32, mutants of release 1.5's RTL
=====================================

We ran sign-off's function checks on the patched RTL of release 1.5 (``make eco2-src``, then
``signoff run signoff/fundao_caf_eco2.toml --only design,bench,mutants -j 4``). The bench passed
all 14 runs, and the mutation check passed both bars. Its default draw is the one that release
1.2 and 1.4 saw, and no mutant fell on a line that the ECO added::

  FAIL  design       13 of 14 items passed, 6 s
          fail bench/runs: 14 runs (at most 12)
  PASS  bench        18 of 18 items passed, 49 s
  PASS  mutants      2 of 2 items passed, 489 s
          note: survivor 1 (all): .../caf_merger_fetch.sv:112: 'column_of(tag_part[LATENCY-3]) == 2'(c)' stuck at 1, ...
          note: survivor 96 (control): .../slice_fft.sv:161: '!rst_n || clear' stuck at 0, in the logic of u_slice5.u_fft.tag_valid_q
          note: survivor 106 (control): .../slice_fft.sv:135: 'stage_q == 3'd0' stuck at 1 in 'issue && (stage_q == 3'd0)', ...

.. list-table::
   :header-rows: 1

   * - draw
     - drawn
     - caught
     - replaced as equivalent
     - survived
   * - default, all modules
     - 32
     - 29
     - 2 (18, 30)
     - 1 (1)
   * - default, control logic
     - 21
     - 18
     - 1 (90)
     - 2 (96, 106)
   * - ``--seed 2``, all modules
     - 34
     - 28
     - 4
     - 2 (2, 22)
   * - ``--seed 2``, control logic
     - 23
     - 20
     - 3
     - 0

Ten mutants of the default draw lie in the four files that the ECO changes (8, 11, 99, 104 and
110 in the merger and its output stage, 9, 102, 103 and 108 in the register block, 24 in the
top), and all ten were caught. Survivors 1, 96 and 106 are in the merger's fetch and the FFT,
which the ECO leaves alone. They are the three of run record 20 and keep its answers (1 cannot
be seen at the ports, 96 and 106 are caught by steps of ``make test``). The seed 2 draw put
ten mutants into the changed files, again none on the ECO's lines, and all were caught. Its two
survivors are outside the ECO as well (below).

Mutants of the ECO's own lines
------------------------------

Since neither draw reached the new logic, we mutated its lines by hand, one mutant to a copy of
the patched RTL, in the way that sign-off draws them: each operand of ``record_weak`` and of
``weak_taken`` stuck at 0 and 1, each expression inverted, ``RECORD_WEAK`` and
``STATUS_WEAK_SEEN`` with one bit of the constant flipped, the ``WEAK_SEEN`` flop's reset lost,
stuck and with its values and conditions inverted, each term of ``weak_clear`` stuck, the read of
bit 12 stuck and inverted, and ``BLOCK_ID`` with bits 0, 8 and 9 flipped. Each of the 47 mutants
ran the 14 runs in the simulator (``tools/bench_copy.sh``) until the first failure. With the bench
patch as it stood, 45 were caught, every one by ``weak_seen`` or ``flat``. Two survived.

``res_valid`` stuck at 1 in ``weak_taken``
  The flag is then set by ``res_ready``, ``res_record`` and bit 58 alone. The port register holds
  ``res_record`` = 1 with ``res_valid`` = 0 in one case only: an ABORT in the very cycle in which
  the record enters the register. The flush keeps ``res_valid`` low while the data and the record
  flag load, so the record is never offered and must not set ``WEAK_SEEN`` (the interface
  specification, Weak records seen). No run aborted in that cycle.

``lag_flat`` stuck at 0 in ``record_weak``
  This one is equivalent at the ports. A lag fit is flat only when the spread
  2 y0 - ym - yp is 0. The peak is the largest cell of the surface, and on a tie the smaller lag
  wins, in each partition's tracker and in the merger's scan alike. So the cell at lag - 1 is
  strictly below the peak, and the spread is at least y0 - ym > 0. At lags 0 and 255 ``lag_flat``
  is forced to 0 by ``lag_edge``. A trace of the merger's lag fits over all 14 runs agrees, with
  63 fits, 7 of them at a lag edge (4 of those with a spread of 0, from the all-zero window):

  .. list-table::
     :header-rows: 1

     * - lag fits away from the edges
       - smallest y0 - ym
       - smallest y0 - yp
       - smallest spread
       - ym or yp equal to y0
     * - 56
       - 4,478
       - 20,324
       - 24,802
       - 0

  The reference model says the same of its own tie rule, and its unit test forces the lag fit
  flat to reach this term. Sign-off's proof cuts the partitions out, so their peaks become free
  inputs, and a draw of this mutant would stay a survivor.

The test added
--------------

The ``weak_seen`` run now finds the abort's last cycle by bisection, as it already did for a clear
that meets a record. Each trial holds pass 7's last sample with a weak record due and no readout,
and lets it go a set number of core cycles (the lead) before the core edge that first sees an
ABORT's request, launched from a host edge well between two core edges. Every trial checks the
words, and ``WEAK_SEEN`` at 0 after an aborted record and at 1 after the weak record. On the
patched RTL the record is dropped up to a lead of 889, in the simulator at both clock periods
(0.9766 ns and 0.868 ns) and in sign-off's bench. The bisection adds 10 searches, the run's
watchdog went from 300,000 to 400,000 core cycles, and the run now ends at 267 us in sign-off's
bench. The ``res_valid`` mutant fails at that lead::

  weak_seen: ERROR: .../caf_tb.sv:210: abort at the record, lead 889: STATUS is 000a1870, expected 000a0800 in the bits 000f1f07

With the new bench all 47 hand mutants but ``lag_flat`` stuck at 0 are caught. The patch was
made again with ``diff -ruN`` of ``model``, ``tb`` and ``tests/cases`` against the copy with the
RTL patch alone, in the layout of the old one, which the same command had rebuilt byte for byte.
``make eco2-src bench-eco2`` applies it with ``--fuzz=0`` and passes all 14 runs. No run name was
added. On release 1.4's RTL the new trials fail on ``WEAK_SEEN``, so the expected failures of
``bench-eco2-unpatched-bad`` list one of them too. That step's command, run by hand, failed all 8
runs and matched all 17 listed messages.

The default draw, rerun on the new bench, gave the same 47 caught and the same three survivors.

The ABORT after the record
--------------------------

The new trials found a disagreement of the RTL with the interface specification, older than the
ECO. An ABORT that reaches the sequencer after the record has entered the port register but
before it is taken is ignored by the merger, and the record goes out as the specification says.
The sequencer still counts the abort, because the merger stays busy until the record is taken,
so ``ABORTED`` reads 1 and the partitions are cleared. With the record held on offer for 50
cycles and an ABORT written, ``STATUS`` read 0x0001_0871 and, once the record was taken,
0x0001_1870, with the weak record in ``RESULT_HI`` and ``RESULT_LO``. At full ready the window is
the one cycle after the record's load (lead 890). The trials therefore check ``ABORTED`` only
where the abort acted. We left the design alone, since release 1.5 is a metal ECO of the function
in the specification. The mismatch is open: either the specification or the sequencer's cancel
condition has to change.

Other results
-------------

The locked bench, unpatched, still passes on release 1.4's RTL
(``signoff run signoff/fundao_caf.toml --only lock,design,bench -j 4``): design 14 of 14, bench
16 of 16 in 36 s, ``bench_search_cycles`` 9,361. The lock check had nothing to compare here and
reported N/A.

What failed or is open:

* sign-off's design check fails on the patched bench, ``14 runs (at most 12)``, in every run
  above. The bench still ran all 14. Two runs must be merged before release 1.5 can pass
  sign-off.
* the seed 2 survivors, both outside the ECO: 2 (``u_slice0.u_lane1.dump_i``, bit 0 of the positive
  saturation value stuck at 0, which no run's lane 1 of partition 0 reaches) and 22 (the core reset
  synchronizer's first stage stuck at 1, which releases the reset a core cycle early and shows
  at no port the bench watches). Neither was answered here.
* the ``ABORTED`` mismatch above.
* the hand mutants ran in the four-state simulator only. The new trial also ran in sign-off's
  bench on the unmutated RTL. ``make test`` and the 1.152 GHz configuration's sign-off were not
  run.

Later change
------------

The sign-off command's design check allows twelve bench runs, and the bench above has fourteen.
In commit 0ee7e1b the ``WEAK_SEEN`` checks of ``weak_seen`` go on in the ``regs`` run and the
``flat`` checks in the ``threshold`` run, each after a core reset, with the watchdogs added. The
twelve runs pass on the patched RTL, and release 1.4's RTL under them still gives every expected
failure. The mutant counts above are from the fourteen-run bench; the sign-off runs of run
record 33 repeat them on the twelve.

Seed 2 survivors answered
-------------------------

Both survivors now fail a unit bench, and the design is unchanged. Each was applied to the module
in a copy of the RTL outside the repository, because the unit benches instantiate the module
alone, and both patches are now bad inputs of ``make test``.

Mutant 22 (``u_core_reset_sync``, the first stage stuck at 1). The interface specification
(Resets) keeps the synchronized core reset low until two ``core_clk`` edges after
``core_rst_n`` rises. The new bench ``tb_caf_reset_sync`` in the top's unit benches drives
``arst_n`` at seven phases of a 1 ns clock (0.05 to 0.95 ns after the rising edge). It checks
that ``rst_n`` is low 1 ps after every assertion, that it stays low at each edge while
``arst_n`` is low and at the first edge after the rise, and that it is high from the second edge
on. The runs are every pair of assertion and release phases, six pulses shorter than a period
with no edge while ``arst_n`` is low, and a new assertion after the first edge of a release.
Releases on the edge itself are left out, because there the order of events alone decides. On
the mutant all 63 releases fail at their first edge::

  tb_caf_reset_sync failed:
  ERROR: power-up, release 0.60: rst_n 1 after edge 1, expected 0
  ERROR: assert 0.05 release 0.05: rst_n 1 after edge 1, expected 0

Patched in the module, the mutant also fails the register port bench (``host reset: write that
reached the core is lost``), through its host reset synchronizer. With the mutant in the core
instance alone, that bench passes, so it would not have caught the drawn mutant either.

Mutant 2 (``u_slice0.u_lane1``, ``dump_i``'s positive saturation value 0x7FFE). The
specification (Lanes) gives ``D = sat_16(acc >>> 4)`` for each component of a sum of 16
products. A product's ``p_i`` lies within -32,512 to 32,768 and its ``p_q`` within -32,640 to
32,640, so only ``dump_i`` can saturate. It does so only when all 16 products are 32,768, with
-128 on all four inputs, and it then reads 0x7FFF. No input reaches the negative clamp of either
component or the positive clamp of ``dump_q``. Instead the bench checks the lowest reachable
values exactly, so a clamp taken too early would show. The new lane bench ``tb_slice_lane`` in
the partition's unit benches drives one ``slice_lane`` with two windows of 47 blocks. Each window
contains blocks at every end of the range, a block one product short of saturation (0x7FF8), full
scale at +127 and 40 random blocks. Every dump is checked bit for bit, including its bank and
time. The mutant fails in the four saturated dumps::

  tb_slice_lane failed:
  ERROR: bank 0, positive saturation: dump bank 0 time 0 i 7ffe q 0000, expected bank 0 time 0 i 7fff q 0000

All eight partition scenarios still pass on that mutant. In the chip the mutant cannot act.
The specification (Replica) keeps the replica within -126 to 126 (the reference model's test
holds it), so ``p_i`` is at most 32,256 and so is every dump. Sign-off's mutation check runs
the top-level bench alone, so a later draw that picks this mutant will still count it as a
survivor.

.. list-table::
   :header-rows: 1

   * - mutant
     - before
     - after
   * - 2, lane saturation value
     - survives every bench
     - fails ``tb_slice_lane`` (4 dumps), ``mutant-lane-sat-bad`` passes
   * - 22, reset synchronizer stage
     - survives every bench
     - fails ``tb_caf_reset_sync`` (63 releases), ``mutant-reset-sync-bad`` passes

On the real RTL, with clean build folders, ``make test``'s steps ``unit-slice`` (16 s),
``unit-top`` (36 s), ``mutant-tag-clear-bad``, ``mutant-lane-sow-bad``, ``mutant-lane-sat-bad``
and ``mutant-reset-sync-bad`` passed::

  tb_caf_reset_sync: 70 assertions and 63 releases checked, 0 errors
  tb_slice_lane: 94 dumps checked, 4 saturated, dump_i down to -32512, dump_q -32640 to 32640, 0 errors

The two new benches run in milliseconds each. The older mutant steps were rerun because the
partition's run script now builds the lane bench too. Their expected lines are unchanged.
The whole of ``make test`` and sign-off's mutation check were not rerun, and the new benches ran
in Verilator only.
