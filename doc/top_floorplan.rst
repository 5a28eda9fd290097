fundao-caf top floorplan
========================

The top level is a rectangular die that holds the eight ``lag_slice`` partitions as hard macros
in two rows of four, with the top logic (``fundao_caf``) in a horizontal spine between the rows.
Every partition turns its spine edge, where nearly all of its ports are, towards the spine. The
replica chain runs west to east along the top row, crosses the spine at the east end and comes
back east to west along the bottom row. The scripts are ``flow/fundao_caf/floorplan.tcl`` (die,
partitions, rows, taps, ports and scan flops), ``pdn.tcl`` (power mesh and bump array, sourced by
the floorplan) and ``place.tcl`` (global placement, scan stitching and first figures).

Arrangement
-----------

The partitions are found by their master, not by a list of names, and each is placed at a
computed location. The placer then moves each one by at most a track so that its pins land on the
top's routing tracks.

.. list-table::
   :header-rows: 1

   * - row
     - west to east
     - orientation
     - spine edge
   * - top
     - ``u_slice0``, ``u_slice1``, ``u_slice2``, ``u_slice3``
     - R0
     - south, facing down
   * - bottom
     - ``u_slice7``, ``u_slice6``, ``u_slice5``, ``u_slice4``
     - R180
     - north, facing up

R180 also swaps a bottom partition's replica ports, so ``rep_in_*`` of ``u_slice4`` ends up on
its east edge next to the spine, under ``rep_out_*`` of ``u_slice3``. The hop between them runs
straight down the east end margin. Every other hop crosses a plain channel between two
neighbours of a row.

Sizes
-----

With a partition of width ``w`` and height ``h``, a channel ``c``, an end margin ``m`` at the
west and east ends, and a spine of height ``s``:

* die width = ``2 m + 4 w + 3 c``
* die height = ``2 h + s``

The channels are 9.9 um, which leaves the tenth of a micron that track snapping can add below the
10 um limit. The end margins are 5 um. They carry the replica wires into ``u_slice0`` and across
the spine from ``u_slice3`` to ``u_slice4``.

The spine is sized from the top's cell area, counted after the scan flops are swapped in. It is
given 45% utilization at this placement, because the clock tree, hold buffers and timing repair
add another 10 to 15 points. The spine also has a floor of 20 um. Each partition sends 103 wires
to the merger at the east end and takes 10 back (``srf_*``, ``pk_*``, ``ctl_done``), so a cut
through the spine east of ``u_slice2`` crosses about 700 wires. The spine's own M4 and M6 tracks
(36 a micron) reach that count at 20 um, and what does not fit goes over the partitions on M6.

For the first synthesized top (15,494 cells, 2,574 um2 with scan flops) the area alone asks for
2,574 / (0.45 x 407.8) + 2 x 1.08 = 16.2 um, so the floor sets the spine at 20.25 um (75 rows).
Partition sizes below are those of the plan, of the first placed partition, whose abstract was
written from its placed database before the partition flow wrote one of its own, and of the first
routed partition with its own abstract.

.. list-table::
   :header-rows: 1

   * - figure
     - planned partition
     - first placed partition
     - first routed partition
   * - partition (``w`` x ``h``)
     - 92.016 x 103.140 um
     - 92.178 x 88.560 um
     - 92.232 x 94.500 um
   * - die
     - 407.764 x 226.530 um
     - 408.412 x 197.370 um
     - 408.628 x 209.250 um
   * - channels
     - 9.888 to 9.936 um
     - 9.870 to 9.918 um
     - 9.864 to 9.912 um
   * - spine between the rows
     - 20.184 um
     - 20.184 um
     - 20.184 um
   * - cell rows of the spine
     - 18.09 um (67 rows)
     - 18.09 um (67 rows)
     - 18.09 um (67 rows)

Halos, rows and channels
------------------------

Every partition has a halo of 1.08 um (four rows). Cell rows exist only in the spine, from one
halo above the bottom row to one halo below the top row, and run the full die width. The channels
and end margins have no rows. Rows there would be shorter than 14 um and get no taps, so they
stay plain routing. The one exception is the port rows at the south end of the centre channel
(see Port rows below). Taps are placed 25 um apart with an end cap at both ends of every row.

