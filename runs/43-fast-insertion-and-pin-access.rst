Run 43, the fast corner's insertion from release 1.5 to 2.0, and pin access at the spine edges
===============================================================================================

Two items open since release 2.0 were traced on the base outline. The flat insertion and the
core-domain skew at FF had grown by about 7 ps from release 1.5 to 2.0 with no cause named, and
the rule that an M6 track must cross the partitions' pins at least 30 nm inside the spine edge
rested on the six insets of run record 39.

Builds
------

Release 1.5 is commit cddf747 (release 1.4, commit 9282e1d, has the same base layout, and release
1.5's ECO only adds metal to it). It was rebuilt from a clone of its own with ``make
final-fundao_caf`` into an empty build folder, and both GDS files gave release 1.4's committed
per-layer digests (35 and 49 lines equal). Release 2.0's layout was read from release 2.1's
baseline build, whose GDS gives release 2.0's digests on every layer. Release 2.0's three changes
to the top's layout were then built one at a time on release 1.5, from the commits where each
branch ended, and the main branch after each merge:

.. list-table::
   :header-rows: 1

   * - build
     - commit
     - what it adds to release 1.5
   * - 43a
     - cddf747
     - nothing (release 1.5)
   * - 43b
     - 506f640
     - release 2.0's RTL
   * - 43c
     - 64ea5df
     - the host spare cluster (run record 35)
   * - 43d
     - b2daafe
     - the port rows (run record 36, 36b)
   * - 43e
     - 682180b
     - the layout tool's commands as procedures
   * - 43f
     - 61c0de8
     - RTL and host spares, merged
   * - 43g
     - 435ca1f
     - the same and the procedures, merged
   * - 43h
     - 49ea7e8
     - the same and the port rows, merged
   * - 43i
     - afaec35, cb80767
     - the input hold allowance, then the port rows' fill (release 2.0's layout)

Each build took three to four minutes at 4 threads. 43c and 43d gave the final figures of run
records 35 and 36b (setup +38.1 and +59.7 ps SS), and 43e gave release 1.5's layout, byte for
byte in the final DEF.

Each layout was timed flat in the functional mode at SS and FF with the flow's extraction and the
top's 1.152 GHz constraints (the same file in both releases), as the flat timing script does, and
the late arrival of every register and macro clock pin that ``core_clk`` alone reaches was written
out with that script's selection of sinks. The figures of 43a and 43i match the release notes within
0.1 ps::

  release 1.5   SS  insertion 484.4  skew 31.8   FF  insertion 261.7  skew 23.7
  release 2.0   SS  insertion 485.1  skew 33.1   FF  insertion 268.7  skew 30.6
  release 2.0   FF  latest u_merger.u_buffer.g_entry[7].word[48]$_DFFE_PP_/CLK 268.663
                    earliest u_slice0/u_fft.u_butterfly.high_qq_q[22]$_DFF_P_/CLK 238.052

Cause
-----

The latest clock pin at FF is a top register in every build, and the earliest a partition
register at 237.2 to 238.4 ps. Between 43a and 43i the partition sinks moved by -0.5 to +0.9 ps,
the taps by 0.3 ps at FF, and the H-tree's tap skew from 0.2 to 0.7 ps. The growth is the latest
top register's. That register sits behind ``clk_top_head``, the delay chain ahead of it and the
register tree that the clock stage builds below it. The chain lands the top's mean at SS on
placement estimates, and the stage prints::

  43a  clock: top registers 322.3 ps before the chain, 423.2 after 3 buffers (last BUFx4_ASAP7_75t_R)
  43i  clock: top registers 316.9 ps before the chain, 421.5 after 4 buffers (last BUFx2_ASAP7_75t_SL)

The tree builder put the register tree's latency at 185.5 to 199.6 ps (14.1 ps of spread) in 43a and
at 178.5 to 199.4 ps (20.9 ps) in 43i, both inside the 25 ps it is given. Release 2.0's register
tree reached its mean 5.4 ps earlier with a wider spread, the chain took a fourth buffer, and the
trim made it a ``BUFx2_ASAP7_75t_SL``. The clock path of the latest register at FF, late arrivals in
ps:

.. list-table::
   :header-rows: 1

   * - point
     - 43a, SS / FF
     - 43i, SS / FF
   * - chain input (level-1 net)
     - 125.6 / 57.8
     - 125.2 / 57.4
   * - ``clk_top_head/A``
     - 254.9 / 121.7
     - 253.9 / 124.7
   * - latest top register at FF
     - 482.0 / 261.7 (``u_preamble.g_word[28].word[5]``)
     - 483.2 / 268.7 (``u_merger.u_buffer.g_entry[7].word[48]``)

The chain is 0.6 ps shorter at SS and 3.4 ps longer at FF, and the rebuilt tree's latest branch at
FF takes 143.9 ps from the head against 140.0 ps. In 43a the register ``g_entry[7].word[48]``
lay at 248.2 ps at FF. The figures of every build:

.. list-table::
   :header-rows: 1

   * - build
     - FF insertion, skew (ps)
     - SS insertion, skew (ps)
     - head at FF, head to latest (ps)
     - tree alone, spread at SS (ps)
     - chain
     - final setup SS, hold FF (ps)
   * - 43a, release 1.5
     - 261.7, 23.7
     - 484.4, 31.8
     - 121.7, 140.0
     - 322.3, 14.1
     - 3, ``BUFx4_R``
     - +44.2, +11.3
   * - 43b, RTL
     - 258.8, 20.8
     - 484.7, 32.8
     - 127.2, 131.6
     - 311.1, 13.5
     - 4, ``BUFx2_L``
     - +39.6, +7.4
   * - 43c, host spares
     - 266.8, 29.1
     - 485.9, 34.1
     - 118.5, 148.3
     - 328.0, 16.9
     - 3, ``BUFx5_R``
     - +38.1, +9.5
   * - 43d, port rows
     - 263.3, 26.2
     - 482.9, 32.1
     - 118.1, 145.3
     - 325.4, 16.4
     - 3, ``BUFx5_R``
     - +59.7, +9.6
   * - 43e, procedures
     - 261.7, 23.7
     - 484.4, 31.8
     - 121.7, 140.0
     - 322.3, 14.1
     - 3, ``BUFx4_R``
     - +44.2, +11.3
   * - 43f and 43g
     - 264.3, 26.0
     - 485.8, 33.0
     - 127.3, 137.0
     - 310.7, 16.1
     - 4, ``BUFx2_L``
     - +36.5, +6.4
   * - 43h and 43i, release 2.0
     - 268.7, 30.6
     - 485.1, 33.1
     - 124.7, 143.9
     - 316.9, 20.9
     - 4, ``BUFx2_SL``
     - +34.0, +12.0

The chain column gives the buffer count and the last buffer's cell. Every change to the top's
placement rebuilds the tree and its chain, and the latest top register at FF moves either way by up
to 5 ps, while the SS figures stay within 3 ps. Along the main branch the RTL took 2.9 ps off, the
host spares' merge added 5.5 ps and the port rows' merge 4.4 ps. The input hold allowance and the
fill left the clock as it was.

The growth is therefore not a fault of a script. It is a consequence of release 2.0's new top
netlist, host spare cluster and port rows, which moved the top's registers, and it shows at FF
because the tree is balanced and the chain landed at SS alone. The clock stage, the H-tree report
and the partition's clock stage changed only in the procedure names between the two releases, and
43e shows those to be neutral.

Release 2.2's trunk buffers at their points of the geometry (commit 018c300) were built the same
way (43j). The base's clock and final DEF came out byte-equal to 43i's, since no tap cell stood at a
trunk point, so the finding and its figures hold there.

Pin access trial
----------------

The pin access rule was derived from the technology LEF (the top floorplan document, Pin access
at the spine edges). A track must lie 27 to 57 nm inside the edge, because the via's M5 landing
reaches 27 nm to either side of the track and must stay within the pin, which is 84 nm deep. To
see the window on the router itself (43k), ``runs/43-pin-access.tcl`` places one partition abstract
alone on a small die, with its spine edge a given inset from an M6 track, wires every sixth south
pin (23 nets) to a die pin on M5 straight across the channel, and routes. It was run in the layout
tool for every inset from 0 to 63 nm, with the abstracts of release 2.1's baseline (the base's
``lag_slice.lef`` and the tall partition's), in R0 and in R180:

.. list-table::
   :header-rows: 1

   * - abstract and orientation
     - insets without a marker (nm)
     - insets with a short on every net (nm)
   * - base, R0
     - 27 to 57
     - 0 to 26 and 58 to 63
   * - base, R180
     - 27 to 57
     - 0 to 26 and 58 to 63
   * - tall, R0
     - 27 to 57
     - 0 to 26 and 58 to 63
   * - tall, R180
     - 27 to 57
     - 0 to 26 and 58 to 63

All 3,036 markers are M5 shorts of the net with the partition. At 26 nm the short runs 1 nm past
the edge, and at 58 nm 1 nm past the pin's inner end::

  inset 26  bbox = (42.3840, 9.9730) - (42.4080, 10.0580) on Layer M5   edge at 9.974 um
  inset 58  bbox = (42.3840, 9.9420) - (42.4080, 10.0270) on Layer M5   edge at 9.942 um

The tall partition is 64.044 um wide, which leaves its pins 12 nm off the M5 tracks in R180 unless
it moves 12 nm east (``XSHIFT=12``), as the top's placement moves it. Off the tracks the router
stopped with no access point at the insets outside the window instead of routing into shorts.

On release 2.0's routed top, every one of the 552 south pins of each row has its ``VIA56`` on the
single track in the window (y = 94.480 um, 56 nm in, and y = 114.768 um, 48 nm in).

Not run or unchecked
--------------------

Release 1.5's ECO layout was not rebuilt. Its FF figures differ from release 1.4's by 0.1 ps in
the release notes. Flat timing used the flow's extraction only, and the shift mode was not timed.
No change to the landing was tried. A chain and tree landed with the fast corner in view, or a
top tree of one threshold like the partition's, might hold the top's registers at FF, and both are
untested. The pin trial routed one abstract with 23 nets and 10 detailed routing iterations, not a
full top, and insets of 27 to 31 nm and 57 nm have not been routed on a full top. The floorplan
stage still has no upper limit on the inset.
