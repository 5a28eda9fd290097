Integration notes
=================

fundao-caf is delivered as one hard block, ``fundao_caf``, which holds eight copies of the hard
partition ``lag_slice``. These notes describe release 2.3, a new drop of both outlines' tops
with the register port repaired across a core reset (Release 2.3, the register port across a
core reset). Its partitions, port budgets and hand-off method are release 2.2's (commit 8145c33):
the base and the square derivative of release 2.1 (commit b8e5af9, Release 2.1, the square
derivative), from release 2.1's netlists, with port budgets derived again and hand-off SDCs that
stand alone (Release 2.2, hand-off constraints). The function is release 2.0's (commit
6bec0ee), an all-layer revision that carries release 1.5's function in the RTL, ignores an ABORT
that comes after the last word of a sequence, and adds spare flops on the host clock. It has two
speed grades, 1.024 GHz (976.5625 ps) and 1.152 GHz (868 ps): one layout, netlist and GDS an
outline, built at the faster clock and signed off at both, with a functional SDC for each grade. Releases are
named by commit, because a copy of the branch carries no tags. An earlier release, from release 1.0
(commit 618fac1) to release 1.5 (commit cddf747), is rebuilt from a checkout of its own commit
(``git checkout COMMIT``), as the release notes list.

These notes are for the team that places the block on the chip. The ports, registers and
protocols are in the fundao-caf interface, the floorplans in the lag_slice floorplan (partition)
and the fundao-caf top floorplan (top), and the clock tree in the fundao-caf clock tree.

What is handed over
-------------------

``make handoff`` first brings both levels up to date (final layouts, the partition's views and
the H-tree tap report), then gathers the views of both levels in ``build/handoff/``, one folder a
level, and writes ``build/handoff/MANIFEST`` last, with the release on its first line and the size
and SHA-256 of every file. It does the same for the square derivative in
``build/handoff_square/`` (``make OUTLINE=base handoff`` or ``OUTLINE=square`` gathers one).
The top's abstract and timing models are written by ``make handoff`` itself, and each Liberty view of both levels is read back once in a fresh timer session before
the manifest is written. A missing input stops it.

The timing corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
ASAP7 has one set of extraction rules, so each level has a single extraction. It is handed over
once for each corner (``_slow``, ``_typical`` and ``_fast``), and the three files are identical,
as the sign-off command's own SS and FF extractions are.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff/``
     - made by
     - corner and extraction
   * - assembled GDS of the top, partitions merged
     - ``fundao_caf/fundao_caf.gds``
     - ``make final-fundao_caf``
     - final layout
   * - top netlist, partitions as instances, without fill cells
     - ``fundao_caf/fundao_caf.v``, with ``fundao_caf/lag_slice.v`` beside it
     - ``make final-fundao_caf``, ``make final-lag_slice``
     - final layout
   * - top abstract: size, signal pins on their layers and edges, M1 to M7 closed, VDD and VSS
       as one port a bump (the M8 and M9 straps under each 16 um pad), the rest of the mesh as
       M8 and M9 obstructions
     - ``fundao_caf/fundao_caf.lef``
     - ``make handoff``
     - final layout, bump sites of the floorplan
   * - top timing models, one corner a file, partitions by their own model of the same corner
     - ``fundao_caf/fundao_caf_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``make handoff``
     - SS, TT and FF, with the top's extraction and the functional constraints less
       ``set_driving_cell``
   * - top parasitics, partitions as instances
     - ``fundao_caf/fundao_caf_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - ``make final-fundao_caf``
     - one extraction, under each corner's name
   * - top constraints: functional mode, one file a grade, and shift mode
     - ``fundao_caf/fundao_caf_func_1024.sdc``, ``fundao_caf/fundao_caf_func_1152.sdc``,
       ``fundao_caf/fundao_caf_shift.sdc``
     - ``make handoff``, from ``constraints/`` with the grade's period and the reference
       registers of the top's final session written in
     - all corners
   * - H-tree tap report
     - ``fundao_caf/htree.rpt``
     - ``make htree-fundao_caf``
     - SS and FF, with the top's extraction
   * - partition GDS and netlist
     - ``lag_slice/lag_slice.gds``, ``lag_slice/lag_slice.v``
     - ``make final-lag_slice``
     - final layout
   * - partition abstract, supply pins on the M5 straps only, M1 to M5 closed
     - ``lag_slice/lag_slice.lef``
     - ``make views-lag_slice``
     - final layout
   * - partition timing models, one corner a file
     - ``lag_slice/lag_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``make views-lag_slice``
     - SS, TT and FF, with the partition's extraction and its functional constraints less
       ``set_driving_cell``
   * - partition parasitics
     - ``lag_slice/lag_slice_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - ``make final-lag_slice``
     - one extraction, under each corner's name
   * - partition constraints: functional mode, one file a grade, and shift mode
     - ``lag_slice/lag_slice_func_1024.sdc``, ``lag_slice/lag_slice_func_1152.sdc``,
       ``lag_slice/lag_slice_shift.sdc``
     - ``make handoff``, from ``constraints/`` with the grade's period, the budgets and the
       reference register of the partition's final session written in
     - all corners
   * - partition pin order: pin, edge, layer and offset along the edge
     - ``lag_slice/lag_slice_pins.csv``
     - committed (``doc/generated/``), rewritten by ``make handoff`` from the final layout
     - final layout
   * - partition port budgets, one table a grade: port, mode, input or output delay, min and
       max, clock
     - ``lag_slice/lag_slice_port_budgets_1024.csv``, ``lag_slice/lag_slice_port_budgets_1152.csv``
     - committed (``doc/generated/``), rewritten by ``make handoff`` from each grade's SDC
     - all corners
   * - reference register of each clock and mode, with its arrival and the mean arrival
     - ``lag_slice/lag_slice_references.csv``, ``fundao_caf/fundao_caf_references.csv``
     - committed (``doc/generated/``), rewritten by ``make handoff`` from the final stages
     - SS and FF, with the level's extraction
   * - worst setup and hold slack of every port, each SDC read alone
     - ``lag_slice/lag_slice_port_slack.csv``, ``fundao_caf/fundao_caf_port_slack.csv``
     - ``make handoff``
     - SS and FF, with the hand-off netlist, parasitics and views

