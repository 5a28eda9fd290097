Run 23, both levels at 0.868 ns
===============================

Four layout runs of both levels at the 1.152 GHz grade's core clock (868 ps), each from the RTL
of release 1.2, unchanged. Each was judged at placement (the placed figure at SS with ideal
clocks, against 5% of the period, 43.4 ps) before its routed result was read. Figures are the
flow's own (flow extraction) unless sign-off is named; flat figures are
``tools/flat_timing.sh --grade 1152``.

.. list-table::
   :header-rows: 1

   * - run
     - change (commit)
     - partition placed / routed setup, hold SS / FF
     - top placed / routed setup, hold SS / FF
     - flat setup, hold SS / FF; insertion, core skew (SS)
     - hold buffers, partition / top
   * - 23a
     - synthesis and layout read the SDC at 868 ps (7d604c5)
     - -12.9 / +25.6, +26.4 / +9.7
     - -66.9 / +24.2, +25.6 / +14.0
     - +24.2, +26.4 / +9.7; 515.3, 51.8 ps
     - 3.15% / 3.15%
   * - 23b
     - setup repair at the top's placement (b39343d)
     - as 23a
     - +39.8 / +29.4, +25.8 / +8.0
     - +25.6, +25.8 / +8.0; 512.9, 50.6 ps
     - 3.15% / 2.75%
   * - 23c
     - the partition's replica budgets 420 / 500 ps at this grade (077d921)
     - +21.7 / +37.5, +28.3 / +10.4
     - -2.7 / +36.1, +31.5 / +10.8
     - +37.5, +28.4 / +10.4; 487.4, 38.7 ps
     - 3.35% / 3.46%
   * - 23d
     - the partition's scan budgets kept at 560 / 600 ps (193abc2), chains stitched one clock
       branch after another (daec406)
     - +24.8 / +32.8, +27.3 / +9.6
     - +46.0 / +36.7, +29.9 / +11.6
     - +32.8, +27.3 / +9.6; 510.7, 42.9 ps
     - 2.77% / 1.37%

The fast grade's power goals (19.7 and 163.3 mW) were written into the configurations while
23a's partition was being routed, and committed (7d604c5) before any routed figure of it was
read; the first routed database of the grade existed by then.

23a: the new synthesis closed every group of run record 22's work list at the partition's
placement (-12.9 ps on two butterfly sum bits, inside 5%). The top's placement was 66.9 ps
short, on ``res_ready`` into the output stage's 64 record enables, which the placement stage did
not repair; the flow ran on to routing before that figure was read, so 23a's routed top is a
data point and not a run that was let through. 23b added setup repair to the top's placement:
placed +39.8 ps, routed +29.4 ps. 23c changed the partition's SDC (so both levels were
synthesized again); its placed top began the repair at -91.5 ps on ``scan_out[6]`` and
``u_slice0/scan_in[0]``, the scan pass-through ports whose budgets at that grade left the top
12 and 52 ps for its own wire (found in the design review, row T4), and ended at -2.7 ps. 23d
kept those two budgets at their 1.024 GHz values: the placed top began at -74.9 ps on
``res_ready`` and ended at +46.0 ps.

What 23d leaves, by group (worst setup slack at SS, 868 ps, and endpoints below zero):

.. list-table::
   :header-rows: 1

   * - level
     - group
     - release 1.2 final (run 22)
     - 23d placed
     - 23d final
   * - partition
     - butterfly products
     - -85.8 (53)
     - +58.3
     - +39.3
   * - partition
     - butterfly sums and rounding
     - -75.9 (65)
     - +24.8
     - +38.2
   * - partition
     - lane multipliers
     - -56.5 (47)
     - +66.0
     - +35.9
   * - partition
     - lane final adders and sums
     - -64.4 (38)
     - +62.5
     - +32.8
   * - partition
     - peak tracker
     - -71.7 (30)
     - +47.6
     - +41.7
   * - partition
     - corner turn write path
     - -46.8 (15)
     - +49.6
     - +75.5
   * - partition
     - clock gate enables
     - +103.3
     - +234.1
     - +85.1
   * - partition
     - replica input, replica output
     - +205.2, +112.2
     - +363.0, +166.8
     - +93.4, +103.8
   * - partition
     - broadcast and reset
     - +41.6
     - +166.2
     - +48.1
   * - top
     - merger divider
     - -48.5 (30)
     - +54.2
     - +36.7
   * - top
     - merger fit and threshold
     - -40.4 (1)
     - +46.0
     - +65.9
   * - top
     - sample port (440 ps)
     - -11.8 (14)
     - +155.2
     - +67.5
   * - top
     - result port (490 ps)
     - +5.7
     - +63.8
     - +59.1
   * - top
     - register port crossings
     - +38.7
     - +62.1
     - +80.1
   * - top
     - merger from the partitions
     - +17.5
     - +79.2
     - +67.9