Ports
-----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer and pitch
     - place
   * - ``smp_*``
     - west
     - M4, 0.192 um
     - centred on the spine
   * - ``res_*``
     - east
     - M4, 0.192 um
     - centred on the spine
   * - ``core_clk``, ``core_rst_n``
     - south
     - M5
     - at the die centre
   * - ``host_clk``, ``host_rst_n``, ``reg_req``, ``reg_we``, ``reg_ack``, ``reg_addr``,
       ``scan_*``
     - south
     - M5, 0.096 um
     - channel between ``u_slice6`` and ``u_slice5``, around the clock
   * - ``reg_wdata``, ``reg_rdata``
     - south
     - M7, 0.128 um
     - same channel

The south ports reach the spine up the channel between ``u_slice6`` and ``u_slice5``, which is
the die centre. The 64 register data ports go on M7 because the channel cannot hold all 128 south
ports on M5 at two tracks a port. The spine's M5 straps (every 5.4 um) run down the channel to the
die edge, and a pin under one cannot be left on M5. So a slot of the M5 row within 0.09 um of a
strap's middle stays empty and the row goes on past it (two slots on the routed partition's die).

Port rows
~~~~~~~~~

The register port's inputs (``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata``, 50 pins)
are the one exception to plain channels. With their buffers in the spine, each of them had 95 to
100 um of wire ahead of its first buffer. The top's timing model lumps that wire at the pin, and
four of the inputs missed the model check's tolerance (fundao-caf target scripts, "Top model
against the flat design"). So six rows at the south end of the channel between ``u_slice6`` and
``u_slice5`` hold these inputs' buffers, each within a few microns of its pin, and the wire that
the model lumps is then a few microns long.

The rows are sized from the pins:

* row width: the 9.912 um channel less a partition halo (1.08 um) on each side, 7.722 um
  (143 sites), of which 7.506 um lie between the end caps
* cells: 50 buffers of at most 0.378 um (``BUFx4``, the largest that setup repair gave them),
  18.9 um in all
* rows: kept at most half full, so that a buffer can stand next to its pin, 18.9 / (0.5 x 7.506)
  = 5.04, so six rows from 0.27 to 1.89 um above the die's south edge

The floorplan script finds the channel from the pins' positions, as the gap between the partitions
on either side of them, and creates the rows on the spine's site grid before the taps and the
power grid. The rows get end caps, and the grid's M1 and M2 rails reach the channel's M5 straps as
they do in the spine. The partitions do not move, and the channel keeps its width.

The placer takes the rows' bounding box for its core. With the port rows in it, that box reaches
from the die's south edge to the top of the spine, and the spine's placement came out worse: 5%
more wire, setup at global route 85 ps short instead of 35 ps, and a level-1 half of the H-tree
pushed off its track by the detailed route (run record 36). The placement script therefore takes
the port rows out while the spare cells and the global placement are placed, and puts them back
afterwards under a placement blockage that keeps every other cell out. ``buffer_ports`` gives each
port a buffer, and setup repair sizes it. The placement script then moves each register port
input's buffer to the free site nearest its pin, fixes it there and keeps it from later repair.
The two unread address bits have no buffer.

The floorplan check learns the rows. Its ``channels`` rule allows a cell in a channel only in the
port rows, and only an end cap or the buffer of a register port input. A ``port_rows`` rule allows
rows outside the spine only in that channel, no more than six of them from the south edge, and
wants each register port input's buffer in them within 5 um of its pin.

Power mesh
----------

The top's supply runs on M8 (horizontal) and M9 (vertical). It reaches down:

* to each partition's M5 straps through stacks at every crossing with an M8 strap of its net
* to the spine's M1 and M2 rails through M5 straps of 0.12 um every 5.4 um, which the partitions
  cut off

.. list-table::
   :header-rows: 1

   * - layer
     - strap width
     - pitch of a net
     - place
   * - M9
     - 3.0 um
     - 8.0 um
     - centred at 8 k + 1 um (VSS) and 8 k + 5 um (VDD) from the west edge, the VSS strap at 1 um
       being left out since it would reach past the edge
   * - M8
     - 2.0 um
     - 8.822 um
     - in pairs 1 um apart, VSS 1.5 um below and VDD 1.5 um above the middle line of each row of
       partitions
   * - M5
     - 0.12 um
     - 5.4 um
     - spine, channels and end margins

