lag_slice floorplan
===================

The partition is a rectangle with its spine edge to the south. The four lanes sit in a band
along that edge, lane 0 at the west, so that the replica enters at the south-west corner and
leaves at the south-east corner after four register stages. Behind the lanes stand the six
SRAM macros in two tiers. Every macro has all its signal pins on its west edge, on M4, so it
stands upright, and a pair faces a shared logic column: the west macro of a pair is mirrored
(MY) so that its pins face east, and the east macro stays in R0.

.. figure:: images/lag_slice.png
   :width: 60%

   The routed partition (layouts of commit 60b5e64, drawn by ``make doc/images/lag_slice.png``):
   the surface banks at the far edge, the FFT stage buffers and the corner-turn banks on the east
   with the FFT column between them, and the four lanes along the spine edge.

.. list-table::
   :header-rows: 1

   * - tier
     - macros
     - column between them
     - logic in the column
   * - far edge, west
     - the two ``fakeram_256x64`` surface banks (16.72 x 42.0 um)
     - 14.0 um
     - magnitude, peak tracker, surface read port
   * - far edge, east
     - the two ``fakeregfile_64x64`` stage buffers (8.36 x 28.0 um)
     - 14.0 um
     - FFT engine
   * - middle, east
     - the two ``fakeregfile_128x64`` corner-turn banks (8.36 x 33.6 um)
     - the stage buffers' column
     - corner-turn write arbitration and pair maxima

The corner-turn banks stand right under the stage buffers, in the same x range, so the FFT
engine reads the corner turn and the stage buffers from one column that runs from the lane
band up to the north edge. A gap of 14 um of rows separates the surface pair from the
stage-buffer pair. The macros are found by their master names, and each pair is ordered by
instance name, so the script holds no instance list.

Every gap beside a macro is either zero (at the die edges, and between a stage buffer and the
corner-turn bank under it) or at least 14 um, measured between the macro edges, because
shorter row pieces beside a macro may get no tap.

Keep-outs
~~~~~~~~~

Each macro carries a halo, and the rows are cut around it by the same amount when the taps
go in, so that the halo holds no row, no rail and no cell:

.. list-table::
   :header-rows: 1

   * - sides
     - halo
     - why
   * - west and east
     - 1.08 um (20 sites)
     - room beside the pin face for the router to take each M4 pin out and down to M3, and
       to keep cell pins and rail ends clear of the macro's obstructions, which cover M1 to M4
       up to its edge
   * - south and north
     - 0.54 um (2 rows)
     - the same spacing for the rails and cells above and below a macro

A pin face carries 139 signal pins at a 0.288 um pitch (surface bank) or 210 at 0.144 um
(corner-turn bank). The router leaves each pin on M4 and drops to M3 once clear of the macro,
so the 1.08 um strip gives it 30 M3 tracks for those turns before cell pins compete for them. The hold buffers at the macro inputs still sit within a
few microns of the pins. In a 14 um column the rows keep 11.84 um between the halos, and
every row piece there gets its taps (a tap at each end and one every 25 um).

The macros' y places are snapped down to the 0.048 um pitch of the M4 tracks, because a macro
pin sits 0.060 um above its macro's origin and then lands on a track. A macro that stands
flush with the north edge is therefore up to 0.047 um short of it.

Under the corner-turn pair a soft placement blockage, 6 um deep, reaches from 2 um west of
the west bank's halo to the east bank's halo (x = 58.37 to 84.94 um for the first synthesis).
The stage buffers and the corner-turn banks form a wall from there to the north edge, and M2
and M4 do not cross macros, so every wire between the FFT column and the west half turns
under that wall. With cells there the first global routes ran at 115% of capacity in that
corner. The global placer leaves the area empty, while taps and the legalizer may still use
it.

Over each pin face an M5 routing blockage reaches 0.15 um into the macro and 0.06 um out of
it. Some of a macro's pins lie in line with its M4 supply bars, 24 nm from them, and a via
that the router drops from M5 onto such a pin shorts to the bar. With the blockage every pin
is reached along M4 from outside the macro. The M5 straps stay clear of these strips (the
nearest is 16 nm away, beside stage buffer A), and the floorplan script stops if a strap ever
crosses one.

