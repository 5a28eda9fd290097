Run 45, one method on both outlines
===================================

Release 2.1 derived the top's input hold allowance, the ECO stage's trim guard and the trunk
buffers' places differently on the two outlines, and the base's partition budgets were never
derived. This run puts one method on both outlines and builds both from the released netlists
with the budgets of run record 42. The commits are 018c300 to 6fc8ede on the main branch.

Where the 2.7 ps went
---------------------

Release 2.1 emulated the flat session's reference register: a partition register's arrival was
the tap's arrival in the top's session (midway between early and late) plus the register's own
arrival in the partition's table. On release 2.1's base (commit 1e7a8b2, built again from an
empty build folder) we read every sink of a flat session at FF and set it beside that sum. The
difference is the same for all 2,811 registers of an instance, and it is 0.89 to 0.99 ps, the
emulation late::

  instance  tap + table - flat (ps, FF)
  u_slice0  +0.99     u_slice4  +0.89
  u_slice1  +0.89     u_slice5  +0.88
  u_slice2  +0.89     u_slice6  +0.88
  u_slice3  +0.90     u_slice7  +0.98

The partition's port arrival is 0 in its own session, so the driving cell adds no delay. The error
lies in the tap term, between the top's view of the partition's clock pin (its Liberty pin load)
and the real net across the partition's edge in the flat design. The flat session on the same
layout picked ``u_slice4/u_peak.peak_value[5]`` at 231.12 ps against the top's own reference at
239.55 ps, so the allowance there is 8.43 ps, not 7.6 ps (emulated) and not 10.3 ps. The 10.3 ps
of run record 37 came from a session run by hand that left no log. Neither the same layout's flat
session nor a top session with the fast corner alone (its pick ``u_merger.u_buffer.g_entry[3].word[26]``
at 239.59 ps) gives it, so we take 8.43 ps as the figure of that layout.

The fix reads the arrivals themselves instead of emulating them. ``make`` runs the flat sessions of
the routed top before the ECO stage (``flat_timing.py --reference-only``, one a mode and corner,
with the flow's SPEF of the route stage and the partition's final netlist and SPEF). The ECO stage
takes the worst difference, over both corners and both modes, between the top's own reference
register in its session and the flat session's, and writes the derivation to
``input_hold_allowance.tsv``. No hold figure is set by hand anywhere now, and the outline settings
no longer hold one.

Trunk buffers, trim guard and settings
--------------------------------------

The trunk buffers stand at their points of the geometry on both outlines. On the base every trunk
point was already clear of the tap cells, so no tap cell moved and the clock stage's DEF equals
release 2.0's byte for byte. The base never stepped in release 2.0 either.

The trim judges the core-clock inputs with the lowered minimum input delay still applied, as the
repair does: in the ECO stage the delay goes back to the constraints' 0 only after the trim and its
second repair, so it cannot take back a buffer that the allowance asked for. The stage now measures
its own estimate error. Before a removal each endpoint's estimate is its worst slack less the
removed buffers' delays. After it the endpoint's slack is read again on the new extraction,
on every endpoint whose estimate lies within 10 ps of the margin. With the 1 ps guard of the square
derivative the worst error was 1.10 ps on the base (``u_ingress.in_seg[2]``, FF) and 0.33 ps on
the square, so the guard is 1.5 ps on both. On the layouts of this release the error was 1.31 ps
and 0.37 ps.

The settings files hold geometry only. ``input_hold_allowance``, ``trunk_exact`` and
``hold_trim_guard`` are gone. The spine edges' pin-access check now takes the window that run
record 43 derived, 27 to 57 nm, in place of the 30 nm floor.

Synthesis reads the partition's constraints with ``CAF_OUTLINE`` set to ``netlist``, a case that
holds the budgets the released netlists were synthesized against. With the derived budgets it
would have given another netlist (first difference at line 16,365). Both netlists are now byte-
equal to release 2.1's.

The layouts
-----------

Both outlines went from the netlists to GDS with the budgets of run record 42, in 3 min 45 s for
the base and about the same for the square at 4 threads. The derivation and the flat sessions of
the final layouts (flow's extraction, both grades, functional and shift modes):

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - square
   * - allowance derived on the routed top (FF)
     - 5.12 ps
     - 4.10 ps
   * - the same offset on the final layout, SS / FF
     - 3.11 / 6.06 ps
     - 2.10 / 4.09 ps
   * - flat reference register at FF, final layout
     - ``u_slice4/u_lane1.dump_i[3]``
     - ``u_slice4/u_fft.u_butterfly.rounded_a_q[25]``
   * - hold from the core inputs, flat, SS / FF
     - +21.62 / +7.22 ps
     - +35.03 / +11.03 ps
   * - flat hold, SS / FF
     - +21.6 / +7.2 ps
     - +26.0 / +8.0 ps
   * - hold buffers kept by the trim (of those the repair left)
     - 95 of 1,050
     - 110 of 806

The square's derivation equals its final layout's offset within 0.01 ps. The base's falls 0.94 ps
short at FF and 0.94 ps at SS. The derivation reads the route stage's extraction and the final
layout the final one, after the ECO stage routed 700 nets again: the top's registers arrive 0.56
to 0.65 ps later there and the partitions' 1.6 ps earlier to 0.7 ps later, instance by instance.
That 0.94 ps is bounded by the 1.5 ps guard, which flat timing checks on every run (it fails where
the final offset exceeds the allowance and the guard, seen on a lowered derivation in make test),
and the core inputs keep +7.22 ps of flat hold at FF. With sign-off's extraction, on a first base
build with this method and release 2.1's budgets, the offset was 5.49 / 2.92 ps against a derived
4.10 / 8.43 ps: the allowance is the worst of the four, 8.43 ps, which covers both.

Not run here: sign-off and the model check on these layouts, which the sign-off record and the
release run cover (run record 46).
