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