Size
----

The width follows from the far tier, west to east, with every macro x snapped up to the
0.054 um site grid so that no column falls under 14 um:

.. list-table::
   :header-rows: 1

   * - edge
     - sum
     - on the site grid (um)
   * - surface bank 1, west
     - 16.72 + 14.0
     - 30.726
   * - stage buffer A, west
     - 30.726 + 16.72 + 14.0
     - 61.452
   * - stage buffer B, west
     - 61.452 + 8.36 + 14.0
     - 83.862
   * - die, east
     - 83.862 + 8.36
     - 92.232

The depth follows from the area at 56% utilization, where utilization counts cells and
macros over the core (as sign-off does):

``depth = (cell area + macro area) / 0.56 / width``, snapped up to the 0.27 um row.

The least depth is the stage buffer and corner-turn stack (28.0 + 33.6 um) over a lane band of
14 um, 75.6 um. The floorplan script computes the cell area from the netlist with every flop
counted as its scan twin, so a new synthesis resizes the die by itself.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - first synthesis
   * - cells
     - 24,000
     - 15,681 (2,781 flops)
   * - cell area, after the scan swap
     - 2,900 um2
     - 2,442 um2
   * - macro area
     - 2,434 um2
     - 2,434 um2
   * - partition
     - 92 x 103 um
     - 92.232 x 94.500 um
   * - utilization at the floorplan, without taps
     - 56%
     - 55.9%

With the first RTL the partition comes out 8.5 um shallower than planned. The plan's
2,900 um2 of cells give 103 um by the same formula. Cells average 0.156 um2 here, against the
plan's 0.12, so if the RTL grows to the planned 24,000 cells the partition grows to about
92 x 120 um. The tiers leave the lane band 32.9 um deep under the corner turn and 52.5 um deep
under the surface banks, less the halos.

Macro places
~~~~~~~~~~~~

Lower-left corners in um, for the first synthesis (depth ``H`` = 94.5), with y snapped down to
the M4 pitch:

.. list-table::
   :header-rows: 1

   * - macro
     - x
     - y
     - orientation
   * - surface bank 0
     - 0
     - H - 42.0, 52.464
     - MY
   * - surface bank 1
     - 30.726
     - 52.464
     - R0
   * - stage buffer A
     - 61.452
     - H - 28.0, 66.480
     - MY
   * - stage buffer B
     - 83.862
     - 66.480
     - R0
   * - corner-turn bank 0
     - 61.452
     - stage buffer less 33.6, 32.880
     - MY
   * - corner-turn bank 1
     - 83.862
     - 32.880
     - R0

Power
-----

The grid has M1 and M2 rails on every row and M5 straps over the whole partition, 0.12 um
wide. Each net has a strap every 2.976 um, VDD from x = 1.5 um and VSS 1.488 um east of it.
The straps are the partition's VDD and VSS pins, and the top joins them from above. The
macros bring their supplies out as M4 bars, which the straps cross and join by vias. Signals
and clocks are routed on M2 to M5, the same layers as the grid.

Pins
----

Pins sit on the M5 tracks of the south edge, 0.384 um apart, and on the M4 tracks of the west
and east edges, 0.192 um apart. The top's stand-in abstract uses the same scheme, so its
wiring does not move when the real abstract replaces it.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - place
   * - ``core_clk``, ``rst_n``
     - south
     - 0.192 um each side of the middle track (x = 45.948 and 46.332)
   * - ``bc_*``, ``scan_*``
     - south
     - west of the middle, from 2 um off it: ``scan_out``, ``scan_in``, ``scan_en``, ``bc_q``,
       ``bc_i``, ``bc_clear``, ``bc_valid`` (x = 44.124 down to 35.580)
   * - ``srf_*``, ``pk_*``, ``ctl_done``
     - south
     - east of the middle, from 2 um off it: ``srf_req``, ``srf_addr``, ``srf_rdata``,
       ``srf_rexp``, ``pk_mant``, ``pk_exp``, ``pk_pass``, ``pk_lane``, ``pk_bin``,
       ``ctl_done`` (x = 48.156 up to 91.164)
   * - ``rep_in_*``
     - west
     - ``valid``, ``sow``, ``par``, ``i``, ``q``, from y = 1.020 up to 4.476
   * - ``rep_out_*``
     - east
     - the same fields at the same heights

