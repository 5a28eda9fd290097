Run 46, the sign-off record of release 2.2
==========================================

``SIGNOFF_ARGS=--record make signoff`` ran on the checkout at 19dd593, with the layouts of run
record 45 already built in ``build/`` and the release 2.2 digests committed. It took 5,435 s, part
of it beside a CI run of the same commit (94 passed, 0 failed, in 27 min 21 s on a loaded
machine). Every step passed:

* all eight configurations SIGNOFF PASS, the partitions with 28 checks and the tops with 29,
  since ``record`` is not compared in a ``--record`` run and wrote the figures to
  ``runs/signoff.csv``
* both outlines' GDS equal to release 2.2's committed digests (``gds-check``), and the hand-off
  of both outlines with the twelve reads alone matching the final sessions and the renamed
  reference failing on both
* every own script on both outlines at both grades: floorplan, H-tree, lockup window, SLVT, hold
  buffers, hold need, scan shift, flat timing with both extractions, model check, X check, clock
  gate check and the bench in four states

An earlier sign-off of the four partitions with the new budgets and the old record failed
``record`` on ``lag_slice`` only: setup +94.7 ps against the recorded +35.8 ps, which the new
budgets give back to the partition's broadcast paths. The other three were within 2%.

Sign-off figures:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup
     - hold
     - power
     - drop VDD, VSS
   * - ``lag_slice``
     - +94.7 ps
     - +9.3 ps
     - 16.49 mW
     - 0.14%, 0.16%
   * - ``lag_slice_1152``
     - +36.1 ps
     - +9.3 ps
     - 17.45 mW
     - 0.14%, 0.17%
   * - ``fundao_caf``
     - +164.8 ps
     - +8.8 ps
     - 136.22 mW
     - 0.59%, 0.53%
   * - ``fundao_caf_1152``
     - +56.2 ps
     - +8.8 ps
     - 144.45 mW
     - 0.62%, 0.56%
   * - ``lag_slice_tall``
     - +126.0 ps
     - +9.5 ps
     - 16.04 mW
     - 0.17%, 0.13%
   * - ``lag_slice_tall_1152``
     - +38.2 ps
     - +9.5 ps
     - 16.96 mW
     - 0.17%, 0.14%
   * - ``fundao_caf_square``
     - +149.8 ps
     - +7.7 ps
     - 132.55 mW
     - 0.78%, 0.88%
   * - ``fundao_caf_square_1152``
     - +41.2 ps
     - +7.7 ps
     - 140.36 mW
     - 0.83%, 0.92%

The flat timing steps set the ECO stage's derivation beside each layout's own reference offset.
With the flow's extraction they are those of run record 45. With sign-off's extraction the
offsets move by up to 2 ps, and the allowance, the worst of the four sessions, still covers each
(base: derived SS 2.17 and FF 5.12 ps, here 4.16 and -0.09 ps; square: 2.10 and 4.10 ps, here
3.65 and 1.37 ps)::

  flat-timing-signoff-rc-1024   func SS  145.2  FF hold 8.8   core inputs FF +11.62 ps
  flat-timing-signoff-rc-1024-square  func SS  144.8  FF hold 7.7  core inputs FF +11.34 ps

The model check stayed within 2.1 ps on the base and 3.6 ps on the square at both grades.

The budgets of run record 42 were derived on release 2.1's layouts. Derived again on these
layouts, the partitions' own shares move with the budgets they were built to (the base's broadcast
from 350.4 to 382.7 ps, the square's from 434.9 to 467.3 ps), so the derivation would give
budgets up to 40 ps apart (base ``rep_out`` at 1.152 GHz 440 ps against 480). With the committed
budgets every group keeps both sides on these layouts: the effective top share below the budget
and the budget plus the partition's share within the period less 30 ps (at 1.152 GHz the base's
``srf_in`` is the closest, 480 + 325.1 = 805.1 ps against 838 ps). The derivation is therefore
not a fixed point. We keep the budgets the layouts were built against.

Not run: the ``--release`` bars, which the release run checks (run record 47).
