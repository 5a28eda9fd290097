Run 37, the release 2.0 candidate
=================================

Release 2.0's RTL (release 1.5's function folded in, the ABORT rule and ``ID`` 0xCAF0_0404), the
layout tool's commands behind procedures, the host spares of run 35 and the port rows of run 36
were merged and both levels built in the main build folder at the 1.152 GHz grade. The
partition's RTL did not change, and its GDS gave release 1.4's per-layer digest on every layer,
so the procedures changed nothing there either.

37a is the first build with everything merged. The flow's own timing passed, but the flat timing
script failed on hold at FF in both modes::

  func   FF          276.0        0.0       -1.1       -1.1      268.7     30.6
  u_merger.u_buffer.g_entry[4].word[46]$_DFFE_PP_/SI   278.58  277.48   -1.11 (VIOLATED)

The path runs from ``scan_in[18]`` to the first flop of chain 18. An input's budget counts from
the register closest to the clock's mean arrival, and that is the top's mean in the top's own
sessions and the whole engine's in the flat one. The ECO stage adds the difference to its hold
margin from an estimate, which gave 4.1 ps (top 239.6 ps, flat 235.5 ps at FF). A flat session at
FF, run by hand, put the engine's mean at 231.1 ps and its reference 10.3 ps before the top's,
so the estimate fell 6.2 ps short. The port rows and host spares had moved the top's registers
later against the partitions' (run record 36 saw 4.3 ps against 2.2).

Raising the margin of the whole repair by 7 ps (37b) fixed the flat hold but put 960 hold
buffers into the top, 860 of them on register paths that the offset does not touch, as the
hold-buffer check reported. 37c lowers the minimum input delay of the core clock's input ports
by 7 ps instead, only while the ECO stage repairs hold and while the hold-buffer check judges
it, so only the input paths get the allowance. The constraints' own values are set back before
the final figures.

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction)
     - 37a
     - 37b, margin +7 ps
     - 37c, inputs -7 ps
   * - top setup, SS (ps)
     - +34.0
     - +33.9
     - +34.0
   * - top hold, SS / FF (ps)
     - +35.6 / +9.2
     - +37.5 / +19.0
     - +36.9 / +12.0
   * - top hold buffers, needed at the flow's margin
     - 100, 100
     - 960, 100
     - 132, 132
   * - flat hold FF, func and shift (ps)
     - -1.1
     - not run
     - +9.9
   * - flat setup SS at 1.024 / 1.152 GHz (ps)
     - +136.8 / +28.3
     - not run
     - +136.8 / +28.3

Every other own check passed on 37c (``make targets``): the floorplan check of both levels with
the port rows and the host cluster, SLVT 11.28% flat, hold buffers 2.62% and 0.42%, the H-tree
report (tap skew 1.6 ps SS and 0.7 ps FF, level-1 mirror 0.84 um), the lockup window, and the
model check at both grades, where every register port input now agrees with the flat design
within 2.3 ps (release 1.5: 5.37 ps at ``reg_wdata[23]``). The two pending model check rows were
taken out with run 36.

Sign-off
--------

``SIGNOFF_ARGS=--record make signoff`` on 37c (commit bf310d2) passed both partitions and every own
script, and failed both tops on one item::

  FAIL  lvs          6 of 7 items passed, 234 s
        fail wells: 1 n-wells reach no tap (fill every row): 202.77,1.35 um

The point lies in the port rows. Their free spans were kept under placement blockages so that no
repair buffer lands there, and the blockages kept the fill out as well, which left an island of
n-well between two register port buffers with no tap. In 37d the blockages go before the route
stage's fill, and the ECO stage keeps the port rows' fill while it repairs hold, so no buffer can
land there either. Timing and the hold buffers came out as 37c's to 0.1 ps. Both tops then
passed with ``--record`` (29 checks each, ``record`` not applicable while recording)::

  SIGNOFF PASS fundao_caf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS fundao_caf_1152: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS lag_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - 1.024 GHz
     - 1.152 GHz
   * - partition setup, hold (ps)
     - +35.8, +10.0
     - +35.2, +10.0
   * - top setup, hold (ps)
     - +151.3, +11.4
     - +42.7, +11.4
   * - power, partition and engine (mW)
     - 16.46 and 135.97
     - 17.42 and 144.17
   * - static drop, partition and top
     - 0.16% and 0.58%
     - 0.17% and 0.62%
   * - bench mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The partition's GDS equals release 1.4's on every layer, and its figures equal release 1.5's. The
top's core area in the sign-off figures is now 46,337 um2, against 7,392 um2 before the port rows,
because the rows reach the die's south edge and the core is the box around every row. No limit
reads it. The per-layer digests of 37d's GDS were written by ``make gds-digest`` and committed.

The design review's V1 asked for flat timing at 868 ps with ``WEAK_SEEN``'s set path named. A
flat session at SS on 37d (flow's extraction, 1.152 GHz constraints) gave::

  probe u_merger.u_output.weak_seen* setup 110.9 ps from res_ready
  probe u_merger.u_output.sequence_open* setup 172.1 ps from u_merger.state[2]$_SDFF_PP0_/QN
  probe u_regs.start_refused* setup 345.6 ps from u_regs.access_wdata[1]$_DFFE_PP_/QN
  probe u_sequencer.aborted* setup 455.7 ps from u_sequencer.state[0]$_SDFF_PP0_/QN

The set path had +31.9 ps in release 1.5, where it ran through spare cells across the spine. In
the RTL the flop stands beside the port register, and the path is no longer among the top's
thinnest. The top's worst setup path at 868 ps in sign-off is the merger's divider step
(+42.7 ps).
