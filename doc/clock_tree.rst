fundao-caf clock tree
=====================

``core_clk`` enters the die at the south edge, in the channel between ``u_slice6`` and
``u_slice5``, and climbs that channel on M7 to the middle of the spine. There a three-level H-tree
splits it into the ``core_clk`` pins of the eight partitions, which sit at the middle of each
partition's spine edge. These eight pins are the taps of the tree. Inside each partition a tree
of its own carries the clock on from the tap to the flops and macros. The top's own registers
hang on a conventional tree that starts next to the H-tree root and is held back so that they see
the clock when the partitions' flops do. ``host_clk`` gets a small tree of its own.

The tree is built by ``flow/fundao_caf/clock.tcl`` on the placed top, and
``scripts/htree_report.tcl`` reports the taps at both corners.

.. figure:: images/clock_tree.png
   :width: 100%

   The H-tree of the routed top on M6 and M7 alone, with the root and the eight taps marked
   (layouts of commit 60b5e64, drawn by ``make doc/images/clock_tree.png``).

H-tree
------

We call a partition of the top row and the partition under it a column (``u_slice0`` with
``u_slice7``, ``u_slice1`` with ``u_slice6``, and so on). Every position of the tree is computed
from the eight clock pins, so the script holds no coordinate:

* the point of a column lies midway between its two clock pins
* the centre of a half lies midway between its two column points
* the root lies midway between the two half centres
* the whole trunk runs along the row at the mean height of the eight pins, the middle of the spine

Each level is driven by the same buffer, ``BUFx12f_ASAP7_75t_R``, and each level's branches are
equally long, so the taps differ only by their loads and by what the router does near the pins.
The figures below are those of the routed top with the first routed partition (92.232 x 94.5 um,
die 408.628 x 209.25 um).

.. list-table::
   :header-rows: 1

   * - level
     - driver and place
     - branches to
     - layer
     - branch length
   * - port net
     - south pin at x = 204.3 um
     - the root's input
     - M7
     - 104.9 um routed
   * - 1
     - ``clk_htree_root`` at (204.34, 104.63)
     - the half centres at x = 102.20 and 306.47 um
     - M6
     - 102.1 um
   * - 2
     - ``clk_htree_l1_west``, ``_east`` at the half centres
     - the column points at x = 51.16, 153.25, 255.40 and 357.54 um
     - M6
     - 51.0 um
   * - 3
     - ``clk_htree_l2_0`` to ``_3`` at the column points
     - ``core_clk`` of the two partitions of the column, at y = 114.76 and 94.49 um
     - M7
     - 10.1 um

The buffers are placed by the script with their middle on their point, on the site grid and a site
or two aside where a tap cell is in the way. Each one turns its input towards the wire that feeds
it, so that the wire coming in and the wires going out do not cross over its pins. Without that,
the level-2 buffers fed from the east left spacing faults between the level-2 and level-3 wires
that the router could not mend. All seven buffers and the trunk nets are dont_touch, so that
repair leaves them alone. The trunk nets are ``core_clk``, ``clk_htree_l1``, ``clk_htree_l2_west``,
``clk_htree_l2_east`` and ``clk_htree_tap0`` to ``clk_htree_tap3``.

Wiring rule
~~~~~~~~~~~

The trunk nets carry the non-default rule ``clock_trunk``, and ``set_net_routing`` keeps levels 1
and 2 on M6 and level 3 and the port net on M7. The plan was twice the width and twice the
spacing. ASAP7 allows only 0.032 um and then 0.16 um on M6 and M7, and the router writes a wire of
any other width there at the least width and drops the rule's spacing with it. A rule of 0.064 um
was therefore lost on the whole trunk (612 um tapered). The rule now gives 0.16 um on M6 and M7
and twice the spacing (0.064 um) on M4 to M7. Only the short pieces next to the pins are still
tapered, about 3 um in all (run 26b).

The trunk is routed on its own before any other net. The routing script sets every other signal
net aside as special, runs the global and the detailed router on the trunk alone, and then routes
the whole design, which keeps the trunk's wires and routes around them. The reason is the spine's
row. Level 1 and level 2 both run in it over the inner half of each level-2 branch (x = 102 to
153 um and 255 to 306 um), and with the rule's width and spacing the two do not fit into one
gcell row of M6 beside the other nets. Routed together with everything else, the global router
moved them to M2 there, and into the next row where M2 was full as well, and the detailed route
followed those guides with M5 jogs and narrowed wire. Which half suffered depended on the traffic
around it. In release 1.3 it was the east half, beside the merger (run record 26).