A few things to know when using them:

* One set of views serves both grades. The timing models' arcs do not depend on the clock's
  period; only the functional SDCs and the partition's budget tables differ. The committed SDCs
  in ``constraints/`` pick the grade from the environment variable ``CAF_GRADE`` (1024 when it
  is unset); the hand-off files have it written in, so they need no variable. What differs
  between the grades: the core period, the partition's functional budgets of the broadcast
  (560 and 452 ps), the replica output (600 and 500 ps), the surface read port and the outputs to
  the merger (600 and 492 ps), and the register port's crossing bounds (one core period).

* The constraints in ``constraints/`` take their port budgets from the mean clock arrival at the
  level's registers through ``at_mean_arrival``, which they source from the sign-off command's
  helper (``/opt/signoff/sdc.tcl``). The hand-off SDCs source nothing since release 2.2: they name
  the register that the level's final session picked (Release 2.2, below).
* The top's timing models leave out path exceptions with ``-to``, which are the one-period
  bounds and the hold exceptions between ``core_clk`` and ``host_clk``. The models therefore
  time the register port's crossings as ordinary paths between the two clocks.
* The shift constraints time the two clocks as one source. They keep one hold exception between
  them, from ``host_clk`` into the data pins of the register port's core side and of its request
  synchronizer's first stage (fundao-caf scan and reset checks, Lockup latch).
* Timing the engine flat takes the top's SPEF with the partition's SPEF under each
  ``u_slice0`` to ``u_slice7``.

Nothing under ``build/`` is committed. Every view is rebuilt from the checkout by the make
targets named, and ``make signoff`` rebuilds the layouts that they come from.

Clocks and resets
-----------------

``core_clk`` enters at the middle of the south edge and ``host_clk`` beside it. The core clock
goes straight up the centre channel to the H-tree root at the centre of the spine, and from there
to one tap a partition (doc/clock_tree.rst). The top's own registers hang on a tree of their own
behind a short delay chain, which lands them at the partitions' mean register arrival. The two
clocks are asynchronous, and every path between them goes through the two-flop synchronizers
of the register port.

.. list-table::
   :header-rows: 1

   * - figure, ``core_clk``
     - SS
     - FF
   * - mean arrival at the partitions' clock pins (late)
     - 240.0 ps
     - 116.5 ps
   * - tap-to-tap skew
     - 9.3 ps
     - 7.5 ps
   * - insertion from the port to the latest register or macro clock pin
     - 510.7 ps
     - 273.0 ps
   * - skew over every register and macro clock pin of the engine
     - 42.9 ps
     - 28.6 ps

