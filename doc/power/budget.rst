fundao-caf power budget
=======================

Sign-off measures power on the bench's workload run (a search with readout, 15.5 us at 1.024 GHz)
from the activity of every pin of the final netlist and the extracted parasitics, at the typical
corner. A partition enters the top's figure with its own run's power, so the engine's power is
eight times the partition's plus the top's own logic.

The macros dominate. The kit's fake memory models put 1.345 pJ on each edge of each macro clock
pin, whether or not the port is used, so a 1R1W register file draws 5.5 mW and a single-port RAM
2.75 mW as long as its clock runs. The limits add a planning figure to each macro on top of that
(1.0 mW a register file, 1.5 mW a RAM, 7 mW a partition). Both rest on typical-only fake models,
so the macro figures here are estimates.

The tables are generated. ``scripts/power/budget.py`` writes a level's tables from a sign-off
run's ``power/instances.tsv``, ``activity/activity.tcl`` and ``report.json``, and
``scripts/power/compare.py`` the tables before and after from two of its CSV files.
``scripts/power/plan.py`` writes the expected savings from the baseline runs, the plan's list of
gates (``doc/power/gates.csv``) and each gate's share of open cycles on the workload
(``scripts/power/duty.sh``). Leakage is its own class, so the other classes hold internal and
switching power only. Combinational cells and the clock tree have no unit, because synthesis and
layout name them afresh.

Baseline
--------

Release 1.1 folded into the RTL, built with the floorplans and flow of release 1.0, before any
gate was added (run 18).

.. include:: baseline_lag_slice.rst

.. include:: baseline_fundao_caf.rst

Expected savings
----------------

A gate saves its sinks' internal power in the cycles it is shut. For a macro that is close to
exact, because its internal power is its clock pins'. For flops it is an upper bound, because a
flop's internal power also follows its data.

.. include:: plan.rst

After gating
------------

Release 1.2 with its gates, built with the same floorplans and flow (run 19). The partition
draws 16.37 mW against the 16.71 mW that the budget predicted, and the engine 135.22 mW against
138.76 mW. The macros' clock pins fall from 27.55 to 2.48 mW a partition, close to the ports'
shares of used cycles, and the planning figures, which the limits add to each macro whatever its
clock does, become the largest class at 7.00 mW.

.. include:: compare_lag_slice.rst

.. include:: compare_fundao_caf.rst

.. include:: release_lag_slice.rst

.. include:: release_fundao_caf.rst

Speed grade
-----------

The 1.152 GHz grade's goals were set before its first routed run (the specification, Speed
grade), from release 1.2's classes (run 19) and the change that the faster clock and the new
synthesis bring:

.. list-table::
   :header-rows: 1

   * - class
     - ``lag_slice``, release 1.2 at 1.024 GHz
     - predicted at 1.152 GHz
     - why
   * - macro clock pins
     - 2.48 mW
     - 2.79 mW
     - the same accesses a cycle, 1.125 times the cycles a second
   * - planning figures
     - 7.00 mW
     - 7.00 mW
     - fixed figures of the limits, whatever the clock
   * - clock network
     - 1.22 mW
     - 1.37 mW
     - times 1.125
   * - sequential
     - 2.67 mW
     - 3.00 mW
     - times 1.125
   * - combinational
     - 2.19 mW
     - 2.59 mW
     - times 1.125, and 5% for the wider carry networks of the synthesis at 868 ps
   * - leakage
     - 0.80 mW
     - 1.20 mW
     - half as much again for more LVT and SLVT cells; the synthesis at 868 ps in fact kept the
       partition's mix (15.6% LVT and 9.9% SLVT, against 15.2% and 9.6%), so this row was
       pessimistic when it was written
   * - total
     - 16.37 mW
     - 17.95 mW
     - goal 19.7 mW, a tenth above

The top was predicted alike: eight partitions at 17.95 mW and the top's own clock network,
sequential and combinational classes (4.23 mW) times 1.125, 148.4 mW in all; goal 163.3 mW.
The run that meets them, and the comparison by class, are in run record 23.

Measured on the release's layouts (run 23d, run record 24), by class against the prediction:

.. list-table::
   :header-rows: 1

   * - class, ``lag_slice``
     - predicted at 1.152 GHz
     - measured at 1.152 GHz
     - measured at 1.024 GHz
     - the difference
   * - macro clock pins
     - 2.79 mW
     - 2.74 mW
     - 2.48 mW
     - 1.104 times the 1.024 GHz figure, not 1.125: the macros' clocks are gated to their
       accesses, whose number is the same at both grades, and the workload run takes 14.08 us
       at 1.152 GHz against 15.54 us, 1.104 times less, since its register accesses on the
       10 ns host clock take the same time at both grades
   * - planning figures
     - 7.00 mW
     - 7.00 mW
     - 7.00 mW
     - none
   * - clock network
     - 1.37 mW
     - 1.39 mW
     - 1.24 mW
     - as predicted
   * - sequential
     - 3.00 mW
     - 3.00 mW
     - 2.68 mW
     - as predicted
   * - combinational
     - 2.59 mW
     - 2.43 mW
     - 2.20 mW
     - the wider carry networks cost no power: 1.105 times the 1.024 GHz figure of the same
       netlist, and about as much as release 1.2's (2.19 mW)
   * - leakage
     - 1.20 mW
     - 0.80 mW
     - 0.80 mW
     - the threshold mix did not change (see above), so neither did leakage
   * - total
     - 17.95 mW
     - 17.37 mW
     - 16.41 mW
     - 0.58 mW under the prediction, 2.3 mW under the goal of 19.7 mW

The engine at 1.152 GHz drew 143.62 mW against its predicted 148.4 mW and its goal of 163.3 mW:
eight partitions at their own run's 17.37 mW (138.94 mW against 143.6 predicted), and the top's
own clock network (1.45 mW), sequential (2.59 mW), combinational (0.61 mW) and leakage
(0.04 mW) classes, 4.68 mW against 4.79 mW predicted. At 1.024 GHz it drew 135.48 mW against
release 1.2's 135.22 mW (goal 160.0 mW).

.. include:: release13_fundao_caf_1152.rst

.. include:: release13_fundao_caf_1024.rst

.. include:: release13_lag_slice_1152.rst

.. include:: release13_lag_slice_1024.rst

Releases 1.4 to 2.1
-------------------

Sign-off's power on the bench's workload by class, at the typical corner. The partition's
layout is release 1.4's in every release since, and release 2.1's base is release 2.0's layout,
so their figures stand for release 2.1's base too.

.. list-table::
   :header-rows: 1

   * - class
     - ``lag_slice`` 1.4 to 2.0, 1.024 GHz
     - ``lag_slice`` 1.4 to 2.0, 1.152 GHz
     - ``fundao_caf`` 1.5, 1.024 GHz
     - ``fundao_caf`` 2.0, 1.024 GHz
     - ``fundao_caf`` 1.5, 1.152 GHz
     - ``fundao_caf`` 2.0, 1.152 GHz
   * - partitions (their own runs)
     -
     -
     - 131.66 mW
     - 131.66 mW
     - 139.34 mW
     - 139.34 mW
   * - macros (clock pins, switching and planning figures)
     - 9.47 mW
     - 9.72 mW
     -
     -
     -
     -
   * - clock network
     - 1.25 mW
     - 1.40 mW
     - 1.37 mW
     - 1.43 mW
     - 1.54 mW
     - 1.60 mW
   * - sequential
     - 2.71 mW
     - 3.03 mW
     - 2.33 mW
     - 2.33 mW
     - 2.62 mW
     - 2.61 mW
   * - combinational
     - 2.23 mW
     - 2.46 mW
     - 0.56 mW
     - 0.56 mW
     - 0.62 mW
     - 0.61 mW
   * - leakage
     - 0.80 mW
     - 0.80 mW
     - 0.04 mW
     - 0.03 mW
     - 0.04 mW
     - 0.03 mW
   * - total
     - 16.46 mW
     - 17.42 mW
     - 135.93 mW
     - 135.97 mW
     - 144.12 mW
     - 144.17 mW

At the fast grade the clock network, sequential and combinational classes grow by about the
ratio of the clocks (1.125), and the macros by less, because their planning figures are fixed.
The square derivative's totals are in the release notes (Release 2.1).
