Run 36, the register port's rows
================================

Attempt 27d gave every register port input its buffer at its pin, in six rows at the south end of
the centre channel, and brought the top's timing model within 2 ps of the flat design there. It
was reverted because the final stage stopped on the H-tree's level-1 mirror rule and setup at the
merger fell by 24 ps (run record 27). Three layouts of the top were built for this run from an
empty build folder, with the same partition. Run 36 is the flow of the main branch as it stands,
36a is that flow with 27d's floorplan and placement commits applied unchanged, and 36b is 36a with
the port rows kept out of the global placement. Figures are at the 1.152 GHz grade with the flow's
extraction unless a grade is named.

Cause
-----

36a stopped where 27d did, with the same figures::

  mirror clk_htree_l1/west : clk_htree_l1/east  largest difference 3.94 um on M6 (limit 1.5) FAULT on M6 3.94, M6/narrow 3.84
  htree: FAIL, 1 faults

The rows themselves are nowhere near the trunk. They stand 0.27 to 1.89 um above the die's south
edge, the trunk runs at y = 104.6 um, and the grid differs only at the rows' own rails and the two
M5 straps that reach down to them. The routing script's first pass, the trunk with every other net
set aside, was repeated on its own on 36a's clock-stage database. It left level 1 within 0.84 um
of its mirror, but on a lower M6 track than in run 36 (y = 104.91 and 104.98 um against
105.04 um), 0.26 to 0.32 um above level 2, with a jog of 1.01 um on M4 where it passes
``clk_htree_l2_1``. Level 1 has a fourth pin beside the root, the input of the clock chain's first
buffer ``clk_top_delay2``, and the track follows it. That buffer is placed by legalization, and
in 36a it stood a row lower than in run 36 (y = 104.76 against 105.03 um). The full detailed route
then widened the jog into a detour down to y = 104.46 um on narrowed M6, M7 and M5, to make way
for other nets. The router's taper on trunk nets grew from 2.6 um on 4 nets after the first pass
to 9.4 um on 9 nets.

Those neighbours came from the placement. With the port rows present at global placement, the
rows' bounding box, which the placer takes for its core, reached from the die's south edge to the
top of the spine. The whole spine was placed worse. The global placer's own wire estimate rose
from 206,942 to 219,944 um (6.3%), the trial global route at placement from 264,344 to 278,709 um,
and its tightest spot from 101% to 114%. At the route stage's global route, setup missed by
84.8 ps on 89 endpoints before repair, against 35.5 ps on 2 in run 36. The routed top kept
+12.4 ps on ``u_ingress.in_i[8]`` and +20.7 ps on ``u_merger.below_threshold``, the path on which
27d's final top lost 24 ps. The merger's setup loss and the mirror fault have one cause.

Fix
---

27d's placement script already took the port rows out while the spare cells were placed, since
their grid spans every row, and put them back under a placement blockage before the global
placement. In 36b they stay out through the global placement as well and come back with their
blockage before the ports are buffered, so that repair, the move of the register port buffers to
their pins and the legalization see them as before. The global placer's wire estimate is then
206,932 um, the baseline's to 0.01%. The floorplan and the floorplan check are 27d's.

::

  floorplan: 6 port rows of 7.722 um from 200.448 um for 50 register port inputs
  place: 48 register port buffers in the port rows, farthest 1.689 um from its pin
  PASS port_rows: 6 rows outside the spine, 50 register port inputs (2 read by nothing), farthest buffer 1.69 um from its pin (reg_wdata[23])
  mirror clk_htree_l1/west : clk_htree_l1/east  largest difference 0.05 um on M6 (limit 1.5) ok