The M8 pitch is the distance between the middle lines of the two rows (114.684 um on the first
routed partition's die) over 13 periods, so that a pair sits on both lines. At 13 periods no M8
strap crosses a partition's edge either, where its stacks would crowd the partition's pins and
meet the spine's stacks in the halo.

Every partition strap also has a bridge at the partition's middle line, a piece of M7 of 0.544 um
over the strap that reaches from the lower to the upper M8 strap of the pair. A stack of eight rows
of cuts joins it to the strap at the middle line, and six columns of eight cuts join it to the M8
strap of its net. A stack of 16 rows would draw a piece of M6 1.22 um tall, and the deck allows 0.64
um across M6's direction (M6.W.2). The bridges serve sign-off's drop analysis (see Static drop
below) and close no more than a 5 um band of M7 over each row of partitions. The grid generator
cannot draw them, so ``pdn.tcl`` adds them after it, with the vias that the generator made for the
spine's stacks.

Via cuts are 0.078 um apart from M5 to M8 and 0.114 um apart from M8 to M9. The grid
generator's own pitch is closer, and breaks the V6 spacing rule and the sign-off check of the
wires at V8. The stacks from M5 to M8 are held to eight rows of cuts (0.6 um) to keep M6 and M7
open for signals. Two rows were the largest share of the spine's drop. The kit gives M8 and M9 no
resistance, so the flow sets the extraction rules' 8.4e-3 and 8.9e-3 for the drop analysis.

Bump array
----------

The die is fed from 16 um bumps on M9. Each net's bumps stand on a 40 um square grid, and the
VSS grid is offset from the VDD grid by 20 um in both directions, so a VSS bump sits in the middle
of every four VDD bumps. Both grids are symmetric about the die centre ``(xc, yc)``:

* VDD at ``(xc - 10 + 40 i, yc - 10 + 40 j)``
* VSS at ``(xc + 10 + 40 i, yc + 10 + 40 j)``

for every whole ``i`` and ``j`` that keeps the pad inside the die. Neighbouring bumps of the two
nets are 28.3 um apart (12.3 um between pads). On the planned die that gives 50 VDD bumps
(x 33.882 to 393.882 um, y 23.265 to 183.265 um) and 50 VSS bumps (x 13.882 to 373.882 um,
y 43.265 to 203.265 um). Each pad covers two M9 straps of its net, and the sign-off drop analysis
should take its feed points on those straps under the pad. The placement writes the list
(``bumps.csv``) and the source files of the drop analysis next to the layout.

Static drop
-----------

The top's share of the drop limit is 1.8% of 0.7 V (12.6 mV) on each net. Sign-off's analysis
uses the kit's resistances, whatever the flow set (0.463 ohm a square on M5, 0.401 on M7, M8 and
M9, 11.8 ohm a V5 cut, 8.2 a V6 or V7 cut and 6.3 a V8 cut), each partition's power from its own
sign-off run (42.95 mW) and the feed points under the bumps. The top draws 351 mW, or 0.50 A.

Note that the solver draws a hard block's current at the middle of each of its supply pin shapes.
The current of a partition therefore enters the top at the middle line of its M5 straps, and the
worst node is the middle of a partition. A partition takes 61 mA, about 2 mA on each of its 30 or
31 straps of a net, and an M5 strap has 0.463 / 0.12 = 3.9 ohm a micron. In the first mesh, with
stacks only where the regular M8 straps crossed, the nearest VDD stacks of the top row were 2.8 um
above and 5.2 um below the middle line. That is 7 ohm in parallel, or 14 mV of the 24 mV that
sign-off read. The M8 pair on the middle line alone brings the nearest stacks to 1.5 um on either
side, and the estimate below still reads 2.65%. The bridge takes the current up at the middle
line into M7, which has 0.401 / 0.544 = 0.74 ohm a micron, and hands it to M8 through 56 cuts,
which takes another 6 to 9 mV off. The wider M9 straps cover 75% of the layer instead of 50%.