These are the flow's extraction of the layouts of run 23d (commit daec406), the same at both grades, from the tap report and the
flat timing script, and they count from the port through a ``BUFx4_ASAP7_75t_R`` driver. The
chip's clock tree must deliver ``core_clk`` to the port with a slew like that driver's. A
slower edge moves the insertion, and the port budgets below move with it.

Both resets are asynchronous inputs with their own synchronizers, so the chip can drive them
from any source. ``core_rst_n`` must be held low for at least two ``core_clk`` cycles, and
``host_rst_n`` for two ``host_clk`` cycles. Where both are applied, at power-up and after scan
shift, ``core_rst_n`` must also rise no earlier than one ``host_clk`` cycle plus two ``core_clk``
cycles after ``host_rst_n`` falls (11.95 ns at the nominal clocks), with both clocks running;
the two may fall together. The partitions take their reset two cycles after the top, through a
pipelined copy for each column. Each domain resets alone:

* ``core_rst_n`` stops the sample and result streams at once, loses a search in progress without
  a record, clears the partitions and every core register (the preamble store and rate registers
  too), and holds a register access until the core is out of reset. An access that the core
  carried out before the fall still completes, at the latest at the fourth ``host_clk`` edge
  after it, the fifth where the acknowledge's synchronizer resolves late, and no access is
  carried out twice.
* ``host_rst_n`` drops ``reg_ack`` at once and abandons the access under way, while the core goes
  on and completes a search in progress.

doc/interface.rst (Resets) gives the cycle-level detail.

Ports at the edges
------------------

The sample stream is on the west edge at the end of the spine, next to the capture buffer; the
result stream is on the east edge at the other end of the spine, next to the navigation DSP.
The register port, the clocks, the resets and the scan ports are on the south edge, at the
channel under the middle of the die. Every top output comes straight from a register and every
input goes straight into one, through a port buffer (doc/interface.rst), so the budgets below
hold for any placement of the neighbours that meets them.

The budgets are those that the sign-off runs judged. The minimum delay is 0 ps on every port.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - ``func``: input, output delay (max)
     - ``shift``: input, output delay (max)
   * - ``smp_*``
     - ``core_clk``
     - 440 ps, 440 ps
     - 440 ps, 440 ps
   * - ``res_*``
     - ``core_clk``
     - 490 ps, 490 ps
     - 490 ps, 490 ps
   * - ``reg_*``
     - ``host_clk``
     - 4.0 ns, 4.0 ns
     - 4.0 ns, 4.0 ns
   * - ``scan_*``
     - ``core_clk`` (``scan_out[19]``: ``host_clk``)
     - 440 ps, 440 ps
     - 5.0 ns, 5.0 ns

In ``func`` both clocks run at their own periods (the grade's core period, 976.5625 or 868 ps,
and 10 ns) and ``scan_en`` is 0. The top's port budgets are the same at both grades.
In ``shift`` both run at 10 ns from one source and ``scan_en`` is 1. The budgets count from the mean clock arrival
at the top's registers, which the top's tree lands at the partitions' mean, so they hold for the
engine flat as well (doc/signoff_scripts.rst, Port budgets and the two means). The constraints
assume a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each output.

Power
-----

The top's mesh runs on M8 and M9 and is fed from 50 VDD and 50 VSS bumps of 16 um on a 40 um
grid each, the VSS grid offset by 20 um in both directions (doc/top_floorplan.rst, Bump array).
The partitions bring VDD and VSS out as M5 straps, which the top joins from above. The static
drop limit of 2.5% a rail is shared as 0.7% inside a partition and 1.8% in the top.

The sign-off runs of the whole engine (run record 24) drew 135.5 mW at 1.024 GHz and 143.6 mW at 1.152 GHz, at 0.70 V, so 0.19 and 0.21 A a rail, about 3.9 and 4.1 mA a bump on average. The worst static drop was 0.58% on VDD and 0.53% on VSS at 1.024 GHz, and 0.62% and 0.56% at 1.152 GHz. Release 1.2 drew
135.2 mW at 1.024 GHz with 0.58% and 0.53% of drop, and release 1.0 351 mW with 1.52% and
1.38%. The gates cut the power of the macros' clocks, so a workload that uses the memories in
more cycles than the bench's draws more, up to about release 1.0's figure at 1.024 GHz and
1.125 times its dynamic part at 1.152 GHz. These rest on the fake SRAMs' own Liberty power and
the planning figures of the memories, so they are estimates.

