fundao-caf release notes
========================

Each release is named by its commit, because a copy of the branch carries no tags. A release is
rebuilt from a clean checkout of its commit (``git checkout COMMIT``) with the make targets that
the README of that commit gives, and ``make signoff`` with ``SIGNOFF_ARGS=--release`` there
repeats its release run.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - what it changed
     - release run
   * - 2.3
     - 492b4d7
     - the register port's handshake runs on through a core reset; new tops of both outlines,
       the partitions' layouts unchanged
     - run record 50
   * - 2.2
     - 8145c33
     - one method for the derived figures on both outlines, budgets derived again, hand-off
       constraints that stand alone; every drawn layer of both outlines is new
     - run record 47
   * - 2.1
     - b8e5af9
     - the square derivative beside release 2.0's base, which stays unchanged
     - run record 41
   * - 2.0
     - 6bec0ee
     - every mask, from an RTL with release 1.5's function and the ABORT rule of the interface
     - run record 38
   * - 1.5
     - cddf747
     - a change of function in metal on release 1.4's routed top, with 15 spare cells (``make
       eco2``)
     - run record 34
   * - 1.4
     - 9282e1d
     - spare cells at both levels, the H-tree trunk routed first and fewer hold buffers
     - run record 30
   * - 1.3
     - 8a477b2
     - the 1.152 GHz grade
     - run record 24
   * - 1.2
     - f6f2936
     - clock gating at both levels, release 1.1 folded into the RTL
     - run record 21
   * - 1.1
     - 2d6a6cf
     - an ECO on release 1.0's routed top (``THRESHOLD`` and the ``weak`` bit)
     - run record 17
   * - 1.0
     - 618fac1
     - the first hand-off
     - run record 13

Release 2.3
-----------

Release 2.3 repairs the register port across a core reset and lays out both outlines' tops again.
The partitions, clocks, modes, names, grades, floorplans, outlines, port budgets and limits are
release 2.2's, and so is ``ID`` (0xCAF0_0404).

* Up to release 2.2 a core reset that fell while an access's acknowledge was on its way back could
  make the host side take the completed access again, or make the core carry out an access whose
  acknowledge had already left the core domain; that second acknowledge answered the host's next
  access, which was lost (run record 48). The core reset now leaves the request's synchronizer
  and the acknowledge alone, so the four-phase handshake runs on through it. The interface
  specification (Resets, ``core_rst_n`` alone) counts the host edges that can still carry
  ``reg_ack`` after the fall (the access completes at edge 4 at the latest, one edge later where
  the synchronizer resolves late), says that such a read returns the value before the reset, and
  that no write is carried out twice.
* The testbench sweeps core resets of 2 to 30 core cycles across back-to-back accesses in 1 ns
  steps (356 trials in ``core_reset``, and ``+test=reset_sweep`` alone); release 2.2's register
  port fails 71 of them, which ``make test`` checks. The monitor of ``reg_ack`` during a core
  reset follows the new rule.
* The interface specification states what it left open: the output stage's two words and cycle
  ``L`` under back-pressure, ``PASS`` once idle and the ``STATUS`` values of the ``WEAK_SEEN``
  examples, discards in pass 0, ``RESULT_LO`` and ``RESULT_HI`` as the last record word taken,
  the other bits of ``CONFIG`` and ``STATUS``, ``STREAMING``, ``MERGING`` and the fall of
  ``BUSY``, ``smp_ready`` after an acting ABORT and a request held through a host reset.
* GDS digests: release 2.3's of both outlines at both levels, which ``make signoff`` checks. The
  partitions' equal release 2.2's. Release 2.0's, 2.1's and 2.2's digest files stay, the start
  checks of metal-only changes of those releases, rebuilt from their own commits (6bec0ee,
  b8e5af9, 8145c33). No ECO script or metal patch of an earlier release is in the tree; release
  1.5's metal change (``make eco2``) runs at its own commit, cddf747.

Release 2.3 is commit 492b4d7. ``make signoff`` from a clean checkout of it, with
``SIGNOFF_ARGS=--release``, is its release run (run record 50). The sign-off record is run record
49.

Masks
~~~~~

The partitions of both outlines equal release 2.2's on every layer. Each top differs on 31 of its
layers (of 49 on the base, 48 on the square): the register port's change moves the top's
synthesis, placement and routing. The labels, the pins of M4, M5 and M7 to M9, and the M8 and M9
mesh with vias 7 and 8 keep their digests.

Release 2.2 and release 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 (run records 45 and 46) against release 2.3 (run record 49). Sign-off figures unless
noted; the partitions' figures are release 2.2's and are left out. The flat, insertion, skew,
SLVT and hold-buffer figures are the project's scripts on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.024 GHz, 2.2 / 2.3
     - base 1.152 GHz, 2.2 / 2.3
     - square 1.024 GHz, 2.2 / 2.3
     - square 1.152 GHz, 2.2 / 2.3
   * - top setup, through the partitions' views
     - +164.8 / +140.5 ps
     - +56.2 / +32.0 ps
     - +149.8 / +159.8 ps
     - +41.2 / +51.2 ps
   * - top hold
     - +8.8 / +12.1 ps
     - the same
     - +7.7 / +7.5 ps
     - the same
   * - flat setup
     - +141.2 / +141.2 ps
     - +32.7 / +32.6 ps
     - +137.9 / +139.2 ps
     - +29.3 / +30.6 ps
   * - flat hold, SS and FF
     - +21.6, +7.2 / +29.5, +10.6 ps
     - the same
     - +26.0, +8.0 / +23.3, +8.0 ps
     - the same
   * - flat, sign-off's extraction: setup; hold SS and FF
     - +145.2; +21.8, +8.8 / +145.2; +29.2, +10.1 ps
     - +36.6; +21.8, +8.8 / +36.6; +29.2, +10.1 ps
     - +144.8; +25.3, +7.7 / +144.8; +25.0, +7.5 ps
     - +36.2; +25.3, +7.7 / +36.2; +25.0, +7.5 ps
   * - flat hold from the core inputs at FF
     - +7.22 / +13.33 ps
     - the same
     - +11.03 / +10.39 ps
     - the same
   * - input hold allowance
     - 5.12 / 10.13 ps
     - the same
     - 4.10 / 4.27 ps
     - the same
   * - insertion SS, FF; core skew SS, FF
     - 485.4, 263.9; 40.6, 26.9 / 483.1, 270.1; 41.0, 34.4 ps
     - the same
     - 448.7, 241.8; 23.8, 20.9 / 446.4, 238.5; 24.4, 18.7 ps
     - the same
   * - H-tree tap-to-tap skew SS, FF
     - 1.1, 0.6 / 1.6, 0.8 ps
     - the same
     - 1.6, 0.7 / 2.1, 0.9 ps
     - the same
   * - model check, worst port
     - 2.1 / 1.6 ps
     - the same
     - 3.6 / 3.1 ps
     - the same
   * - engine power
     - 136.22 / 136.13 mW
     - 144.45 / 144.35 mW
     - 132.55 / 132.53 mW
     - 140.36 / 140.33 mW
   * - static drop, top (worse rail)
     - 0.59% / 0.59%
     - 0.62% / 0.62%
     - 0.88% / 0.88%
     - 0.92% / 0.92%
   * - SLVT, flat
     - 10.86% / 10.73%
     - the same
     - 8.16% / 8.23%
     - the same
   * - hold buffers, top (count)
     - 0.32% (95) / 0.55% (190)
     - the same
     - 0.33% (110) / 0.26% (77)
     - the same
   * - top cells after synthesis; top cell area
     - 16,178; 2,952.8 / 16,074; 2,968.3 um2
     - the same
     - 16,178; 2,923.4 / 16,074; 2,943.6 um2
     - the same
   * - chain 19 lockup latch, core flop to latch hold at FF
     - +32.0 / +33.2 ps
     - the same
     - +36.3 / +33.4 ps
     - the same

On the base's new top the top's registers arrive 3.3 ps later at FF on average, and the derived
input hold allowance doubles to 10.13 ps. The ECO stage holds the core inputs that much longer,
with 190 hold buffers, three of them on each ``smp_valid`` path to the ingress registers, so the
base top's worst path at 1.152 GHz is ``smp_valid`` to ``u_ingress.in_i[15]`` at +32.0 ps (the
merger's divider at +56.2 ps in release 2.2). Flat setup, search time (9,361 cycles), outlines,
channels and spare cells are release 2.2's.

Skipped, sampled or estimated in release 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* No bench holds a ``START`` through a core reset of the full top. An access held through the
  reset now reaches the sequencer two core edges sooner after it, one edge after the partitions
  leave their reset (run record 48); that margin is argued, not tested.
* No simulation shows a synchronizer that resolves late, so the rule's extra edge is argued.
* The register port's unit bench has no back-to-back accesses and accepts either value for a
  write across a reset; only the top-level sweep checks the rule.
* The sweep rides on the ``core_reset`` run, since the sign-off command allows the bench twelve
  runs. The bench's twelve runs took 22 to 28 s of the command's 40 s on a loaded machine.
* CI (``make test``, 95 checks) took 28 min 36 s beside the release run, and 20 min 15 s on an
  otherwise idle machine from a fresh clone of 24bcf20, whose changes after the release are
  documents only: 15 s over the aim of 20 minutes.
* The order of the two resets at power-up and after scan shift (the interface specification,
  Scan: ``core_rst_n`` rising no earlier than one ``host_clk`` cycle plus two ``core_clk`` cycles
  after ``host_rst_n`` falls) rests on counting edges in the RTL (run record 51). No check applies
  both resets at that bound.
* Carried over from release 2.2: the budget derivation not a fixed point, offsets midway and
  the partition's minimum output delays not derived, the allowance derived on the route stage's
  extraction, OpenSTA and the shift SDCs, and from earlier releases fake SRAMs, the rule deck on
  sampled windows, scan without capture or ATPG, ``scan_en`` fall untimed, 406 compare points on
  random cycles, old mutant survivors, the fold proof combinational, no ECO on the derivative's
  spare grid, the GDS digest's dependence on cell order and ``LANES`` = 3 not built.

Release 2.2
-----------