Insertion delay
---------------

The plan gives 595 ps from the clock port to any flop, about 200 ps in the H-tree and 300 ps in
the partition's tree, with 95 ps to spare. The partition's tree came out much shorter than
planned, so the total is well inside the target. Times below are the middle of the early and the
late arrival (5% OCV each way), on the extracted routed layouts of commit 60b5e64, from the tap
report and the flat timing script. The last row is the late arrival that the insertion target is
judged on.

.. list-table::
   :header-rows: 1

   * - part
     - plan
     - slow (SS)
     - fast (FF)
   * - port to tap (port driver, 105 um of M7, three levels of buffers)
     - about 200 ps
     - 219.5 ps
     - 106.3 ps
   * - tap to the partition's registers (mean)
     - about 300 ps
     - 168.0 ps
     - 96.6 ps
   * - port to a partition register (mean)
     -
     - 387.5 ps
     - 202.9 ps
   * - port to a top register (mean)
     - the same as a partition register
     - 388.2 ps
     - 199.8 ps
   * - port to the latest register or macro clock pin (late)
     - 595 ps
     - 464.6 ps
     - 245.4 ps

The top's own tree
------------------

The top's register clock pins (3,742) are moved from ``core_clk`` to ``clk_top``, which is driven
by ``clk_top_head``, a ``BUFx12f_ASAP7_75t_R`` beside the root fed from the level-1 net. Hanging
the top's tree on the root's output gives the paths between the top and the partitions the root as
common clock path. The tree builder is then run with ``-clk_nets {clk_top host_clk}``, so these
two nets get trees and the trunk is left as built. It is given ``-max_skew 25`` (ps).

That tree alone reaches the top's registers after about 310 ps at the slow corner, which is about
80 ps before the partitions' registers. A chain of ``BUFx4_ASAP7_75t_R`` (``clk_top_delay0``, ...)
is put ahead of the head until the top's mean register latency at the slow corner reaches the
target, and the chain's last buffer is then tried in six sizes (``BUFx2`` to ``BUFx6f``) and three
thresholds, and taken out, to keep the landing nearest the target. The target is the taps' mean
latency plus the partition's mean register insertion: the earliest register of the partition's
slow timing view (``min_clock_tree_path`` of its ``core_clk`` pin, at the slew that reaches the
tap, over the early derate of 0.95) plus the spread of the partition's registers above its
earliest, from the partition's final report. The view's ``max_clock_tree_path`` is a macro clock
pin, which the partition clocks late on purpose, so it is not used. On the layouts of commit
60b5e64 the taps were at 203.8 ps and the partition's registers 170.1 ps behind them, so the
target was 373.9 ps. The tree alone gave 341.4 ps, and one buffer, a
``BUFx5_ASAP7_75t_R``, landed the registers on 373.0 ps.

The chain is sized on placement estimates. After routing the taps and the top's registers both
came out later by about the same amount, and the flat timing script measures the top's registers
at 388.2 ps against the partitions' 387.5 ps at SS (199.8 and 202.9 ps at FF). Why the two must
agree is explained in doc/signoff_scripts.rst (Port budgets and the two means).

Clock gates
-----------

Release 1.2 puts clock gates into both levels (the specification, Clock gating): 27 in each
partition with the replica gate, and 42 in the top. They change how both trees are built.

In the partition every macro clock pin has a gate of its own. In release 1.1 the macro pins were
taken off the clock net while the tree was built and then hung, each on a ``BUFx12`` of its own,
on the net above the nearest leaf, because the tree builder would otherwise clock the macros on a
tree of their own, apart from the registers. Hung that way with the gate in the buffer's place,
the macro pins landed 60 ps after the registers at SS, and with the gate's own drive of
``ICGx1`` some 180 ps after them. The gates of the macros now stay on the register net, and the
flow gives them the drive of an ``ICGx3_ASAP7_75t_L``. The tree builder then balances each
gate's branch against the registers, as it does the branches of the other gates. At the routed
partition of run 19 the registers land at 216.2 to 245.4 ps at SS (mean 226.9) and the macro pins
at 222.1 to 230.0 ps. Release 1.1 had the registers at 168.5 to 189.2 ps and the macro pins at
194.3 to 218.9 ps, so the tree is about 50 ps longer and its spread, macros included, 21 ps
smaller.