Scan
----

There are 20 chains, two in each partition (chains ``2s`` and ``2s + 1`` of ``u_slice`` ``s``,
1,402 and 1,403 flops with the spare flops) and four in the top (chains 16 to 18 of 964 flops
each, chain 19 of 1,050 with the four host spare flops), on ``scan_in`` and ``scan_out`` bits of
the same number (fundao-caf scan and reset checks, Chains). A full load takes 1,403 shift
cycles. They shift at
10 ns on both clocks with ``scan_en`` high. The three flops that are cleared asynchronously by a
reset (``smp_ready``, ``res_valid`` and ``reg_ack``), the four flops of the two reset
synchronizers and the first stages of the register port's synchronizers are on no chain. Every
chain inverts at each flop (``SDFH`` has only ``QN``), as the same document explains.

After shifting, the chip must apply both resets, ``core_rst_n`` and ``host_rst_n``, with
``scan_en`` low and in the order given under Clocks and resets, before functional operation.
Up to release 1.5 only a core reset was asked for, but the register port's flops on
``host_clk`` keep their shifted bits through it, and a request flop left at 1 makes ``reg_ack``
rise with no ``reg_req``. The scan shift simulation ends with
both resets and checks that ``reg_ack``, ``smp_ready`` and ``res_valid`` stay low.

Chain 19 ends with the register port's host-clock flops, so it changes clock once, from
``core_clk`` to ``host_clk``. The top's scan insertion puts a lockup latch on that hop, and
``scan_out[19]`` is timed against ``host_clk``. The chip must shift both clocks from one source,
or from phase-locked sources at a fixed offset, with ``host_clk`` between 4.2 ns before and
5.2 ns after ``core_clk`` at the pins (SS and FF, 50% duty), at both grades, since shift runs
at 10 ns in both. Release 1.1's layout allowed 4.3 ns
before and 5.2 ns after. The chip must also strobe ``scan_out[19]`` against ``host_clk``
(fundao-caf scan and reset checks, Lockup latch).

Release 2.0
-----------

Release 2.0 lays out every mask anew, from an RTL that holds release 1.5's function. For the chip
it changes three things that software or the test program see, and every mask:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.5
     - release 2.0
   * - ``ID`` (0x0000)
     - 0xCAF0_0304
     - 0xCAF0_0404 (version 4 in bits 15:8)
   * - ABORT after the last word of the sequence has entered the output stage
     - the last word goes out, but ``ABORTED`` reads 1 and the partitions are cleared
     - ignored: ``ABORTED`` stays 0, the partitions keep their state, and the search ends as one
       without an abort
   * - ``START`` and ``ABORT`` in one write after that point, while ``BUSY``
     - the ABORT is counted as above, ``START_REFUSED`` stays 0
     - the ABORT is ignored and the START refused, so ``START_REFUSED`` is set
   * - an ABORT that acts
     - the aborted record is offered to the output stage two cycles after the cycle in which
       the ABORT takes effect
     - one cycle after it, so it comes one ``core_clk`` cycle earlier
   * - after scan shift
     - a core reset
     - both resets, core and host, with ``scan_en`` low
   * - record word, ``weak``, ``WEAK_SEEN``, surface and exponent words
     - release 1.5's
     - unchanged

A driver should compare the version in ``ID`` bits 15:8 as a number. Version 3 or above means that
``weak`` covers flat fits and ``WEAK_SEEN`` exists, and version 4 or above that the ABORT rule
holds. A driver that tests for exactly 3 would miss ``WEAK_SEEN`` on release 2.0. The cycle on
each side of the ABORT rule, with and without the readout, is given in the fundao-caf interface
(ABORT at the end of a sequence).

Every mask is new, at both levels. The partition's RTL did not change, and its GDS equals release
1.4's and 1.5's on every layer, but it is released again with the top. The outlines, pins, pin
order, power grid, bump sites and H-tree structure are release 1.5's, so the abstracts, the
partition's budgets and the port budgets at both grades stay as they were. The top's netlist,
GDS, parasitics and timing models must be taken from release 2.0. The register port's input
buffers now stand in six rows at the south end of the centre channel, within 1.7 um of their
pins, so the top's timing model no longer lumps 100 um of wire on each of those pins (run record
36). The top's spares are all
unused again, and a cluster of four scan flops with gates on ``host_clk`` stands next to the
register port (the fundao-caf specification, Host cluster). A later metal-only change starts from
release 2.0's per-layer GDS digest, committed with the release.

