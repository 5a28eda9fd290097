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
late arrival (5% OCV each way), on the extracted routed top.

.. list-table::
   :header-rows: 1

   * - part
     - plan
     - slow (SS)
     - fast (FF)
   * - port to root input (port driver and 105 um of M7)
     -
     - 46 ps
     - 22 ps
   * - root input to tap (three buffers and their wires)
     - about 200 ps
     - 179 ps
     - 89 ps
   * - tap to the partition's flops (its timing view)
     - about 300 ps
     - 186 ps
     - 108 ps
   * - port to a partition flop
     - 595 ps
     - about 411 ps
     - about 219 ps
   * - port to a top register (mean)
     - the same as a partition flop
     - 394 ps
     - 199 ps

Per level at the slow corner (late arrivals), the root stage with its 212 um of level-1 wire takes
86 ps, level 2 takes 61 ps and level 3 takes 40 ps.

The top's own tree
------------------

The top's register clock pins (3,742) are moved from ``core_clk`` to ``clk_top``, which is driven
by ``clk_top_head``, a ``BUFx12f_ASAP7_75t_R`` beside the root fed from the level-1 net. Hanging
the top's tree on the root's output gives the paths between the top and the partitions the root as
common clock path. The tree builder is then run with ``-clk_nets {clk_top host_clk}``, so these
two nets get trees and the trunk is left as built. It is given ``-max_skew 25`` (ps).

That tree alone reaches the top's registers after about 310 ps at the slow corner, which is about
80 ps before the partitions' flops. A chain of ``BUFx4_ASAP7_75t_R`` (``clk_top_delay0``, ...)
is put ahead of the head until the mean register latency at the slow corner is within half a
buffer (about 17 ps) of the target. The target is the taps' mean latency plus the partition's
insertion delay. That insertion delay is taken from the partition's slow timing view, midway
between the ``min_clock_tree_path`` and ``max_clock_tree_path`` of its ``core_clk`` pin at the
slew that reaches the tap (19 ps). For example, with taps at 203.7 ps and 186.0 ps in the
partition, the target was 389.7 ps, and two buffers took the registers from 308.3 to 377.6 ps.
Without a view, the script falls back on the mean register latency in the partition's stage
report, and then on the planning figure of 300 ps.

The chain is sized on placement estimates. After routing the taps came out 23 ps later and the top's
registers 16 ps later, so the routed top's registers are about 17 ps ahead of the partitions' flops.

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

The routed top of run 07 (final stage) gives:

.. list-table::
   :header-rows: 1

   * - tap
     - driver
     - slow early : late (ps)
     - fast early : late (ps)
   * - ``u_slice0``
     - ``clk_htree_l2_0``
     - 207.8 : 234.2
     - 100.1 : 112.7
   * - ``u_slice1``
     - ``clk_htree_l2_1``
     - 209.0 : 235.5
     - 101.0 : 113.6
   * - ``u_slice2``
     - ``clk_htree_l2_2``
     - 209.6 : 236.1
     - 100.9 : 113.5
   * - ``u_slice3``
     - ``clk_htree_l2_3``
     - 209.5 : 236.0
     - 100.8 : 113.4
   * - ``u_slice4``
     - ``clk_htree_l2_3``
     - 209.6 : 236.1
     - 100.9 : 113.5
   * - ``u_slice5``
     - ``clk_htree_l2_2``
     - 209.6 : 236.2
     - 100.9 : 113.5
   * - ``u_slice6``
     - ``clk_htree_l2_1``
     - 208.9 : 235.4
     - 100.9 : 113.6
   * - ``u_slice7``
     - ``clk_htree_l2_0``
     - 207.9 : 234.3
     - 100.1 : 112.7
   * - skew
     -
     - 1.9 ps
     - 1.0 ps

These are the figures of the final top of run 07 (``make htree-fundao_caf``). Column 0 is about
1.5 ps earlier than the others at the slow corner.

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
run on the layouts of commit 3b88ea6 gives:

.. list-table::
   :header-rows: 1

   * - hop
     - setup SS / FF (ps)
     - hold SS / FF (ps)
     - clock at launch : capture, hold path, SS / FF (ps)
     - top cells on the hold path
   * - ``u_slice0`` to ``u_slice1``
     - +456.5 / +701.0
     - +273.1 / +129.1
     - 364.4 : 419.9 / 193.1 : 221.2
     - 0
   * - ``u_slice1`` to ``u_slice2``
     - +444.7 / +692.8
     - +269.0 / +128.7
     - 365.7 : 417.2 / 193.8 : 217.8
     - 0
   * - ``u_slice2`` to ``u_slice3``
     - +455.3 / +700.5
     - +274.1 / +129.4
     - 363.4 : 417.5 / 190.8 : 218.1
     - 0
   * - ``u_slice3`` to ``u_slice4``
     - +439.8 / +690.9
     - +288.5 / +137.7
     - 363.6 : 417.4 / 191.1 : 218.0
     - 0
   * - ``u_slice4`` to ``u_slice5``
     - +455.0 / +700.0
     - +274.5 / +129.9
     - 363.5 : 417.3 / 191.0 : 217.8
     - 0
   * - ``u_slice5`` to ``u_slice6``
     - +449.1 / +698.9
     - +264.3 / +122.4
     - 363.4 : 420.0 / 190.8 : 221.3
     - 0
   * - ``u_slice6`` to ``u_slice7``
     - +453.8 / +699.5
     - +275.9 / +130.6
     - 365.8 : 418.5 / 193.9 : 220.5
     - 0

The capture comes 52 to 57 ps after the launch at SS and 24 to 31 ps at FF. Most of that is
the derate on the two arrivals, and the check gives the part on the shared tree back. The hop
``u_slice5`` to ``u_slice6``, whose clocks part at the root, has the least hold slack (+122.4 ps
at FF), and ``u_slice3`` to ``u_slice4`` the most (+137.7 ps). The top has no cell on any hop,
so all of the hold delay is the partition's own.

Not yet done
------------

The tap figures are from the top's own extraction with the partition as its timing view. The
flat run with every partition's parasitics (doc/signoff_scripts.rst) gives an insertion delay
of 466.6 ps and a core-domain skew of 59.9 ps at SS. The chain that lands the top's registers is
balanced at the slow corner only, and at the fast corner the top's registers are about 20 ps
ahead of the partitions' flops.
