Run 49, the sign-off record of release 2.3
==========================================

``SIGNOFF_ARGS=--record make signoff`` ran from a clean clone of commit 169a4e7 beside the
project, with an empty build folder: both outlines built from the checkout, with the register
port's repair of 8206426 and release 2.3's digests committed. It ended ``total 6231 s, 169a4e7,
PASS``. The testbench of that commit is release 2.2's with the repaired RTL; the reset sweep came
after it (run record 48) and is in the release run.

* all eight configurations SIGNOFF PASS, the partitions with 28 checks and the tops with 29, since
  ``record`` is not compared in a ``--record`` run and wrote the figures to ``runs/signoff.csv``
* both outlines' GDS equal to release 2.3's committed digests; the partitions' are release 2.2's
  as well, rebuilt on this machine from the same scripts
* the hand-off of both outlines, the twelve reads alone matching the final sessions and the
  renamed reference failing on both
* every own script on both outlines at both grades: floorplan, H-tree, lockup window, SLVT, hold
  buffers, hold need, scan shift, flat timing with both extractions, model check, X check, clock
  gate check and the bench in four states

Sign-off figures of the tops (the partitions' equal release 2.2's, run record 46):

.. list-table::
   :header-rows: 1

   * - configuration
     - setup
     - hold
     - power
     - drop
   * - ``fundao_caf``
     - +140.5 ps
     - +12.1 ps
     - 136.13 mW
     - 0.59%
   * - ``fundao_caf_1152``
     - +32.0 ps
     - +12.1 ps
     - 144.35 mW
     - 0.62%
   * - ``fundao_caf_square``
     - +159.8 ps
     - +7.5 ps
     - 132.53 mW
     - 0.88%
   * - ``fundao_caf_square_1152``
     - +51.2 ps
     - +7.5 ps
     - 140.33 mW
     - 0.92%

Own scripts (flow's extraction, base / square): flat setup +141.2 / +139.2 ps at 1.024 GHz and
+32.6 / +30.6 ps at 1.152 GHz, flat hold +29.5 / +23.3 ps at SS and +10.6 / +8.0 ps at FF;
insertion 483.1 / 446.4 ps, core skew 41.0 / 24.4 ps, tap skew 1.6 / 2.1 ps; model check within
1.6 / 3.1 ps; SLVT 10.73 / 8.23% flat; top hold buffers 190 / 77 (0.55 / 0.26% of the top's cell
area); lockup window +33.2 / +33.4 ps. With sign-off's extraction the flat setup is +145.2 /
+144.8 and +36.6 / +36.2 ps, and the flat hold at FF +10.1 / +7.5 ps.

The input hold allowance, derived by the flat sessions of each routed top, is 10.13 ps on the base
(5.12 ps in release 2.2) and 4.27 ps on the square (4.10 ps), and the final layouts' offsets equal
it. On the base's new top the mean arrival of the top's registers at FF is 242.1 ps, 3.3 ps later
than release 2.2's, and the top's reference (now ``u_sequencer.done_count[24]``) lies 10.13 ps
after the flat session's; the ECO stage therefore holds the core inputs 10.13 ps longer and
places 190 hold buffers where release 2.2 had 95.
Three of them sit on each ``smp_valid`` path to the ingress registers, which is why the base top's
setup at 1.152 GHz, on ``smp_valid`` to ``u_ingress.in_i[15]``, is +32.0 ps where release 2.2's
worst was the merger's divider at +56.2 ps.
