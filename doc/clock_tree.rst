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
tapered, about 40 um in all.

Insertion delay
---------------

The plan gives 595 ps from the clock port to any flop, about 200 ps in the H-tree and 300 ps in
the partition's tree, with 95 ps to spare. The partition's tree came out much shorter than
planned, so the total is well inside the target. Times below are the middle of the early and the
late arrival (5% OCV each way), on the extracted routed layouts of commit 1a1c31c, from the tap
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
     - 221.2 ps
     - 107.3 ps
   * - tap to the partition's registers (mean)
     - about 300 ps
     - 168.0 ps
     - 96.5 ps
   * - port to a partition register (mean)
     -
     - 389.2 ps
     - 203.8 ps
   * - port to a top register (mean)
     - the same as a partition register
     - 392.4 ps
     - 199.0 ps
   * - port to the latest register or macro clock pin (late)
     - 595 ps
     - 464.1 ps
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
1a1c31c the taps were at 203.8 ps and the partition's registers 170.1 ps behind them, so the
target was 373.9 ps. The tree alone gave 309.8 ps, and two buffers, the second a
``BUFx5_ASAP7_75t_R``, landed the registers on 373.9 ps.

The chain is sized on placement estimates. After routing the taps and the top's registers both
came out later by about the same amount, and the flat timing script measures the top's registers
at 392.4 ps against the partitions' 389.2 ps at SS (199.0 and 203.8 ps at FF). Why the two must
agree is explained in doc/signoff_scripts.rst (Port budgets and the two means).

Tap report
----------

The report prints, for every tap, the buffer that drives it, the length of its level-3 net, the
number of buffers from the port and its early and late latency at the slow and the fast corner.
It then gives the tap-to-tap skew of each corner, the larger spread of the early and of the late
latencies over the eight taps. It fails (exit 1) when a corner's skew is over 20 ps, when fewer or
more than eight partitions are found, or when a tap is not connected or not reached by the clock.

Each clock stage and the final stage append it to their reports. On its own it runs in the
layout tool's timer on a placed or routed design, named by ``HTREE_DB`` (database) or
``HTREE_DEF`` (DEF). A routed design is extracted unless ``HTREE_SPEF_SLOW`` (and
``HTREE_SPEF_FAST``) give parasitics. ``SLOW_LIBS`` comes from the Makefile, and the fast corner
takes the kit's FF files of the same names.

The routed top of the layouts of commit 1a1c31c (final stage, ``make htree-fundao_caf``) gives:

.. list-table::
   :header-rows: 1

   * - tap
     - driver
     - slow early : late (ps)
     - fast early : late (ps)
   * - ``u_slice0``
     - ``clk_htree_l2_0``
     - 208.2 : 234.7
     - 101.5 : 114.4
   * - ``u_slice1``
     - ``clk_htree_l2_1``
     - 209.0 : 235.6
     - 102.0 : 114.9
   * - ``u_slice2``
     - ``clk_htree_l2_2``
     - 207.6 : 234.0
     - 100.1 : 112.8
   * - ``u_slice3``
     - ``clk_htree_l2_3``
     - 206.9 : 233.2
     - 99.6 : 112.1
   * - ``u_slice4``
     - ``clk_htree_l2_3``
     - 207.2 : 233.6
     - 100.0 : 112.5
   * - ``u_slice5``
     - ``clk_htree_l2_2``
     - 207.6 : 234.1
     - 100.2 : 112.8
   * - ``u_slice6``
     - ``clk_htree_l2_1``
     - 209.1 : 235.7
     - 102.1 : 115.0
   * - ``u_slice7``
     - ``clk_htree_l2_0``
     - 208.2 : 234.8
     - 101.6 : 114.4
   * - skew
     -
     - 2.5 ps
     - 2.9 ps

The west half's taps (columns 0 and 1) come 1 to 2 ps after the east half's at both corners.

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
run on the layouts of commit 1a1c31c gives:

.. list-table::
   :header-rows: 1

   * - hop
     - setup SS / FF (ps)
     - hold SS / FF (ps)
     - clock at launch : capture, hold path, SS / FF (ps)
     - top cells on the hold path
   * - ``u_slice0`` to ``u_slice1``
     - +456.4 / +701.0
     - +273.2 / +129.1
     - 365.6 : 421.1 / 193.2 : 221.3
     - 0
   * - ``u_slice1`` to ``u_slice2``
     - +445.5 / +693.8
     - +268.2 / +127.7
     - 366.8 : 419.3 / 193.9 : 219.0
     - 0
   * - ``u_slice2`` to ``u_slice3``
     - +454.2 / +699.6
     - +275.2 / +130.3
     - 365.2 : 418.3 / 191.9 : 218.4
     - 0
   * - ``u_slice3`` to ``u_slice4``
     - +449.7 / +696.7
     - +293.2 / +140.0
     - 364.5 : 418.8 / 191.3 : 218.9
     - 0
   * - ``u_slice4`` to ``u_slice5``
     - +455.5 / +700.3
     - +273.9 / +129.6
     - 364.9 : 419.3 / 191.8 : 219.1
     - 0
   * - ``u_slice5`` to ``u_slice6``
     - +448.4 / +697.9
     - +265.2 / +123.5
     - 365.2 : 421.2 / 191.9 : 221.4
     - 0
   * - ``u_slice6`` to ``u_slice7``
     - +453.9 / +699.5
     - +275.7 / +130.5
     - 366.9 : 419.8 / 194.0 : 220.6
     - 0

