Run 17, release 1.1
===================

``SIGNOFF_ARGS=--release make signoff`` from a fresh clone of commit 2d6a6cf, with no
``build/``, rebuilt both levels of 1.0, the ECO of 1.1 and the hand-off views, and ran the
sign-off command with the release bars on all three configurations and every own script on the
layout it judges, in 2,571 s::

  layouts                PASS                                                           165 s
  eco1                   PASS                                                            95 s
  handoff                PASS                                                            12 s
  signoff lag_slice      SIGNOFF PASS lag_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   422 s
  signoff fundao_caf     SIGNOFF PASS fundao_caf: 30 passed; not applicable: frozen, antenna, rebuilt, faults   894 s
  signoff fundao_caf_eco1 SIGNOFF PASS fundao_caf_eco1: 31 passed; not applicable: antenna, rebuilt, faults   932 s
  floorplan-eco1         PASS                                                             2 s
  htree-eco1             PASS                                                             2 s
  lockup-eco1            PASS                                                             4 s
  slvt-eco1              PASS                                                             0 s
  hold-buffers-eco1      PASS                                                             1 s
  flat-timing-eco1       PASS                                                            10 s
  model-check            PASS                                                             7 s
  scan-eco1              PASS                                                             1 s
  xcheck-eco1            PASS                                                             0 s
  bench-four-state-eco1  PASS                                                             5 s

The ten own scripts on 1.0's layouts passed as well (floorplan of both levels, H-tree, SLVT,
hold buffers, flat timing, scan shift of both levels, reset check, bench in four states). Every
figure equals run 16's: the record check of ``fundao_caf_eco1`` compared its 16 figures with
``runs/signoff.csv`` and passed, flat setup +9.0 ps and hold +27.0 / +9.2 ps, the latch window
4,366.8 ps of setup and 5,210.8 ps of hold at the tighter corner. The regenerated
``signoff/fundao_caf_eco1_frozen.toml`` equalled the committed one. Commit 2d6a6cf is tagged
``v1.1``.