Because ``rep_in_*`` and ``rep_out_*`` have the same heights, two R0 neighbours face each
other pin for pin across their channel, and so do two R180 neighbours in the lower row.

Port budgets
------------

Every budget counts from the partition's reference register, the register whose clock arrives
nearest the mean arrival at the partition's registers at both corners (``at_mean_arrival``). A
budget is the time that the outside takes, so the partition keeps the period less the budget and
the 30 ps of setup uncertainty for its own part of the path.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - min (ps)
     - max at 1.024 GHz (ps)
     - max at 1.152 GHz (ps)
   * - ``rst_n``, ``bc_*``
     - in
     - 0
     - 410
     - 360
   * - ``rep_in_*``
     - in
     - -40
     - 430
     - 370
   * - ``rep_out_*``
     - out
     - 0
     - 530
     - 480
   * - ``srf_req``, ``srf_addr``
     - in
     - 0
     - 530
     - 480
   * - ``srf_rdata``, ``srf_rexp``, ``pk_*``, ``ctl_done``
     - out
     - 0
     - 620
     - 560
   * - ``scan_en``, ``scan_in``
     - in
     - 0
     - 560 (shift: 5,000)
     - 560
   * - ``scan_out``
     - out
     - 0
     - 600 (shift: 5,000)
     - 600

Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs see 3 fF (a neighbour's input and
10 um of channel). Shift mode keeps the 1.024 GHz functional budgets, which sit well inside its
10 ns clock, and gives the scan ports half the shift period each way. Both grades' budgets are in
the SDC, picked by ``CAF_GRADE``, and in the hand-off tables ``lag_slice_port_budgets_1024.csv``
and ``lag_slice_port_budgets_1152.csv``.

The broadcast comes from the top's half register, which drives four partitions from the spine
centre of its half. The surface read port and the peak and status outputs talk to the merger at
the east end of the spine, up to about 400 um away, which is why the outputs to the merger take
the largest budget. The scan ports pass through the top to its own ports, whose functional
budget is 440 ps each way, so they keep 560 ps in and 600 ps out at both grades and leave the top
120 and 160 ps for its wires. Inside the partition a scan path is one wire and a buffer.

The replica hop
~~~~~~~~~~~~~~~

The hop from ``rep_out_*`` of one partition to ``rep_in_*`` of the next runs from lane 3's
replica register to lane 0's across a channel of at most 10 um, with nothing in between. Its
two clocks part at a high node of the H-tree (at the root for ``u_slice1`` to ``u_slice2``).

For setup, each side keeps its own share, the launching partition the period less its
``rep_out_*`` budget and 30 ps, the capturing one the period less its ``rep_in_*`` budget and
30 ps. The two budgets must add up to the period less 30 ps plus what neither partition sees, the
channel and the skew between the two partitions' references. On release 2.1's base that hop is
4.8 ps, and the pair adds up to 960 ps at 1.024 GHz and 850 ps at 1.152 GHz, against 951.4 and
842.8 ps, so two partitions that each meet their budget meet the hop.

Hold is the hard side. The earliest data at ``rep_in_*``, counted from the capturing
partition's reference:

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - clock to output of the launching flop at FF (SDFHx1, 35 ps, less 5% and for a faster
       threshold)
     - +30
   * - tap-to-tap skew of the H-tree
     - -20
   * - 5% OCV on the H-tree's 200 ps of unshared insertion, early at the launch and late at the
       capture
     - -20
   * - lane 3's register early against its own partition's mean, within the partition's skew
     - -20
   * - margin for flat timing, which read hold inside a block some 5 ps worse than alone
     - -10
   * - ``rep_in_*`` minimum input delay
     - -40

