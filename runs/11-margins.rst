Run 11, margins: the worst paths of each level and of the flat engine, by cause
===============================================================================

The worst 20 setup paths of each level and the worst 20 hold paths of each level and of the flat
engine were read on the layouts of run 10 (commit 038e966), with the flow's own extraction.
``scripts/worst_paths.tcl`` wrote the level reports (``WORST_LEVEL=lag_slice`` and
``fundao_caf``), and the flat session counted 20 endpoints a group in place of its usual 10.
Sign-off's extraction was not read for this grouping.

Setup
-----

.. list-table::
   :header-rows: 1

   * - level
     - group
     - paths of 20
     - worst slack (SS)
     - cause
   * - ``lag_slice``
     - butterfly outputs (``u_fft.u_butterfly.imag_q``, ``real_q``, ``low_*_q``, ``high_*_q``)
     - 17
     - +14.3 ps
     - a carry chain of 13 to 15 ``MAJx2`` cells after the partial products, and the capture
       register clocked 24 ps before the launch (160.6 against 184.4 ps)
   * - ``lag_slice``
     - lane product (``u_lane2.product_ii[14]``)
     - 1
     - +32.4 ps
     - the same kind of carry chain in the multiplier's final adder
   * - ``lag_slice``
     - peak tracker (``u_peak.best_mant[6]``)
     - 2
     - +36.0 ps
     - two hold buffers (``hold2584``, ``hold2585``, 82 ps) on the surface data, which also
       feeds a short hold path
   * - ``fundao_caf``
     - merger divider (``u_merger.u_divider.remainder``) and ``u_merger.fit_spread[28]``
     - 20
     - +57.8 ps
     - the divider's trial subtraction, a carry chain of 22 ``MAJx2`` cells, then the select
       back into the remainder
   * - flat
     - the partition's butterfly outputs, in every copy
     - 20
     - +14.3 ps
     - as in the partition alone

The carry chains are ripple adders of majority cells, which synthesis builds once the full-adder
cell is barred (the synthesis notes in tools/ give the reason). At SS each ``MAJx2`` stage costs 24 to 28 ps. A faster adder (a prefix structure asked of
synthesis) would cure both the butterfly and the divider group, but it changes both
netlists, their equivalence proofs and every layout run after them. The butterfly's launch and
capture skew is the partition's clock tree, which balances all 2,781 registers to 24 ps. Neither
fix went into a layout run in this round, because both groups keep positive slack at both
extractions (partition +14.3 ps flow and +20.4 ps sign-off, top +57.8 ps and +56.5 ps), and a
partition change would need another partition layout, top layout and both sign-off runs. They
stay on the README's open list as the places where the margin is thinnest.

Hold
----

Every one of the worst 20 hold paths of each level, and of the flat engine, ends at the margin
that hold repair leaves (10 ps of uncertainty and 5 ps of margin, under the 5% derates). In the
partition 18 of them are scan hops through SI and two are ``u_peak.read_key`` through D (+9.8 to
+12.0 ps at FF). In the top they are scan hops into the merger, the ingress and the registers,
and one sample input (``u_ingress.in_q[4]``), +9.0 to +14.4 ps at FF. In the flat engine they are
the partitions' scan hops and the merger's ``u_merger.u_buffer.entry[353]``, +9.0 to +10.6 ps at
FF, and the head of top chain 18 at SS (+26.1 ps). No group has a cause beyond the margin chosen
for the repair, so none was changed.

.. list-table::
   :header-rows: 1

   * - figure
     - value (run 10)
   * - setup WNS SS: partition, top, flat (flow extraction)
     - +14.3, +57.8, +14.3 ps
   * - hold WNS FF: partition, top, flat (flow extraction)
     - +9.8, +9.0, +9.0 ps