36b was built twice from its placement, and both builds gave the same placed and final DEF.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 36, main branch
     - 36a, 27d's commits
     - 36b, rows out of the global placement
   * - global placer's wire estimate
     - 206,942 um
     - 219,944 um
     - 206,932 um
   * - trial global route at placement, wire and tightest spot
     - 264,344 um, 101%
     - 278,709 um, 114%
     - 263,444 um, 104%
   * - placed setup SS, ideal clocks
     - +56.0 ps
     - +44.9 ps
     - +40.2 ps
   * - route stage's global route, wire and tightest spot
     - 273,179 um, 111%
     - 286,760 um, 116%
     - 272,298 um, 109%
   * - setup at global route, before and after repair
     - -35.5 / +32.2 ps
     - -84.8 / +10.6 ps
     - -33.8 / +39.2 ps
   * - routed setup SS / hold SS / hold FF
     - +44.2 / +35.1 / +10.1 ps
     - +12.4 / +33.9 / +22.5 ps
     - +45.1 / +11.6 / +8.5 ps
   * - level-1 mirror, routed
     - 0.05 um, ok
     - 3.94 um, fault
     - 0.05 um, ok
   * - final setup SS / hold SS / hold FF
     - +44.2 / +31.0 / +11.3 ps
     - not run (stops at final)
     - +59.7 / +22.2 / +9.6 ps
   * - tap skew SS / FF, final
     - 0.4 / 0.2 ps
     - 1.8 / 2.3 ps at route
     - 0.8 / 0.4 ps
   * - top hold buffers, final
     - 116 (0.39%), all needed
     - not run
     - 86 (0.27%), 84 needed
   * - register port inputs, model less flat, setup / hold SS
     - -5.4 to -1.2 / +1.0 to +4.3 ps, 4 of 48 over 5 ps
     - not run
     - +1.4 to +1.5 / -1.7 to -1.6 ps
   * - the same at FF
     - -3.5 to -0.6 / +0.4 to +2.9 ps
     - not run
     - +1.7 to +1.8 / -2.0 ps

The model check now passes at both grades. Its ``smp_*`` and ``res_*`` rows, whose clock comes
up the same channel, stay within 0.2 ps of run 36's. In run 36 it still fails as listed::

  fault: reg input setup SS 4 of 48 ports over 5 ps (worst reg_wdata[23] -5.37 ps)

The other checks on 36b's final top, with run 36's figure in brackets:

.. list-table::
   :header-rows: 1

   * - check
     - 1.024 GHz
     - 1.152 GHz
   * - flat timing, setup / hold SS / hold FF
     - +136.8 / +15.1 / +4.5 ps (+136.8 / +25.9 / +10.2)
     - +28.3 / +15.1 / +4.5 ps (+28.3 / +25.9 / +10.2)
   * - insertion and core skew SS
     - 482.9 ps, 32.1 ps (484.4, 31.8)
     - the same
   * - sign-off's slack check, setup / hold
     - +167.1 / +11.3 ps (release 1.4, +157.6 / +11.2)
     - +58.5 / +11.3 ps (release 1.4, +49.1 / +11.2)
   * - sign-off's electrical check
     - 13 of 13 items pass
     - 13 of 13 items pass
   * - lockup latch, core flop to latch hold FF, latch to host flop setup SS
     - +36.0 ps (+35.8), +4,316.6 ps (+4,325.5)
     - the same layout
   * - floorplan check, top and partition
     - pass, 11 rules each
     - the same layout
   * - scan shift, 20 chains
     - pass
     - the same layout

The rows ``model-check-1024`` and ``model-check-1152`` leave the pending list, since those checks
now pass. The rows of release 1.5's ECO stay. Release 1.4's and 1.5's layouts keep the miss.

Open and not checked
--------------------

Flat hold at FF came down from +10.2 to +4.5 ps, on the sample port's ingress registers
(``u_ingress.in_i[11]``). It still meets. The top's registers land 4.3 ps after the partitions'
at FF (2.2 ps in run 36), and the ECO stage's hold margin allowed 3.7 ps for that. Why the landing
moved was not traced. Two of the 86 top hold buffers are not needed on the final extraction.
Placed setup with ideal clocks is 16 ps below run 36's although the global route and the final
top are better, which was not traced either.

The route script and the clock stage are unchanged. Level 1's track still follows
``clk_top_delay2``, which legalization places, and the full detailed route can still move trunk
wire where neighbours crowd it. Only the mirror rule catches that. In 36b the buffer stands where
it stood in run 36.

``make test`` passes all 46 steps on 36b, sign-off's early check of the placed top and the new
``port-rows-bad`` among them. A full sign-off of 36b was not run, only its slack and electrical
checks, and neither was flat timing with sign-off's parasitics. ``make eco2`` starts from release
1.4's GDS digest, which this layout no longer matches, and was not run. One layout was built, at
the 1.152 GHz grade.