The partition's own tree (about 300 ps) is not in the table: once the tree is built, its 5%
OCV shows in the partition's own timing, between the reference register and lane 0's
register. With ideal clocks at placement, lane 0's registers miss hold by 48 ps at SS (more at
FF), so the hold repair after the tree has to put about 50 ps of delay cells between
``rep_in_*`` and lane 0's replica registers. That is the planned fix, and it costs a few
cells on 19 inputs. The delay comes out of the partition's ``rep_in_*`` share (468 ps at
1.152 GHz), so it costs no setup.

Derivation
~~~~~~~~~~

The functional budgets are derived on the outline's own final layouts, at both grades, by one
script (``make budgets``, with ``BUDGET_LAYOUTS`` naming the folder of the layouts). Two shares
are measured in the functional mode, each from its own level's reference register, which is
picked after the final parasitics are read:

* the top's share at every partition instance (``scripts/budgets/port_shares.tcl``). For an
  input it is the latest arrival at the partition pin at SS. For an output it is what the path
  after the pin needs before the next edge, without the top's 30 ps of setup uncertainty, since
  the partition's own check already takes it and a flat path carries it once.
* the partition's share (``scripts/budgets/port_inside.tcl``), the cycle less the budget that the
  layout was timed with, the 30 ps and the group's worst slack.

The two references do not see the clock at the same time. A partition's reference arrives at its
tap plus its own tree, so the two are timed together in a flat session
(``scripts/budgets/reference_arrivals.py``), and each instance's offset is the arrival of its
partition reference less that of the top's, at SS for setup and at FF for hold. Data that the top
launches reaches an input pin its share less the offset after the partition's reference, and an
output must leave its share plus the offset before the next edge. The worst instance after its
offset gives the effective top share. Arrivals are taken midway between early and late, as the
reference is picked.

.. list-table::
   :header-rows: 1

   * - outline
     - offset at SS (ps)
     - offset at FF (ps)
   * - base
     - -5.7 to -3.8
     - -10.5 to -9.7
   * - square
     - +1.5 to +2.1
     - -6.8 to -6.4

What is left of the period after the 30 ps and both shares is split evenly, so a budget is the
effective top share plus half the remainder, rounded to 10 ps (to 1 ps where no multiple of 10
fits). The budget must be at least the effective top share, and the budget plus the partition's
share at most the period less 30 ps. A group where that cannot hold stops the derivation.

The replica hop is seen from both sides. The ``rep_in_*`` share holds the launching neighbour's
path and the ``rep_out_*`` share the capturing neighbour's, so each gives the hop (channel and the
skew between the two partitions' references) less the other partition's share. Both groups take
the worse of the two. Where rounding leaves the pair short of the period less 30 ps plus the hop,
the budget with more room is rounded up, so that two partitions that use their budgets in full
still meet the hop.

Hold is checked at FF on the inputs. The earliest arrival at an input pin, counted from the
partition's reference (the top's earliest arrival less the FF offset), must be at least the
group's minimum input delay (0 ps, or -40 ps on ``rep_in_*``) plus the 10 ps hold uncertainty.
For the outputs the table lists how long after the partition's reference the top needs the data
held, against the minimum output delay of 0 ps, but does not check it. Those minimum delays are
not derived, and the top's hold on them is judged with the partition's timing model and in flat
timing.

The base's derivation on release 2.1's layouts:

.. list-table::
   :header-rows: 1

   * - ports
     - top's share, effective (ps)
     - partition's share (ps)
     - 1.024 GHz: remainder, budget (ps)
     - 1.152 GHz: remainder, budget (ps)
   * - ``rst_n``, ``bc_*``
     - 227.7
     - 350.4
     - 368.5, 410
     - 259.9, 360
   * - ``rep_in_*``
     - 232.4
     - 328.9
     - 385.3, 430
     - 276.7, 370
   * - ``srf_req``, ``srf_addr``
     - 435.9
     - 312.5
     - 198.2, 530
     - 89.6, 480
   * - ``rep_out_*``
     - 333.7
     - 227.6
     - 385.3, 530
     - 276.7, 480
   * - ``srf_rdata``, ``srf_rexp``, ``pk_*``, ``ctl_done``
     - 536.6
     - 246.7
     - 163.3, 620
     - 54.7, 560

