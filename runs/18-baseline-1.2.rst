Run 18, the baseline of release 1.2
===================================

Release 1.1 folded into the RTL (``THRESHOLD``, the record's ``weak`` bit, chain 19's lockup
latch inserted by the top's own scan stage, and 1.1's shift constraints), built at both levels
with the floorplans, flow and margins of release 1.0 and no clock gate, on commit afeefb2. It
gives the "before" column of release 1.2's power and clock tables (doc/power/budget.rst).

Sign-off
--------

``signoff run signoff/lag_slice.toml`` passed 29 checks. ``signoff run signoff/fundao_caf.toml``
passed the 28 checks of the layout, timing, power, drop and rule deck, and failed ``levels``: the
gated RTL was being written in the same tree while the run read it, so the RTL's hash no longer
matched the netlist's (a fault of the run, not of the design). The top's figures below come from
that run and from its ``--record`` run, which recorded them. Neither run was repeated on a clean
tree, because the baseline's layout is not a release; it is rebuilt from commit afeefb2.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lag_slice``
     - ``fundao_caf``
   * - power on the workload
     - 42.98 mW
     - 351.43 mW
   * - setup, hold (sign-off, SS and FF)
     - +38.5 ps, +9.8 ps
     - +73.3 ps, +11.4 ps
   * - synthesized cells
     - 15,681
     - 15,858
   * - static IR drop
     - 0.50% VDD
     - 1.53% VDD

The thin read multiplexer into ``u_regs.access_rdata``, +9.0 ps in release 1.1's ECO, was
synthesized afresh with the rest of the top and timed at +177.5 ps at SS in sign-off.

Clock tree
----------

From the project's scripts on the same layouts (flow's extraction):

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
   * - insertion, root to any flop or macro
     - 465.9 ps SS, 244.7 ps FF
   * - core-domain skew
     - 55.8 ps SS, 37.0 ps FF
   * - H-tree tap-to-tap skew
     - 2.2 ps SS, 1.3 ps FF
   * - hold buffers, share of cell area
     - partition 2.88%, top 0.72%
   * - flat timing, both levels
     - setup +32.2 ps; hold +27.0 ps SS, +10.0 ps FF
   * - SLVT cells
     - 9.24% flat (partition 9.98%, top 3.39%)
   * - lockup latch, chain 19
     - setup latch to host flop 4,465.0 ps SS; hold core flop to latch 75.5 ps SS, 29.1 ps FF

Power
-----

By class (``scripts/power/budget.py``, doc/power/baseline_lag_slice.rst and
baseline_fundao_caf.rst): in each partition the macros' clock pins draw 27.55 mW and the limits'
planning figures 7.00 mW, 80% of the partition's 42.98 mW, while its memory ports are used in
3.2% (corner-turn and surface reads), 6.4% (corner-turn writes), 19.3% and 12.9% (the FFT's two
buffers) of the workload's cycles. The rest is 1.67 mW clock network, 3.81 mW sequential,
2.15 mW combinational and 0.80 mW leakage. The top's own logic draws 7.61 mW beside the
partitions' 343.82 mW, 1.25 mW of it in the preamble store.

The budget predicted 16.71 mW for a gated partition and 138.76 mW for the engine, and the goals
were set from it before the first gated run: 19.3 mW and 160.0 mW (the prediction plus a tenth
of the predicted saving), below the release's ceilings of 34.4 and 281.2 mW (a fifth below
release 1.1's figures).

What failed
-----------

* The top's ``levels`` check, from an RTL edit during the run (above).
* The record check of the top, until the ``--record`` run: ``runs/signoff.csv`` still held
  release 1.0's figures for ``fundao_caf``.