The thinnest paths at 868 ps are the lanes' block sums (+32.8 ps, the 21-bit adder behind the
count's clear), the lane multipliers' final adders (+35.9 ps), the merger's divider step (+36.7
ps) and the butterfly's sums (+38.2 ps). The partition's worst path carries 46 ps of clock skew
against it in 23b (``u_peak.surface_data`` launched at 261.6 ps, ``u_peak.best_mant`` captured
at 215.4 ps): the gated branches of the peak unit and of the butterfly come out later than the
registers they feed.

The top's hold buffers
----------------------

Release 1.2's top carried hold buffers of 4.22% of its cell area, against 0.72% before the
gates (run record 19); 23a had 3.15%. A study of 23a's and release 1.2's final databases (read
with their extraction at FF, every hold cell traced to the endpoints behind it) found:

.. list-table::
   :header-rows: 1

   * - where, 23a
     - hold cells
     - cause
   * - scan hops (``QN`` to ``SI``)
     - 904 (74%)
     - the hop crosses clock branches: 0% of hops inside one gated branch needed a buffer, 2%
       inside the ungated tree, 48% from one gated branch to another and 84% from the ungated
       tree into a gated branch
   * - partition outputs into the merger's fetch registers
     - 148
     - repaired at global route; the final extraction leaves them some 50 ps at FF without the
       buffers
   * - input ports into the ingress and output registers
     - 106
     - the ports' minimum budget of 0 counts from the mean register arrival, and these registers
       are clocked some 29 ps later at FF
   * - other fetch register paths
     - 70
     - as the partition outputs

The mean skew between branches is small (2 ps between gates, 9 ps from the ungated tree into a
gate), but the gated trees are built first and the register tree after them, so two branches
share only about 145 of the 245 ps of clock path at FF. The 5% OCV on the rest puts the launch
and capture of a cross-branch hop some 35 ps apart, of which reconvergence credits 18 ps, and a
scan hop has no logic to cover the rest. In 23a the route stage's hold repair also ran with
13.9 ps of margin, 8.9 ps of it the offset between the top's register mean and the flat mean,
which the flow adds for the input budgets but applies to every endpoint; in 23c that offset
was 0 and the share still rose to 3.46%, so the scan hops are the cause.

The fix is at the cause: the chains now visit the flops of one clock net after another within
each half strip, so a chain crosses between branches once a branch instead of at most hops.
The chains keep their ports, their flops and their lengths (1,393 and 1,394 flops through the
partitions, 958, 959, 959 and 1,040 in the top). In 23d the top's hold buffers fell to 1.37%
and the partition's to 2.77%.

Of the hold buffers that 23a placed, the only ones on setup paths with under 50 ps of slack
were on the input ports (``res_ready`` to ``res_data[20]`` at +34.6 ps, ``smp_valid`` paths at
+43 to +45 ps). In release 1.2 read at 868 ps, three hold buffers of 112 ps sat on each of the
sample port's failing paths (run record 22). In 23d the sample port has +67.5 ps and the result
port +59.1 ps. The input-port buffers themselves stay: they answer the ports' minimum budget,
which the specification sets.

What did not change: the estimated share after the study (about 1.0% if only the buffers that
the final extraction needs were kept) was not run; the route stage's hold margin and its flat
offset are as before.

The H-tree
----------

Tap-to-tap skew rose from 1.9 ps (release 1.2) to 8.4 ps (23a), 8.6 ps (23c) and 9.3 ps (23d)
at SS, inside the 20 ps limit. The east half's taps come 7 to 9 ps after the west half's: the
router gave the east level-2 net (``clk_htree_l2_east``) 25.9 fF of wire and pin capacitance,
against 23.2 fF for the west one and 23.2 fF in release 1.2. In the DEF the east net has 6.7 um
of M5 jogs beside its 99.8 um on M6, against 0.9 um on the west one and 0.1 um on both in release
1.2. The trunk's cells and places are unchanged. Why the router jogged there was not traced.

Other checks on 23d
-------------------

``make htree-fundao_caf`` and ``make lockup-fundao_caf`` pass (tap skew 9.3 ps SS, 7.5 ps FF;
lockup latch hold +84.4 ps SS, +34.0 ps FF). ``make equiv-lag_slice`` and
``make equiv-fundao_caf`` prove the synthesized netlists equal to the RTL. The synthesis
script's new check on ``CAF_GRADE`` was seen to stop synthesis on ``CAF_GRADE=999``, and the
Makefile's on ``FLOW_GRADE=999``.