Release 2.2 is a new drop of both outlines for chip integration. The RTL, the netlists (byte for
byte), clocks, modes, names, grades, floorplans, outlines and limits are release 2.1's. What
changes is how the flow derives its figures, now the same on both outlines, and the hand-off
constraints, which no longer need a file of the sign-off command's installation.

* Hand-off SDCs stand alone. Each names the reference register that the level's final session
  picked, escaped as the netlist writer writes it, and sources nothing. ``make handoff`` builds
  both outlines and reads every hand-off SDC alone against its level's final session, and a copy
  with a renamed reference fails that read. A chip session reads the top's SDC only (the
  integration notes, Release 2.2, hand-off constraints).
* Port budgets of both outlines at both grades come from one derivation, with each instance's
  offset between the partition's reference and the top's measured flat (run record 42):
  base 410/430/530/530/620 ps at 1.024 GHz and 360/370/480/480/560 ps at 1.152 GHz, square
  360/440/520/460/630 and 300/380/470/400/570 ps (broadcast, replica in, replica out, surface
  read in, outputs). The base's output group at 1.152 GHz keeps 54.7 ps after the offset, with
  the top's setup uncertainty counted once.
* The top's input hold allowance is read in flat sessions of the routed top, the worst difference
  of the two reference registers over both corners and modes: 5.12 ps on the base and 4.10 ps on
  the square. The old emulation was 0.9 ps late on every instance (run record 45).
* H-tree trunk buffers at their points of the geometry on both outlines, one hold-buffer trim rule
  with a 1.5 ps guard from the trim's own measured error, and settings files that hold geometry
  only.
* The spine edges' pin-access window, 27 to 57 nm, is derived from the technology LEF and
  checked at both limits (run record 43). The growth of FF insertion from release 1.5 to 2.0 is
  traced to release 2.0's new top placement (host spares and port rows), not to a script.
* GDS digests: release 2.2's of both outlines at both levels, which ``make signoff`` checks.
  Release 2.0's and 2.1's digest files stay as they were, the start checks of metal-only changes
  of those releases, rebuilt from their own commits. The base now changes by design, so the gate
  against release 2.0 is no longer part of ``make signoff``; ``make gds-gate`` still runs it,
  and ``make test`` still sees it, and the check against release 2.2's digests, fail on a changed
  start.

Release 2.2 is commit 8145c33. ``make signoff`` from a clean checkout of it, with
``SIGNOFF_ARGS=--release``, is its release run (run record 47). The sign-off record is run record
46.

Masks
~~~~~

Every drawn layer of both outlines changes at both levels, since the partitions' budgets moved
every partition's placement and the tops follow. Only pins and labels keep their digests: M4 and
M5 pins and the M1, M2, M4 and M5 labels of the partitions, and the M7 to M9 pins and labels of
the tops (27 of 35 partition layers and 43 of 49 top layers differ on the base, 27 of 34 and 42
of 48 on the square).

Release 2.1 and release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 (run records 37, 40 and 41) against release 2.2 (run records 45 and 46). Sign-off
figures unless noted. The flat, insertion, skew, SLVT and hold-buffer figures are the project's
scripts on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.024 GHz, 2.1 / 2.2
     - base 1.152 GHz, 2.1 / 2.2
     - square 1.024 GHz, 2.1 / 2.2
     - square 1.152 GHz, 2.1 / 2.2
   * - partition setup
     - +35.8 / +94.7 ps
     - +35.2 / +36.1 ps
     - +128.2 / +126.0 ps
     - +44.9 / +38.2 ps
   * - partition hold
     - +10.0 / +9.3 ps
     - +10.0 / +9.3 ps
     - +9.3 / +9.5 ps
     - +9.3 / +9.5 ps
   * - top setup, through the partitions' views
     - +151.3 / +164.8 ps
     - +42.7 / +56.2 ps
     - +144.4 / +149.8 ps
     - +35.8 / +41.2 ps
   * - top hold
     - +11.4 / +8.8 ps
     - +11.4 / +8.8 ps
     - +8.6 / +7.7 ps
     - +8.6 / +7.7 ps
   * - flat setup
     - +136.8 / +141.2 ps
     - +28.3 / +32.7 ps
     - +130.9 / +137.9 ps
     - +22.4 / +29.3 ps
   * - flat hold, SS and FF
     - +28.6, +9.9 / +21.6, +7.2 ps
     - the same
     - +26.0, +6.9 / +26.0, +8.0 ps
     - the same
   * - flat, sign-off's extraction: setup; hold SS and FF
     - +140.1; +28.0, +10.0 / +145.2; +21.8, +8.8 ps
     - +31.5; +28.0, +10.0 / +36.6; +21.8, +8.8 ps
     - +137.8; +25.9, +7.4 / +144.8; +25.3, +7.7 ps
     - +29.3; +25.9, +7.4 / +36.2; +25.3, +7.7 ps
   * - flat hold from the core inputs at FF
     - not measured / +7.22 ps
     - the same
     - not measured / +11.03 ps
     - the same
   * - input hold allowance
     - 7.0 ps set by hand / 5.12 ps derived
     - the same
     - 3.8 / 4.10 ps derived
     - the same
   * - insertion SS, FF; core skew SS, FF
     - 485.1, 268.7; 33.1, 30.6 / 485.4, 263.9; 40.6, 26.9 ps
     - the same
     - 455.4, 245.2; 29.0, 21.9 / 448.7, 241.8; 23.8, 20.9 ps
     - the same
   * - H-tree tap-to-tap skew SS, FF
     - 1.6, 0.7 / 1.1, 0.6 ps
     - the same
     - 0.4, 0.3 / 1.6, 0.7 ps
     - the same
   * - model check, worst port
     - 2.3 / 2.1 ps
     - 2.3 / 2.1 ps
     - 3.6 / 3.6 ps
     - 3.6 / 3.6 ps
   * - power, partition and engine
     - 16.46, 135.97 / 16.49, 136.22 mW
     - 17.42, 144.17 / 17.45, 144.45 mW
     - 16.16, 133.41 / 16.04, 132.55 mW
     - 17.09, 141.32 / 16.96, 140.36 mW
   * - static drop, partition and top (worse rail)
     - 0.16%, 0.58% / 0.16%, 0.59%
     - 0.17%, 0.62% / 0.17%, 0.62%
     - 0.17%, 0.88% / 0.17%, 0.88%
     - 0.17%, 0.93% / 0.17%, 0.92%
   * - SLVT, flat
     - 11.28% / 10.86%
     - the same
     - 8.26% / 8.16%
     - the same
   * - hold buffers, partition and top (top count)
     - 2.62%, 0.42% (132) / 1.88%, 0.32% (95)
     - the same
     - 2.81%, 0.27% (82) / 2.61%, 0.33% (110)
     - the same
   * - partition utilization, placed
     - 58.34% / 58.32%
     - the same
     - 58.0% / 57.97%
     - the same
   * - chain 19 lockup latch, core flop to latch hold at FF
     - +33.3 / +32.0 ps
     - the same
     - +35.7 / +36.3 ps
     - the same

The base's partition gains 58.9 ps of setup at 1.024 GHz because its broadcast budget fell from
560 to 410 ps. Flat hold at FF is 2.7 ps lower on the base, where the allowance fell from a
hand-set 7 ps to the derived 5.12 ps and the trim kept 95 hold buffers instead of 132. Search
time (9,361 cycles), outlines, channels and spare cells are release 2.1's.

Skipped, sampled or estimated in release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The budget derivation is not a fixed point: derived again on the layouts built to its budgets,
  it gives budgets up to 40 ps apart, though every group keeps both sides (run record 46).
* The derivation counts offsets midway between early and late, while a session counts input
  budgets from its reference's late arrival and output budgets from its early one; the partition's
  minimum output delay of 0 ps promises less hold than the top needs on the merger outputs (12.8
  ps on the base, 9.7 ps on the square, run record 42). Flat timing confirms both outlines, and
  the minimum delays are not derived.
* The allowance is derived on the route stage's extraction. The final layout's own offset was
  0.94 ps larger on the base, within the 1.5 ps guard that flat timing checks; with sign-off's
  extraction the per-corner offsets move by up to 2 ps, within the allowance.
* OpenSTA reading the hand-off SDCs loses the clock behind the kit's clock gates in the shift
  mode; the integration notes say so. The escaping was seen to matter only in its unbraced form.
* Carried over from release 2.1: fake SRAMs; the rule deck on sampled windows; scan without
  capture or ATPG; ``scan_en`` fall untimed; 406 compare points on random cycles; old mutant
  survivors; the fold proof combinational; no ECO on the derivative's spare grid; the GDS digest's
  dependence on cell order; ``LANES`` = 3 not built.

Release 2.1
-----------

Release 2.1 adds a second hardening of release 2.0's design, the square derivative, for a chip
that leaves the engine a slot of at most 310 um a side. Release 2.0 stays in it unchanged: the
same scripts build the base, and its GDS must equal release 2.0's per-layer digests on every
layer, or ``make signoff`` fails. The integration notes say what the derivative changes for the
chip (Release 2.1, the square derivative).

* Outline: tall partitions of 64.044 x 136.080 um (``lag_slice_tall``, 8,715.1 um2) in a die of
  295.876 x 296.460 um (``fundao_caf_square``, 87,715.4 um2). The macros stand in two columns
  against the partition's west and east edges, the west column mirrored so that every pin face
  looks into the logic column between them, and the lanes in a row along the 64 um spine edge
  (the floorplan document, Tall partition).
* Pins: on the 64 um edge the merger's first 45 pins go west of the clock, beyond the broadcast
  and scan, and the other 68 east of it (``doc/generated/lag_slice_tall_pins.csv``).
* Top: the base's row order, orientations and port edges. The spine is 23.76 um, sized at 45% of
  the derivative's own placed top cells on the full die width, and the lower row stands two rows
  above the die's south edge so that the router reaches the partitions' pins at both spine edges
  (the top floorplan document, Square top). Bump array and feed points are laid out again over
  the square die (98 bumps).
* Budgets: the tall partition's port budgets at both grades are derived from the derivative's
  own layout, the top's share and the partition's share of each group measured and the rest of
  the cycle split evenly (the floorplan document, Port budgets of the tall partition).