In the top the gated nets are built as trees of their own before the register net's tree. Built
together with ``-clk_nets``, the gated branches were not balanced against the rest, and the top's
registers spread over 212 ps. Built first, they are sinks with a known delay behind them when the
register net's tree is built, and the top's registers spread over 16 ps at the routed top of run
19. The chain ahead of ``clk_top_head`` then lands their mean as before, now at 431.5 ps (taps
200.3 ps plus the partition's 231.2 ps), four ``BUFx4`` cells where release 1.1 needed two.

Tap report
----------

The report prints, for every tap, the buffer that drives it, the length of its level-3 net, the
number of buffers from the port and its early and late latency at the slow and the fast corner.
It then gives the tap-to-tap skew of each corner, the larger spread of the early and of the late
latencies over the eight taps. It fails (exit 1) when a corner's skew is over 20 ps, when fewer or
more than eight partitions are found, or when a tap is not connected or not reached by the clock.

On a routed design it also lists the wire of every trunk net by layer, with M6 and M7 wire
narrower than the rule's 0.16 um in columns of their own, and the net's wire capacitance at the
slow corner. The level-1 net is split at the root's middle into its west and east half. Mirrored
nets are then compared layer by layer: the two halves of level 1, ``clk_htree_l2_west`` with
``clk_htree_l2_east``, ``clk_htree_tap0`` with ``clk_htree_tap3`` and ``clk_htree_tap1`` with
``clk_htree_tap2``. Wire that lies within 0.6 um of one of the net's pins is the via stack into
that pin and is left out. The report fails when a pair differs by more than 1.5 um on any layer,
or when a trunk net has no wire.

The tolerance comes from the most sensitive place, the far end of level 1. On release 1.3's top
the east half of level 1 carried about 8 um of wire more than the west one on M5, narrowed M6 and
M7, and ``clk_htree_l1_east/A`` saw the clock 1.8 ps later relative to the west buffer than in
release 1.2, about 0.2 ps a micron. The level-1 buffer's slower edge adds some 60% to that by the
taps, so 1.5 um on one layer moves a half's taps by about 0.5 ps at SS. Release 1.2's trunk, at
1.9 ps of tap skew, differs by at most 1.33 um on a layer (M6 of level 1).

Each clock stage and the final stage append it to their reports. On its own it runs in the
layout tool's timer on a placed or routed design, named by ``HTREE_DB`` (database) or
``HTREE_DEF`` (DEF). A routed design is extracted unless ``HTREE_SPEF_SLOW`` (and
``HTREE_SPEF_FAST``) give parasitics. ``SLOW_LIBS`` comes from the Makefile, and the fast corner
takes the kit's FF files of the same names.

The routed top of the layouts of commit 60b5e64 (final stage, ``make htree-fundao_caf``) gives:

.. list-table::
   :header-rows: 1

   * - tap
     - driver
     - slow early : late (ps)
     - fast early : late (ps)
   * - ``u_slice0``
     - ``clk_htree_l2_0``
     - 202.9 : 228.8
     - 97.8 : 110.2
   * - ``u_slice1``
     - ``clk_htree_l2_1``
     - 204.0 : 230.1
     - 98.6 : 111.1
   * - ``u_slice2``
     - ``clk_htree_l2_2``
     - 209.6 : 236.4
     - 102.2 : 115.1
   * - ``u_slice3``
     - ``clk_htree_l2_3``
     - 208.7 : 235.2
     - 101.2 : 113.9
   * - ``u_slice4``
     - ``clk_htree_l2_3``
     - 208.8 : 235.3
     - 101.3 : 114.0
   * - ``u_slice5``
     - ``clk_htree_l2_2``
     - 209.7 : 236.4
     - 102.2 : 115.1
   * - ``u_slice6``
     - ``clk_htree_l2_1``
     - 204.1 : 230.1
     - 98.7 : 111.2
   * - ``u_slice7``
     - ``clk_htree_l2_0``
     - 202.9 : 228.9
     - 97.9 : 110.2
   * - skew
     -
     - 7.6 ps
     - 5.0 ps

The west half's taps (columns 0 and 1) come about 5 ps before the east half's at the slow corner
(202.9 to 204.1 ps early against 208.7 to 209.7 ps), and about 3 ps before them at the fast one.

Release 1.2's routed top had 1.9 ps of tap-to-tap skew at SS. Release 1.3's (run 23d) had 9.3 ps
at SS and 7.5 ps at FF, because the east halves of levels 1 and 2 jogged on M5 (see Wiring rule).
With the trunk routed alone first (run 26b) the skew is 2.1 ps at SS and 1.1 ps at FF, and the
final top's trunk reads::

  trunk net            side          M2        M3        M4        M5        M6 M6/narrow        M7 M7/narrow  slow fF
  core_clk             -           0.00      0.00      0.00      0.00      0.00      0.00    103.95      0.00    22.31
  clk_htree_l1         west        0.00      0.00      1.01      0.07    100.56      0.06      0.00      0.00    47.60
  clk_htree_l1         east        0.00      0.00      0.29      0.09    101.40      0.00      0.00      0.00    47.60
  clk_htree_l2_west    -           0.00      0.00      0.00      0.00    101.04      0.00      0.00      0.00    22.81
  clk_htree_l2_east    -           0.00      0.00      0.00      0.00    101.18      0.00      0.00      0.00    24.08
  ...
  mirror clk_htree_l2_west : clk_htree_l2_east  largest difference 0.14 um on M6 (limit 1.5) ok

The east level-2 net still has 1.3 fF more capacitance than the west one, from its busier
neighbours, and its taps come about 1.4 ps after the west ones at SS.

Between the layer table and the verdicts the report gives each level's wire against its mirror,
away from the pins: level 1's west half against its east half (parted at the root), the two
level-2 nets, each level-2 net's two branches (parted at its driver), the tap pairs, and each
tap net's south and north branch (parted at its driver's height). These figures are for
reading, and the layer rule above stays the verdict. A net whose branches cannot be parted,
because it has no driver, is a fault. On release 2.0's final top (the base outline) it reads::

  level wire                           um   mirror                         um difference
  1     clk_htree_l1/west          101.71   clk_htree_l1/east          101.79       0.08
  2     clk_htree_l2_west          101.04   clk_htree_l2_east          101.18       0.14
  2     clk_htree_l2_west/west      50.54   clk_htree_l2_west/east      50.50       0.05
  2     clk_htree_l2_east/west      50.47   clk_htree_l2_east/east      50.71       0.24
  3     clk_htree_tap0              20.29   clk_htree_tap3              19.37       0.92
  3     clk_htree_tap1              19.37   clk_htree_tap2              20.29       0.92
  3     clk_htree_tap0/south        10.07   clk_htree_tap0/north        10.22       0.14
  3     clk_htree_tap1/south         9.64   clk_htree_tap1/north         9.73       0.08
  3     clk_htree_tap2/south        10.11   clk_htree_tap2/north        10.17       0.06
  3     clk_htree_tap3/south         9.64   clk_htree_tap3/north         9.73       0.08