The capture comes 52 to 57 ps after the launch at SS and 24 to 31 ps at FF. Most of that is
the derate on the two arrivals, and the check gives the part on the shared tree back. The hop
``u_slice5`` to ``u_slice6``, whose clocks part at the root, has the least hold slack (+122.4 ps
at FF), and ``u_slice3`` to ``u_slice4`` the most (+137.7 ps). The top has no cell on any hop,
so all of the hold delay is the partition's own.

Broadcast and merger paths
--------------------------

The samples reach the lanes from the top's two half registers through each partition's
``bc_*`` pins. The flat script walks back from every partition's pins to the registers that
feed all eight, and forward inside a partition from ``bc_i`` and ``bc_q`` to the first register
of each lane. On the layouts of commit 1a1c31c every partition is two register stages from a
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
     - +520.9 / +737.3
     - +135.1 / +50.3
   * - ``u_slice1``
     - 18
     - 2
     - +534.0 / +745.4
     - +140.4 / +54.3
   * - ``u_slice2``
     - 18
     - 2
     - +533.6 / +745.3
     - +140.4 / +52.0
   * - ``u_slice3``
     - 18
     - 2
     - +530.7 / +739.5
     - +143.9 / +58.1
   * - ``u_slice4``
     - 18
     - 2
     - +530.3 / +739.6
     - +143.9 / +58.3
   * - ``u_slice5``
     - 18
     - 2
     - +530.3 / +745.2
     - +143.1 / +54.3
   * - ``u_slice6``
     - 18
     - 2
     - +535.8 / +746.5
     - +138.9 / +51.8
   * - ``u_slice7``
     - 18
     - 2
     - +531.5 / +743.8
     - +143.2 / +54.8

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
     - +470.4 / +178.2
     - +623.2 / +104.3
     - +386.7 / +231.3
     - +664.0 / +111.6
   * - ``u_slice1``
     - +451.7 / +186.9
     - +590.9 / +105.8
     - +444.1 / +191.4
     - +584.4 / +149.7
   * - ``u_slice2``
     - +260.2 / +239.6
     - +585.7 / +109.3
     - +367.3 / +286.0
     - +664.8 / +86.7
   * - ``u_slice3``
     - +285.1 / +332.9
     - +577.1 / +116.7
     - +243.6 / +356.9
     - +625.5 / +123.9
   * - ``u_slice4``
     - +214.9 / +331.1
     - +630.9 / +99.1
     - +250.9 / +384.8
     - +661.0 / +99.6
   * - ``u_slice5``
     - +388.7 / +238.3
     - +629.6 / +90.7
     - +422.4 / +206.0
     - +589.2 / +146.2
   * - ``u_slice6``
     - +478.1 / +168.2
     - +581.4 / +94.5
     - +412.9 / +229.1
     - +643.9 / +105.6
   * - ``u_slice7``
     - +460.9 / +185.8
     - +577.9 / +115.2
     - +215.7 / +343.4
     - +589.5 / +142.7

and at FF:

.. list-table::
   :header-rows: 1

   * - partition
     - srf in
     - srf out
     - pk out
     - ctl out
   * - ``u_slice0``
     - +711.4 / +69.9
     - +775.0 / +52.9
     - +653.2 / +113.5
     - +791.9 / +56.2
   * - ``u_slice1``
     - +710.2 / +70.4
     - +763.6 / +54.2
     - +692.0 / +90.6
     - +751.8 / +77.1
   * - ``u_slice2``
     - +623.0 / +96.2
     - +756.6 / +60.2
     - +652.1 / +139.7
     - +789.7 / +51.0
   * - ``u_slice3``
     - +613.3 / +147.1
     - +760.4 / +58.0
     - +588.8 / +186.0
     - +779.0 / +67.9
   * - ``u_slice4``
     - +594.7 / +145.2
     - +780.7 / +48.2
     - +584.1 / +182.6
     - +796.3 / +53.2
   * - ``u_slice5``
     - +668.7 / +94.8
     - +775.2 / +48.8
     - +679.4 / +97.5
     - +748.2 / +88.4
   * - ``u_slice6``
     - +720.9 / +60.8
     - +758.6 / +49.5
     - +673.8 / +113.8
     - +779.8 / +60.9
   * - ``u_slice7``
     - +710.5 / +70.6
     - +753.8 / +58.4
     - +584.8 / +177.1
     - +752.4 / +81.6

The merger sits at the east end of the spine, so ``u_slice3``, ``u_slice4`` and ``u_slice7`` at
the far ends of their wires have the least setup on ``srf`` in and ``pk`` out, and still more than
200 ps. All of these paths run from a register to a register through port buffers, and none is
near the limits of either corner.

Not yet done
------------

The tap figures are from the top's own extraction with the partition as its timing view. The
flat run with every partition's parasitics (doc/signoff_scripts.rst) gives an insertion delay of
464.1 ps and a core-domain skew of 56.1 ps at SS on the layouts of commit 1a1c31c. The chain that
lands the top's registers is trimmed at the slow corner only. At the fast corner the top's
registers come 4.8 ps ahead of the partitions' registers (199.0 against 203.8 ps), which the top's
hold repairs take into their margin.
