Run 21, release 1.2
===================

``SIGNOFF_ARGS=--release make signoff`` from a fresh clone of commit f6f2936, with an empty
``build/``, rebuilt both levels from the RTL to GDS and the hand-off views, ran the sign-off
command on each with the release bars, and ran every own script on the layout it judges, in
1,751 s. Commit f6f2936 is release 1.2 (tag ``v1.2``).

::

  layouts                PASS                                                           191 s
  handoff                PASS                                                            11 s
  signoff lag_slice      SIGNOFF PASS lag_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   471 s
  signoff fundao_caf     SIGNOFF PASS fundao_caf: 30 passed; not applicable: frozen, antenna, rebuilt, faults  1013 s
  floorplan-lag_slice    PASS                                                             1 s
  floorplan-fundao_caf   PASS                                                             1 s
  htree                  PASS                                                             2 s
  lockup                 PASS                                                             4 s
  slvt                   PASS                                                             1 s
  hold-buffers           PASS                                                             1 s
  flat-timing            PASS                                                            16 s
  flat-timing-signoff-rc PASS                                                            16 s
  model-check            PASS                                                             8 s
  scan-lag_slice         PASS                                                             1 s
  scan-fundao_caf        PASS                                                             2 s
  xcheck                 PASS                                                             0 s
  gate-check             PASS                                                             4 s
  bench-four-state       PASS                                                             8 s
  total 1751 s, f6f2936

The ``record`` check of both levels compared every figure with ``runs/signoff.csv`` and passed
(15 and 16 items), so the clean build repeated run 19's layouts figure for figure: power 16.37
and 135.22 mW, setup +27.9 and +69.4 ps, hold +9.6 and +12.0 ps. The ``goals`` check held the
power goals at both levels, and ``levels`` at the top passed on the partition's views of the
same run.

A rehearsal of the same run on commit 3f1f402, before the mutant tests of run record 20 landed,
had passed in the same way in 1,836 s. ``make test`` under CI's conditions (``.ci/run`` with an
empty ``HOME``) passed 31 steps in 615 s on commit 9580fe8, whose design and tests the release
commit shares.

Not run: capture, ATPG and fault coverage; the rule deck outside sign-off's sampled windows
(36 of 100 in the partition, 173 of 861 in the top).
