Run 16, the ECO of release 1.1
==============================

Release 1.1 (the ``THRESHOLD`` register, the record's ``weak`` bit and the chain 19 lockup latch)
was made as an ECO on 1.0's routed top, ``make eco1`` (doc/eco.rst). Before it, make rebuilt 1.0
from the released ``rtl/`` and ``tb/``: the top's ``final.def`` came out byte for byte as before
(MD5 6bee794e).

Size
----

From sign-off's ``frozen`` check against 1.0's routed top, in the record run of the ECO's sign-off
on the layout of commit 5bfc442:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO
     - goal, set before the first sign-off run
   * - cells added
     - 552 (430 of the changed cones, 98 flops, the latch, 23 repair buffers)
     - at most 1,200
   * - cells removed
     - 179 (gates of the old cones that drove nothing any more)
     -
   * - cells resized
     - 72 (threshold swaps only, which keep the footprint)
     -
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 1,934 (1,180 given to the router, the rest neighbours it moved)
     - at most 2,700

The top went from 18,466 to 18,839 cells (3,827 to 3,925 flops) and from 2,806.2 to 2,873.3 um2
of cell area.

Timing before and after
-----------------------

The top with its partitions by their views, flow's extraction (``final.rpt`` of each):

.. list-table::
   :header-rows: 1

   * - corner
     - setup, 1.0 / 1.1 (ps)
     - hold, 1.0 / 1.1 (ps)
   * - SS
     - +58.3 / +9.0
     - +27.9 / +27.9
   * - FF
     - +259.9 / +251.8
     - +9.2 / +9.2

Flat, both levels, flow's extraction (``tools/flat_timing.sh``), 1.0 on commit 60b5e64 and 1.1
here: setup +32.2 / +9.0 ps at SS, hold +27.0 / +27.0 ps at SS and +9.2 / +9.2 ps at FF, in
``func`` and ``shift``. Insertion 464.6 / 468.4 ps, core skew 61.2 / 62.9 ps at SS. The replica
hops and the broadcast are unchanged (worst hop hold +120.8 ps at FF). The thinnest setup path is
now the register port's new read multiplexer into ``u_regs.access_rdata``.

Flat, with sign-off's extraction of both levels: setup +23.4 ps, hold +26.9 ps at SS and
+8.8 ps at FF, insertion 443.0 ps, skew 63.3 ps at SS and 46.2 ps at FF.

Sign-off
--------

The record run (``signoff run signoff/fundao_caf_eco1.toml --record``, after a whole run of
``lag_slice`` on the same partition GDS, which passed 29 checks)::

  PASS  frozen       6 of 6 items passed
  PASS  slack        48 of 48 items passed
  PASS  ir           2 of 2 items passed     (VDD 1.525 %, VSS 1.378 %, at most 1.8)
  PASS  drc          3 of 3 items passed     (the deck ran on 173 of the die's 861 windows)
  PASS  goals        5 of 5 items passed     (cells_added 552, cells_moved 0, nets_rerouted 1934)
  SIGNOFF PASS fundao_caf_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +27.7 ps and hold +8.8 ps through the partitions' views, 351.5 mW for the whole engine
(1.0: 351.3 mW). An earlier whole run of the same configuration failed ``levels``, because the
partition's GDS had been written again since its own sign-off run; in that run the partitions'
power was left out of the top's (7.7 mW), so its drop said little.

Bench, coverage and mutants
---------------------------

The patched bench passes all 12 runs on the patched RTL (``test=threshold`` is new; ``regs``,
``core_reset``, ``host_reset`` and ``abort`` are extended) in 5.9 s together in Verilator. On
1.0's RTL it fails ``regs``, ``threshold``, ``core_reset``, ``host_reset`` and ``abort`` (10, 33,
7, 9 and 6 failed checks, on ``ID``, ``THRESHOLD`` and ``weak``), so it sees the change. Sign-off
on the patched top: lines 99.5% and branches 98.8% covered, 29 of 30 drawn mutants caught and 18
of 20 in control logic. The three survivors are the ones of 1.0, in unchanged modules, which run
record 05 discusses; no mutant was drawn in the new logic.

What failed on the way
----------------------

* The first RTL named the register ``weak``, a SystemVerilog keyword since 2009, and the bench
  did not build in Verilator. Renamed ``below_threshold``.
* ``eco/cones.py`` first hashed nested keys, which grew with every level of logic (5 GB and no
  end in sight), then took the kit's set-reset flop for logic and looped. Keys are now numbered
  once each, and every flop cell is a leaf.
* Yosys's ``equiv_make`` matched the two cone modules' internal wires by name, since both were
  numbered alike, and ran 23 minutes to 11,409 unproven cells. With distinct names and the sinks
  in four jobs the proof takes 20 s: 3,604 sinks differ in structure, 3,568 are proved equal.
* The scan stage found no core-to-host hop, since 1.0's repair had put an inverter pair between
  the two flops. The search now passes through buffers and inverters.
* First routed try: -380.1 ps at SS before repair and -88.8 ps after, on
  ``u_merger.below_threshold`` (mantissa shift and 32-bit compare in one cycle, 20 cells deep) and
  on ``access_rdata``, whose new cells sat where the mean of their pins put them. Moving the cells
  to the mean of their nets over and over made it worse (-693 ps before repair, -149 ps after),
  since each cone collapsed onto its high-fanout decode nets. The fix was two changes: the global
  placer places the new cells with every cell of 1.0 fixed, and the RTL patch shifts in the lag
  fit and compares in the next cycle (the lag division, which always follows). Then -357.5 ps
  before repair and +10.9 ps after.
* ``frozen`` failed on one cell of 1.0 moved by one site, a repair inverter that repair had sized
  up, and ``nets_rerouted`` was 4,084 against the goal of 2,700. The repair now leaves 1.0's cells
  alone but for threshold swaps, which keep the footprint. The patch copied the whole read
  multiplexer of the register port, the preamble's word select included, because it matched 1.0
  in function but not in structure, so 1,024 preamble flops' nets gained a load. ``cones.py`` now
  also reuses nets whose values agree over 256 random patterns and that Yosys proves equal (489
  of them): 430 cells copied instead of 968, 179 removed instead of 709, and 1,935 nets rerouted in that try.
* With the repair kept off 1.0's cells, setup ended at -250.2 ps: the new multiplexer hangs on
  1.0's preamble select, whose drivers were sized for their old loads. A threshold-swap pass over
  all cells after the first repair brought it to +8.7 ps.
* The first whole sign-off run failed ``electrical`` (25 scan-enable pins at 339.7 ps against 320
  ps: the repair had not seen the scan enable, which the functional constraints hold at 0) and
  ``clocks`` (the latch's clock pin at 104.4 ps against 60 ps at TT: it stood by the host flop,
  far from its leaf). The repair now lifts the case analysis on ``scan_en`` as the flow's own
  does, and the latch stands by the core flop.

The scan trace was seen to fail on a wrong latch: with ``eco1_lockup`` swapped to ``DHLx1`` (open
while the clock is high) in a copy of the final database, ``tools/scan_shift.sh fundao_caf --db``
on it reported ``chain 19 (open after 935 flops)`` and exited 1. This is not a case in
``make test``, which has no routed ECO database.
