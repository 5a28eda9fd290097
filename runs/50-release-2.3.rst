Run 50, release 2.3
===================

``SIGNOFF_ARGS=--release make signoff`` ran from a clean clone of commit 492b4d7 beside the
project, with an empty build folder, so every level of both outlines was built again from the
checkout. It ended ``total 6812 s, 492b4d7, PASS``:

* ``lag_slice``, ``lag_slice_1152``, ``lag_slice_tall`` and ``lag_slice_tall_1152``: SIGNOFF PASS
  with 29 checks each, and ``fundao_caf``, ``fundao_caf_1152``, ``fundao_caf_square`` and
  ``fundao_caf_square_1152``: SIGNOFF PASS with 30 each. ``lock`` compared the limits, and
  ``record`` compared every figure with run record 49 within 2%. The bench, its gate-level runs
  and the mutants ran with the reset sweep in ``core_reset``.
* ``gds-check`` and ``gds-check-square``: both levels of both outlines, built from the clean
  clone, equal release 2.3's committed per-layer digests on every layer.
* The hand-off of both outlines, its twelve reads alone equal to the final sessions, and the
  renamed reference failing the read on both outlines; the reference tables that ``make
  handoff`` wrote equal the committed ones.
* Every own script on both outlines at both grades passed: floorplan, H-tree, lockup window,
  SLVT, hold buffers, hold need, scan shift, flat timing with both extractions, model check, X
  check, clock gate check and the bench in four states. ``signoff/pending`` is empty.

A CI run (``.ci/run`` with an empty ``HOME``, fresh clone of 492b4d7) ran beside it: 95 passed, 0
failed, in 28 min 36 s, ``bench-reset-sweep-bad`` among them. Before the run, ``signoff run
signoff/fundao_caf.toml --only lock,design,bench,gatesim,coverage,mutants`` on the checkout with
the new bench passed every group; the mutation check's survivors were the three of earlier runs
(``caf_merger_fetch.sv`` line 112, ``slice_fft.sv`` lines 161 and 135), none in the register port.
The commits after 492b4d7 touch only documents, pictures and run records.