The test's bad input is release 1.3's trunk (``tests/cases/htree_bad``, cut out of that top's
final DEF with its generator), compared with ``HTREE_SCOPE=wires``, which reads only the trunk
and skips the timing. It fails with::

  mirror clk_htree_l1/west : clk_htree_l1/east  largest difference 4.35 um on M5 (limit 1.5) FAULT on M5 4.35, M6 3.27, M6/narrow 3.08
  mirror clk_htree_l2_west : clk_htree_l2_east  largest difference 6.24 um on M6/narrow (limit 1.5) FAULT on M5 4.29, M6 6.10, M6/narrow 6.24
  htree: FAIL, 2 faults

To see the report fail, a copy of the final DEF was given a 300 um detour on ``clk_htree_tap0``
(north on M7 over ``u_slice0``, then east on M6). The taps of column 0 then come 26.8 ps late
at the slow corner, and the report fails::

  u_slice0   clk_htree_l2_0                   321.5     3     234.2:263.5       113.5:127.6
  slow  mean late latency 245.2 ps, tap-to-tap skew 26.0 ps (limit 20) FAULT
  fast  mean late latency 119.7 ps, tap-to-tap skew 10.9 ps (limit 20) ok
  htree: FAIL, 1 faults

A copy with ``u_slice3/core_clk`` taken off its net fails with
``FAULT u_slice3/core_clk is not connected``.

Replica hops
------------

The replica chain hops from partition to partition, ``u_slice0`` to ``u_slice1`` and on to
``u_slice7``. Each hop runs from lane 3's replica register in one partition to lane 0's in the
next, across the channel between them (down the east end margin for ``u_slice3`` to
``u_slice4``). The two registers sit on two different partition trees, each behind its own
replica clock gate, and the two clocks part in the H-tree. They part at the root for ``u_slice1``
to ``u_slice2`` and ``u_slice5`` to ``u_slice6``, at ``clk_htree_l1_west`` or ``_east`` for the
other hops within a half, and only at ``clk_htree_l2_3`` for ``u_slice3`` to ``u_slice4``, whose
partitions form one column.

