Run 47, release 2.2
===================

``SIGNOFF_ARGS=--release make signoff`` ran from a clean clone of commit 8145c33 beside the
project, with an empty build folder, so every level of both outlines was built again from the
checkout. It ended ``total 5909 s, 8145c33, PASS``:

* ``lag_slice``, ``lag_slice_1152``, ``lag_slice_tall`` and ``lag_slice_tall_1152``: SIGNOFF PASS
  with 29 checks each, and ``fundao_caf``, ``fundao_caf_1152``, ``fundao_caf_square`` and
  ``fundao_caf_square_1152``: SIGNOFF PASS with 30 each. ``lock`` compared the limits, and
  ``record`` compared every figure with run record 46 within 2%.
* ``gds-check`` and ``gds-check-square``: both levels of both outlines, built from the clean
  clone, equal release 2.2's committed per-layer digests on every layer.
* The hand-off of both outlines, its twelve reads alone equal to the final sessions, and the
  renamed reference failing the read on both outlines.
* Every own script on both outlines at both grades passed: floorplan, H-tree, lockup window,
  SLVT, hold buffers, hold need, scan shift, flat timing with both extractions (each setting the
  ECO stage's allowance beside the layout's own reference offset), model check, X check, clock
  gate check and the bench in four states. ``signoff/pending`` is empty.

The flat timing steps show X6's comparison on the release layouts themselves, derived against
the layout's own offset at SS and FF (flow's extraction; the shift mode gives the same)::

  base    func SS   2.17   3.11      func FF   5.12   6.06   (allowance 5.12, guard 1.5)
  square  func SS   2.10   2.10      func FF   4.10   4.09   (allowance 4.10, guard 1.5)

A CI run (``.ci/run`` with an empty ``HOME``, fresh clone of 8145c33) ran beside it: 94 passed, 0
failed, in 22 min 29 s. The commits after 8145c33 touch only documents and run records.