* Flow: one set of layout scripts and one settings file an outline (``flow/outlines/``,
  ``make OUTLINE=square``). Three fixes that the derivative's work found in shared scripts stand
  behind the settings with the base's values reproducing release 2.0: the top's input hold
  allowance derived from the layout, the H-tree's buffers at their points of the geometry, and a
  guard on the ECO stage's hold buffer trim. The floorplan check learned the derivative
  (``pin_faces``, the depth stack's gaps, ``die_sides``), and the base's digests became a hard
  gate.
* RTL, testbench, netlists, clocks, modes, ports, scan chains and resets are release 2.0's.

Release 2.1 is commit b8e5af9. ``make signoff`` from a clean checkout of it, with
``SIGNOFF_ARGS=--release``, gave ``SIGNOFF PASS`` on all eight configurations: ``lag_slice``,
``lag_slice_1152``, ``lag_slice_tall`` and ``lag_slice_tall_1152`` with 29 checks each, and
``fundao_caf``, ``fundao_caf_1152``, ``fundao_caf_square`` and ``fundao_caf_square_1152`` with
30 each. Every own script passed on both outlines at both grades, in 4,714 s (run record 41). Its
record check matched the base's figures with release 2.0's record (run record 37) and the
derivative's with run record 40. The per-layer digests of the derivative's GDS are
committed as ``doc/generated/release_2.1_gds_digest_lag_slice_tall.txt`` and
``_fundao_caf_square.txt`` (``make OUTLINE=square gds-digest``), the start check for a later
metal-only change of the derivative, which ``make signoff`` compares (``make OUTLINE=square
gds-check``). Release 2.0's digests are not replaced.

Masks
~~~~~

Every mask of the derivative is new at both levels. The base's masks are release 2.0's.

Base and derivative
~~~~~~~~~~~~~~~~~~~

Release 2.0 (run records 37 and 38) and the derivative (run records 40 and 41) at both grades. Sign-off
figures unless noted. The flat, insertion, skew, SLVT and hold-buffer figures are the project's
scripts on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - base, 1.024 GHz
     - base, 1.152 GHz
     - square, 1.024 GHz
     - square, 1.152 GHz
   * - partition outline, die
     - 92.232 x 94.500 um, 408.628 x 209.250 um
     - the same
     - 64.044 x 136.080 um, 295.876 x 296.460 um
     - the same
   * - partition setup, hold
     - +35.8, +10.0 ps
     - +35.2, +10.0 ps
     - +128.2, +9.3 ps
     - +44.9, +9.3 ps
   * - top setup, hold, through the partitions' views
     - +151.3, +11.4 ps
     - +42.7, +11.4 ps
     - +144.4, +8.6 ps
     - +35.8, +8.6 ps
   * - flat setup; hold SS and FF
     - +136.8; +28.6, +9.9 ps
     - +28.3; +28.6, +9.9 ps
     - +130.9; +26.0, +6.9 ps
     - +22.4; +26.0, +6.9 ps
   * - flat, sign-off's extraction: setup; hold SS and FF
     - +140.1; +28.0, +10.0 ps
     - +31.5; +28.0, +10.0 ps
     - +137.8; +25.9, +7.4 ps
     - +29.3; +25.9, +7.4 ps
   * - insertion SS, FF; skew SS, FF
     - 485.1, 268.7; 33.1, 30.6 ps
     - the same
     - 455.4, 245.2; 29.0, 21.9 ps
     - the same
   * - insertion SS; skew SS, FF, sign-off's extraction
     - 457.5; 35.4, 25.1 ps
     - the same
     - 426.4 ps; skew not recorded
     - the same
   * - H-tree tap-to-tap skew SS, FF
     - 1.6, 0.7 ps
     - the same
     - 0.4, 0.3 ps
     - the same
   * - model check, worst port
     - 2.3 ps
     - 2.3 ps
     - 3.6 ps
     - 3.6 ps
   * - power, partition and engine
     - 16.46 and 135.97 mW
     - 17.42 and 144.17 mW
     - 16.16 and 133.41 mW
     - 17.09 and 141.32 mW
   * - static drop, partition and top
     - 0.16% and 0.58%
     - 0.17% and 0.62%
     - 0.17% and 0.88%
     - 0.17% and 0.93%
   * - SLVT flat (partition, top)
     - 11.28% (12.02%, 5.45%)
     - the same
     - 8.26% (8.67%, 4.95%)
     - the same
   * - hold buffers, share of cell area, partition and top
     - 2.62% and 0.42% (132 at the top, all needed)
     - the same
     - 2.81% and 0.27% (82 at the top, 75 needed at the margin)
     - the same
   * - partition utilization, at the floorplan and placed
     - 57.0% and 58.34% (58.13% without the spare cells)
     - the same
     - 56.8% and 58.0%
     - the same
   * - plain channels between partitions
     - 9.86 to 9.91 um
     - the same
     - 9.88 to 9.92 um
     - the same
   * - spare clusters, partition and top grid (host cluster apart)
     - 9 and 10
     - the same
     - 8 and 7
     - the same
   * - spare cells, partition; top grid and host cluster
     - 144; 160 and 18 (4 flops on ``host_clk``), none used
     - the same
     - 128; 112 and 18, none used
     - the same
   * - chain 19 lockup latch: core flop to latch hold FF; latch to host flop setup SS
     - +33.3 ps; +4,306.0 ps
     - the same (shift mode)
     - +35.7 ps; not recorded
     - the same (shift mode)
   * - search time, first sample to record
     - 9,361 cycles
     - 9,361 cycles
     - 9,361 cycles
     - 9,361 cycles
   * - partition budgets: broadcast, replica in, surface in, replica out, outputs
     - 560, 420, 600, 600, 600 ps
     - 452, 420, 492, 500, 492 ps
     - 390, 450, 480, 520, 610 ps
     - 340, 390, 430, 470, 560 ps

The square die is 2,210 um2 larger than the base's (87,715 against 85,505 um2), because its three
channels and two end margins run beside partitions 136.08 um tall rather than 94.5 um. Its bump
array is its own (98 bumps over the square die), and its top's static drop is 0.88% against the
base's 0.58%. Its partition is faster at 1.024 GHz only because its budgets are derived for its
own layout (the lag_slice floorplan, Port budgets of the tall partition). The outside takes 185.6
to 507.4 ps of the cycle on the square top, and the remainder is split evenly.

Cell counts
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - planned (requirements)
     - synthesized
     - final without taps and fill, base (release 2.0)
     - final without taps and fill, square derivative
   * - ``lag_slice``, each
     - about 24,000
     - 16,209
     - 18,949, 144 spare cells among them
     - 18,580, 128 spare cells among them
   * - ``fundao_caf`` top logic
     - about 14,000
     - 16,178
     - 19,208, 178 spare cells among them
     - 18,482, 130 spare cells among them
   * - whole engine
     - about 206,000
     - 145,850
     - 170,800
     - 167,122

A partition comes out near 16,000 cells with ``LANES`` = 4, the top of the accepted range,
because synthesis builds its multipliers, butterfly and counters from compound cells (AO, OA,
majority and XOR cells, each doing the work of two to four simple gates), and all storage beyond
the pipeline registers (2,787 flops) sits in the six macros. The top is close to its estimate.
Port buffers, the clock trees, hold and timing repair and the spare cells add the difference
between the synthesized and the final count. The design was neither padded nor cut to reach a
count.

Skipped, sampled or estimated in release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are the limits of what release 2.1 checked on both outlines, and the places where its
margin is thinnest:

* Timing and power through the SRAMs rest on the kit's typical-only, abstract models of the fake
  memories, with a 10% derate. They are estimates, and the memories have no layout. The drop
  analysis takes each memory's own Liberty power and adds the planning figures on top, so its
  figure is above what the planning figures alone would give.
* The sign-off command runs the rule deck on a sample of windows: 36 of the partition's 100 and
  173 of the top's 861 on the base, 36 of the tall partition's 98 and 180 of the square top's 900
  on the derivative. The other windows were not checked.
* Scan is checked by shifting every chain. Capture, fault coverage and ATPG are not run. Both
  shift clocks must come from one source, or from phase-locked sources at a fixed offset inside
  the lockup latch's window. The simulation shifts both from one clock, so the window rests on
  timing alone (the scan and reset checks, Lockup latch).
* The fall of ``scan_en`` at the clock gates' test enables is not timed, because both modes hold
  ``scan_en`` constant. The chip applies both resets with ``scan_en`` low after shifting (design
  review G6 and V2).
* The clock gate check runs on the RTL. The netlists are judged by the bench, sign-off's
  gate-level simulation and the equivalence checks, not by the gate check.
* Sign-off's comparison of the partition's RTL with its netlist settles 406 of 9,237 compare
  points (the butterfly's products) on 20,000 random cycles rather than by proof.
* No input at the partition's ports drives a butterfly sum into saturation, because the block
  shift bounds the operands (lines 30 and 31 of ``rtl/slice_butterfly.sv`` are not covered by the
  bench), and only the FFT unit bench reaches it. Sign-off's mutation check runs the top-level
  bench alone, so it still counts the survivors of run record 20. Two more survivors of a second
  draw (seed 2), a lane's saturation bit and the core reset synchronizer's first stage, fail only
  unit benches (run record 32). No input of the chip saturates a lane.
* Three hand mutants of the ABORT rule (``sequence_open`` not cleared by an acting abort, cleared
  while the last word waits for room, or not reset) cannot be seen at the pins, and only the
  merger's unit bench kills them. One more, the lost reset of the flop that marks a START written
  with an ABORT, passes every bench and is taken as equivalent (the Mutants document of the
  tests).
* From the pins alone the testbench cannot tell release 1.5's later aborted record from a slower
  register port, so release 1.5's RTL passes the ABORT trials up to cycle L and fails from L + 1
  on (``ABORTED`` and ``START_REFUSED``). Under back-pressure only the merger's unit bench checks
  the cycle in which an ABORT still acts.
* The fold proof is combinational, with registers matched by name and the two ``cancel`` nets
  cut. That the cut nets stay 0 while no ABORT is written rests on an argument, not on a
  sequential proof (the fold proof document).
* Fixes that the derivative's work found in shared scripts stand behind the outline's settings,
  with the base's value reproducing release 2.0, and wait for a later release of the base with
  its own review:

  * The base's top still takes a fixed 7 ps input hold allowance from one measurement (run
    record 37). The derivative derives its allowance on the layout (3.8 ps). On the base's layout
    the same derivation gives 7.6 ps, where run record 37's flat session found 10.3 ps, so the
    derivation falls 2.7 ps short of a flat session there and leans on the repair's 5 ps margin
    (the target scripts, Hold allowance of the core inputs).
  * The base's H-tree buffers still step aside from a tap cell, so its level-1 track follows
    where they land, and the full route can still move trunk wire that only the mirror rule
    would catch (run record 36). The derivative's trunk buffers stand at their points of the
    geometry, and a tap in the way moves instead. None had to on its layout.
  * The base's ECO stage trims hold buffers against the margin alone. On the derivative the trim
    left FF hold 0.3 ps under the margin and the repair after it put 373 buffers back, so the
    derivative trims with a 1 ps guard (run record 40).
  * The base's 1.152 GHz partition budgets were never derived (452 ps for the broadcast where
    the top takes 223.5 ps). The derivation of run record 39 on the base's 2.0 layout gives
    360, 370, 480, 480 and 580 ps for the five groups, with only 19.5 ps left on the output
    group (the lag_slice floorplan, Port budgets of the tall partition).