We treat the hops as the first risk of the tree. The data path of a hop is the shortest path
between two partitions, a port buffer on each side and a few microns of wire, so any difference
between the two clocks goes straight into the hold slack. No single-level run sees that
difference. The partition is closed against its own mean register arrival with -40 ps of
minimum input delay on ``rep_in_*``, and the top is timed with the partition's timing view. Only
the flat run puts both partition trees and the unshared branches of the H-tree, each with its
5% derate, on one path. The hold delay that covers the hop lies inside the capturing partition,
between ``rep_in_*`` and lane 0, where the partition's hold repair put it. A hop that lost hold
would corrupt the replica for every lane behind it.

The flat timing script ("fundao-caf target scripts", section "Flat timing") prints one row for
each hop, with the worst setup and hold slack in the functional mode at SS and FF. For the worst
hold path it gives the clock arrival at the launching and the capturing register as the check
takes them, early at the launch and late at the capture, before the common part of the tree is
given back. The last column counts the top's cells on that path, with their masters. The flat
run on the layouts of commit 60b5e64 gives:

.. list-table::
   :header-rows: 1

   * - hop
     - setup SS / FF (ps)
     - hold SS / FF (ps)
     - clock at launch : capture, hold path, SS / FF (ps)
     - top cells on the hold path
   * - ``u_slice0`` to ``u_slice1``
     - +456.7 / +701.4
     - +273.0 / +128.7
     - 360.3 : 415.4 / 189.5 : 217.5
     - 0
   * - ``u_slice1`` to ``u_slice2``
     - +453.1 / +699.7
     - +260.7 / +121.9
     - 361.7 : 421.6 / 190.5 : 221.4
     - 0
   * - ``u_slice2`` to ``u_slice3``
     - +453.9 / +699.0
     - +275.0 / +130.5
     - 367.3 : 420.7 / 193.9 : 220.3
     - 0
   * - ``u_slice3`` to ``u_slice4``
     - +446.4 / +696.9
     - +287.8 / +137.2
     - 366.4 : 420.8 / 193.1 : 220.4
     - 0
   * - ``u_slice4`` to ``u_slice5``
     - +455.6 / +700.9
     - +273.2 / +128.6
     - 366.5 : 421.7 / 193.1 : 221.4
     - 0
   * - ``u_slice5`` to ``u_slice6``
     - +440.8 / +692.1
     - +272.8 / +129.4
     - 367.3 : 415.5 / 194.0 : 217.6
     - 0
   * - ``u_slice6`` to ``u_slice7``
     - +453.6 / +699.2
     - +276.0 / +130.9
     - 361.8 : 413.9 / 190.6 : 216.4
     - 0

The capture comes 48 to 60 ps after the launch at SS and 24 to 31 ps at FF. Most of that is
the derate on the two arrivals, and the check gives the part on the shared tree back. The hop
``u_slice1`` to ``u_slice2``, whose clocks part at the root, has the least hold slack (+121.9 ps
at FF), and ``u_slice3`` to ``u_slice4`` the most (+137.2 ps). The top has no cell on any hop,
so all of the hold delay is the partition's own.

Broadcast and merger paths
--------------------------

The samples reach the lanes from the top's two half registers through each partition's
``bc_*`` pins. The flat script walks back from every partition's pins to the registers that
feed all eight, and forward inside a partition from ``bc_i`` and ``bc_q`` to the first register
of each lane. On the layouts of commit 60b5e64 every partition is two register stages from a
common source of 79 registers (the nearest are the ingress's ``mid_*`` registers and the core
reset synchronizer), and all four lanes of a partition are two stages from its pins, so the
32 lanes see each sample on the same cycle. The worst slack through the pins of each partition:

.. list-table::
   :header-rows: 1

   * - partition
     - launching registers
     - stages from the common source
     - setup SS / FF (ps)
     - hold SS / FF (ps)
   * - ``u_slice0``
     - 18
     - 2
     - +511.9 / +729.5
     - +142.8 / +59.2
   * - ``u_slice1``
     - 18
     - 2
     - +539.0 / +745.1
     - +137.2 / +56.7
   * - ``u_slice2``
     - 18
     - 2
     - +518.1 / +737.4
     - +147.7 / +57.1
   * - ``u_slice3``
     - 18
     - 2
     - +517.7 / +732.0
     - +150.4 / +59.4
   * - ``u_slice4``
     - 18
     - 2
     - +539.3 / +742.2
     - +136.2 / +57.4
   * - ``u_slice5``
     - 18
     - 2
     - +536.0 / +742.3
     - +139.7 / +58.2
   * - ``u_slice6``
     - 18
     - 2
     - +536.9 / +743.2
     - +139.6 / +57.5
   * - ``u_slice7``
     - 18
     - 2
     - +530.3 / +740.3
     - +141.6 / +58.0

The partitions talk to the merger through ``srf_req`` and ``srf_addr`` (srf in) and through
``srf_rdata``, ``srf_rexp`` (srf out), ``pk_*`` and ``ctl_done``. Setup and hold at SS:

.. list-table::
   :header-rows: 1

   * - partition
     - srf in
     - srf out
     - pk out
     - ctl out
   * - ``u_slice0``
     - +468.0 / +181.4
     - +628.1 / +95.3
     - +331.6 / +240.7
     - +670.7 / +82.8
   * - ``u_slice1``
     - +478.9 / +168.4
     - +597.3 / +106.0
     - +452.7 / +192.6
     - +591.0 / +162.7
   * - ``u_slice2``
     - +307.2 / +216.7
     - +574.9 / +114.8
     - +394.0 / +268.6
     - +659.4 / +91.3
   * - ``u_slice3``
     - +297.8 / +298.1
     - +578.1 / +114.4
     - +256.4 / +316.0
     - +619.3 / +127.4
   * - ``u_slice4``
     - +185.3 / +313.9
     - +623.8 / +99.5
     - +266.6 / +364.1
     - +673.0 / +82.0
   * - ``u_slice5``
     - +333.3 / +215.3
     - +624.7 / +101.2
     - +421.9 / +222.2
     - +489.6 / +163.2
   * - ``u_slice6``
     - +458.4 / +181.5
     - +580.2 / +93.5
     - +402.6 / +229.0
     - +662.0 / +80.8
   * - ``u_slice7``
     - +453.6 / +186.5
     - +581.3 / +108.8
     - +259.0 / +342.8
     - +596.8 / +135.7

and at FF:

.. list-table::
   :header-rows: 1

   * - partition
     - srf in
     - srf out
     - pk out
     - ctl out
   * - ``u_slice0``
     - +709.3 / +73.1
     - +779.1 / +46.3
     - +651.1 / +118.4
     - +796.2 / +45.1
   * - ``u_slice1``
     - +719.1 / +63.4
     - +765.5 / +50.6
     - +700.2 / +90.0
     - +756.2 / +81.8
   * - ``u_slice2``
     - +641.7 / +89.8
     - +752.8 / +60.4
     - +663.5 / +131.2
     - +790.3 / +48.2
   * - ``u_slice3``
     - +631.9 / +137.3
     - +754.4 / +55.5
     - +596.8 / +158.3
     - +776.4 / +67.9
   * - ``u_slice4``
     - +571.3 / +147.1
     - +778.5 / +46.7
     - +582.1 / +182.7
     - +796.9 / +43.9
   * - ``u_slice5``
     - +630.7 / +88.4
     - +775.5 / +51.6
     - +683.0 / +106.5
     - +714.5 / +86.1
   * - ``u_slice6``
     - +710.9 / +71.0
     - +752.9 / +44.6
     - +668.5 / +111.0
     - +791.0 / +46.6
   * - ``u_slice7``
     - +704.7 / +75.5
     - +759.0 / +53.7
     - +608.5 / +173.5
     - +758.9 / +74.2

The merger sits at the east end of the spine. ``u_slice4`` has the least setup on ``srf`` in
(+185.3 ps at SS) and ``u_slice3`` on ``pk`` out (+256.4 ps), still far from the limit. All of these paths run from a register to a register through port buffers, and none is
near the limits of either corner.

The fast corner from release 1.5 to 2.0
---------------------------------------

From release 1.5 to release 2.0 the flat insertion at FF grew from 261.7 to 268.7 ps and the
core-domain skew at FF from 23.7 to 30.6 ps, while both moved by about 1 ps at SS. Release 1.5's
top is a metal change of release 1.4's, and the figures here are those of release 1.4's layout,
which differ from the changed top's by 0.1 ps. The whole growth lies in the top's own tree (run
record 43).