For judging a mesh before routing, ``scripts/ir_estimate.tcl`` repeats sign-off's analysis on a
layout of the top. It sets the kit's resistances as sign-off does, feeds each net at the points of
``signoff/fundao_caf_power.toml`` (or of another file written by ``scripts/bump_sources.py``),
and charges each partition with 43 mW and the top's cells with their figures from sign-off's last
power run (or 7 mW shared equally). For example, on a placed top with new bumps:

.. code-block:: sh

   python3 scripts/bump_sources.py build/fundao_caf/bumps.csv build/fundao_caf/place.def \
     --out build/ir/sources.toml
   IR_DESIGN=build/fundao_caf/place.def IR_SOURCES=build/ir/sources.toml \
     openroad -exit -no_splash scripts/ir_estimate.tcl

It gave 3.47% and 2.76% on the first routed top, where sign-off read 3.46% and 2.75%. The figures
below are the estimate's, on the floorplan, except for the last row.

.. list-table::
   :header-rows: 1

   * - mesh
     - VDD
     - VSS
   * - first mesh (2.0 um straps every 8 um on M8 and M9)
     - 3.47%
     - 2.76%
   * - M8 pairs on the middle lines, M9 at 3.0 um, no bridges
     - 2.65%
     - 2.63%
   * - the same with the bridges, M9 at 2.0 um
     - 1.78%
     - 1.48%
   * - the same with M9 at 3.0 um, 16 rows at the middle
     - 1.40%
     - 1.22%
   * - sign-off on that layout, routed
     - 1.39% (9.71 mV, ``u_slice0``)
     - 1.22% (8.52 mV, ``u_slice4``)
   * - eight rows at the middle (the present mesh)
     - 1.53%
     - 1.38%

The layout tool's own solver spreads a block's current along its pin shapes instead. With the
same resistances it reads 1.03% and 1.19% on the first mesh and 0.85% and 0.96% on the present
one, so the stacks along the straps, not the bridges, hold that case. The flow's drop analysis at
placement still charges each partition with 30 mW, the planning figure of 7 mW of macros plus
about 23 mW of logic and clock tree, and uses the extraction rules' M8 and M9 values. It reads
1.14% and 0.91% on the present mesh, which is not a sign-off figure.

First placement
---------------

The top netlist is placed with the partitions as black boxes (no timing inside them), ideal
clocks and no repair. The four top scan chains are stitched after the global placement.

.. list-table::
   :header-rows: 1

   * - figure
     - planned partition
     - first placed partition
     - first routed partition
   * - placer overflow
     - 0.099
     - 0.099
     - 0.100
   * - global route overflow
     - 0, tightest spot 103%
     - 0, tightest spot 107%
     - 1 track, tightest spot 112%
   * - worst setup slack
     - -42.3 ps
     - -34.1 ps
     - -60.7 ps
   * - total negative slack
     - -301 ps
     - -1,174 ps
     - -87 ps
   * - static drop, VDD and VSS
     - 0.98% and 0.96%
     - 2.16% and 2.27% (1.03% and 0.93%, see below)
     - 1.07% and 0.90%

The misses are of two kinds. ``scan_out[19]`` is driven by the last flop of its chain, which lies
in the east quarter of the spine (x = 358 um), about 150 um from the port, with no buffer yet. The
merger's ``last_record`` register misses by up to 34 ps on logic depth. Both are for the timing
repair after the clock tree. With the routed partition's timing view the paths from the
partitions' peak outputs into the merger are timed too (``u_merger.capture_mant`` misses by
27 ps), and the worst miss is then ``res_data[7]`` at the east edge (-60.7 ps). The repair after
the clock tree closes all of them (see the clock tree document, "fundao-caf clock tree").

The first partition abstract has supply pins on M1 and M2 as well as on M5, where its rails end
at its edges. The drop analysis draws part of the partition's current through those ends, and
reads 2.2%. With the same abstract cut to its M5 straps the drop is 1.0%, well inside the 1.8%
share of the top. The partition's abstract should therefore carry its supply on M5 only.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads a placed DEF of either level, the kit's LEF and the level's
flow scripts, and fails (exit 1) naming every rule that does not hold. A file it cannot read or a
line it cannot parse is a failure too (exit 2).