Release 2.1, the square derivative
----------------------------------

Release 2.1 adds a second outline of the same block for a chip whose floorplan leaves the engine
a slot of at most 310 um a side and 88,500 um2. The base of release 2.0 does not change. The
derivative has the same RTL and synthesized netlists, the same ports, clocks, modes, scan chains
and resets, and the same module names (``fundao_caf`` and ``lag_slice``). The top's ports and
their budgets, the clocks, resets and scan are as described above, but the clock and power
figures above are the base's. The derivative's partition is hardened again
as a tall rectangle, and the top is laid out again around it. Its sign-off configurations are
``lag_slice_tall`` and ``fundao_caf_square``, with ``_1152`` for the fast grade.

.. list-table::
   :header-rows: 1

   * - item
     - base (release 2.0)
     - square derivative (release 2.1)
   * - die
     - 408.628 x 209.250 um, 85,505 um2
     - 295.876 x 296.460 um, 87,715 um2
   * - partition
     - 92.232 x 94.500 um
     - 64.044 x 136.080 um
   * - partitions
     - two rows of four, the upper row in R0 and the lower in R180, 9.9 um channels and 5 um
       end margins
     - the same, with the lower row 0.54 um above the die's south edge
   * - spine between the rows
     - 20.25 um
     - 23.76 um, y = 136.62 to 160.38 um
   * - ``smp_*`` and ``res_*``
     - west and east edges, centred on the spine
     - the same, centred at y = 148.5 um
   * - register port, clocks, resets and scan
     - south edge, in the centre channel
     - the same, with ``core_clk`` at x = 147.938 um
   * - bumps
     - 50 VDD and 50 VSS
     - 49 VDD and 49 VSS

The top floorplan document (Square top) derives these figures, and the floorplan document (Tall
partition) the partition's.

The tall partition has 138 pins on its 64 um spine edge, all on M5, where the base spreads them
over 92 um. The merger's group no longer fits east of the clock, so its first 45 bits go to the
west end, beyond the broadcast and scan group. Offsets from the partition's lower left corner in
R0, from ``lag_slice_pins.csv``:

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - offset (um)
   * - ``srf_rdata[34:0]``, ``srf_addr[8:0]``, ``srf_req`` (45), ``srf_rdata[34]`` at the west end
     - south
     - 4.284 to 21.180
   * - ``bc_valid``, ``bc_clear``, ``bc_i``, ``bc_q``, ``scan_en``, ``scan_in``, ``scan_out`` (23)
     - south
     - 21.564 to 30.012
   * - ``core_clk``, ``rst_n``
     - south
     - 31.836, 32.220
   * - ``srf_rdata[63:35]``, ``srf_rexp``, ``pk_*``, ``ctl_done`` (68), ``srf_rdata[35]`` nearest
       the clock
     - south
     - 34.044 to 59.772
   * - ``rep_in_*`` (19), on M4
     - west
     - 1.020 to 4.476
   * - ``rep_out_*`` (19), on M4
     - east
     - 1.020 to 4.476

The partition's port budgets are derived from the derivative's own layout (the floorplan
document, Port budgets of the tall partition). Maximum delays in ps from the mean clock arrival
at the partition's registers:

.. list-table::
   :header-rows: 1

   * - ports
     - min
     - ``func``, 1.024 GHz
     - ``func``, 1.152 GHz
     - ``shift``
   * - ``rst_n``, ``bc_*``
     - 0
     - 390
     - 340
     - 390
   * - ``rep_in_*``
     - -40
     - 450
     - 390
     - 450
   * - ``srf_req``, ``srf_addr``
     - 0
     - 480
     - 430
     - 480
   * - ``rep_out_*``
     - 0
     - 520
     - 470
     - 520
   * - ``srf_rdata``, ``srf_rexp``, ``pk_*``, ``ctl_done``
     - 0
     - 610
     - 560
     - 610
   * - ``scan_en``, ``scan_in``
     - 0
     - 560
     - 560
     - 5,000
   * - ``scan_out``
     - 0
     - 600
     - 600
     - 5,000