For example, the outputs to the merger at 1.152 GHz take 540.7 ps of the top at ``u_slice3``,
whose reference arrives 4.1 ps before the top's at SS, so the effective share is 536.6 ps. That
leaves 868 - 30 - 536.6 - 246.7 = 54.7 ps, and 536.6 + 54.7 / 2 = 563.9 ps rounds to 560 ps. The
replica hop is 4.8 ps, so ``rep_out_*`` takes 328.9 + 4.8 = 333.7 ps, and at 1.152 GHz its 472.1 ps
rounds up to 480 ps to keep the pair (850 ps) above 838 + 4.8 ps.

The tables of both grades, with every instance's offset and the hold figures, are
``doc/generated/lag_slice_budget_derivation.csv`` and, for the square outline,
``lag_slice_tall_budget_derivation.csv``. The test derives both again from the measurements in
``tests/cases/budgets`` and fails where the table or the SDC differ from them.

Placement
---------

The placement runs at the real clock with the functional constraints, the scan flops swapped
in and the two chains stitched, and the clocks ideal. Every port that switches gets a buffer
of its own before the design repair. Scan enable is held constant in both modes, so the timer
gives its buffer tree no slew and repair would leave it alone, while sign-off still holds its
pins to the 320 ps limit. The repair therefore runs with the enable free. The stage has no
timing repair of its own, so its slack moves by some tens of picoseconds with any small
change of the floorplan.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack at SS
     - +21.4 ps (no failing endpoint)
   * - cells after placement repair
     - 18,806
   * - utilization
     - 57.8%
   * - tightest area of the first global route
     - 113% at (70.7, 58.1) um, 1.5% of the die above 100%

The lanes come to rest along the south edge in their order, with lane 0's cells around
x = 23 um and lane 3's around x = 56 um. The surface column stays nearly empty, since the
magnitude and peak logic is small and pulls towards the FFT column and the pins.

Before it ends, the stage checks what later stages would find too late: every SDC name
matches something, ``check_setup`` finds no unconstrained endpoint, every macro is legal (in
the core, on the site grid and the M4 tracks, apart from the others, R0 or MY), and every
instance has its supplies on a whole grid. Any fault stops the stage without a database.

Clock tree
----------

One tree from ``core_clk`` clocks the registers and the macros. The tree is built for the
registers alone, with the macros' clock pins taken off the net, and each macro is then fed by
a BUFx12 of its own from the net above the nearest leaf buffer. Clock wires are estimated as
M5 wires. The replica registers sit behind the replica clock gate and come about 18 ps later
than the reference register at FF, so the hold repair gives ``rep_in_*`` more delay than the
50 ps planned: 96 cells on the 19 inputs, about 104 ps on ``rep_in_i[0]`` at FF. These inputs
then meet hold at FF by 18.6 ps or more, and the delay comes out of their 526 ps setup share.

.. list-table::
   :header-rows: 1

   * - figure (routed and extracted)
     - SS
     - FF
   * - register insertion, min / mean / max
     - 166.7 / 174.4 / 190.7 ps
     - 93.1 / 99.3 / 109.2 ps
   * - macro clock pins, mean
     - 212.8 ps
     - 121.2 ps
   * - worst setup slack
     - +14.3 ps
     - +188.7 ps
   * - worst hold slack (margin 10 ps)
     - +26.3 ps
     - +9.8 ps

The insertion is about 125 ps shorter than the 300 ps planned for the partition tree, which
the top's tree can take up. The macros are clocked some 38 ps after the mean register at SS,
which costs hold cells at their inputs and helps the writes into them. Hold cells take 2.9%
of the cell area (898 cells, limit 8%) and SLVT cells 8.6% of the cells (limit 28%).

Routing
-------

