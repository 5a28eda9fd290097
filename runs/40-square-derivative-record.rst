Run 40, the square derivative with its own budgets, and its sign-off record
===========================================================================

Run 39's budgets went into the tall partition's constraints, and the derivative was built again
from its floorplan. Three more faults came up on the way to a clean sign-off record.

The shift constraints
---------------------

The first sign-off of ``lag_slice_tall`` (at 1.024 GHz, without ``--record``) passed 27 checks
and failed ``sdc`` in the shift mode::

  fail input_delay/shift: rep_in_i[0], rep_in_i[1], rep_in_i[2] and 16 more: [-0.04, 0.42] ns against the mean clock arrival at SS (min at most -0.04, max at least 0.45)
  fail output_delay/shift: ctl_done[0], ctl_done[1], ctl_done[2] and 100 more: [0, 0.6] ns against the mean clock arrival at SS (min at most 0, max at least 0.61)

The partition's shift SDC held the base's 1.024 GHz budgets as numbers. It now takes the
outline's 1.024 GHz budgets, as the functional SDC does, and the hand-off writes it with them
(``grade_sdc.py``). The base's shift budgets did not change, and neither did its layout.

The ECO stage's trim
--------------------

The square top's ECO stage trims the hold buffers that the extracted route does not need. On run
40's first build it took 717 of 792 out, which left FF hold 0.3 ps under the margin of 6.8 ps,
and the repair that follows put 373 buffers back::

  eco: 792 hold buffers, 75 needed, 717 taken out
  eco: after removal, fast hold wns 6.5 ps against 6.8
  eco: 373 cells added

The hold check then found 448 hold buffers with 75 needed. The trim takes each buffer's whole
delay off its paths, and the removal does not give that back exactly. The square outline now trims
against the margin plus a guard of 1 ps (``hold_trim_guard``); the base's guard is 0, as in
release 2.0. With the guard::

  eco: 792 hold buffers, 82 needed, 710 taken out
  eco: after removal, fast hold wns 8.8 ps against 6.8

and no second repair. The hold check finds 82 buffers, 75 of them needed at the margin.

Pin access, read back as placed
-------------------------------

The floorplan stage judged the M6 track's place inside the partitions' pins at the planned row
heights. Placement snaps the partitions, by 12 nm on the derivative and up to 36 nm on the base,
so the check now reads the placed edges, and the rule is at least 30 nm in (run record 39's
table). The derivative has 40 and 32 nm, the base 56 and 48 nm.

Results
-------

Both outlines were built from one checkout. The base's GDS gave release 2.0's digests on every
layer (``make gds-gate``), and the derivative's GDS was digested at both levels
(``doc/generated/release_2.1_gds_digest_*.txt``). Sign-off with ``--record`` on the derivative:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup, hold (ps)
     - power (mW)
     - static drop
   * - ``lag_slice_tall``
     - SIGNOFF PASS, 28 checks
     - +128.2, +9.3
     - 16.16
     - 0.17%
   * - ``lag_slice_tall_1152``
     - SIGNOFF PASS, 28 checks
     - +44.9, +9.3
     - 17.09
     - 0.17%
   * - ``fundao_caf_square``
     - SIGNOFF PASS, 29 checks
     - +144.4, +8.6
     - 133.41
     - 0.88%
   * - ``fundao_caf_square_1152``
     - SIGNOFF PASS, 29 checks
     - +35.8, +8.6
     - 141.32
     - 0.93%

``record`` and ``levels`` are not applicable in a ``--record`` run of a partition; the top's
``levels`` passed on its partition's report. The mutants of the top are those of the base, 29 of
30 caught (18 of 20 in control logic), with run record 20's survivors.

The project's own scripts on the derivative all pass:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, both levels (``--outline square``)
     - 13 and 14 rules, ``pin_faces`` 30.58 um, die 295.876 x 296.460 um
   * - flat timing, flow's extraction, 1.024 / 1.152 GHz
     - setup +130.9 / +22.4 ps; hold +26.0 ps SS, +6.9 ps FF; insertion 455.4 ps SS, 245.2 ps FF;
       skew 29.0 and 21.9 ps
   * - flat timing, sign-off's extraction, 1.024 / 1.152 GHz
     - setup +137.8 / +29.3 ps; hold +25.9 ps SS, +7.4 ps FF; insertion 426.4 ps SS
   * - model check, both grades
     - within 3.6 ps at every port
   * - H-tree tap report
     - skew 0.4 ps SS, 0.3 ps FF; mirrors within 0.57 um
   * - SLVT, hold buffers
     - 8.26% flat; 2.81% and 0.27%
   * - lockup window, scan shift of both levels
     - pass; core flop to latch hold +35.7 ps FF

The flat sign-off-extraction figures at 1.152 GHz were taken with the 1.024 GHz runs' parasitics,
which are the same extraction of the same layout; ``make signoff`` reads each grade's own.

The surface read data path (review W6)
--------------------------------------

The tall partition's worst output path at 1.152 GHz is the surface read data, from the register
that takes the bank's read word to the pin::

  Startpoint: u_peak.read_data[33]$_DFFE_PP_
  Endpoint: srf_rdata[33] (output port clocked by core_clk)
     3    5.3   65.0   88.8  297.3 v u_peak.read_data[33]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     1    8.6   63.0   36.6  333.9 ^ _16516_/Y (INVx2_ASAP7_75t_SL)
     1    3.0   22.1   37.0  370.9 ^ output1026/Y (BUFx2_ASAP7_75t_SL)
                              92.4   slack (MET)

The placer put the register at (15.4, 68.9) um, between the banks' read pins (y = 94 to 112 um)
and the spine edge, about 82 um of Manhattan wire from its pin at (4.5, 0) um. The path takes
162.6 ps from the register's clock and keeps +92.4 ps against the 560 ps output budget.

What was not run
----------------

The release run (``--release`` from a clean clone) is run record 41. CI was not run on this
commit.