At FF the latest core clock pin is a top register in both releases, and the earliest is a
partition register. The partitions' registers and macro pins moved by less than 1 ps between
the two layouts and the taps by 0.3 ps, so the skew grew with the latest top register, and by as
much. Arrivals are late ones, from the flat timing script's session:

.. list-table::
   :header-rows: 1

   * - figure at FF (ps)
     - release 1.5
     - release 2.0
   * - latest pin, a top register
     - 261.7 (``u_preamble.g_word[28].word[5]``)
     - 268.7 (``u_merger.u_buffer.g_entry[7].word[48]``)
   * - earliest pin, a partition register
     - 238.0
     - 238.1
   * - latest partition register
     - 258.2
     - 258.7
   * - input of ``clk_top_head``
     - 121.7
     - 124.7
   * - head to the latest top register
     - 140.0
     - 143.9
   * - mean of the top's registers and of the partitions'
     - 252.2 and 244.3
     - 255.7 and 244.7

The delay chain lands the mean of the top's registers on its target at SS, on placement
estimates, and nothing lands them at FF. In release 2.0 the register tree alone reached its mean
5.4 ps earlier at SS (316.9 against 322.3 ps), with 20.9 ps of spread where release 1.5's had
14.1 ps, both inside the tree builder's 25 ps. The chain therefore took a fourth buffer, which the
trim made a ``BUFx2_ASAP7_75t_SL``. The longer chain is 0.6 ps shorter than release 1.5's three
``BUFx4_ASAP7_75t_R`` at SS and 3.4 ps longer at FF, which puts the head 3.0 ps later at FF. The
rebuilt tree's latest branch at FF, entry 7 of the merger's buffer behind its clock gate, takes
another 3.9 ps more from the head than release 1.5's latest branch did.

Release 2.0 changed the top's layout three ways, and each of them rebuilds the register tree and
its chain. We built release 1.5 with each change alone and the main branch after each merge
(run record 43):

.. list-table::
   :header-rows: 1

   * - layout
     - insertion, skew at FF (ps)
     - insertion, skew at SS (ps)
     - chain
   * - release 1.5
     - 261.7, 23.7
     - 484.4, 31.8
     - 3 buffers, last ``BUFx4_R``
   * - release 2.0's RTL alone
     - 258.8, 20.8
     - 484.7, 32.8
     - 4, last ``BUFx2_L``
   * - host spares alone
     - 266.8, 29.1
     - 485.9, 34.1
     - 3, last ``BUFx5_R``
   * - port rows alone
     - 263.3, 26.2
     - 482.9, 32.1
     - 3, last ``BUFx5_R``
   * - layout commands as procedures alone
     - 261.7, 23.7
     - 484.4, 31.8
     - as release 1.5
   * - RTL and host spares (and the procedures)
     - 264.3, 26.0
     - 485.8, 33.0
     - 4, last ``BUFx2_L``
   * - all three, release 2.0
     - 268.7, 30.6
     - 485.1, 33.1
     - 4, last ``BUFx2_SL``

No script is at fault. The clock stage, the H-tree report and the partition's tree did not change
from release 1.5 to 2.0 but for the procedure names, and with those alone the layout came out as
release 1.5's. The growth is a consequence of release 2.0's new top netlist, host spare cluster
and port rows, which moved the top's registers. On the way to release 2.0 the host spares' merge
added 5.5 ps at FF and the port rows' merge 4.4 ps, and the new RTL took 2.9 ps off. Any later
change to the top's placement will move the figure again by a few picoseconds either way, since
the tree is balanced and landed at SS alone. It stays far inside the 595 ps and 100 ps targets.
The trunk buffers of release 2.2, which stand at their points of the geometry, leave the base's
clock and final DEF byte-equal to release 2.0's, so these figures hold there.

Not yet done
------------

The tap figures are from the top's own extraction with the partition as its timing view. The
flat run with every partition's parasitics (doc/signoff_scripts.rst) gives an insertion delay of
464.6 ps and a core-domain skew of 61.2 ps at SS on the layouts of commit 60b5e64. The chain that
lands the top's registers is trimmed at the slow corner only. At the fast corner the top's
registers come 3.1 ps ahead of the partitions' registers (199.8 against 202.9 ps), which the top's
hold repairs take into their margin. On release 2.0's layout their mean comes 11.0 ps after the
partitions' at FF, and the latest of them sets the fast corner's insertion (The fast corner from
release 1.5 to 2.0).

Square derivative (release 2.1)
-------------------------------