Global routing uses M2 to M5, and repair on its routes swaps thresholds and adds hold cells
only, because resized cells moved their neighbours in the FFT column and the rerouted nets lost
more than the repair gained. Detailed routing starts only within 20 ps of the clock and uses
M2 to M5, reaching the cells' M1 pins by vias: router wires on M1 merged with a cell's own M1
beside one of its V0 cuts, which breaks the kit's rule V0.M1.AUX.3. A route that still has
violations gets one more start and then stops the stage. The
first routes overflow around the south-west corner of the corner-turn pair, where all wires
between the FFT column and the west half turn, and the router clears that with short detours.
Detailed routing ends with no violation, and ASAP7 has no antenna rules. Fill cells of all
three thresholds close the rows.

The paths with the least setup slack after extraction, at SS, all run inside the butterfly:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack (ps)
   * - ``low_iq_q[1]``
     - ``imag_q[33]`` (the difference branch)
     - +14.3
   * - ``weight_in_phase_q[3]``
     - ``low_qi_q[25]`` (the twiddle multiplier)
     - +17.1

Sign-off timing, with its own extraction and one corner a session, reads +20.4 ps of setup
and +10.2 ps of hold slack.

Tall partition (release 2.1)
----------------------------

Release 2.1 hardens the same netlist again as ``lag_slice_tall`` (``lag_slice_tall_1152`` at the
fast grade) for the near-square top of the top floorplan document (Square top). Module, ports,
instance names, clocks and modes are those of ``lag_slice``, and one layout is built at 868 ps for
both grades. The layout scripts are the base's. What depends on the outline stands in the
outline's settings file, ``flow/outlines/square.tcl`` here and ``flow/outlines/base.tcl`` for the
base, whose build must still give release 2.0's per-layer GDS digests.

.. figure:: images/lag_slice_tall.png
   :width: 40%

   The routed tall partition of run record 40 (drawn by ``make OUTLINE=square
   doc/images/lag_slice_tall.png``): the surface banks at the far edge, the stage buffers and the
   corner-turn banks below them in the two side columns, the logic column between them, and the
   lanes along the spine edge.

The four lanes keep their band along the south (spine) edge, lane 0 at the west. The six macros
stand in two columns against the west and east edges, and the logic runs up the column between
them, so data flows straight north from the spine: corner-turn control beside the corner-turn
banks, the FFT engine beside the stage buffers, and magnitude and peak logic beside the surface
banks.

Size
~~~~

The top wants a square die of about eight times the base's area. Across it lie four partitions,
three 9.9 um channels and two 5 um end margins, and up it two partitions and a spine of about
24 um. With ``4 w + 39.7 = 2 h + 24.03`` and ``w h = 8,715.9`` um2 that asks for a partition
about 64.1 um wide. The depth then follows from the base's formula at that width, and the width
from the locked area limit (8,720 um2) at that depth:

* depth = (2,442 + 2,434) / 0.56 / 64.044 = 135.97 um, snapped up to 504 rows, 136.08 um
* width = 8,720 / 136.08 = 64.08 um at most, so 1,186 sites of 0.054 um, 64.044 um (1,187 sites
  would give 8,722.5 um2)

The partition is 64.044 x 136.080 um, 8,715.1 um2. That is 0.8 um2 less than the base's
8,715.9 um2, so the first synthesis still sits at 55.9% and the placement aims at the same 56%.

The 24.03 um in that sum is the plan's spine. The built top has a spine of 23.76 um and its lower
row 0.54 um above the die's edge (the top floorplan document, Square top), so the die came out
296.46 um tall against 295.876 um wide. The partition's size did not change.

Depth stack
~~~~~~~~~~~

The macro columns stand flush with the north edge, and the lane band takes the rest of the depth.
From the spine edge north:

.. list-table::
   :header-rows: 1

   * - y (um)
     - what
     - depth (um)
   * - 0 to 31.908
     - lane band
     - 31.908
   * - 31.908 to 32.448
     - halo under the corner-turn banks
     - 0.54
   * - 32.448 to 66.048
     - corner-turn banks, ``fakeregfile_128x64``
     - 33.6
   * - 66.048 to 94.048
     - stage buffers, ``fakeregfile_64x64``
     - 28.0
   * - 94.048 to 94.080
     - sliver left by the track snap, which counts as abutting
     - 0.032
   * - 94.080 to 136.080
     - surface banks, ``fakeram_256x64``
     - 42.0