* The rule that an M6 track must cross a partition's pins at least 30 nm inside the spine edge
  rests on six observations (16 and 24 nm shorted, 32 to 56 nm routed clean, run record 39), not
  on the router's rules.
* The derivative's spare grid has 8 clusters in a partition and 7 along the top's spine (the
  base has 9 and 10), placed by the same grid at the same 40 um ECO reach. No ECO of the
  derivative has used them.
* Each outline's settings file is an input of every layout stage of that outline, so any change
  to it rebuilds both of the outline's levels.
* FF insertion and skew grew by about 7 ps from release 1.5 to 2.0 (268.7 and 30.6 ps at FF).
  The cause in the tree was not traced.
* The per-layer GDS digest hashes each placed cell by its index in the file, so a GDS writer that
  orders cells otherwise would change nearly every layer's digest though no shape moved. Both
  outlines are written by the same script, so the gate and the derivative's check hold for this
  flow.
* ``LANES`` = 3 is not built (the specification, Parameters).

Release 2.0
-----------

Release 2.0 is an all-layer revision. Its RTL holds release 1.5's function, written by hand in the
units where each part belongs: flat fits join ``weak`` where the record word is formed, and
``WEAK_SEEN`` sits in the merger's output stage, which sets it, while the register block reads
it. It fixes the one disagreement between the specification and the RTL: an ABORT that comes
after the sequence's last word has entered the output stage is now ignored by every unit, as the
interface specification says (ABORT at the end of a sequence). ``ID`` reads 0xCAF0_0404. The
integration notes say what changes for the chip (Release 2.0).

* RTL: one flag at the output stage, ``sequence_open``, decides an ABORT for the sequencer, the
  merger and the register port in the same cycle. A START written with an ABORT that comes too
  late is refused. The merger takes the register port's abort pulse directly, so an aborted
  record comes one cycle earlier than in release 1.5 (the specification, End of a sequence).
* Proof of the fold: the top RTL is proved equal to release 1.5's, register by register, with
  the ABORT condition and ``ID`` the only points that differ, and the proof fails on exactly
  those when they are not excused (doc/fold_proof.rst, ``make fold-proof``).
* Bench: twelve runs, with every check of release 1.5's bench and new trials of an ABORT in each
  core cycle from L - 3 to L + 3 with and without the readout, START with ABORT in that window,
  ``ID``, and each reset alone in mid-traffic (tb/README.rst). Release 1.5's RTL fails it on the
  ABORT trials and ``ID`` with 18 listed messages. Coverage of the top's RTL is 99.5% of lines and
  97.5% of branches. Sign-off's draw of mutants catches 29 of 30 (18 of 20 in control logic), and
  23 hand mutants of the new lines are all caught or shown equivalent (one), three of them only
  by the merger's unit bench (tests/mutants/README.rst).
* Layout: the same floorplans, outlines, pins, pin order, power grid and H-tree structure as
  release 1.5, with three changes at the top. A host cluster of spare cells with four scan flops
  on ``host_clk`` stands next to the register port, on chain 19's host segment behind the lockup
  latch (run record 35). Six port rows at the south end of the centre channel hold the register
  port's input buffers within 1.7 um of their pins, kept out of the global placement, which
  brings the hand-off model within 2.3 ps of the flat design at every register port input (run
  record 36). The top's hold repair gives the core clock's input ports an allowance of 7 ps for
  the flat clock mean (run record 37).
* Scan: after shifting, both resets with ``scan_en`` low. The scan shift simulation ends with
  them and checks ``reg_ack``, ``smp_ready`` and ``res_valid`` low, and fails with the core reset
  alone.
* Flow: every command of the layout tool's own is called through procedures in ``tools/``, so the
  layout scripts keep to OpenROAD's commands (tools/README.rst). The partition rebuilt through
  them gives release 1.4's GDS on every layer.
* Release 1.5's ECO, its configurations and its make targets left the main branch. Releases 1.5
  and 1.4 are rebuilt from their own commits, cddf747 and 9282e1d.

Release 2.0 is commit 6bec0ee. ``make signoff`` from a clean checkout of it, with
``SIGNOFF_ARGS=--release``, gave ``SIGNOFF PASS`` on ``lag_slice`` and ``lag_slice_1152`` (29
checks each) and ``fundao_caf`` and ``fundao_caf_1152`` (30 each), and every own script passed
at both grades, in 2,761 s (run record 38). The per-layer digests of its GDS are committed as
``doc/generated/release_2.0_gds_digest_lag_slice.txt`` and ``_fundao_caf.txt`` (``make
gds-digest``), the start check for a later metal-only change.

Masks
~~~~~

Every mask of the top is new. The partition's RTL did not change, and its GDS equals release
1.4's and 1.5's on every layer, but it is released again with the top.

Before and after
~~~~~~~~~~~~~~~~

Releases 1.5 (run records 31 and 33, the partition of run record 30) and 2.0 (run record 37) at
both grades. Sign-off figures unless noted. The flat, insertion, skew, SLVT and hold-buffer
figures are the project's scripts on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5, 1.024 GHz
     - 1.5, 1.152 GHz
     - 2.0, 1.024 GHz
     - 2.0, 1.152 GHz
   * - partition setup, hold
     - +35.8, +10.0 ps
     - +35.2, +10.0 ps
     - +35.8, +10.0 ps
     - +35.2, +10.0 ps
   * - top setup, hold, through the partitions' views
     - +149.7, +11.3 ps
     - +41.2, +11.3 ps
     - +151.3, +11.4 ps
     - +42.7, +11.4 ps
   * - flat setup; hold SS and FF
     - +136.8; +24.7, +10.2 ps
     - +28.3; +24.7, +10.2 ps
     - +136.8; +28.6, +9.9 ps
     - +28.3; +28.6, +9.9 ps
   * - flat, sign-off's extraction: setup; hold SS and FF
     - +140.1; +28.0, +10.0 ps
     - +31.5; +28.0, +10.0 ps
     - +140.1; +28.0, +10.0 ps
     - +31.5; +28.0, +10.0 ps
   * - cells, partition and top (without taps and fill)
     - 18,949 and 19,086
     - the same
     - 18,949 and 19,208
     - the same
   * - cell area, partition and top
     - 2,720.0 and 2,979.7 um2
     - the same
     - 2,720.0 and 2,973.8 um2
     - the same
   * - spare cells placed, used (partition; top)
     - 144, 0; 160, 15
     - the same
     - 144, 0; 178, 0
     - the same
   * - spare cells by kind, each grid cluster
     - 2 ``INVx2``, 1 each of ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AOI21x1``,
       ``OAI21x1``, ``AO22x1``, ``XOR2x2``, ``BUFx2``, ``BUFx4``, ``TIEHI``, ``TIELO``, 2
       ``SDFHx1`` on ``core_clk``
     - the same
     - the same, 9 clusters in a partition and 10 at the top
     - the same
   * - host cluster at the top
     - none
     - none
     - a grid cluster's gates and ties, 4 ``SDFHx1`` on ``host_clk`` (18 cells)
     - the same
   * - spare flops, partition and top
     - 18 and 20
     - the same
     - 18 and 24
     - the same
   * - hold buffers, share of cell area, partition and top
     - 2.62% and 0.39% (116)
     - the same
     - 2.62% and 0.42% (132)
     - the same
   * - SLVT share, flat (partition, top)
     - 11.33% (12.02%, 5.88%)
     - the same
     - 11.28% (12.02%, 5.45%)
     - the same
   * - insertion, SS and FF
     - 484.4 and 261.8 ps
     - the same
     - 485.1 and 268.7 ps
     - the same
   * - core-domain skew, SS and FF
     - 31.8 and 23.8 ps
     - the same
     - 33.1 and 30.6 ps
     - the same
   * - H-tree tap-to-tap skew, SS and FF
     - 0.4 and 0.2 ps
     - the same
     - 1.6 and 0.7 ps
     - the same
   * - power, partition (macros, clock network, sequential, combinational, leakage)
     - 16.46 mW (9.47, 1.25, 2.71, 2.23, 0.80)
     - 17.42 mW (9.72, 1.40, 3.03, 2.46, 0.80)
     - 16.46 mW, as 1.5
     - 17.42 mW, as 1.5
   * - power, engine (partitions, clock network, sequential, combinational, leakage)
     - 135.93 mW (131.66, 1.37, 2.33, 0.56, 0.04)
     - 144.12 mW (139.34, 1.54, 2.62, 0.62, 0.04)
     - 135.97 mW (131.66, 1.43, 2.33, 0.56, 0.03)
     - 144.17 mW (139.34, 1.60, 2.61, 0.61, 0.03)
   * - static IR drop, partition and top
     - 0.16% and 0.58%
     - 0.17% and 0.62%
     - 0.16% and 0.58%
     - 0.17% and 0.62%
   * - hand-off model at the register port, worst input against flat
     - 5.37 ps (4 of 48 over 5 ps)
     - 5.37 ps
     - 2.3 ps
     - 2.3 ps
   * - masks changed
     - M1 (via landings), V1 to V4, M2 to M5
     - the same
     - every mask (new layout)
     - the same

