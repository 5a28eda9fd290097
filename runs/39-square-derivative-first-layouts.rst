Run 39, the square derivative's first layouts
=============================================

Release 2.1 hardens release 2.0's netlists again in a square outline. One set of layout scripts
now builds both outlines, with what depends on the outline in ``flow/outlines/base.tcl`` and
``flow/outlines/square.tcl`` (``make OUTLINE=square``). Before any derivative run, the base was
rebuilt through the new scripts: its floorplan DEF, netlist and final DEF came out byte-equal to
release 2.0's, and both GDS files equal release 2.0's per-layer digests.

Tall partition
--------------

39a placed the six macros from the settings, the west column in MY and the east column in R0. The
placement stage stopped at once on the project's macro check::

  u_cturn.u_bank1.u_macro at x 55684 is off the site grid

The east column had been set flush with the edge at x = 64.044 - 8.36 um, which is not a whole
number of sites. Its x is now snapped down to the site grid, which leaves the regfiles 0.01 um and
the surface bank 0.02 um short of the edge (a gap under 0.1 um counts as abutting).

39b placed and routed without a fault at the first try, at the flow's 868 ps:

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction)
     - base, release 2.0
     - tall, 39b
   * - placed utilization
     - 58.3%
     - 58.0%
   * - global route overflow
     - 0
     - 0 (18.1% of the tracks, tightest spot 90%)
   * - setup SS / hold FF (ps)
     - +28.3 / +10.2
     - +32.6 / +10.7
   * - register insertion, mean SS / FF (ps)
     - 219.5 / 126.7
     - 188.7 / 110.5
   * - hold cells
     - 2.63%
     - 3.00%

The tree is shorter in the tall partition because the logic column is narrow and the macros no
longer stand between the FFT and the lanes. The placement picture shows the lane row along the
spine edge, the FFT beside the stage buffers and the peak logic beside the surface banks, as
planned.

Square top
----------

The first square floorplan sized the spine from the base's placed top cells (2,885.2 um2), 24.03 um.
The derivative's own placement held 2,860.3 um2 of cells, which gives 23.64 um at 45% on the full
width, so the spine is now 88 rows, 23.76 um, and the die 295.876 x 296.46 um.

The first route then left 566 markers, and the ECO stage stopped on them::

  Violations left: 552 Short on M5, 7 Cut Spacing on V6, 3 Rect Only on M7.
    6 at ( 197.28 135.90 ) - ( 198.56 136.11 ): pins or wires hemmed in by obstructions or supply wires

Every short lay at a pin of the lower row (``u_slice4`` to ``u_slice7``), where the wire from the
pin met the partition itself::

  srcs: net:_04884_ inst:u_slice7
  bbox = (9.2640, 136.0200) - (9.2880, 136.1070) on Layer M5

The router reaches a partition's M5 pins from an M6 track that crosses them, and drops a via
there. The partition's abstract bloats its obstruction 23 nm beyond the edge. In the lower row,
placed at y = 0.024 um, the nearest M6 track (offset 0.016 um, pitch 0.064 um) crossed the pins
only 24 nm inside the edge, so the via and its M5 reached into that band. We lifted the lower row
two rows (0.54 um) and, to keep the upper edge in step, tried the spine two rows deeper (39c).
The lower row then routed clean, and the upper row shorted in the same way (570 markers), with its
track 16 nm inside. With the lower row lifted and the spine at its 45% size (39d), both tracks
lie well inside the pins, and the route and the ECO stage finished without a marker:

.. list-table::
   :header-rows: 1

   * - try
     - lower row edge (um), track inside
     - upper row edge (um), track inside
     - markers
   * - base, release 2.0
     - 94.536, 56 nm
     - 114.720, 48 nm
     - 0
   * - 39b, spine 23.76 um
     - 136.104, 24 nm
     - 159.840, 48 nm
     - 566
   * - 39c, lifted, spine 24.30 um
     - 136.632, 40 nm
     - 160.896, 16 nm
     - 570
   * - 39d, lifted, spine 23.76 um
     - 136.632, 40 nm
     - 160.368, 32 nm
     - 0

The floorplan stage now reads both rows' edges as placed (placement snaps them by up to 36 nm)
and stops when a track lies less than 30 nm inside. The pdn stage stops when an M8 strap crosses a
partition edge; none does on either outline.

39d at 868 ps, flow's extraction: top setup +43.5 ps at SS, hold +7.4 ps at FF, 0 router markers,
68 hold buffers all needed. The derived input hold allowance (below) was 3.0 ps.

Input hold allowance
--------------------

Release 2.0's 7 ps allowance on the core inputs was one measurement (run 37). The flow now derives
it: ``flat_reference_offset`` finds the register of both levels nearest the mean arrival at both
corners, as the flat session's reference does, from the top's own registers and each partition
register at its tap's arrival plus its own arrival in the partition's table. The top's own pick
is checked against the constraints' and was the same register on both outlines::

  flat reference: top's own u_merger.near_value[11]$_DFFE_PP_/CLK (the constraints': u_merger.near_value[11]$_DFFE_PP_/CLK), flat u_slice6/u_fft.u_butterfly.imag_q[28]$_DFF_P_/CLK
  flat reference at FF: top's own 217.1 ps, flat 214.1 ps, derived allowance 3.0 ps

On the base's 2.0 layout the same derivation gives 7.6 ps (top's own 239.6 ps, flat 232.0 ps),
where run 37's flat session found the flat reference 10.3 ps early. The emulation falls 2.7 ps
short there, which the repair's 5 ps margin covers. The base keeps its 7 ps behind its settings.

Port budgets
------------

The tall partition's budgets are derived from 39d (``make OUTLINE=square shares-fundao_caf`` and
``inside-lag_slice``, then ``scripts/budgets/derive.py``). The top's share of a group is how long
the outside takes from the partitions' mean register arrival, and the partition's share is the
cycle less the budget, the 30 ps uncertainty and the worst slack. The remaining slack is split
evenly:

.. list-table::
   :header-rows: 1

   * - group
     - top's share (ps)
     - partition's share (ps)
     - budget at 1.024 / 1.152 GHz (ps)
     - base, 1.024 / 1.152 GHz (ps)
   * - ``rst_n``, ``bc_*``
     - 185.6
     - 345.5
     - 390 / 340
     - 560 / 452
   * - ``rep_in_*``
     - 253.0
     - 309.5
     - 450 / 390
     - 420 / 420
   * - ``srf_req``, ``srf_addr``
     - 303.3
     - 285.5
     - 480 / 430
     - 600 / 492
   * - ``rep_out_*``
     - 328.0
     - 228.6
     - 520 / 470
     - 600 / 500
   * - ``srf_rdata``, ``srf_rexp``, ``pk_*``, ``ctl_done``
     - 507.4
     - 234.9
     - 610 / 560
     - 600 / 492

The same derivation on the base's 2.0 layout gives 360, 370, 480, 480 and 580 ps at 1.152 GHz,
with only 19.5 ps left on the output group. That is a finding for a later release of the base,
whose signed-off layout does not move here.

What was not run
----------------

No sign-off run was made on 39b to 39d; the budgets changed the partition's constraints, so the
derivative was rebuilt (run 40) before any sign-off.
