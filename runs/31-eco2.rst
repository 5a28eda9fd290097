Run 31, the release 1.5 ECO on release 1.4's routed top
=======================================================

``make eco2`` rebuilds release 1.4 from the committed files, compares each level's GDS with the
committed per-layer digest, and runs the ECO's stage on the top's final database. The rebuilt
start matched at both levels (35 and 49 lines equal) in every run below. Each run is a whole ECO
stage at four threads, about two minutes.

Run 31a, the first routed ECO
-----------------------------

The edits as first written took 13 spares (12 gates and the flop) and touched 31 nets. The
router left no marker, and the ECO's timing gave setup +31.9 ps at SS and hold +11.3 ps at FF
on the 868 ps clock, so the stage passed. The design review of the ECO (Release 1.5 ECO, rows E7
to E10) then found what the stage did not look at. Two nets ran far beyond their drivers'
reach with no repeater, so five pins were over the 320 ps slew limit at SS:

::

  spare_c07_oai21/A2                    320.00  476.81 -156.81 (VIOLATED)
  spare_c05_or2/B                       320.00  392.02  -72.02 (VIOLATED)
  u_merger.u_output.skid_data[59]$_DFFE_PP_/SI  320.00  382.36  -62.36 (VIOLATED)
  spare_c07_oai21/A1                    320.00  382.24  -62.24 (VIOLATED)
  spare_c07_flop0/QN                    320.00  382.24  -62.24 (VIOLATED)

The router had also changed six nets that the edits did not touch, beside cluster c04, although
every other signal net was set special during the route.

Run 31b, repeaters and the stage's own stops
--------------------------------------------

The fixes went into the ECO's scripts together:

* ``eco_clear`` is driven by ``spare_c04_buf4`` behind ``spare_c04_nand2``, and
  ``WEAK_SEEN``'s run west to ``spare_c05_or2`` by ``spare_c07_buf4`` (net
  ``eco_seen_far_n``), so the flop's ``QN`` keeps only the next-state gate and the chain's next
  ``SI``.
* After the route, every net's wire is compared with the start, shape by shape and layer by
  layer. A changed net outside the edits joins the touched list, the layer report and the
  timing report, and the stage stops on any change on V5 and above.
* After the extraction, the stage stops on any slew or capacitance violator at either corner
  (``eco_electrical.rpt``).

::

  eco: 15 spare cells taken, 33 nets touched
  eco: 0 router markers left
  eco: 5 nets outside the edits changed by the router: _00086_ _06383_ _06395_ net1296 net1823
  eco: 0 antenna violations
  eco: slow setup wns 42.1 ps, hold wns 31.0 ps
  eco: fast setup wns 159.3 ps, hold wns 11.4 ps
  eco: 0 slew and 0 capacitance violators at the two corners

.. list-table::
   :header-rows: 1

   * - figure
     - run 31a
     - run 31b
   * - spares taken
     - 13
     - 15 (two BUFx4 more)
   * - nets touched by the edits
     - 31
     - 33
   * - neighbours changed by the router
     - 6, not reported by the stage
     - 5, reported and timed
   * - slew and capacitance violators
     - 5 and 0, not checked by the stage
     - 0 and 0
   * - setup SS, hold SS, hold FF (flow's extraction)
     - +31.9, +31.1, +11.3 ps
     - +42.1, +31.0, +11.4 ps
   * - layers on which any net changed
     - M1 to M5, V1 to V4
     - M1 to M5, V1 to V4

Setup improved by 10.2 ps, because the BUFx4 drives the 137 um clear with a sharp edge where
the NAND2 gave 440 ps. Hold is the start's (the top's worst hold path is not on the ECO's nets).
The five neighbours changed on M2 to M4 near cluster c04 only; ``_06383_`` and ``_06395_`` keep
their M6 wire as it was. The changed set differs from run 31a's by three nets because the
repeater changed the route around c04.

The GDS of run 31b against release 1.4's committed digest of the top differs on exactly M1 to M5
and V1 to V4 (9 of 49 lines); every other layer, the pins, the text and the boundary are equal.
M1 changes only by the via landings of the touched nets, since the ECO routes on M2 to M5. The
flow's final stage on the ECO gave the same slacks, the tap report passed (tap skew 0.4 ps SS and 0.2 ps FF, mean tap latency 228.7 ps
SS against release 1.4's 228.6 ps), the hold check found all 116 hold buffers needed in both modes with hold +31.0 ps at SS
and +11.4 ps at FF, and the lockup window was release 1.4's (``make htree-eco2 hold-eco2
lockup-eco2``).

Each stop seen to fail
----------------------

* The slew stop, on run 31a's edits with the new stage: ``eco: 5 slew and 0 capacitance
  violators (eco_electrical.rpt)``, stage exit 1. The same run's comparison reported run 31a's
  six neighbours, ``_06383_ _06395_ _08631_ _08647_ net1296 net1823``, the nets of review row E8.
* The frozen-layer stop, on run 31b's edits with M5 taken as frozen (``ECO_FROZEN_LAYERS``):
  ``eco: 16 changes on frozen layers``, stage exit 1.
* The start's digest comparison is ``make test``'s ``gds-digest-bad`` step on a changed start.

Not run here: the sign-off command on the ECO configurations and the own scripts other than the
tap report, hold check and lockup window (run records 33 and 34).