The y places are snapped down to the 0.048 um M4 pitch, as in the base. The surface banks' y,
136.08 - 42.0 = 94.08 um, lies on the pitch. The stage buffers' 94.08 - 28.0 = 66.08 um drops to
66.048 um, and the corner-turn banks go 33.6 um below that, to 32.448 um. The column is
103.632 um tall, and with the halo under it the lane band is 31.9 um deep (32.9 um in the base).

Every gap beside a macro in this stack is zero or at least 14 um: 32.448 um from the corner-turn
banks to the south edge and zero everywhere else. The plan's first stack put a lane band of 21 um
under the halo and the 103.6 um of macros, which left 136.08 - 21 - 0.54 - 103.632 = 10.9 um
between the surface banks and the north edge, a row piece too short for taps (the design review,
W3).

Columns
~~~~~~~

Every macro of the kit has all its signal pins on its west edge (M4) in R0. So the west column
is mirrored (MY) at x = 0 and the east column stays in R0 against the east edge, and both pin
faces look into the logic column (the design review, W1). With the 1.08 um halos at the sides:

.. list-table::
   :header-rows: 1

   * - beside
     - logic column between the halos
     - logic in the column
   * - corner-turn banks (8.36 um wide)
     - 64.044 - 2 x 8.36 - 2 x 1.08 = 45.2 um
     - corner-turn write arbitration and pair maxima
   * - stage buffers (8.36 um)
     - 45.2 um
     - FFT engine
   * - surface banks (16.72 um)
     - 64.044 - 2 x 16.72 - 2 x 1.08 = 28.4 um
     - magnitude, peak tracker, surface read port

Lower-left corners in um. The east column's x is snapped down to the site grid, which leaves it
0.01 um (1R1W macros) and 0.02 um (surface bank) short of the east edge, as stage buffer B is in
the base:

.. list-table::
   :header-rows: 1

   * - macro
     - x
     - y
     - orientation
   * - corner-turn bank 0
     - 0
     - 32.448
     - MY
   * - corner-turn bank 1
     - 64.044 - 8.36, 55.674
     - 32.448
     - R0
   * - stage buffer A
     - 0
     - 66.048
     - MY
   * - stage buffer B
     - 55.674
     - 66.048
     - R0
   * - surface bank 0
     - 0
     - 94.080
     - MY
   * - surface bank 1
     - 64.044 - 16.72, 47.304
     - 94.080
     - R0

The halos are the base's, 1.08 um at the sides and 0.54 um above and below. No soft blockage is
needed under the corner-turn pair. The base has one there because every wire between its FFT
column and its west half turns under that pair. Here the lanes lie straight south of the logic
column, and the column reaches the spine edge without a turn.

The M5 straps are the base's: 0.12 um wide, each net every 2.976 um, VDD from x = 1.5 um and VSS
1.488 um east of it, 21 or 22 straps a net. The pin-face M5 blockages (0.15 um into the macro and
0.06 um out of it) lie at x = 8.21 to 8.42 and 16.57 to 16.78 um on the west and 47.244 to
47.454 and 55.614 to 55.824 um on the east. No strap crosses one. The nearest, VSS at
x = 47.628 um, stays 0.11 um clear of surface bank 1's strip.

Pins
~~~~

The base's order does not fit the 64 um edge. With all 113 merger pins east of the middle it
needs 2.0 + 112 x 0.384 = 45.0 um east of the middle track, and 32.0 um exist (the design review,
W4). The derivative splits the merger pins so that each side of the middle holds 68 pins, and
keeps the broadcast and scan group next to the clock, since the broadcast feeds all four lanes.
The pitches and layers are the base's. The middle track is the M5 track nearest the middle,
0.012 + 0.048 x round((32.022 - 0.012) / 0.048) = 32.028 um.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - place
   * - ``core_clk``, ``rst_n``
     - south
     - 0.192 um each side of the middle track (x = 31.836 and 32.220)
   * - ``bc_*``, ``scan_*`` (23)
     - south
     - west of the middle, from 2 um off it, going west (about x = 30.0 to 21.6)
   * - ``srf_req``, ``srf_addr``, ``srf_rdata[34:0]`` (45)
     - south
     - west of the broadcast and scan group, going west (about x = 21.2 to 4.3)
   * - ``srf_rdata[63:35]``, ``srf_rexp``, ``pk_*``, ``ctl_done`` (68)
     - south
     - east of the middle, from 2 um off it, going east (about x = 34.0 to 59.8)
   * - ``rep_in_*``
     - west
     - the base's heights, from y = 1.020 um, 0.192 um apart
   * - ``rep_out_*``
     - east
     - the same heights

