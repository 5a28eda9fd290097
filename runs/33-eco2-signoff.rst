Run 33, release 1.5 signed off with --record
============================================

``SIGNOFF_ARGS=--record make signoff`` at commit dceb174, on a build folder that already held
both levels and the ECO, so the layouts, the ECO and both hand-offs were up to date. The run
signed off release 1.4's four configurations and, after them, the ECO's pair
(``fundao_caf_eco2`` and ``fundao_caf_eco2_1152``), and ran the own checks on both layouts at
both grades, in 4,503 s. The worktree has no shared lock, so ``lock`` is not applicable in every
configuration and each passed one check fewer than in run record 30.

::

  layouts                PASS                                                             1 s
  eco2                   PASS                                                             1 s
  handoff                PASS                                                             3 s
  handoff-1.4            PASS                                                             2 s
  signoff lag_slice      SIGNOFF PASS lag_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record   626 s
  signoff lag_slice_1152 SIGNOFF PASS lag_slice_1152: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record   626 s
  signoff fundao_caf     SIGNOFF PASS fundao_caf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record  1886 s
  signoff fundao_caf_1152 SIGNOFF PASS fundao_caf_1152: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record  1886 s
  htree-eco2             PASS                                                             5 s
  lockup-eco2            PASS                                                             5 s
  slvt-eco2              PASS                                                             2 s
  hold-buffers-eco2      PASS                                                             2 s
  hold-eco2              PASS                                                            18 s
  scan-eco2              PASS                                                             3 s
  signoff fundao_caf_eco2 SIGNOFF FAIL fundao_caf_eco2 (not signed off): 28 passed; failed: design; not applicable: lock, antenna, rebuilt, faults, record  1820 s
  signoff fundao_caf_eco2_1152 SIGNOFF FAIL fundao_caf_eco2_1152 (not signed off): 28 passed; failed: design; not applicable: lock, antenna, rebuilt, faults, record  1820 s
  model-check-1024       FAIL, listed in signoff/pending (build/signoff/model-check-1024.log)     7 s
  model-check-eco2-1024  FAIL, listed in signoff/pending (build/signoff/model-check-eco2-1024.log)     8 s
  model-check-1152       FAIL, listed in signoff/pending (build/signoff/model-check-1152.log)     6 s
  model-check-eco2-1152  FAIL, listed in signoff/pending (build/signoff/model-check-eco2-1152.log)     7 s
  total 4503 s, dceb174, FAIL

The table above leaves out release 1.4's own checks, which all passed as in run record 30
(floorplan, tap report, lockup, SLVT, hold buffers and hold check, scan shift, and at both grades
flat timing with both extractions, reset check, clock gate check and four-state bench).

Both ECO configurations fail on one item of ``design``::

  fail bench/runs: 14 runs (at most 12)

The ECO's design descriptions list release 1.4's twelve bench runs and its two new ones
(``flat`` and ``weak_seen``), and the sign-off command allows twelve. Every other check of the
ECO passed: ``frozen`` (13 items, V5 to M9 unchanged against release 1.4), ``equiv`` against the
patched RTL, ``bench`` with all 14 runs, ``gatesim`` (28 items), ``lvs``, ``routing`` and the
ECO's goals (no cell added, removed, moved or resized, 38 nets routed again against at most 40).
The bench's run list has not been changed here, so the ECO is not yet signed off.

Rerun of the ECO pair on twelve runs
------------------------------------

With release 1.5's checks folded into the ``regs`` and ``threshold`` runs (commit 0ee7e1b), the
ECO pair was signed off again with ``--record`` from the project's own checkout, which has the
lock, on the same layouts and partition runs::

  SIGNOFF PASS fundao_caf_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS fundao_caf_eco2_1152: 30 passed; not applicable: antenna, rebuilt, faults, record

``design`` passed 14 of 14 items, ``frozen`` 13 of 13, ``bench`` 16 of 16, and ``mutants`` both
bars, with 29 of 30 mutants caught (18 of 20 in control logic). The survivors are 1, 96 and 106,
those of run record 20, none in the ECO's logic. The figures of the ECO's rows in
``runs/signoff.csv`` are from this rerun.

Own checks on the ECO layout
----------------------------

Each passed but the listed model check. The ECO's flat timing equals release 1.4's but for hold
at SS (24.7 against 25.9 ps, flow's extraction) and setup at FF, which no limit judges.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.024 GHz
     - 1.152 GHz
   * - top setup, hold, partitions by their views (sign-off)
     - +149.7 ps, +11.3 ps
     - +41.2 ps, +11.3 ps
   * - flat setup; hold SS and FF (flow's extraction)
     - +136.8 ps; +24.7 and +10.2 ps
     - +28.3 ps; +24.7 and +10.2 ps
   * - flat setup; hold SS and FF (sign-off's extraction)
     - +140.1 ps; +28.0 and +10.0 ps
     - +31.5 ps; +28.0 and +10.0 ps
   * - insertion and core skew, SS (flow's / sign-off's extraction)
     - 484.4 and 31.8 ps / 466.6 and 38.7 ps
     - the same
   * - H-tree tap-to-tap skew SS and FF, mean tap latency SS
     - 0.4 and 0.2 ps, 228.7 ps
     - the same
   * - hold check, func and shift modes
     - 116 hold buffers, all needed; hold +31.0 ps SS, +11.4 ps FF
     - the same
   * - hold buffer share, partition and top
     - 2.62% and 0.39%
     - the same
   * - scan shift
     - 20 chains, each shifted its traced length (963 to 1,403) with no error
     - the same
   * - lockup latch, FF hold core flop to latch
     - +35.8 ps
     - the same
   * - model check, worst input (SS input setup)
     - ``reg_wdata[23]`` 5.37 ps, 4 of 48 register inputs over 5 ps
     - the same
   * - reset check, clock gate check, four-state bench (patched RTL)
     - pass (``STATUS`` read known, 4 gate runs, 14 runs)
     - pass
   * - power (sign-off, workload)
     - 135.93 mW
     - 144.12 mW

The ECO's model check misses exactly as release 1.4's does, with the same port and figure, since
the ECO leaves the register port's pins, wires and first buffers as they are. It is listed in
``signoff/pending`` as ``model-check-eco2-1024`` and ``-1152``.

Not checked
-----------

The floorplan rules were not run on the ECO, which moves no cell. ``make test`` was not run on
this commit. The ``record`` check wrote the ECO's figures to ``runs/signoff.csv`` for the first
time, so nothing was compared; the release run of run record 34 compares them.