The top's setup at 868 ps is 1.5 ps better than release 1.5's, whose worst path was the ECO's
``WEAK_SEEN`` set. Flat hold at SS gained 3.9 ps and lost 0.3 ps at FF, where the scan and sample
inputs are now the thinnest paths, held by the input allowance. The clock's insertion at FF grew
6.9 ps and the core-domain skew 6.8 ps. Runs 36 and 37 saw the top's registers land later
against the partitions' once the port rows were in, but the cause in the tree was not traced.
The H-tree's tap skew went from 0.4 to 1.6 ps at SS, against 20 ps allowed. The top has 122 more
cells, 18 of them the host cluster and 16 more hold buffers. The rest come from repair and were
not traced.

Thinnest paths at 1.152 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's worst setup path at 868 ps in sign-off is the merger's divider step,
``u_merger.fit_spread[1]`` to ``u_merger.u_divider.remainder[24]`` (+42.7 ps), with the sample
port into ``u_ingress.pass_done`` next (+44.2 ps). Flat, the worst path is in a partition
(+28.3 ps, flow's extraction). The set of ``WEAK_SEEN`` from ``res_ready``, release 1.5's worst
path at the top (+41.2 ps), has +110.9 ps flat now that it is in the RTL, and the ABORT rule's
flag ``sequence_open`` has +172.1 ps (run record 37). The partition's groups below are release
1.3's, the worst setup slack at SS of each at 868 ps with the flow's extraction (run 23d, run
record 23). The partition's layout has not changed since release 1.4, and release 2.1's base
keeps it.

.. list-table::
   :header-rows: 1

   * - level
     - group
     - slack
   * - partition
     - the lanes' block sums (21-bit adder behind the count's clear)
     - +32.8 ps
   * - partition
     - the lane multipliers' final adders
     - +35.9 ps
   * - partition
     - the butterfly's sums and rounding
     - +38.2 ps
   * - partition
     - the butterfly's products
     - +39.3 ps
   * - partition
     - the peak tracker's compare
     - +41.7 ps
   * - partition
     - the broadcast from the spine (452 ps budget)
     - +48.1 ps

The partition's worst path at the fast grade, lane 3's block sum, has 30.8 ps of clock skew
against it. Its count register is clocked at 239.2 ps and the sum register, behind the lane's
sum gate, at 208.4 ps (SS). Skew between the gated branches and the registers that feed them is
the largest part of what these paths lose (46 ps on the peak unit's worst path in run 23b).

Views of release 2.0
~~~~~~~~~~~~~~~~~~~~

``make handoff`` gives release 2.0's views in ``build/handoff/``, as listed in the integration
notes. The parasitics are handed over once for each corner's name (``_slow``, ``_typical`` and
``_fast``), as copies of the one extraction, where earlier releases gave one ``_nominal`` file.

Skipped, sampled or estimated in release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything listed for releases 1.4 and 1.5 below still holds but the model check's miss, which
the port rows removed, and in addition:

* The fold proof is combinational, with registers matched by name and the ``cancel`` nets cut.
  That they stay 0 while no ABORT is written is argued, not proved sequentially.
* Three hand mutants of ``sequence_open`` are invisible at the pins and are killed only by the
  merger's unit bench. One, the lost reset of the flop that marks a START written with an ABORT,
  is taken as equivalent.
* The bench places each ABORT's cycle from the pins, and cannot tell release 1.5's later aborted
  record from a slower register port. Under back-pressure only the merger's unit bench checks
  the cycle in which an ABORT still acts.
* The 7 ps input allowance of the top's hold repair is a figure from run 37, not derived from
  the layout itself; the flat timing script is what checks it.

Release 1.5
-----------

Release 1.5 changes the function of the top, made in metal on release 1.4's routed top with 15
of its 160 spare cells. A record word is now ``weak`` when its lag or Doppler fit is flat as well
as when its peak lies below ``THRESHOLD``, and ``STATUS`` bit 12, ``WEAK_SEEN``, tells the host
that a weak record has gone out on the result port. ``ID`` reads 0xCAF0_0304. The interface
specification gives the function (Result record word, Registers, Weak records seen), and the
integration notes what changes for the chip (Release 1.5). The partition, the top's cells and
their places, the pins, the outline, the power grid and the clock tree are release 1.4's. The
ECO's files and make targets named below are in its commit; the main branch no longer has them
from release 2.0 on, and ``git checkout cddf747`` followed by ``make eco2`` rebuilds it.

* ECO: ``make eco2`` rebuilds release 1.4, stops unless each level's GDS gives release 1.4's
  committed per-layer digest, rewires 15 spares and the tie nets (14 gates, among them two
  ``BUFx4`` repeaters, and one scan flop), and routes the 33 nets it touches again on M2 to M5
  by incremental global and detailed routing. The router changed five neighbouring nets on M2
  to M4, which are counted with them (38 nets). No cell is added, removed, moved or resized
  (the ECO's document, Release 1.5 ECO).
* The stage stops on a cell change, on router markers, on any slew or capacitance violator at
  either corner, and on any change of a net on V5 and above. Each stop was seen to fail once
  (run record 31).
* RTL, model and bench changes are patches in ``eco/``, applied to a copy. The patched RTL is
  synthesized only as the reference for equivalence. The bench keeps twelve runs, where
  ``regs`` and ``threshold`` go on with release 1.5's checks.
* Sign-off: ``signoff/fundao_caf_eco2.toml`` and ``signoff/fundao_caf_eco2_1152.toml`` judge the
  ECO with the locked limits of ``fundao_caf`` and ``fundao_caf_1152``, the partition's runs of
  release 1.4, and a ``[frozen]`` table whose start is release 1.4's routed top.
* Hand-off: ``make handoff`` gives release 1.5's views (``make handoff-1.4`` release 1.4's).

Release 1.5 is commit cddf747. ``make signoff`` from a clean checkout of it, with
``SIGNOFF_ARGS=--release``, gave ``SIGNOFF PASS`` on ``lag_slice`` and ``lag_slice_1152`` (29
checks each), ``fundao_caf`` and ``fundao_caf_1152`` (30 each) and ``fundao_caf_eco2`` and
``fundao_caf_eco2_1152`` (31 each), and every own script passed on both layouts at both grades
but the listed model check, in 4,201 s (run record 34). The per-layer digest of the ECO's top is
committed as ``doc/generated/release_1.5_gds_digest_fundao_caf.txt`` (``make gds-digest-eco2``).

Masks
~~~~~

The ECO's GDS against release 1.4's committed digest of the top differs on M1 to M5 and V1 to V4
and on no other layer (run record 31). M1 changes only by the via landings of the touched nets.

.. list-table::
   :header-rows: 1

   * - masks
     - release 1.5
   * - changed
     - M1 (via landings), V1, M2, V2, M3, V3, M4, V4, M5
   * - unchanged
     - every base layer, V0, V5, M6, V6, M7, V7, M8, V8, M9, the pins and the partition

Before and after
~~~~~~~~~~~~~~~~

Releases 1.3 (run records 23 and 24), 1.4 (run records 29 and 30) and 1.5 (run records 31 and
33) at both grades. Sign-off figures unless noted; the flat, insertion, skew, SLVT and
hold-buffer figures are the project's scripts on the flow's extraction. Release 1.5's partition
is release 1.4's.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3, 1.024 GHz
     - 1.3, 1.152 GHz
     - 1.4, 1.024 GHz
     - 1.4, 1.152 GHz
     - 1.5, 1.024 GHz
     - 1.5, 1.152 GHz
   * - partition setup, hold
     - +41.8, +9.5 ps
     - +36.2, +9.5 ps
     - +35.8, +10.0 ps
     - +35.2, +10.0 ps
     - +35.8, +10.0 ps
     - +35.2, +10.0 ps
   * - top setup, hold, through the partitions' views
     - +156.7, +11.1 ps
     - +48.2, +11.1 ps
     - +157.6, +11.2 ps
     - +49.1, +11.2 ps
     - +149.7, +11.3 ps
     - +41.2, +11.3 ps
   * - flat setup; hold SS and FF
     - +141.3; +27.3, +9.6 ps
     - +32.8; +27.3, +9.6 ps
     - +136.8; +25.9, +10.2 ps
     - +28.3; +25.9, +10.2 ps
     - +136.8; +24.7, +10.2 ps
     - +28.3; +24.7, +10.2 ps
   * - cells, partition and top (without taps and fill)
     - 18,800 and 19,162
     - the same
     - 18,949 and 19,086
     - the same
     - 18,949 and 19,086
     - the same
   * - cell area, partition and top
     - 2,709.4 and 2,973.4 um2
     - the same
     - 2,720.0 and 2,979.7 um2
     - the same
     - 2,720.0 and 2,979.7 um2
     - the same
   * - spare cells placed, used, left (partition; top)
     - none
     - none
     - 144, 0, 144; 160, 0, 160
     - the same
     - 144, 0, 144; 160, 15, 145
     - the same
   * - hold buffers, share of cell area, partition and top
     - 2.77% and 1.37% (484 at the top)
     - the same
     - 2.62% and 0.39% (116)
     - the same
     - 2.62% and 0.39% (116)
     - the same
   * - SLVT share, flat (partition, top)
     - 11.49% (12.22%, 5.74%)
     - the same
     - 11.33% (12.02%, 5.88%)
     - the same
     - 11.33% (12.02%, 5.88%)
     - the same
   * - insertion, SS and FF
     - 510.7 and 273.0 ps
     - the same
     - 484.4 and 261.7 ps
     - the same
     - 484.4 and 261.8 ps
     - the same
   * - core-domain skew, SS and FF
     - 42.9 and 28.6 ps
     - the same
     - 31.8 and 23.7 ps
     - the same
     - 31.8 and 23.8 ps
     - the same
   * - H-tree tap-to-tap skew, SS and FF
     - 9.3 and 7.5 ps
     - the same
     - 0.4 and 0.2 ps
     - the same
     - 0.4 and 0.2 ps
     - the same
   * - power, partition (macros, clock network, sequential, combinational, leakage)
     - 16.41 mW (9.49, 1.24, 2.68, 2.20, 0.80)
     - 17.37 mW (9.75, 1.39, 3.00, 2.43, 0.80)
     - 16.46 mW (9.47, 1.25, 2.71, 2.23, 0.80)
     - 17.42 mW (9.72, 1.40, 3.03, 2.46, 0.80)
     - 16.46 mW, as 1.4
     - 17.42 mW, as 1.4
   * - power, engine (partitions, clock network, sequential, combinational, leakage)
     - 135.48 mW (131.31, 1.29, 2.30, 0.55, 0.04)
     - 143.62 mW (138.94, 1.45, 2.59, 0.61, 0.04)
     - 135.93 mW (131.66, 1.37, 2.33, 0.56, 0.04)
     - 144.12 mW (139.34, 1.54, 2.62, 0.62, 0.04)
     - 135.93 mW (131.66, 1.37, 2.33, 0.56, 0.04)
     - 144.12 mW (139.34, 1.54, 2.62, 0.62, 0.04)
   * - static IR drop, partition and top
     - 0.16% and 0.58%
     - 0.17% and 0.62%
     - 0.16% and 0.58%
     - 0.17% and 0.62%
     - 0.16% and 0.58%
     - 0.17% and 0.62%
   * - nets routed again, masks changed
     - every mask (new layouts)
     - the same
     - every mask (new layouts)
     - the same
     - 38 nets; M1 (via landings), V1 to V4, M2 to M5
     - the same