.. list-table::
   :header-rows: 1

   * - rule
     - partition
     - top
   * - ``utilization``
     - cells, taps and macros over the rows' area within 3 points of 56%
     - not judged, but the cells over the spine's rows and over the port rows are reported
   * - ``die_sides``
     - not judged
     - square outline: each side at most 310 um and the die at most 88,500 um2; not applicable
       to the base outline, whose die is 408.6 um wide
   * - ``halos``
     - every macro has a halo or a placement blockage beside it
     - the same for the partitions
   * - ``pin_sides``
     - clock and reset within 5 um of the middle of the south edge, ``bc_*``, ``srf_*``,
       ``pk_*``, ``ctl_*`` and scan south, ``rep_in_*`` west and ``rep_out_*`` east within
       10 um of the south corners
     - as in the Ports table, ``core_clk`` and ``core_rst_n`` within 5 um of the centre
   * - ``orientation``
     - every macro R0 or MY
     - rows, order and orientation as in the Arrangement table
   * - ``pin_faces``
     - the edge that holds a macro's signal pins, taken from its LEF and turned by its placed
       orientation, has at least 14 um free in front of it, up to the die edge or the next macro
     - the same for the partitions, whose pin edge must face the spine
   * - ``scan_chains``
     - 2 chains from ``scan_in`` to ``scan_out``, lengths within 10%
     - 4 top chains within 10%, and ``scan_in`` and ``scan_out`` 0 to 15 joined to their
       partitions
   * - ``routing_layers``
     - signals and supply up to M5
     - signals up to M7, mesh on M8 and M9
   * - ``channels``
     - every gap beside, above or below a macro either zero or at least 14 um, counting the
       core's edges except under a column's lowest macro, where the lane row begins
     - channels at most 10 um, with no cell in them but end caps and register port buffers in
       the port rows
   * - ``port_rows``
     - not judged
     - rows outside the spine only at the south end of the centre channel, six at most, and each
       read register port input's buffer in them within 5 um of its pin

The signal layers are judged both in the DEF and in the ``set_routing_layers`` lines of the
level's flow scripts.

Three rules answer the square derivative's design review. ``pin_faces`` is the answer to W1.
Every kit macro has its pins on its west edge in R0, so a west column left in R0 against x = 0
passes the orientation and gap rules while no wire can reach a single pin. ``channels`` judges
the depth stack of the tall partition as well as its width (W3), so a gap between two macros of
a column, or between a column and the north edge, must be zero or 14 um as well. ``pin_sides``
takes the middle of the spine edge from the DEF's die, so it holds the tall partition's 64 um
edge as it holds the base's, with the merger pins on both sides of the clock (W4).

The check judges the base outline unless it is given ``--outline square``. A table in the script
holds the figures that differ between the two: the partition's size band, the die's limits,
the spare clusters of each level and where the partition's LEF is built. A DEF whose partitions
lie outside the outline's band is refused (exit 2), so a base layout is never judged by the
square outline's figures. The square outline counts eight spare clusters in the tall partition
and seven in the square top, the host cluster apart (Square top, Spare cells). For example:

.. code-block:: sh

   python3 scripts/check_floorplan.py build/lag_slice/place.def
   python3 scripts/check_floorplan.py build/fundao_caf/place.def
   python3 scripts/check_floorplan.py build/lag_slice_tall/place.def --outline square

``tests/cases/floorplan_bad`` holds a top with ``u_slice4`` in R0 and ``u_slice2`` moved 4 um
east (a 13.9 um channel), and ``res_valid`` on the north edge. Run with
``--lef tests/cases/floorplan_bad/lag_slice.lef --only halos,pin_sides,orientation,channels``,
it must fail exactly the rules in its ``expected_failures.txt``.

``tests/cases/port_rows_bad`` holds port rows as the flow makes them with each way of breaking
them once: a row in another channel and one above the six (eight rows in all), a hold buffer in
the channel and an inverter in the port rows, a register port buffer in the spine and another
8.9 um from its pin, and an input that drives two cells. Run with ``--only channels,port_rows``,
it must fail both rules with every fault listed in its ``expected_failures.txt``.

