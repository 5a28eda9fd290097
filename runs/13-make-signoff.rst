Run 13, make signoff from clean checkouts
=========================================

``make signoff`` builds both levels from the checkout to GDS, the hand-off views, runs the
sign-off command on the partition and then on the top, and runs the project's own scripts. Each
run below was started in a fresh clone with no ``build/`` folder, with
``SIGNOFF_ARGS=--record`` (and ``--release`` for the release), while other work went on.

Commit 25d1bbd (top landing fixed, partition as in run 05)
----------------------------------------------------------

Every step passed, in 2,265 s::

  layouts                PASS                                                           222 s
  signoff lag_slice      SIGNOFF PASS lag_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   625 s
  signoff fundao_caf     SIGNOFF PASS fundao_caf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record  1380 s
  floorplan-lag_slice    PASS                                                             2 s
  floorplan-fundao_caf   PASS                                                             1 s
  htree                  PASS                                                             4 s
  slvt                   PASS                                                             1 s
  hold-buffers           PASS                                                             1 s
  flat-timing            PASS                                                            18 s
  scan-lag_slice         PASS                                                             1 s
  scan-fundao_caf        PASS                                                             2 s
  xcheck                 PASS                                                             0 s
  bench-four-state       PASS                                                             8 s

The top drew 351 mW at 0.70 V, with a drop of 1.52% on VDD and 1.38% on VSS, and the deck ran
on 173 of its 861 windows. The partition passed with setup +20.4 ps and hold +10.2 ps, as in
run 05. The layouts came out equal to those built in the work tree, so the build repeats.

Commit 1d5886e (partition setup margin, top ECO)
------------------------------------------------

The partition passed, 28 checks, with setup +38.5 ps and hold +9.8 ps (IR drop 0.50%). The
top's sign-off run was stopped while it ran, because commit 024f234 had changed the top's clock
stage by then and the run would no longer serve; it also left the machine's cores oversubscribed
with two other whole runs.

Release trial on the layouts of commit 1a1c31c
----------------------------------------------

Both levels were run with ``--release`` in the work tree, each into a folder of its own. The
partition passed all 29 checks, record included. The top passed 26 checks, with setup +85.9 ps
and hold +13.0 ps, and failed ``power``, ``ir`` and ``levels``, which read the partition's
report from ``build/signoff/lag_slice/report.json``, where this trial had not put it, and
``record``, since the top's setup slack (+85.9 ps against +56.5 ps recorded) and the number of
endpoints under an exception had moved (636 against 564). The audit of the exceptions shows
where: the bounds and hold exceptions between ``host_clk`` and ``core_clk`` now cover 85 and 70
endpoints against 76 and 61, and the nine more each way are all scan-in pins (37 against 28), of
registers that follow a register of the other clock in a top chain. The chains are stitched by
place, so their order moved with the new placement. No functional path joined an exception. Both go right in a ``make signoff`` run, which writes the partition's report where the
top reads it and records the new figures. The top's deck ran on 173 of 861 windows again.

Commit 998c9f5 (release candidate), with --record and --release
----------------------------------------------------------------

The layouts, the hand-off views and every own script passed (layouts 232 s, handoff 11 s, flat
timing, model check and the rest). Both sign-off runs stopped at once with::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release compares its figures with ``runs/signoff.csv``, so the record is written first, in a
``make signoff`` run of its own with ``SIGNOFF_ARGS=--record``, and committed, and the release
run follows on that commit with ``SIGNOFF_ARGS=--release``.

Record run on commit 8637425
----------------------------

``SIGNOFF_ARGS=--record make signoff`` in the work tree, on layouts equal to those of a clean
build, took 1,804 s. The partition passed, 28 checks, and its figures were recorded. The top
failed one check, ``crossings``, because the first fix of run 14 ended two chains on host-clock
flops while their outputs were timed against ``core_clk`` (run record 14 gives the lines). Every
own script passed, flat timing and the model check included.

CI (``.ci/run`` in a clean clone with an empty ``HOME``) passed on commit 998c9f5: 22 checks,
0 failed, in 567 s.

Record run on commit f819cbb
----------------------------

The first top run on the layouts of commit 60b5e64 failed ``levels``: the partition's GDS had been
written again by the rebuild that the change of the shared scan script caused, and no partition
run had judged that file. ``SIGNOFF_ARGS=--record make signoff`` then ran both levels in order,
in 1,963 s, and everything passed::

  signoff lag_slice      SIGNOFF PASS lag_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   555 s
  signoff fundao_caf     SIGNOFF PASS fundao_caf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record  1362 s

with every own script passing (flat timing, model check, scan shift through all chains, the
reset check, the bench in four states, the floorplan, tap, threshold and hold-buffer checks). The
figures went into ``runs/signoff.csv``: partition setup +38.5 ps and hold +9.8 ps, drop 0.50%,
43.0 mW; top setup +64.1 ps and hold +8.8 ps through the partitions' views, drop 1.52% on VDD and
1.38% on VSS, 351.3 mW; the deck on 36 of 100 and 173 of 861 windows.

Release run on commit 618fac1
-----------------------------

A fresh clone of commit 618fac1, with no ``build/`` folder, ran ``SIGNOFF_ARGS=--release make
signoff`` in 2,281 s::

  layouts                PASS                                                           301 s
  handoff                PASS                                                            16 s
  signoff lag_slice      SIGNOFF PASS lag_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   658 s
  signoff fundao_caf     SIGNOFF PASS fundao_caf: 30 passed; not applicable: frozen, antenna, rebuilt, faults  1267 s
  floorplan-lag_slice    PASS                                                             1 s
  floorplan-fundao_caf   PASS                                                             2 s
  htree                  PASS                                                             2 s
  slvt                   PASS                                                             1 s
  hold-buffers           PASS                                                             1 s
  flat-timing            PASS                                                            14 s
  model-check            PASS                                                             9 s
  scan-lag_slice         PASS                                                             1 s
  scan-fundao_caf        PASS                                                             1 s
  xcheck                 PASS                                                             0 s
  bench-four-state       PASS                                                             6 s

The ``record`` check passed at both levels: the clean build gave the figures of the record run on
the work tree's layouts exactly (top setup +64.1 ps, hold +8.8 ps, 351.32 mW). The hand-off views
came out with the same sizes as the work tree's, but for the tap report, whose log lines name the
folder. Not applicable at both levels: ``frozen`` (nothing is frozen), ``antenna`` (the kit has no
antenna rules), ``rebuilt`` (no committed view is compared) and ``faults`` (no project fault is
listed), and ``levels`` at the partition, which holds no hardened block. CI passed on the same
commit: 22 checks, 0 failed, in 644 s. The commit was tagged ``v1.0``.
