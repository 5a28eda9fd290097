Run 24, release 1.3
===================

``SIGNOFF_ARGS=--release make signoff`` from a fresh clone of commit 8a477b2, with an empty
``build/``, rebuilt both levels from the RTL to GDS at the 1.152 GHz grade and the hand-off
views, ran the sign-off command with the release bars on all four configurations, and ran every
own script on the layout it judges, at both grades where the clock enters it, in 3,565 s.
Commit 8a477b2 is release 1.3 (tag ``v1.3``).

::

  layouts                PASS                                                           241 s
  handoff                PASS                                                            16 s
  signoff lag_slice      SIGNOFF PASS lag_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   544 s
  signoff lag_slice_1152 SIGNOFF PASS lag_slice_1152: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   523 s
  signoff fundao_caf     SIGNOFF PASS fundao_caf: 30 passed; not applicable: frozen, antenna, rebuilt, faults  1075 s
  signoff fundao_caf_1152 SIGNOFF PASS fundao_caf_1152: 30 passed; not applicable: frozen, antenna, rebuilt, faults  1063 s
  floorplan-lag_slice    PASS                                                             1 s
  floorplan-fundao_caf   PASS                                                             0 s
  htree                  PASS                                                             3 s
  lockup                 PASS                                                             2 s
  slvt                   PASS                                                             1 s
  hold-buffers           PASS                                                             0 s
  scan-lag_slice         PASS                                                             1 s
  scan-fundao_caf        PASS                                                             1 s
  flat-timing-1024       PASS                                                            10 s
  flat-timing-signoff-rc-1024 PASS                                                            12 s
  model-check-1024       FAIL (build/signoff/model-check-1024.log)                        8 s
  xcheck-1024            PASS                                                             0 s
  gate-check-1024        PASS                                                             5 s
  bench-four-state-1024  PASS                                                             9 s
  flat-timing-1152       PASS                                                            14 s
  flat-timing-signoff-rc-1152 PASS                                                            14 s
  model-check-1152       FAIL (build/signoff/model-check-1152.log)                        7 s
  xcheck-1152            PASS                                                             1 s
  gate-check-1152        PASS                                                             5 s
  bench-four-state-1152  PASS                                                             9 s
  total 3565 s, 8a477b2

The ``record`` check of each configuration compared every figure with ``runs/signoff.csv`` and
passed (15 items at each partition configuration, 16 at each top), so the clean build repeated
run 23d's layouts figure for figure: setup +41.8 and +36.2 ps (partition at 1.024 and 1.152 GHz),
+156.7 and +48.2 ps (top), hold +9.5 and +11.1 ps, power 16.41 and 17.37 mW (partition) and
135.48 and 143.62 mW (engine). The ``goals`` checks held both grades' power goals (19.3 and
19.7 mW, 160.0 and 163.3 mW), and ``levels`` at each top passed on the partition run of its own
grade.

The model check fails at both grades, as on run 23d: at ``reg_wdata[21]`` the top's hand-off
model is 6.3 ps pessimistic on setup and 5.1 ps optimistic on hold at SS, against its 5 ps
tolerance, because it lumps the 100 um of wire between the south-edge pin and the port's first
buffer in the spine (the top floorplan has no rows under the pins). It is the release's listed
miss, and ``make signoff`` ends with exit 1 for it. Every other own script passed.

``make test`` under CI's conditions (``.ci/run`` with an empty ``HOME``) passed 36 steps in
about 12 minutes on a clean clone of the same commit, with the fast grade's early checks of both
levels, its bench at 0.868 ns and its clock gate and reset checks.