The south edge carries 138 pins. Each side's row spans 67 x 0.384 = 25.7 um and ends about
4.3 um from its corner, so the replica pins keep their place within 10 um of the south corners.
The exact order and positions come from the layout and are listed in the hand-off pin table
``lag_slice_tall_pins.csv``.

Port budgets of the tall partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tall partition's functional budgets come from the same derivation on the square outline's own
layouts (``make OUTLINE=square budgets-lag_slice``), and the SDC holds them for the square outline.
On release 2.1's square layouts:

.. list-table::
   :header-rows: 1

   * - ports
     - top's share, effective (ps)
     - partition's share (ps)
     - 1.024 GHz: remainder, budget (ps)
     - 1.152 GHz: remainder, budget (ps)
   * - ``rst_n``, ``bc_*``
     - 204.0
     - 434.9
     - 307.7, 360
     - 199.1, 300
   * - ``rep_in_*``
     - 237.1
     - 316.1
     - 393.4, 440
     - 284.8, 380
   * - ``srf_req``, ``srf_addr``
     - 291.1
     - 322.1
     - 333.4, 460
     - 224.8, 400
   * - ``rep_out_*``
     - 325.8
     - 227.4
     - 393.4, 520
     - 284.8, 470
   * - ``srf_rdata``, ``srf_rexp``, ``pk_*``, ``ctl_done``
     - 496.9
     - 188.5
     - 261.1, 630
     - 152.6, 570

The replica hop is 9.7 ps. The broadcast's worst path inside the tall partition, from
``bc_clear`` to lane 0's replica register, runs through five hold buffers. The minimum delays
and the scan ports' budgets are the base's.

The banks' read data pins lie in the lowest 18.2 um of their pin faces, at y = 94.1 to 112.3 um,
so the surface read data has 95 to 112 um to go to the spine edge, against about 100 um in the
base. Its register is placed between the two: on run record 40's layout ``u_peak.read_data[33]``
stands at (15.4, 68.9) um, about 82 um of wire from its pin, and the path to ``srf_rdata[33]``
takes 162.6 ps from the register's clock with +92.4 ps against that layout's 560 ps output budget
at 1.152 GHz (the design review, W6). The replica hop's delay cells come from the derivative's own
hold repair.

Spare cells
~~~~~~~~~~~

The spare grid follows from the same ECO reach as in the base, 40 um from every register to a
spare of each kind, with the placement's pitch of 30 um. Across 64.044 um that gives
round(64.044 / 30) = 2 columns at 32.0 um. A point is then at most 16.0 um along from a grid
point, and with the cluster's 4.4 um it leaves 40 - 16.0 - 4.4 = 19.6 um across, so the rows of
clusters may be at most 39.1 um apart, and 136.08 / 39.1 = 3.5 gives 4 rows at 34.0 um. The
farthest row point is then 16.0 + 17.0 + 4.4 = 37.4 um from a cluster.

The flow places the 8 clusters (15.9 um2) against the base's 9 in a 3 x 3 grid (17.8 um2). The
lower three rows stand at x = 16.0 and 47.8 to 48.1 um. The two grid points of the top row fall on
the surface banks, and the flow moves them into the 28.4 um column between the banks, to x = 20.0
and 40.7 um. Every spare rule of the floorplan check passes on the placed tall partition, and the
farthest register is 32.9 um from a spare of its kind, so the two moved points need no cluster of
their own.