The mesh is fed from 49 VDD and 49 VSS bumps of 16 um, each net on a 40 um grid and the VSS grid
offset by 20 um both ways, symmetric about the die centre (147.938, 148.230) um. The VDD bumps
span x = 17.938 to 257.938 um and y = 18.230 to 258.230 um, the VSS bumps x = 37.938 to
277.938 um and y = 38.230 to 278.230 um. The partitions bring VDD and VSS out as M5 straps, as in
the base.

``make OUTLINE=square handoff`` gathers the derivative's views in ``build/handoff_square/``, with
the same folders and file names as the base's hand-off:

* ``fundao_caf/``: the assembled GDS, the netlist with ``lag_slice.v`` beside it, the abstract,
  the timing models and parasitics under each corner's name, the functional SDC of each grade,
  the shift SDC and the H-tree tap report.
* ``lag_slice/``: the GDS, netlist, abstract, timing models and parasitics under each corner's
  name, the functional SDC of each grade and the shift SDC, all with the budgets above written in,
  the pin order and the port budget table of each grade.
* ``MANIFEST``, whose first line names the square outline, since the two hand-offs hold files of
  the same names.

A view of one outline must never be mixed with the other's. What differs from the base is the
outline, the partition's pin order and port budgets, the spine, the bump array and every view
drawn from the layouts. Everything under What integration must check again applies to the
derivative as well.

The derivative's sign-off record (run record 40) and release 2.1's release run from a clean clone
of commit b8e5af9 (run record 41) passed all four of its configurations. At the
top, through the partitions' views, setup is +144.4 ps at 1.024 GHz and +35.8 ps at 1.152 GHz,
with +8.6 ps of hold at FF. The engine draws 133.4 mW and 141.3 mW on the workload at the two
grades, and the top's worst static drop is 0.88% and 0.93%. The hand-off timing model of the
square top agrees with flat timing within 3.6 ps at every port at both grades, so the clock,
reset and scan inputs needed no buffers at their pins beyond the base's port rows.

Release 2.2, hand-off constraints
---------------------------------

Release 2.2 makes the hand-off SDCs stand alone. Each port budget counts from the clock arrival
at one reference register of the level. Up to release 2.1 the hand-off files picked that register
with ``at_mean_arrival`` from the sign-off command's helper, in whatever session read them, so a
chip session needed the helper and, where it had it, picked among the whole chip's registers.
Each hand-off SDC now names the register that the level's own final session picked, with
``-reference_pin``, and sources nothing and reads no environment variable. The constraints in
``constraints/`` keep ``at_mean_arrival``, since the flow and the sign-off command read them on
the layout as it is built.

For the chip, release 2.2 changes the partition's port budgets (the release notes, Release 2.2,
and ``doc/generated/lag_slice_port_budgets_*.csv`` and ``lag_slice_tall_port_budgets_*.csv``),
every drawn layer of both outlines, and the reference registers below. The top's ports, budgets,
pins, outlines and clocks are release 2.1's. Each outline's GDS is checked against release 2.2's
per-layer digests (``doc/generated/release_2.2_gds_digest_*.txt``).

Each kind of session reads its own files:

.. list-table::
   :header-rows: 1

   * - session
     - constraints
     - design
   * - the partition alone: its own implementation, or a check of a partition against its budgets
     - ``lag_slice/lag_slice_func_1024.sdc``, ``_func_1152.sdc`` or ``lag_slice_shift.sdc``
     - ``lag_slice.v`` with the partition's parasitics
   * - the engine in a chip-level session
     - ``fundao_caf/fundao_caf_func_1024.sdc``, ``_func_1152.sdc`` or ``fundao_caf_shift.sdc``
       only
     - ``fundao_caf.v`` with the top's parasitics, and the partitions as their Liberty views or
       flat (``lag_slice.v`` and the partition's parasitics under ``u_slice0`` to ``u_slice7``)

A chip session must not read the partitions' SDCs. Each runs ``create_clock -name core_clk`` on
its own ``core_clk`` port, which is ``u_slice0/core_clk`` to ``u_slice7/core_clk`` in the chip. A
clock created again under the same name replaces the first, so after eight reads only
``u_slice7`` would be clocked. Unique names would not help either: each partition's clock would
start at its tap, without the H-tree's insertion and without the on-chip variation of the
unshared branches, which is what the hold of the replica and broadcast hops depends on. The top's
SDC creates the clocks at the engine's ports and times the partitions through the tree.

``at_mean_arrival`` takes the register whose rising clock arrival, midway between early and late,
lies nearest the mean arrival over all the clock's registers at SS and at FF together: the one
whose larger offset of the two is the smallest. The budgets count from that register in the
level's own final session, which is why the hand-off names it. The sign-off command reads the
constraints after its own extraction, one corner at a time, and may pick another register near
the same mean. The final stage reads the constraints again once the extraction is in and picks
there, in the functional and in the shift mode. The pick does not depend on the grade, since
arrivals do not depend on the period, and on the layouts below it is the same register in both
modes. The registers of release 2.3's layouts (run record 49; the partitions' are release
2.2's, run records 45 and 46) are:

.. list-table::
   :header-rows: 1

   * - outline
     - level
     - clock
     - reference register, ``func`` and ``shift``
     - SS arrival, mean (ps)
     - FF arrival, mean (ps)
   * - base
     - ``lag_slice``
     - ``core_clk``
     - ``u_lane2.sum_q[8]$_DFFE_PP_/CLK``
     - 223.3, 223.3
     - 128.9, 128.9
   * - base
     - ``fundao_caf``
     - ``core_clk``
     - ``u_sequencer.done_count[24]$_SDFF_PP0_/CLK``
     - 438.3, 438.3
     - 242.2, 242.1
   * - base
     - ``fundao_caf``
     - ``host_clk``
     - ``u_regs.hold_addr[2]$_DFFE_PP_/CLK``
     - 114.3, 114.2
     - 66.5, 66.6
   * - square
     - ``lag_slice``
     - ``core_clk``
     - ``u_fft.u_butterfly.quad_data[56]$_DFFE_PP_/CLK``
     - 185.6, 185.4
     - 108.1, 108.2
   * - square
     - ``fundao_caf``
     - ``core_clk``
     - ``u_merger.exponent_store[133]$_DFFE_PP_/CLK``
     - 406.2, 406.2
     - 217.8, 217.9
   * - square
     - ``fundao_caf``
     - ``host_clk``
     - ``u_regs.hold_addr[7]$_DFFE_PP_/CLK``
     - 128.8, 128.8
     - 75.3, 75.3

The registers of a release are those of its own layouts. ``make handoff`` writes them from the
final stages into ``doc/generated/`` (``lag_slice_references.csv`` and
``fundao_caf_references.csv``, with ``_tall`` and ``_square`` for the derivative) and into each
hand-off folder, and the tables of the release layouts are committed before the release run.

The SDC writes each pin with its brackets escaped, as the netlist's escaped names are written
in SDC, inside braces: ``[get_pins {u_peak.exponent\[36\]$_DFFE_PP_/CLK}]``. Without braces the
``[36]`` would be run as a Tcl command, and the read stops. Braced but not escaped, a timer that
matches the name as a pattern reads ``[36]`` as a character class, finds nothing and drops the
``-reference_pin`` without an error, so every budget of the top would count from the clock
source, about 440 ps earlier at SS. The SDC also sets ``set_propagated_clock [all_clocks]``,
which the helper did on the built layout.

``make handoff`` reads each hand-off SDC alone in the layout tool's timer, with the hand-off
netlist, parasitics and Liberty views (the top's with the partition's views) at SS and FF, with
no helper and no ``CAF_`` variable. The read fails on any warning or error from the first line of
the SDC on, on a reference pin that is missing or sees no rising arrival of its clock, and on a
port delay that lost its reference pin. Its worst setup and hold slack at every port must equal
those of the level's final session at the same grade and mode, as printed, and that session must
pick the final stage's registers. The result is in ``LEVEL_port_slack.csv`` of the hand-off. On
both outlines all twelve reads matched their final sessions at every port (run record 44).

The same files read in OpenSTA 3.1.0 (``make handoff-read-opensta``) pass in the functional mode,
with the same references. OpenSTA's port slacks are larger than the layout tool's, by up to 49 ps
on outputs and 10 ps on inputs. For an output, OpenSTA takes the reference register's late clock
arrival for setup and its early one for hold, where the layout tool takes the early and the late
one and credits the common part of the two clock paths. OpenSTA therefore leaves out most of the
on-chip variation of the reference's clock path (on the base's top, 62.4 ps of early to late
arrival less 13.4 ps of common path, 49.0 ps). On the inputs the difference lies in the delay of
single cells: the partition's worst, 7.0 ps on ``srf_addr[8]``, is one ``OA33x2_ASAP7_75t_R``
timed at 75.5 ps by OpenSTA and 82.3 ps by the layout tool.

