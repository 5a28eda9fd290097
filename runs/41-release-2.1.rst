Run 41, release 2.1
===================

``SIGNOFF_ARGS=--release make signoff`` ran from a clean clone of commit b8e5af9 beside the
project, with an empty ``build/``, so that the sign-off command compared the locked limits. Both
outlines were built from the checkout: synthesis, both levels of each outline to GDS at the
1.152 GHz grade, the hand-offs, and the eight configurations, each partition before its top. The
run took 4,714 s.

::

  gds-gate-base                      PASS                                                            12 s
  gds-check-square                   PASS                                                            16 s
  signoff lag_slice                  SIGNOFF PASS lag_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   761 s
  signoff lag_slice_1152             SIGNOFF PASS lag_slice_1152: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   761 s
  signoff fundao_caf                 SIGNOFF PASS fundao_caf: 30 passed; not applicable: frozen, antenna, rebuilt, faults  1370 s
  signoff fundao_caf_1152            SIGNOFF PASS fundao_caf_1152: 30 passed; not applicable: frozen, antenna, rebuilt, faults  1370 s
  signoff lag_slice_tall             SIGNOFF PASS lag_slice_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   771 s
  signoff lag_slice_tall_1152        SIGNOFF PASS lag_slice_tall_1152: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   771 s
  signoff fundao_caf_square          SIGNOFF PASS fundao_caf_square: 30 passed; not applicable: frozen, antenna, rebuilt, faults  1310 s
  signoff fundao_caf_square_1152     SIGNOFF PASS fundao_caf_square_1152: 30 passed; not applicable: frozen, antenna, rebuilt, faults  1310 s
  total 4714 s, b8e5af9, PASS

In each run ``lock`` compared the limits and ``record`` compared the figures with the sign-off
record: release 2.0's (run record 37) for the base and run record 40's for the derivative. Both
matched, so every figure of both records stands as the release's.

Every other step of the run passed, 42 in all. Among them every own script passed on each
outline: the floorplan check of both levels, the H-tree tap report, the lockup window, SLVT, hold buffers and the hold check, scan shift at
both levels, flat timing with the flow's and with sign-off's extraction and the hand-off model
check at each grade, and the four-state reset check, the clock gate check and the bench in four
states at each grade. ``signoff/pending`` is empty.

The base's GDS gave release 2.0's per-layer digests at both levels (35 and 49 layers), and the
derivative's GDS the release 2.1 digests committed before the run (34 and 48 layers). The
derivative's flat figures repeat run record 40's to the tenth of a picosecond: setup +22.4 ps at
1.152 GHz (+29.3 ps with sign-off's extraction), hold +26.0 ps SS and +6.9 ps FF, insertion
455.4 ps SS.

Commit b8e5af9 is tagged ``v2.1``. CI on fresh clones with an empty ``HOME`` passed 86 checks
on 29c208e (18 min 34 s), whose files differ from b8e5af9's only in the floorplan documents'
pictures, and on c9efd0e (18 min 51 s), which adds the documents that name this run. It was
not run on b8e5af9 itself.