``tests/cases/square_outline_bad`` holds bad floorplans that its ``make_defs.py`` writes from
the flow's tall partition. In ``columns_swapped.def`` the west column is in R0 and the east in
MY, which must fail ``pin_faces`` on all six macros while ``orientation`` and ``channels`` pass.
In ``column_gap.def`` the west column's stage buffer and corner-turn bank stand 5 um lower,
which must fail ``channels``. ``pins_moved.def`` keeps the macros and pins without the cells and
moves ``core_clk`` 6 um off the middle, ``rep_in_valid`` 11 um up the west edge and ``srf_req``
to the north edge, which must fail ``pin_sides`` and ``utilization``. ``wide_die.def`` is the
flow's square top with its die 15 um wider (310.9 um), run with the tall partition's size in
``lag_slice.lef``, which must fail ``die_sides`` on its width and area. Each runs with
``--outline square`` and the rules named in ``scripts/test.sh``, and must fail with every line
of its ``.failures`` file.

Not yet done
------------

Sign-off's drop analysis of the present mesh, routed, charges each partition with the 42.95 mW
of its own run and reads 1.52% on VDD and 1.38% on VSS (run 09). The drop analysis at placement
in ``place.tcl`` still uses the planning figure of 30 mW a partition and the extraction rules'
small M8 and M9 resistances, so it reads low (about 1.1%); ``scripts/ir_estimate.tcl`` is the one
to judge a mesh with.

Square top (release 2.1)
------------------------

Release 2.1 builds the same top netlist again as ``fundao_caf_square`` (``fundao_caf_square_1152``
at the fast grade) for a chip whose floorplan leaves the engine a slot of at most 310 um a side
and 88,500 um2. It holds eight ``lag_slice_tall`` partitions of 64.044 x 136.080 um (the
floorplan document, Tall partition). The rows, their order and orientations, the serpentine
replica chain and the port edges are those of the Arrangement and Ports tables above. The same
scripts build both tops, and the die size, the spine and everything drawn from them come from the
outline's settings file.

.. figure:: images/fundao_caf_square.png
   :width: 70%

   The routed square top of release 2.2, run record 46 (drawn by ``make OUTLINE=square
   doc/images/fundao_caf_square.png``): eight tall partitions in two rows around the spine, the
   south ports up the centre channel.

The layout changed the plan in two places. The spine is sized from the derivative's own first
placement, not from release 2.0's, and the lower row of partitions stands two rows above the
die's south edge, because the router could not reach the partitions' pins on the first route
(run record 39). The figures below are those of the built layout (run record 40).

Sizes
~~~~~

The channels (9.9 um) and end margins (5 um) are the base's, so the die is
2 x 5 + 4 x 64.044 + 3 x 9.9 = 295.876 um wide.

The spine is sized from the top's cell area at 45%, as planned for the base, and here the area
sets it rather than the 20 um floor. The spine's cell rows run the full die width, so the 45% is
taken on 295.876 um, not on the 285.9 um between the end margins (the design review, W6). The
plan took release 2.0's placed top, 2,885.2 um2 of cells, which asked for 89 rows (24.03 um). The
derivative's first placement, on that 24.03 um spine, placed 2,860.3 um2 of top cells (run
record 39), and the outline's settings now size the spine from that area:

* 2,860.3 / (0.45 x 295.876) + 2 x 1.08 = 23.64 um
* rounded up to whole rows, 88 rows of 0.27 um, 23.76 um, of which 80 rows (21.6 um) hold cells
  between the halos

The floor still holds. A cut east of ``u_slice2`` and ``u_slice5`` crosses the buses of six
partitions, 6 x 113 = 678 wires, which need 678 / 36 = 18.8 um of the spine's M4 and M6 tracks.
On the width between the end margins the same area would have asked for 91 rows (24.57 um).