Release 1.5 costs 7.9 ps of setup at the top at both grades, because the set of ``WEAK_SEEN``
from ``res_ready`` is now the top's worst path, and 1.2 ps of flat hold at SS (24.7 against
25.9 ps) on the same path into ``res_valid``, whose required time is 1.25 ps later; the cause of
that shift was not traced further. Every other figure is release 1.4's, or within 0.1 ps of
it.

Views of release 1.5
~~~~~~~~~~~~~~~~~~~~

``make handoff`` gives release 1.5's views in ``build/handoff/``, with the same files as release
1.3's set. The top's GDS, netlist, abstract, timing models, parasitics and tap report come from
the ECO's layout (``build/eco2``), and the partition's views are release 1.4's, which the ECO does
not change. The first line of ``build/handoff/MANIFEST`` names the release and where the top was
taken from. ``make handoff-1.4`` gives release 1.4's views in ``build/handoff-1.4/``.

Skipped, sampled or estimated in releases 1.4 and 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything listed for release 1.3 below still holds but its H-tree item, which release 1.4
fixed, and in addition:

* The model check's miss is now at four register port inputs, 5.37 ps at ``reg_wdata[23]``, in
  both releases (``signoff/pending``).
* The ECO was timed in its own stage at the flow's 868 ps, and by the sign-off command at both
  grades; its hand-made mutants ran in the four-state simulator only (run record 32).
* An ABORT that meets a record held on offer at the result port leaves ``ABORTED`` set while the
  record goes out, against the interface specification; this is open in every release (run
  record 32).
* A second mutant draw (seed 2) left two survivors outside the ECO that no test answers yet.

Release 1.4
-----------

Release 1.4 is release 1.3 with spare cells designed in at both levels, so that a later fix can
be made in the metal and via masks alone, and with three findings of release 1.3 fixed. Function,
the programming model (``ID`` stays 0xCAF0_0204), outlines, floorplans, macro places, pins and
pin order, the power grid, the H-tree's structure and the 20 scan chains are release 1.3's.

* Spare cells: 9 clusters of 16 cells in each partition (144 cells, 17.85 um2) and 10 along the
  spine (160 cells, 19.83 um2), each with two scan flops, two tie cells, two inverters, NAND2,
  NOR2, AND2, OR2, AOI21, OAI21, AO22, XOR2 and BUFx2 and BUFx4 (the specification, Spare
  cells). The clusters are placed by a stage script before fill and are fixed, their inputs
  tied, their outputs open. The spare flops hang on the ungated register tree and are stitched
  into the 20 chains, which stay balanced.
* The H-tree's trunk is routed before every other net, so that its mirrored nets carry equal
  wire on each layer. Tap skew came back from 9.3 to 0.4 ps at SS (run record 26).
* The top's hold buffers that the final extraction does not need are taken out by a scripted
  step: 116 stay at the top, each needed at SS or FF in func or shift (run record 28).
* The model check's miss at the register port is listed in ``signoff/pending``. Four attempts at
  its cause failed or were reverted (run record 27), so the row stays, with release 1.4's figure.
* Checks: the floorplan check holds the spares to the plan (count and mix a level, reach from
  every register, ties, open outputs, placed and fixed), the flat timing and model checks leave
  out the spares' open outputs and still stop on a loaded driver without parasitics, and a
  per-layer digest of each level's GDS is committed (``make gds-digest``).

Release 1.4 is commit 9282e1d. ``make signoff`` from a clean checkout of it, with
``SIGNOFF_ARGS=--release``, gave ``SIGNOFF PASS`` on ``lag_slice`` and ``lag_slice_1152`` (29
checks each) and on ``fundao_caf`` and ``fundao_caf_1152`` (30 each), every own script passed
at both grades but the listed model check, and the clean build's GDS gave the committed digest
of each level (run record 30; figures in run record 29). Its views are release 1.3's set, from
its own layout.

Release 1.3
-----------

Release 1.3 adds a 1.152 GHz speed grade (core clock 868 ps) to the 1.024 GHz one. The same
RTL, netlists and GDS are signed off at both clocks; the layout is built at the faster one.
Function, the programming model (``ID`` stays 0xCAF0_0204), outlines, floorplans, macro places,
pins and pin order, the power grid, the H-tree and the 20 scan chains are release 1.2's.

* Constraints: one functional SDC a level, in which ``CAF_GRADE`` (1024 by default, or 1152)
  picks the core period and, at the partition, the port budgets of the grade. The top's port
  budgets are absolute and the same at both grades; the register port's crossings are bounded
  to one core period of the grade. The fast grade's partition budgets are derived in the
  floorplan document (Budgets of the 1.152 GHz grade).
* Sign-off: ``signoff/lag_slice_1152.toml`` and ``signoff/fundao_caf_1152.toml`` judge the same
  netlists and GDS at 868 ps, with the locked limits of that grade, design descriptions whose
  core clock is 0.868 ns (so the bench, its gate-level runs and the power workload run at that
  period), and power goals set before the first routed run (19.7 and 163.3 mW). The 1.024 GHz
  configurations keep release 1.2's goals (19.3 and 160.0 mW).
* Synthesis and layout read the SDCs at 868 ps. Release 1.2, timed at 868 ps, missed by 85.8 ps
  (run record 22): its carry networks were ripple chains that synthesis built for 976.6 ps.
  Synthesized for 868 ps, the same RTL meets it with no pipeline change.
* Layout: the top's placement repairs setup before the clock tree, and the scan chains visit
  one clock branch after another, which took the top's hold buffers from 4.22% of its cell area
  (release 1.2) to 1.37% (run record 23).
* Checks: flat timing, the model check, the four-state reset check, the clock gate check and the
  four-state bench take the grade; ``make signoff`` runs all four configurations and those checks
  at both grades, and ``make test`` the fast grade's early checks and its bench at 0.868 ns.
* Hand-off: a functional SDC for each grade with its period and budgets written in, and the
  partition's port budget table of each grade. Timing views, netlists, parasitics and GDS are
  one set for both grades.

Release 1.3 is commit 8a477b2. ``make signoff`` from a clean checkout of it, with
``SIGNOFF_ARGS=--release``, gave ``SIGNOFF PASS`` on ``lag_slice`` and ``lag_slice_1152`` (29
checks each) and on ``fundao_caf`` and ``fundao_caf_1152`` (30 each), with both grades' power
goals, in 3,565 s; every own script passed at both grades but the model check, whose miss is
listed below (run record 24).

Before and after
~~~~~~~~~~~~~~~~

Release 1.2 at 1.024 GHz (run records 19 and 21) against release 1.3 at both clocks (run 23d,
run record 24). Sign-off figures unless noted; the flat, insertion, skew, SLVT and hold-buffer
figures are the project's scripts on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2, 1.024 GHz
     - 1.3, 1.024 GHz
     - 1.3, 1.152 GHz
   * - partition setup WNS, TNS (SS)
     - +27.9 ps, 0
     - +41.8 ps, 0
     - +36.2 ps, 0
   * - partition hold, SS and FF
     - +28.5 and +9.6 ps
     - +27.0 and +9.5 ps
     - +27.0 and +9.5 ps
   * - top setup WNS, TNS (SS), through the partitions' views
     - +69.4 ps, 0
     - +156.7 ps, 0
     - +48.2 ps, 0
   * - top hold, SS and FF
     - +34.9 and +12.0 ps
     - +33.3 and +11.1 ps
     - +33.3 and +11.1 ps
   * - flat setup WNS, TNS; hold SS and FF (flow's extraction)
     - +22.8 ps, 0; +28.6 and +9.8 ps
     - +141.3 ps, 0; +27.3 and +9.6 ps
     - +32.8 ps, 0; +27.3 and +9.6 ps
   * - cells, partition and top (final, without taps and fill)
     - 18,619 and 20,568
     - 18,800 and 19,162
     - the same
   * - cell area, partition and top (sign-off)
     - 2,703.5 and 3,086.4 um2
     - 2,709.4 and 2,973.4 um2
     - the same
   * - SLVT share, flat (partition, top)
     - 8.74% (9.32%, 4.54%)
     - 11.49% (12.22%, 5.74%)
     - the same
   * - hold buffers, share of cell area, partition and top
     - 3.47% and 4.22%
     - 2.77% and 1.37%
     - the same
   * - insertion, root to the latest clock pin, SS and FF
     - 491.9 and 274.9 ps
     - 510.7 and 273.0 ps
     - the same
   * - core-domain skew, SS and FF
     - 32.7 and 32.9 ps
     - 42.9 and 28.6 ps
     - the same
   * - H-tree tap-to-tap skew, SS and FF
     - 1.9 and 1.8 ps
     - 9.3 and 7.5 ps
     - the same
   * - power, partition (macro clock pins, planning figures, clock network, sequential,
       combinational, leakage)
     - 16.37 mW (2.48, 7.00, 1.22, 2.67, 2.19, 0.80)
     - 16.41 mW (2.48, 7.00, 1.24, 2.68, 2.20, 0.80)
     - 17.37 mW (2.74, 7.00, 1.39, 3.00, 2.43, 0.80)
   * - power, engine (partitions, clock network, sequential, combinational, leakage)
     - 135.22 mW (130.96, 1.36, 2.29, 0.58, 0.03)
     - 135.48 mW (131.31, 1.29, 2.30, 0.55, 0.04)
     - 143.62 mW (138.94, 1.45, 2.59, 0.61, 0.04)
   * - static IR drop, partition and top
     - 0.16% and 0.58%
     - 0.16% and 0.58%
     - 0.17% and 0.62%

Views of release 1.3
~~~~~~~~~~~~~~~~~~~~

``make handoff`` gives release 1.3's views in ``build/handoff/``, as release 1.2's (below),
except for the constraints and budget tables, which come one a grade:

.. list-table::
   :header-rows: 1

   * - view
     - files in ``build/handoff/``
   * - top functional constraints, one a grade, with the period written in
     - ``fundao_caf/fundao_caf_func_1024.sdc``, ``fundao_caf/fundao_caf_func_1152.sdc``
   * - top shift constraints, both grades
     - ``fundao_caf/fundao_caf_shift.sdc``
   * - partition functional constraints, one a grade, with period and budgets written in
     - ``lag_slice/lag_slice_func_1024.sdc``, ``lag_slice/lag_slice_func_1152.sdc``
   * - partition shift constraints, both grades
     - ``lag_slice/lag_slice_shift.sdc``
   * - partition port budgets, one a grade
     - ``lag_slice/lag_slice_port_budgets_1024.csv``, ``lag_slice/lag_slice_port_budgets_1152.csv``

What differs between the grades: the core clock's period, the partition's functional budgets of
the broadcast (560 and 452 ps), the replica output (600 and 500 ps), the surface read port and
the outputs to the merger (600 and 492 ps), and the register port's crossing bounds (976.5625 and
868 ps). Everything else, the timing models included, is one set: a Liberty model's arcs do not
depend on the clock's period.

