Run 19, both levels with clock gates
====================================

Release 1.2's gated RTL (27 gates in each partition with the replica's, 42 in the top), built
with the floorplans, outlines, pins, flow and repair margins of the baseline (run 18). The
figures below come from a rebuild from an empty ``build/`` of the layout inputs of commit
000a473, which the later commits of release 1.2 leave unchanged. It repeated the first build of
the same inputs figure for figure. Sign-off's figures come from its ``--record`` runs on it.

Sign-off
--------

::

  SIGNOFF PASS lag_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... power_mw=16.37 ... setup_slack_ns=0.027915 hold_slack_ns=0.009613
  SIGNOFF PASS fundao_caf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... power_mw=135.22 ... setup_slack_ns=0.069417 hold_slack_ns=0.012019

Both power goals hold (``power_mw`` at most 19.3 and 160.0 mW). Sign-off times every gate's
enable pin (``ENA``) as a clock gating check. All 27 of the partition's and all 42 of the top's
are timed in both modes at both corners:

.. list-table::
   :header-rows: 1

   * - level
     - worst enable setup, SS / FF (ps)
     - worst enable hold, SS / FF (ps)
     - gate
   * - ``lag_slice``
     - +103.8 / +238.9
     - +156.1 / +79.3
     - ``u_replica_gate`` (both)
   * - ``fundao_caf``
     - +212.2 / +572.1
     - +273.0 / +133.6
     - ``u_preamble.g_word[27]`` (setup), ``u_merger.u_buffer.g_entry[3]`` (hold)

The figures are the same in ``func`` and ``shift`` for hold. In ``shift`` the setup margins are
9.1 to 9.6 ns, at the shift clock's period.

Power before and after
----------------------

By class (``scripts/power/compare.py``, doc/power/budget.rst):

.. list-table::
   :header-rows: 1

   * - class
     - ``lag_slice``, run 18 / 19 (mW)
     - ``fundao_caf``, run 18 / 19 (mW)
   * - partitions (their own runs)
     -
     - 343.82 / 130.96
   * - macro clock pins
     - 27.55 / 2.48
     -
   * - planning figures of the macros
     - 7.00 / 7.00
     -
   * - clock network
     - 1.67 / 1.22
     - 2.21 / 1.36
   * - sequential
     - 3.81 / 2.67
     - 4.83 / 2.29
   * - combinational
     - 2.15 / 2.19
     - 0.56 / 0.58
   * - leakage
     - 0.80 / 0.80
     - 0.01 / 0.03
   * - total
     - 42.98 / 16.37 (-61.9%)
     - 351.43 / 135.22 (-61.5%)

By unit, the partition's corner-turn falls from 13.28 to 2.79 mW of macro power, the FFT's
buffers from 13.28 to 4.04 and the surface from 8.77 to 3.44 mW. The top's preamble store falls
from 1.25 mW to almost nothing (its words are clocked only when written) and the merger from
2.58 to 1.29 mW. The budget had predicted 16.71 and 138.76 mW, so both levels came out slightly
below the prediction. The cause of that difference was not analysed.

Clock tree before and after
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 18 (no gates)
     - run 19 (gated)
   * - insertion, root to any flop or macro, flow's extraction
     - 465.9 ps SS, 244.7 ps FF
     - 491.9 ps SS, 274.9 ps FF
   * - insertion, sign-off's extraction
     -
     - 473.8 ps SS, 272.2 ps FF
   * - core-domain skew, flow's extraction
     - 55.8 ps SS, 37.0 ps FF
     - 32.7 ps SS, 32.9 ps FF
   * - core-domain skew, sign-off's extraction
     -
     - 33.2 ps SS, 25.1 ps FF
   * - H-tree tap-to-tap skew
     - 2.2 ps SS, 1.3 ps FF
     - 1.9 ps SS, 1.8 ps FF
   * - hold buffers, share of cell area
     - partition 2.88%, top 0.72%
     - partition 3.47%, top 4.22%
   * - SLVT cells
     - 9.24% flat (partition 9.98%, top 3.39%)
     - 8.74% flat (partition 9.32%, top 4.54%)

Inside the partition the registers land at 216.2 to 245.4 ps at SS (mean 226.9) and the ten
macro clock pins at 222.1 to 230.0 ps. The top's chain ahead of ``clk_top_head`` lands its own
registers' mean at 432.2 ps against the partitions' 430.5 ps (target 431.5 ps, taps 200.3 plus
the partition's 231.2), with four ``BUFx4`` cells in the chain.

The top's hold buffers grew from 0.72% to 4.22% of its cell area. Its flops behind the 42 gates
are clocked through one more cell than before, and the port-budget paths to the partitions now
see more spread at FF. The share stays under the 8% limit.

Flat timing, the hop table and the other checks
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, flow's extraction, func and shift
     - setup +22.8 ps SS; hold +28.6 ps SS, +9.8 ps FF; worst replica hop hold +121.5 ps at FF
   * - flat timing, sign-off's extraction, func and shift
     - setup +27.8 ps SS; hold +28.5 ps SS, +9.6 ps FF
   * - lockup window, chain 19
     - setup latch to host flop 4,282.6 ps SS, 4,598.4 ps FF; hold core flop to latch 87.1 ps
       SS, 34.7 ps FF; hold latch to host flop 5,527.9 and 5,280.7 ps
   * - model check, hand-off views against the flat design
     - PASS, worst port of each group within 2.2 ps, any port within 4.4 ps (tolerance 5 ps)
   * - scan shift
     - PASS at both levels, 20 chains (1,393 and 1,394 through the partitions, 958, 959, 959
       and 1,040 in the top, chain 19 through the lockup latch)
   * - four-state reset check
     - PASS, no control output and no gated clock unknown after reset
   * - clock gate check
     - PASS on the RTL, and it fails on a data gate held open and a lane gate held shut
   * - bench in four states
     - PASS, 11 runs
   * - floorplan rules
     - PASS at both levels

The thin read multiplexer into ``u_regs.access_rdata`` stands at +162.8 ps in sign-off at SS.
The thinnest setup paths are the merger's divider (+69.4 ps) and the partition's butterfly
(+27.9 ps), both ripple carry chains as before.

What failed
-----------

These trials were built before the layout above and were dropped:

* The macros' gates hung on the net above the nearest leaf, in the place of release 1.1's
  ``BUFx12``: with the wrapper's ``ICGx1`` the macro pins came about 180 ps after the registers,
  and with the gate hung beside the leaf's feed about 60 ps after them. Both broke the budget of
  the macros' input hold. The gates now stay on the register tree with ``ICGx3_ASAP7_75t_L``
  (design review G1).
* The top's gated nets and the register net built in one tree run: the top's registers spread
  over 212 ps. Built in two steps, gated nets first, they spread over 16 ps (design review G2).
* The first record runs failed ``record`` at both levels until their figures were written, since
  ``runs/signoff.csv`` held the baseline's.