The square top of release 2.1 (``fundao_caf_square``, the top floorplan document, Square top)
keeps the H-tree as it is built for the base. ``core_clk`` climbs the centre channel on M7 to the
root at the die centre on the spine, level 1 runs on M6 to the centre of each half, level 2 on
M6 to each column, and level 3 on M7 across half the spine to the two taps of the column. The
positions follow from the eight clock pins as before. A tall partition's ``core_clk`` pin lies
31.836 um from its west corner in R0 and 32.208 um from it in R180, so a column's point is
32.022 um east of the column's west edge, and the tap pitch along a row is the partition's width
plus a channel, 64.044 + 9.9 = 73.944 um. The spine is 23.76 um and the lower row stands 0.54 um
above the die's edge, so the trunk runs at y = 0.54 + 136.08 + 23.76 / 2 = 148.5 um:

.. figure:: images/clock_tree_square.png
   :width: 70%

   The H-tree of the routed square top of run record 40 on M6 and M7 alone, with the root and the
   eight taps marked (drawn by ``make OUTLINE=square doc/images/clock_tree_square.png``).

.. list-table::
   :header-rows: 1

   * - level
     - driver and place
     - branches to
     - layer
     - branch length, routed wire in the tap report (base)
   * - port net
     - south pin at x = 147.94 um
     - the root's input
     - M7
     - 148.5 um, 148.0 um routed (104.9 um)
   * - 1
     - ``clk_htree_root`` at (147.96, 148.5)
     - the half centres at x = 74.02 and 221.90 um
     - M6
     - 73.94 um, 73.20 and 73.01 um routed (102.1 um)
   * - 2
     - ``clk_htree_l1_west``, ``_east`` at the half centres
     - the column points at x = 37.04, 110.99, 184.93 and 258.88 um
     - M6
     - 36.97 um, 73.01 um a net for both branches (51.0 um)
   * - 3
     - ``clk_htree_l2_0`` to ``_3`` at the column points
     - ``core_clk`` of the two partitions of the column, at the spine's edges
     - M7
     - 11.88 um, 23.2 to 23.8 um a net for both branches (10.1 um)

The x places are those of the layout, where the placer moved each partition by up to 40 nm. The
port net grows by about 44 um and levels 1 and 2 shrink by 28 and 14 um, so the path from the
port to a tap is about as long as the base's (148.5 + 73.9 + 37.0 + 11.9 = 271 um against
268 um).

The trunk buffers stand at their points of the geometry on both outlines. A tap cell in the way
of a buffer is moved aside by whole sites, to the nearer free side, and any other fixed cell there
stops the clock stage. Up to release 2.1 the base stepped a buffer a site at a time until it was
clear, but every base trunk point was already clear of the taps, so the base's clock DEF is the
same either way (run record 45), and on the derivative no tap cell stood at a trunk point. The tap
report of the derivative (run record 40):

.. list-table::
   :header-rows: 1

   * - figure
     - square top
   * - tap-to-tap skew, SS / FF
     - 0.4 / 0.3 ps (limit 20)
   * - mean late latency at the taps, SS / FF
     - 237.5 / 113.1 ps
   * - level 1, west and east halves
     - 73.20 and 73.01 um of M6
   * - level 2, west and east nets
     - 73.01 and 73.01 um of M6
   * - tap nets
     - 23.2 to 23.8 um of M7
   * - port net
     - 148.0 um of M7
   * - largest difference between mirrored wires
     - 0.57 um (``clk_htree_tap1`` against ``_tap2``, limit 1.5)

The partition's own tree now reaches flops up to about 136 um from its clock pin (94.5 um in the
base), since the surface read port and the peak logic stand beside the surface banks at the far
edge. The insertion target stays at 595 ps from the port to any flop. The top's delay chain is
landed on the tall partition's own mean register insertion. The clock stage of run record 40
aimed at 393.3 ps at SS, the taps' 203.9 ps and the partition's 189.4 ps.

The replica hops still cross a 9.9 um channel at the spine corners. The hop from ``u_slice3`` to
``u_slice4`` runs down the east end margin across the spine, which is 3.51 um taller than the
base's (23.76 against 20.25 um), so that hop is longer by as much. The hops' clocks part at the
same nodes of the tree as in the base. Their delay cells and the partition's port budgets at both
grades come from the derivative's own layout (the floorplan document, Port budgets of the tall
partition). The flat run prints the hop table of Replica hops above for the square top at both
grades.