.. list-table::
   :header-rows: 1

   * - figure
     - base (release 2.0)
     - square (release 2.1)
   * - partition (``w`` x ``h``)
     - 92.232 x 94.500 um
     - 64.044 x 136.080 um
   * - lower row of partitions
     - y = 0 to 94.5 um
     - y = 0.54 to 136.62 um (two rows above the die's edge)
   * - spine between the rows
     - 20.25 um (75 rows, the floor)
     - 23.76 um (88 rows, 45% of the cells), y = 136.62 to 160.38 um
   * - upper row of partitions
     - y = 114.75 to 209.25 um
     - y = 160.38 to 296.46 um
   * - die
     - 408.628 x 209.250 um
     - 295.876 x 296.460 um
   * - die area
     - 85,505 um2
     - 87,715 um2 (limit 88,500)
   * - tap pitch along a row (``w + c``)
     - 102.132 um
     - 73.944 um
   * - centre channel, south edge to spine
     - 94.5 um
     - 136.62 um

The die is 0.54 + 2 x 136.08 + 23.76 = 296.46 um tall, so each side is under 310 um and the die
is square within 0.6 um. The placer moves each partition by at most a track, as in the base, so
the layout's channels are 9.876 and 9.924 um in turn and its spine 23.736 um between the
partitions' edges.

Pin access at the spine edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router reaches a partition's south pins with a V5 via from an M6 track that crosses them. The
M6 tracks lie at y = 0.016 + 0.064 k um. A pin is an M5 shape 24 nm wide and 84 nm deep from the
partition's edge, and the abstract covers the rest of the partition with an M5 obstruction that
reaches 23 nm beyond its south and north edges. The router takes the net's own metal inside the pin
as the pin, but any M5 of the via outside it lies in the obstruction and is a short.

The via's M5 landing follows from the technology LEF. The V5 cut is 24 x 32 nm with its long side
along M5, and M5 must cover it by 11 nm at both ends (the end-of-line enclosure of V5, drawn in
``VIA56`` as an M5 shape of 24 x 54 nm, and the kit's rule V5.M5.EN.1). The landing therefore
reaches 16 + 11 = 27 nm to either side of the track, and it lies within the pin when the track is

* at least 27 nm inside the edge, so that the landing does not reach past the edge into the
  obstruction band
* at most 84 - 27 = 57 nm inside the edge, so that it does not run past the pin's inner end

This window is 31 nm of the 64 nm track pitch, so one track at most serves an edge, and an edge
that falls in the other 33 nm of the pitch has no track at all. Spacing does not narrow it. The
landing is as wide as the pin, and neighbouring pins are at least 0.24 um apart, far more than the
34 nm between V5 cuts and the 40 nm between M6 line ends. The abstract draws nothing on M6, so the
via's M6 side is free.

Every layout built so far agrees with the window. The insets are those of the placed partitions:

.. list-table::
   :header-rows: 1

   * - layout
     - lower row's edge (um), inset (nm)
     - upper row's edge (um), inset (nm)
     - route
   * - base (release 2.0)
     - 94.536, 56
     - 114.720, 48
     - clean, the 552 pins of each row reached on one track
   * - first square route (run record 39)
     - 136.104, 24
     - 159.840, 48
     - 552 M5 shorts, all in the lower row
   * - lower row lifted, spine 24.30 um
     - 136.632, 40
     - 160.896, 16
     - 570 markers, shorts at the upper row
   * - square top (run record 40)
     - 136.632, 40
     - 160.368, 32
     - clean

The first square route's marker shows the landing outright. With the track 24 nm in, the short
runs from the pin's inner end to 3 nm beyond the edge (y = 136.020 to 136.107 um against an edge
at 136.104 um). A routing trial on one partition abstract alone, with 23 of its south pins wired to
die pins below them, gave no marker at any inset from 27 to 57 nm and a short on every net at
every other inset from 0 to 63 nm, in R0 and in R180 and with the tall partition's abstract as
well (run record 43).

The rule is one of the abstract and the router, not of the layout itself. In the merged GDS a
landing that reached 3 nm past the edge would only lengthen the pin's own metal. The floorplan
stage reads the placed edges and stops when a track lies outside the window, less than 27 nm or
more than 57 nm inside. The base's lower row stands at 56 nm and its upper row at 48 nm, the
square's at 40 and 32 nm. Which track crosses where follows from the height of each spine edge
alone, and an outline whose edges miss the window is moved by its settings.

The lift is ``lower_row_lift`` in the outline's settings, 0.54 um for the square outline and 0
for the base.

Channels, rows and ports
~~~~~~~~~~~~~~~~~~~~~~~~

Rows exist only in the spine, over the full die width, and in the port rows, as in the base. The
channels and end margins are plain routing. ``smp_*`` and ``res_*`` stay centred on the spine,
at y = 148.5 um. The south ports sit in the channel between ``u_slice6`` and ``u_slice5``,
x = 143.016 to 152.892 um in the layout, with ``core_clk`` and ``core_rst_n`` at the die centre
(x = 147.938 um). The channel now climbs 136.62 um to the spine instead of 94.5 um.

The port rows stay at the channel's south end, six rows of 7.668 um (142 sites, x = 144.126 to
151.794 um) for the 50 buffers of the register port's inputs. The channel is 9.876 um wide here
against 9.912 um in the base, so a row is one site shorter. Every other south input has its first
buffer in the spine, so clock, reset and scan inputs have about 136.6 + 11.9 = 148.5 um of wire
ahead of it, against 95 to 100 um in the base, where four register port inputs already missed the
model check (the design review, W5). The model check (fundao-caf target scripts, "Top model
against the flat design") runs on the square top's hand-off at both grades, and those inputs get
buffers beside their pins if it misses.

Power mesh and bumps
~~~~~~~~~~~~~~~~~~~~

``pdn.tcl`` lays the mesh and the bump array out again from the die size, with the pitches of the
Power mesh and Bump array sections. M9 and the spine's M5 keep their pitches. The middle lines of
the two rows of partitions lie at y = 0.54 + 68.04 = 68.58 um and 160.38 + 68.04 = 228.42 um,
159.84 um apart. The M8 pitch is that distance over a whole number of periods near 8.8 um,
round(159.84 / 8.8) = 18 periods of 8.88 um, so that an M8 pair sits on both lines. Each pair is
a VSS strap and a VDD strap, 2 um wide with 1 um between them, centred 1.5 um below and above the
line. The stage takes the middle lines from the placed partitions, which the placer moved by
12 nm, so the layout's pitch is 8.879 um.

The pdn stage stops when an M8 strap crosses a partition's edge, where its stacks would crowd the
partition's pins. The straps nearest the spine are the VSS strap of the pair eight periods above
the lower middle line, at y = 137.12 to 139.12 um, and the VDD strap of the pair eight periods
below the upper one, at y = 157.88 to 159.88 um. Both stay 0.50 um clear of the spine's edges
(0.49 um in the layout). The die-side edges of the partitions are 3.38 um from the nearest strap.

A tall partition has 21 or 22 M5 straps a net where the base has 30 or 31, so each strap carries
about 2.8 mA of the partition's 61 mA instead of 2.0 mA, and its drop near the middle line grows
in proportion. The mesh is therefore judged with ``scripts/ir_estimate.tcl`` on the square
floorplan, and by sign-off's drop analysis on the routed layout (see the run records).

The bumps keep the 40 um grid a net, offset by half a pitch, with 16 um pads, centred on the die
centre (147.938, 148.230) um. ``scripts/bump_sources.py`` writes the derivative's feed points
from them into ``signoff/fundao_caf_square_power.toml``, six points on the straps under each
pad:

.. list-table::
   :header-rows: 1

   * - net
     - bumps
     - x (um)
     - y (um)
   * - VDD
     - 49 (7 x 7)
     - 17.938 to 257.938
     - 18.230 to 258.230
   * - VSS
     - 49 (7 x 7)
     - 37.938 to 277.938
     - 38.230 to 278.230

The base's die has 50 of each (10 x 5).

Spare cells
~~~~~~~~~~~

The flow places the top's grid clusters with the base's pitch (40 um) and reach (40 um). On the
square die that gives seven clusters in one row along the spine (y = 146.88 um), from x = 21.1 to
276.6 um and about 42 um apart. The host cluster of 18 cells stands next to the register port, as
in the base. Every spare rule of the floorplan check passes on the placed square top, and the
farthest register is 33.6 um from a spare of its kind.

Floorplan check of the square top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules of the Floorplan check table apply to both outlines, with the tall partition's pins as
in the floorplan document. The derivative adds:

.. list-table::
   :header-rows: 1

   * - rule
     - partition
     - top
   * - ``pin_faces``
     - every macro's pin face looks into the logic column (west column MY, east column R0)
     - not judged
   * - ``die_sides``
     - not judged
     - each side of the die at most 310 um

The die area of each level is a goal of its sign-off configuration (8,720 um2 for the tall
partition, 88,500 um2 for the square top). On the placed square top ``die_sides`` reads
295.876 x 296.460 um, 87,715 um2.
