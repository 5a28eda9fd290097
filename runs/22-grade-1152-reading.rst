Run 22, release 1.2 read at 0.868 ns
=====================================

Release 1.2's databases, as ``make final-lag_slice views-lag_slice final-fundao_caf`` rebuilds
them from commit 22f9ae5 (the release 1.2 design, built at 976.5625 ps), were timed at the
1.152 GHz grade's core clock, 868 ps, before anything changed for it. ``make read-grade`` ran
``scripts/grade/read_timing.tcl`` on the placed database (placement parasitics, ideal clocks)
and on the final database (the flow's extraction, propagated clocks, SS and FF) of each level,
with ``CAF_GRADE=1152``. The partition's ports took the fast grade's first budgets (452 ps for
the broadcast, 312 ps for ``rep_in``, 492 ps for the rest), which keep the partition's own share
of each path as it was at 1.024 GHz. ``tools/flat_timing.sh`` timed the flat design at 868 ps
with the flow's extraction. ``scripts/grade/group_paths.py`` grouped the failing endpoints by
launching and capturing register word, and ``scripts/grade/work_list.py`` took the worst slack
of each group that the specification's timing section names.

Summary at 868 ps
-----------------

.. list-table::
   :header-rows: 1

   * - database
     - setup SS, worst
     - total, endpoints below zero
     - hold SS / FF
   * - ``lag_slice`` placed
     - -117.4 ps
     - -4,712.9 ps, 250
     - (ideal clocks)
   * - ``lag_slice`` final
     - -85.8 ps
     - -8,428.5 ps, 248
     - +28.6 / +9.9 ps
   * - ``fundao_caf`` placed
     - -63.4 ps
     - -3,363.4 ps, 76
     - (ideal clocks)
   * - ``fundao_caf`` final
     - -48.5 ps
     - -1,073.5 ps, 45
     - (not read at this stage)
   * - flat, func
     - -85.8 ps
     - -68,490.4 ps (eight partitions)
     - +28.6 / +9.8 ps

Hold does not move with the period. Every miss is a setup miss inside one clock cycle; no
crossing, port budget or replica hop fails in the flat design.

Work list
---------

Worst setup slack at SS of each group, and the endpoints below zero. The groups cover every
endpoint of both levels (the last row of each level takes the rest).

.. list-table::
   :header-rows: 1

   * - level
     - group
     - placed, ps (ends)
     - final, ps (ends)
     - cause
   * - partition
     - butterfly products (twiddle weight x operand)
     - -47.8 (35)
     - -85.8 (53)
     - a ripple chain of 12 majority cells in the partial product's adder (27 levels), and
       41.5 ps of clock skew against the path: launch at 248.1 ps, capture at 206.6 ps
   * - partition
     - butterfly sums and rounding
     - -117.4 (42)
     - -75.9 (65)
     - ripple carry chains of 31 to 32 levels from the partial products and the stage tag to
       ``real_q``, ``imag_q`` and ``sum_q``
   * - partition
     - twiddle to butterfly weights
     - +131.6
     - +90.6
     - met
   * - partition
     - lane multipliers
     - -36.8 (33)
     - -56.5 (47)
     - the product's final adder, 20 to 23 levels, from the broadcast sample and the replica
   * - partition
     - lane final adders and sums
     - -54.8 (31)
     - -64.4 (38)
     - the accumulator's 21-bit adder behind the count's clear and load select (28 levels, 11
       majority cells in a row)
   * - partition
     - peak tracker
     - -54.0 (29)
     - -71.7 (30)
     - the magnitude's compare and the best-value select, 24 to 29 levels
   * - partition
     - corner turn write path
     - -33.4 (79)
     - -46.8 (15)
     - the dump's valid fanning out to the pair maximum and the write peak (18 to 24 levels)
   * - partition
     - macro read data to registers
     - +554.9
     - +534.8
     - met
   * - partition
     - macro write pins
     - +338.2
     - +199.0
     - met
   * - partition
     - clock gate enables
     - +238.1
     - +103.3
     - met
   * - partition
     - replica input
     - +460.8
     - +205.2
     - met
   * - partition
     - replica output
     - +162.7
     - +112.2
     - met
   * - partition
     - sample broadcast and reset
     - +185.6
     - +41.6
     - met
   * - partition
     - surface read port and status outputs
     - +127.4
     - +91.9
     - met
   * - top
     - merger divider
     - -63.4 (30)
     - -48.5 (30)
     - a ripple subtract of 32 to 36 levels from ``fit_spread`` into each remainder step
   * - top
     - merger fit and threshold
     - -46.7 (3)
     - -40.4 (1)
     - the peak magnitude's compare against the threshold, 21 levels
   * - top
     - sequencer
     - +78.6
     - +64.1
     - met
   * - top
     - clock gate enables
     - +223.4
     - +81.7
     - met
   * - top
     - sample port (440 ps)
     - +58.3
     - -11.8 (14)
     - ``smp_valid`` fans out to the 32 ingress registers through an inverter tree, and three
       hold buffers (112 ps) sit on each of these setup paths
   * - top
     - result port (490 ps)
     - -56.6 (31)
     - +5.7
     - placed: ``res_ready`` reaches the 64 record enables with no buffer tree; met once the
       flow's repair after the tree has buffered it
   * - top
     - register port crossings (one core period)
     - -21.6 (1)
     - +38.7
     - met after repair
   * - top
     - broadcast to the partitions
     - +337.1
     - +299.5
     - met
   * - top
     - replica hop (the partitions' models)
     - +348.3
     - +301.9
     - met; flat, the eight hops have +302.3 to +376.5 ps at SS
   * - top
     - merger from the partitions
     - -0.6 (1)
     - +17.5
     - met after repair

Path excerpts
-------------

The worst partition path, final database, SS, 868 ps::

  clock network delay (propagated)        248.1
  u_fft.u_butterfly.weight_in_phase_q[10]/QN (SDFHx1 SL)   71.8   319.9
  AO21x1 ... AND2x2 (13) rebuffer BUFx3 (23) AO222x2 ...         581.3
  MAJx2 x10 (the carry, 33 ps a cell)                            928.8
  OR2 NAND2 OA21 AO21 MAJx2 MAJx2 OAI21 XOR2                    1121.2
  u_fft.u_butterfly.high_ii_q[23]/D                             1121.2  arrival
  capture clock 868.0 + 206.6 - 30 + 8.3 CRPR - 17.5 setup       1035.4  required
  slack                                                           -85.8

The top's worst register path runs from ``u_merger.fit_spread[0]`` to
``u_merger.u_divider.remainder[27]`` through 32 levels of the subtract. The sample port's
worst path::

  smp_valid input external delay at 476.9 (mean arrival) + 440    916.9
  BUFx2 AND2x2 INVx3 (7) INVx3 (32) AO32x1                       1129.8
  hold3549 BUFx4, hold3550 BUFx4, hold4829 BUFx2                 1242.1  (112.3 ps of hold buffers)
  required at u_ingress.in_q[10]: 868 + 411.9 - 30 - 19.7        1230.3
  slack                                                           -11.8

Reading
-------

The misses share one cause. Release 1.2 was synthesized for 976.5625 ps, and the synthesis
program sizes each carry network by the time that its clock leaves: where there was time it
built ripple chains of majority cells. None of these paths is a structure that needs another
pipeline stage: the same adders with a wider carry network take fewer levels. The clock skew
against the butterfly's product path (41.5 ps here, 24 ps in run record 11) comes from the
butterfly's own gated clock branches and adds to it. The port, crossing, macro and clock gate
groups are met; the sample port's miss comes from hold buffers on a setup path (the hold study
of run record 23).

The plan that follows from this list, in the specification's timing section (Speed grade):
synthesize the same RTL for 868 ps, judge it at placement, and add setup repair to the top's
placement so that a port's fan-out is buffered before the placed figure is read.