Skipped, sampled or estimated in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything listed for release 1.2 below still holds, and in addition:

* The top's hand-off timing model misses the model check's 5 ps tolerance at one register port
  input at both grades: 6.3 ps pessimistic on setup and 5.1 ps optimistic on hold at
  ``reg_wdata[21]`` (SS), since the model lumps the 100 um of wire between the south-edge pin and
  its first buffer. The check fails in ``make signoff``, and this is its listed miss.
* The H-tree's east half comes 7 to 9 ps after its west half (tap skew 9.3 ps, limit 20 ps); the
  longer east route was not traced.
* Both grades' power rests on the fake memories' typical-only models and the planning figures,
  as before.

Release 1.2
-----------

Release 1.2 lowers the engine's power on the workload from 351.43 to 135.22 mW by clock gating
at both levels, and folds release 1.1 into the RTL. Function, the programming model (``ID`` stays
0xCAF0_0204), outlines, pins and pin order, the partition's port budgets, the H-tree and the 20
scan chains are those of release 1.1.

* RTL: every macro clock pin of a partition has a gate of its own, open in the cycles with an
  access on that port (10 gates). Each memory wrapper's read-data register is gated to the cycle
  after a read (6), and the lanes' sums (4), the butterfly's stages (4), the peak unit's
  registers (2) and the replica's flops (1) have one gate for each group with a common enable,
  27 gates in a partition. The top gates each of the 32 preamble words, the merger's exponent store and each
  of the readout buffer's nine entries (42 gates). Every gate is the clock-gate wrapper
  (``rtl/caf_clock_gate.sv``), and its test enable is ``scan_en``, so every gated flop shifts. The
  specification's Clock gating section gives each gate's enable and the budget its saving.
* Release 1.1 folded in: the ``THRESHOLD`` register and the record's ``weak`` bit are RTL, the
  top's own scan stage inserts chain 19's lockup latch, and the top's shift constraints are
  1.1's. ``eco/`` and the ECO configuration left main.
* Layout: both levels were laid out again with the same floorplans and flow. The macros' gates
  stay on the partition's register tree with the drive of ``ICGx3_ASAP7_75t_L``, and the top
  builds its gated nets' trees before the register net's (the clock tree document, Clock gates).
* Checks: the clock gate check (``tools/gate_check.sh``) binds a checker into every unit with
  gates and compares each gated clock with the unit's use in every cycle, and the reset check
  judges every gated clock after reset.

Release 1.2 is commit f6f2936. ``make signoff`` from a clean checkout of it, with
``SIGNOFF_ARGS=--release``, gave ``SIGNOFF PASS`` on ``lag_slice`` (29 checks) and ``fundao_caf``
(30), with the power goals, and every own script passed (run record 21).

Figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value, release 1.2 (baseline without gates)
     - run
   * - power on the workload, ``lag_slice`` and ``fundao_caf`` (sign-off, typical corner)
     - 16.37 mW and 135.22 mW (42.98 and 351.43 mW)
     - run records 19 and 18
   * - partition setup and hold (sign-off)
     - +27.9 ps, +9.6 ps (+38.5, +9.8)
     - the same
   * - top setup and hold through the partitions' views (sign-off)
     - +69.4 ps, +12.0 ps (+73.3, +11.4)
     - the same
   * - static drop, partition and top (sign-off)
     - 0.16% and 0.58% (0.50% and 1.53%)
     - the same
   * - flat setup, hold SS, hold FF (flow's extraction)
     - +22.8 ps, +28.6 ps, +9.8 ps (+32.2, +27.0, +10.0)
     - flat timing script (run record 19)
   * - flat setup, hold SS, hold FF (sign-off's extraction)
     - +27.8 ps, +28.5 ps, +9.6 ps
     - the same, with sign-off's parasitics of both levels
   * - insertion and core-domain skew at SS (flow's extraction)
     - 491.9 ps, 32.7 ps (465.9, 55.8)
     - the same
   * - tap-to-tap skew SS, FF
     - 1.9 ps, 1.8 ps (2.2, 1.3)
     - tap report
   * - hold buffers, share of cell area, partition and top
     - 3.47%, 4.22% (2.88%, 0.72%)
     - hold-buffer script
   * - SLVT share flat
     - 8.74% (9.24%)
     - SLVT script
   * - lockup latch window, ``host_clk`` against ``core_clk``
     - 4.2 ns before to 5.2 ns after
     - lockup window (run record 19)
   * - top model against the flat design, largest difference at a port group
     - 2.2 ps
     - model check on the hand-off views
   * - search time
     - 9,361 cycles
     - the bench's workload run

Views of release 1.2
~~~~~~~~~~~~~~~~~~~~

``make handoff`` gives release 1.2's views of both levels, each written from its database as
before, in ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - view
     - files in ``build/handoff/``
     - size (bytes)
   * - top GDS, partitions merged
     - ``fundao_caf/fundao_caf.gds``
     - 76,097,426
   * - top netlist, and the partition's beside it
     - ``fundao_caf/fundao_caf.v``, ``fundao_caf/lag_slice.v``
     - 2,625,443 and 6,604,511
   * - top abstract
     - ``fundao_caf/fundao_caf.lef``
     - 83,908
   * - top timing models, SS, TT and FF
     - ``fundao_caf/fundao_caf_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 580,304, 576,624 and 572,794
   * - top parasitics (one extraction for SS and FF)
     - ``fundao_caf/fundao_caf_nominal.spef``
     - 18,801,385
   * - top constraints, two modes
     - ``fundao_caf/fundao_caf_func.sdc``, ``_shift.sdc``
     - 4,045 and 4,145
   * - H-tree tap report
     - ``fundao_caf/htree.rpt``
     - 8,316
   * - partition GDS, netlist, abstract
     - ``lag_slice/lag_slice.gds``, ``.v``, ``.lef``
     - 31,647,724, 6,604,511 and 29,635
   * - partition timing models, SS, TT and FF
     - ``lag_slice/lag_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 458,323, 485,766 and 480,474
   * - partition parasitics
     - ``lag_slice/lag_slice_nominal.spef``
     - 22,939,683
   * - partition constraints, pins and port budgets
     - ``lag_slice/lag_slice_func.sdc``, ``_shift.sdc``, ``_pins.csv``, ``_port_budgets.csv``
     - 2,079, 2,106, 5,016 and 2,457

Skipped, sampled or estimated in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything listed for releases 1.1 and 1.0 below still holds, apart from the ECO's own items, and
in addition:

* The power of the macros rests on the kit's typical-only fake models, which put 1.345 pJ on
  each edge of a macro clock pin, and the limits' planning figures are added whatever the
  macro's clock does. The macro figures, 80% of the partition's power before and 58% after, are
  estimates.
* The savings of the flops' gates in the budget are upper bounds, because a flop's internal
  power also follows its data.
* The fall of ``scan_en`` at the gates' test enables is not timed, since both modes hold
  ``scan_en`` constant. The DFT document requires a core reset after shifting (design review
  G6).
* The preamble words' gate enables take the core reset, which is asserted asynchronously at the
  pin and released through the reset synchronizer, so a word's gate opens on every reset edge.
* Sign-off's RTL-to-netlist comparison of the partition rests on 20,000 random cycles for 392
  of its 9,223 compare points (the butterfly's products), as its notes list.
* The clock gate check runs on the RTL only. The netlists are judged by the bench, by sign-off's
  gate-level simulation and by the equivalence checks.
* Sign-off's mutation check runs the top-level bench alone and counts six survivors. Five are
  killed by own tests in ``make test`` (the clock gate check's FFT schedule and two unit
  benches), and the sixth changes nothing that a test can see (run record 20).


Release 1.1
-----------

Release 1.1 changed the top alone, as an ECO on the routed top of release 1.0. The eight
``lag_slice`` partitions and all of the partition's views were 1.0's. It is rebuilt from commit
2d6a6cf (``git checkout 2d6a6cf``), whose ``eco/`` scripts and ECO document describe it. Release 1.2 folds
its changes into the RTL, so main no longer builds the ECO.

* Function: the ``THRESHOLD`` register at 0x0020 and the record's ``weak`` bit (bit 58,
  ``RESULT_HI`` bit 26), copied at START like the other settings; ``ID`` reads 0xCAF0_0204
  (the interface specification). With ``THRESHOLD`` at 0 every record equals 1.0's.
* Scan: a lockup latch between the core and host flops of chain 19, and shift constraints that
  time both clocks as one source. The shift clocks must still come from one source or from
  phase-locked ones, but ``host_clk`` may lie between 4.3 ns before and 5.2 ns after
  ``core_clk`` at the pins.
* Layout: the patched RTL was synthesized, and the cones of the registers whose function changed
  were found against 1.0's routed netlist by structure and by proof, copied into 1.0's routed
  database, placed, clocked, put on the scan chains and routed incrementally. That added 552
  cells, removed 179, swapped 72 to another threshold, moved none and routed 1,934 nets again
  (run record 16).

``make signoff`` from a clean checkout of commit 2d6a6cf, with ``SIGNOFF_ARGS=--release``, gave
``SIGNOFF PASS`` on ``lag_slice`` (29 checks), ``fundao_caf`` (30) and ``fundao_caf_eco1`` (31),
and every own script passed (run record 17).

Figures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - top setup and hold through the partitions' views (sign-off)
     - +27.7 ps, +8.8 ps
     - record run of the ECO's sign-off, layout of commit 5bfc442 (run record 16)
   * - static drop of the top (sign-off)
     - 1.53% VDD, 1.38% VSS
     - the same run
   * - power of the engine (sign-off, typical corner, workload)
     - 351.5 mW
     - the same run
   * - flat setup, hold SS, hold FF (flow's extraction)
     - +9.0 ps, +27.0 ps, +9.2 ps
     - flat timing script on the ECO's layout (run record 16)
   * - flat setup, hold SS, hold FF (sign-off's extraction)
     - +23.4 ps, +26.9 ps, +8.8 ps
     - the same, on sign-off's layout and parasitics
   * - insertion, skew at SS
     - 468.4 ps, 62.9 ps (443.0 ps, 63.3 ps with sign-off's extraction)
     - flat timing script on the ECO's layout
   * - tap-to-tap skew SS, FF
     - 9.2 ps, 6.0 ps
     - tap report on the ECO's layout
   * - lockup latch window, ``host_clk`` against ``core_clk``
     - 4.3 ns before to 5.2 ns after
     - lockup window on the ECO's layout
   * - top model against the flat design, largest difference at a port group
     - 3.0 ps
     - model check on the hand-off views of release 1.1
   * - SLVT share flat and top, hold-buffer share top
     - 9.08%, 1.78%, 0.45%
     - own scripts on the ECO's layout
   * - search time
     - 9,361 cycles
     - the bench's workload run

Views of release 1.1
~~~~~~~~~~~~~~~~~~~~

The top's files are the ECO's, each written from its database as 1.0's were. The partition's
files are 1.0's, rebuilt from the same inputs. Two builds of a GDS differ only in the dates of
its library and cell records: the GDS of the workspace and of the clean release run matched
record for record once those were left out, at both levels.

.. list-table::
   :header-rows: 1

   * - view
     - files in ``build/handoff/fundao_caf/``
     - size (bytes)
   * - top GDS, partitions merged
     - ``fundao_caf.gds``
     - 75,415,244
   * - top netlist, and the partition's beside it
     - ``fundao_caf.v``, ``lag_slice.v``
     - 2,438,649 and 6,630,984
   * - top abstract
     - ``fundao_caf.lef``
     - 83,908
   * - top timing models, SS, TT and FF
     - ``fundao_caf_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 588,837, 587,696 and 581,387
   * - top parasitics (one extraction for SS and FF)
     - ``fundao_caf_nominal.spef``
     - 18,099,883
   * - top constraints, two modes (the shift mode's as 1.2's ``constraints/fundao_caf_shift.sdc``)
     - ``fundao_caf_func.sdc``, ``_shift.sdc``
     - 4,045 and 4,157
   * - H-tree tap report
     - ``htree.rpt``
     - 8,228

ASAP7 has one set of extraction rules, and sign-off extracts SS and FF from the same rules, so
one SPEF serves both corners, as in release 1.0.

Skipped, sampled or estimated in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything listed for release 1.0 below still holds, and in addition:

* The shift simulation drives both clocks from one clock, so it shows that chain 19 shifts
  through the latch, not how much skew the latch tolerates. The window rests on the hop's timing,
  at 50% duty.
* The scan trace was seen to fail on a wrong latch (run record 16) by hand on a copy of the
  database; ``make test`` has no routed ECO database, so it is not a case there.
* The unit testbench of the register port (``tests/unit/top``) tests release 1.0's RTL; the
  patch does not change it, and the top-level testbench covers the new register.
* 57 nets of the new cones agree with a net of 1.0 over 256 random patterns but were not
  proved equal by Yosys, so their cones were copied rather than reused (run record 16).
* The top's setup margin is now the ECO's new read multiplexer into ``u_regs.access_rdata``
  (+9.0 ps with the flow's extraction, +27.7 ps at sign-off).

Release 1.0
-----------

Release 1.0 hands fundao-caf to chip integration as one hard block, ``fundao_caf``, with its
eight ``lag_slice`` partitions merged. Every view is rebuilt from the checkout by ``make
handoff`` (doc/integration.rst, What is handed over), and ``make signoff`` rebuilds both levels
from the RTL to GDS and runs the sign-off command and the project's own scripts on them. Release 1.0 is commit 618fac1. ``make signoff`` from a clean checkout of it, with
``SIGNOFF_ARGS=--release``, gave ``SIGNOFF PASS`` at both levels (29 and 30 checks) and every own
script passed (run record 13). The sections below are release 1.0's. ``make handoff`` now gives
release 1.1's top views, whose sizes are in Views of release 1.1.

Views of release 1.0
--------------------

.. list-table::
   :header-rows: 1

   * - view
     - files in ``build/handoff/``
     - size (bytes, layouts of commit 60b5e64)
   * - top GDS, partitions merged
     - ``fundao_caf/fundao_caf.gds``
     - 73,627,422
   * - top netlist, and the partition's beside it
     - ``fundao_caf/fundao_caf.v``, ``fundao_caf/lag_slice.v``
     - 2,356,098 and 6,630,984
   * - top abstract
     - ``fundao_caf/fundao_caf.lef``
     - 83,908
   * - top timing models, SS, TT and FF
     - ``fundao_caf/fundao_caf_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 590,749, 588,452 and 582,033
   * - top parasitics (one extraction for SS and FF)
     - ``fundao_caf/fundao_caf_nominal.spef``
     - 17,432,203
   * - top constraints, two modes
     - ``fundao_caf/fundao_caf_func.sdc``, ``_shift.sdc``
     - 4,045 and 4,067
   * - H-tree tap report
     - ``fundao_caf/htree.rpt``
     - 8,252
   * - partition GDS, netlist, abstract
     - ``lag_slice/lag_slice.gds``, ``.v``, ``.lef``
     - 31,191,706, 6,630,984 and 29,635
   * - partition timing models, SS, TT and FF
     - ``lag_slice/lag_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 455,300, 483,915 and 476,381
   * - partition parasitics
     - ``lag_slice/lag_slice_nominal.spef``
     - 21,583,952
   * - partition constraints, two modes
     - ``lag_slice/lag_slice_func.sdc``, ``_shift.sdc``
     - 2,079 and 2,106
   * - partition pin order and port budgets (generated, also committed in ``doc/generated/``)
     - ``lag_slice/lag_slice_pins.csv``, ``lag_slice/lag_slice_port_budgets.csv``
     - 5,016 and 2,457

``build/handoff/MANIFEST`` lists every file with its size and SHA-256.

Figures of record of release 1.0
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - partition setup and hold (sign-off)
     - +38.5 ps, +9.8 ps
     - record run of ``make signoff`` on commit f819cbb (run record 13)
   * - top setup and hold through the partitions' views (sign-off)
     - +64.1 ps, +8.8 ps
     - the same run
   * - static drop, partition and top (sign-off)
     - 0.50%; 1.52% VDD and 1.38% VSS
     - the same run
   * - power, partition and top (sign-off, typical corner, workload)
     - 43.0 mW; 351.3 mW
     - the same run
   * - flat setup, hold SS, hold FF (flow's extraction)
     - +32.2 ps, +27.0 ps, +9.2 ps
     - flat timing script, layouts of commit 60b5e64 (run record 14)
   * - flat setup, hold SS, hold FF (sign-off's extraction)
     - +36.6 ps, +26.9 ps, +8.8 ps
     - the same, on sign-off's layout and parasitics
   * - insertion, skew at SS
     - 464.6 ps, 61.2 ps
     - flat timing script, layouts of commit 60b5e64
   * - tap-to-tap skew SS, FF
     - 7.6 ps, 5.0 ps
     - ``make htree-fundao_caf``, layouts of commit 60b5e64
   * - top model against the flat design, largest difference at a port group
     - 3.0 ps
     - model check, hand-off views of the layouts of commit 60b5e64
   * - search time
     - 9,361 cycles
     - the bench's workload run, in every sign-off run
   * - SLVT share flat, hold-buffer share partition and top
     - 9.06%, 2.88%, 0.43%
     - own scripts, layouts of commit 60b5e64


Skipped, sampled or estimated
-----------------------------

* SRAM timing and power rest on the kit's fake SRAM models, with a typical view only and no
  layout. Their timing takes a 10% derate, and their power in the drop analysis is the Liberty
  power plus the locked planning figures, so the drop figures are estimates.
* The sign-off command's rule deck runs on a sample of windows (36 of the partition's 100, 173
  of the top's 861 in the run on commit f819cbb). The other windows were not checked, and the
  markers of the rules that the kit's stock blocks break too are not judged.
* Scan is checked by shifting every chain in simulation. Capture, fault coverage and ATPG
  were not run.
* ``LANES`` = 3 is not built.
* Power comes from an activity run without cell delays, so glitch power is left out.
* The top's timing models leave out the constraints' exceptions between ``core_clk`` and
  ``host_clk``, so they time the register port's crossings as ordinary paths.
* The top's timing models agree with the flat design within 3.0 ps on the sample, result and
  register ports at SS and FF (model check, doc/signoff_scripts.rst). At the register port the
  model is 2.5 to 3 ps optimistic on hold, because it lumps the port wires ahead of the first
  buffer.
* The thinnest setup margins are ripple carry chains of majority cells in the partition's
  butterfly and the top's divider (run record 11). They were left as synthesis built them.