In the shift mode OpenSTA fails three of the four reads. With ``scan_en`` held at 1 it loses the
rising clock edge behind the kit's clock gates (``ICGx1_ASAP7_75t_R``), at 129 of a sample of 281
of the base partition's registers, and at the reference registers of both levels of the base
and of the derivative's partition. An OpenSTA session of the shift mode therefore times neither
those registers nor the budgets that count from them. The shift mode must be timed in a timer
that keeps the gate's clock arc with ``SE`` high, as the layout tool does.

Release 2.3, the register port across a core reset
--------------------------------------------------

Up to release 2.2 a core reset that fell while a register access's acknowledge was on its way
back could make the host side take the completed access again, or the core carry out an access
that had already been answered; the second acknowledge then answered the host's next access,
which was lost. Release 2.3 keeps the register port's request synchronizer and acknowledge out of
the core reset, so the four-phase handshake runs on through it. The interface specification
(Resets, ``core_rst_n`` alone) gives the rule by host edges: an access carried out before the
fall completes at the latest at the fourth ``host_clk`` edge after it (the fifth where the
acknowledge's synchronizer resolves late), a read so completed returns the value before the
reset, every other access waits and is carried out once after the reset, and no write is
carried out twice. A driver may keep ``reg_req`` high from one access into the next across a core
reset. ``ID`` still reads 0xCAF0_0404.

For the chip, release 2.3 changes the top's netlist (the register port's two handshake flops lose
their reset term) and so every drawn layer of both tops, their abstracts, timing models, SPEF and
the reference registers that the top's SDCs name (below and ``doc/generated``). The partitions are
release 2.2's: both partitions' GDS equal release 2.2's per-layer digests, and their budgets,
pins and SDCs are unchanged. The top's ports, budgets, pins, outlines and clocks are release
2.2's. Each outline's GDS is checked against release 2.3's per-layer digests
(``doc/generated/release_2.3_gds_digest_*.txt``).

At power-up and after scan shift, where both resets are applied, ``core_rst_n`` must rise no
earlier than one ``host_clk`` cycle plus two ``core_clk`` cycles after ``host_rst_n`` falls
(11.95 ns at the nominal clocks), with both clocks running; the two may fall together. The
host reset clears the host side's request flop synchronously, at a ``host_clk`` edge up to one
host cycle after its fall, and the cleared level then takes up to three ``core_clk`` edges to
reach the core side, one of them where the request's synchronizer resolves late. The core side
can take an access from the third ``core_clk`` edge after ``core_rst_n`` rises, so a request
flop left at 1 is carried out where the core reset ends sooner, even with each reset held for
its minimum length.

Known limits
------------

* SRAM timing and power rest on the kit's fake SRAM models, which have a typical view only. The
  constraints give them twice the derate of the cells (10%), and their power in the drop
  analysis is an estimate.
* The sign-off command runs the rule deck on a sample of windows rather than on the whole die:
  36 of the partition's 100 and 173 of the top's 861 in the runs of run record 24. The windows it
  did not draw were not checked. Markers of the rules that the kit's own stock blocks break too
  (16 rules at the top) are counted there but not judged.
* The fake SRAMs have no layout. Their cells in both GDS files are empty, and the deck takes them
  as their LEF pins.
* Scan is checked by shifting every chain through in simulation. Capture, fault coverage and
  ATPG were not run.
* ``LANES`` = 3 is not built. Every view is for ``LANES`` = 4.
* The top's timing models leave out the exceptions between the two clocks (see above).
* The top's timing models agree with the flat design within 2.3 ps at every register port input
  at both grades, where releases 1.4 and 1.5 missed the project's 5 ps by up to 0.37 ps. The
  figures hold for the ``BUFx4_ASAP7_75t_R`` driver that the constraints assume.

What integration must check again
---------------------------------

* The port budgets against the neighbours as placed, with the chip's clock tree in front of
  ``core_clk`` and ``host_clk``, and the slew at the clock ports, with the SDC of the grade the
  chip runs at.
* Static and dynamic drop with the chip's package and bump currents, and electromigration at the
  bumps, since the figures above take ideal bumps.
* The rule deck over the whole die, in the chip's context, including the bumps and the seal.
* Real SRAM views in place of the fake ones, once the memory compiler's models exist: timing at
  every corner, power and the drop.
* Scan capture and test patterns, with the chip's scan controller.
