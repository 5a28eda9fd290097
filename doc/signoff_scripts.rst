fundao-caf target scripts
=========================

fundao-caf is signed off flat: the top ``fundao_caf`` with its eight ``lag_slice`` partitions,
each copy with its own parasitics. The sign-off command runs on each level alone and times the top
against the partition's Liberty view, so it never sees a path through a partition together with
the top's tree, and it does not count thresholds or hold buffers. These targets are measured by
our own scripts on the final netlists of both levels:

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - script
   * - SLVT cells, each level and the flat total
     - at most 28% of the cells
     - ``scripts/targets/slvt_share.py``
   * - hold buffers, each level
     - under 8% of the standard-cell area
     - ``scripts/targets/hold_share.py``
   * - setup and hold slack, flat, both modes, SS and FF
     - at least 0
     - ``scripts/flat_timing.py``
   * - insertion delay, ``core_clk`` port to any flop or macro clock pin, flat, SS
     - at most 595 ps
     - ``scripts/flat_timing.py``
   * - skew in the core domain, flat, SS
     - at most 100 ps
     - ``scripts/flat_timing.py``

Partition utilization and the channels are held by the floorplan check, and the H-tree's
tap-to-tap skew by the tap report (the top floorplan and clock tree documents). The floorplan
check judges the square derivative with ``--outline square``, where its ``die_sides`` rule holds
the top's die to 310 um a side and 88,500 um2. On both outlines ``pin_faces`` holds every
macro's pin edge to face its logic column (design review W1), ``channels`` holds the gaps in a
macro column as well as beside it (W3), and ``pin_sides`` takes the spine edge's middle from the
DEF, so the tall partition's 64 um edge is judged as the base's is (W4).

Every script prints its figures and then one last line, ``PASS`` or ``FAIL: reason``. It exits
with 0 on a pass and 1 on a fail. When it cannot judge, because a file is missing, a netlist
statement or a timer figure cannot be read, or the timer stops, it prints
``FAIL: cannot run, reason`` and exits with 2.

Running them
------------

With no arguments the scripts read the final stage of both levels:

.. code-block:: sh

   python3 scripts/targets/slvt_share.py
   python3 scripts/targets/hold_share.py
   tools/flat_timing.sh

The first two read ``build/fundao_caf/final.v`` and ``build/lag_slice/lag_slice.v`` and the
kit's cell LEF (under ``PLATFORM_DIR``, by default the ASAP7 platform of ``FLOW_HOME``). They
take only a second. ``tools/flat_timing.sh`` runs the flat timing in the layout tool's timer and
writes to ``build/targets/flat/``.

Each script reads the layouts of the outline that ``CAF_OUTLINE`` names, as the flow does
(``make OUTLINE=square`` exports it). The build folders come from the outline's settings in
``flow/outlines``:

.. list-table::
   :header-rows: 1

   * - ``CAF_OUTLINE``
     - partition
     - top
     - hand-off
     - own results
   * - ``base`` (or unset)
     - ``build/lag_slice``
     - ``build/fundao_caf``
     - ``build/handoff``
     - ``build/targets``, ``build/dft``
   * - ``square``
     - ``build/lag_slice_tall``
     - ``build/fundao_caf_square``
     - ``build/handoff_square``
     - ``build/targets_square``, ``build/dft_square``

So the derivative's checks run the same way with the variable set, for example
``CAF_OUTLINE=square python3 scripts/targets/slvt_share.py``. The module names stay
``lag_slice`` and ``fundao_caf`` on both outlines. The flat timing report names the outline on
its first line, and so does the hand-off's ``MANIFEST``.

Threshold mix
-------------

A cell is every standard-cell instance except fillers, decaps and taps (LEF classes
``CORE SPACER`` and ``CORE WELLTAP``). Tie cells count. The threshold is the suffix of the master
name (``_R``, ``_L``, ``_SL``). The script finds the top module of the netlists it is given, and
counts each level once and the flat total with every instance of a level, here eight partitions.
A netlist that instantiates a master that is neither a kit cell nor a module of the given
netlists cannot be counted, so the top's netlist always needs the partition's beside it.

Hold buffers
------------

The timing repair names every buffer that it inserts for hold ``hold`` and a number
(``hold2735``), and no other step uses that name. The script counts those instances at each level
and divides their area by the level's standard-cell area, counted as above. Two checks keep the
name honest: every ``hold`` instance must be a buffer (``BUF*`` or ``HB*``), and none may already
be in the level's placed layout (``build/LEVEL/place.def``), which is written before the first
hold repair. If either fails, the script stops with exit 2, because the name would then no longer
mark the repair. Other repair buffers (``rebuffer``, ``load_slew``, port buffers) and the clock
tree are not hold buffers, even when they sit on a short path. For another netlist, give the
placed layout with ``--before MODULE=DEF``.

The flat line of the report weights each level by its copies. It is given for information, as
the limit holds at each level.

The top's repairs after the clock tree add buffers at three stages, and the route stage works on
global-route estimates. Each repair also pads endpoints that already meet its margin narrowly. So
the top's ``eco`` stage, once its own repair is routed, extracts the layout and takes out every
hold buffer that no path needs. For each hold buffer it takes the worst early path to each
endpoint behind it at SS and FF, with the delay of every hold buffer on that path. A path that
keeps the flow's hold margin with all of them taken out needs none. On the others the buffers with
the most delay are kept until the path has the delay that it lacks. The rest are removed, their
nets are routed again, and the layout is extracted and timed once more. If hold then misses the
margin at either corner, the repair runs again, and the stage stops if hold still misses.

``make hold-fundao_caf`` makes the same count on the final top, in the functional and the shift
mode, and fails if hold misses the flow's margin at SS or FF in either mode. It writes the paths
and each buffer's slack without it to ``build/fundao_caf/hold_need_MODE.*``. The stage and the
target time the top in one mode a session, because the port budgets follow the reference register
of the mode that was read first. On release 1.3 both modes needed the same 70 of the top's 484
hold buffers (run record 28).

Flat timing
-----------

``scripts/flat_timing.py`` runs ``scripts/flat_timing.tcl`` once for each mode and corner, four
sessions at once with one thread each. A session reads the corner's Liberty files (``SLOW_LIBS``
or ``FAST_LIBS`` of the Makefile, which the script asks make for when they are not in the
environment), the partition's and the top's final netlists, and links ``fundao_caf``. It then
reads the top's parasitics and the partition's once for each instance with
``read_spef -path u_sliceN``, and the mode's SDC at the grade that ``--grade`` names (1024 by
default, or 1152; it sets ``CAF_GRADE`` for the session, and the report's first line names
it). Fillers and taps are taken out of run-time copies
of the netlists, since they have no pins and only slow the link. The script stops with exit 2
unless all eight partitions are found and every driver has parasitics.

A session reports the worst slack and total negative slack for setup and hold over all path
groups. It then takes every edge-triggered register and every macro clock pin that
``core_clk`` alone reaches, and the late arrival of the rising edge there (5% derate included).
The insertion delay is the latest of these, and the skew is the latest less the earliest. Both
are judged at SS. The arrival counts from the clock port through its driving cell
(``BUFx4_ASAP7_75t_R``, about 17 ps at FF), so the figure is a little pessimistic against a
clock that starts at the root buffer.

The budgets of the top's ports count from the mean register arrival, as in every other session
after the clock tree. Here the mean is taken over the flat design, partition flops included.

Port budgets and the two means
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same port is timed against two references. In the top's own sessions, the flow and the
sign-off command, the partitions are macros with a timing view, so the mean covers the top's
3,742 registers alone. In the flat session it covers all 26,038 registers, 22,296 of them in the
partitions, so the flat mean is nearly the partitions' mean. When the top's registers are clocked
later than the partitions' registers, every input of the top has that much less hold in the flat
session than in its own, and every output that much less setup. The flat reference is the right
one for the engine as a whole, so we leave it as it is and make the top agree with it.

The top's clock stage therefore aims its register tree at the partitions' mean register arrival:
the tap latency plus the partition's mean register insertion, which is the earliest register of
the partition's timing view (its ``min_clock_tree_path`` at the tap's slew, over the early
derate) plus the spread of its registers from the partition's own final report. The view's
``max_clock_tree_path`` is a macro clock pin, which the partition clocks late on purpose, and
must not be used for this. The hold repairs of the top (the flow's clock, route and post-route
``eco`` stages) estimate the flat mean from the same figures and the register counts, and add any
amount by which the top's mean is later to their hold margin. The ``eco`` stage does so on the
extracted route, because the global-route estimates put the top's registers up to 28 ps later
than extraction does, and then takes out the hold buffers that the extracted route does not need
(Hold buffers, above).

On the final layouts of commit 60b5e64 the means at SS were 388.2 ps for the top's registers,
387.5 ps for the partitions' and 387.6 ps for the flat engine, and at FF 199.8, 202.9 and 202.4 ps
(midway between early and late arrival, as the constraints take them). Before the fix, on the
layouts of commit caca21e rebuilt from an empty folder, the top's registers were at 425.9 ps
against 390.0 ps for the partitions and 395.2 ps flat, and the head of top chain 18 missed hold
flat by 0.6 ps (run 10 of the run records).

Each session also prints the rows of three tables, and the summary gathers them for each mode
into reStructuredText list-tables that can be pasted into a document. The partitions are taken
in the order in which the replica passes them (``--chain``).

* Replica hops. For each pair of neighbours, the worst setup and hold path from the registers
  that drive one partition's ``rep_out_*`` through the next one's ``rep_in_*``, the clock
  arrival at both ends of the worst hold path, and the top's cells on that path.
* Broadcast. The worst setup and hold slack through each partition's ``bc_*`` pins, and a check
  of the latency in cycles. From each partition's pins the script walks back through the top,
  register by register and up to four stages, leaving scan inputs out. The registers found for
  all eight partitions are the common source, and each of them must be the same number of
  stages from every partition. Inside the first partition of the chain it walks forward from
  ``bc_i`` and from ``bc_q`` to the first register of each lane (``u_laneN.`` in the name), and
  all four lanes must be reached at the same stage. The partitions are copies of one netlist,
  so one copy stands for all.
* Partitions to the merger. The worst setup and hold slack through each partition's
  ``srf_req`` and ``srf_addr`` (srf in), ``srf_rdata`` and ``srf_rexp`` (srf out), ``pk_*``
  (pk out) and ``ctl_done`` (ctl out).

Every row must be in every session's log. A row that is missing, repeated, unexpected or
unreadable stops the run with exit 2, as a missing figure does. A row of ``none``, where the
timer found no path, is a fail (exit 1), and so are a partition without a launching register,
uneven stages from the common source and lanes reached at different stages. The slack in the
tables is not judged again, because the session's worst setup and hold cover every path. With
``--logs DIR`` the script judges the logs of an earlier run again without the timer, and writes
nothing.

.. list-table::
   :header-rows: 1

   * - option
     - default
   * - ``--top-netlist``, ``--partition-netlist``
     - ``final.v`` of the top, ``lag_slice.v`` of the partition, in the outline's folders
   * - ``--top-spef``, ``--partition-spef`` (``CORNER`` becomes ``SS`` or ``FF``)
     - ``final.spef`` of the top, ``lag_slice.spef`` of the partition
   * - ``--sdc MODE=FILE``
     - ``constraints/fundao_caf_MODE.sdc``
   * - ``--modes``, ``--corners``
     - ``func shift``, ``SS FF``
   * - ``--chain``
     - ``u_slice0`` to ``u_slice7``, in order
   * - ``--logs DIR``
     - none, the timer runs
   * - ``--timer``, ``--jobs``
     - OpenSTA with one thread, 4 sessions at once
   * - ``--out``
     - ``build/targets/flat`` (``build/targets_square/flat``)

To time with sign-off's own extraction, point the parasitics at its folders, for example
``--partition-netlist build/signoff/lag_slice/layout/final.v --partition-spef
build/signoff/lag_slice/parasitics/CORNER.spef``, and the same for the top (sign-off's folders
of the derivative are ``build/signoff/lag_slice_tall`` and ``build/signoff/fundao_caf_square``).
Each netlist must come from the same layout as its parasitics.

The flat design has about 168,000 cells. In the layout tool's timer a session takes about 20 s,
and in OpenSTA about five minutes. The summary is in ``flat_timing.rpt``, the worst setup and
hold paths of each session in ``MODE_CORNER.setup.rpt`` and ``.hold.rpt``, and the session's log
beside them.

Hold allowance of the core inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints count every budget from one reference register, which ``at_mean_arrival`` picks
as the register nearest the mean clock arrival at both corners. In the top's own sessions it
picks among the top's registers, and in the flat session among the registers of both levels.
Where the flat pick sees the clock earlier at FF than the top's own, every core input of the top
has that much less hold flat than in the top's session. The top's hold repair (the ``eco``
stage, and ``make hold-fundao_caf``) therefore lowers the minimum input delay of the 59 inputs on
``core_clk`` (``smp_valid``, ``smp_first``, ``smp_seg``, ``smp_i``, ``smp_q``, ``res_ready``,
``scan_en`` and ``scan_in``) by an allowance while it repairs and judges hold, and sets it back
to the constraints' 0 ps afterwards.

The outline's settings give the allowance as a figure, or as ``derived`` for a figure that the
flow finds on the layout without a flat session (``flat_reference_offset`` in the top's settings
script). A top register arrives as the top's own session times it. A partition register arrives
at its tap's arrival, midway between early and late, plus its own arrival in the partition's
``register_arrivals.tsv``, which the partition's final stage writes. Over the registers of both
levels the flow picks the one nearest the mean at both corners, as the flat session's reference
is picked. The allowance is how much earlier that register sees the clock at FF than the top's
own reference, and never less than 0. The top's own pick is checked against the constraints'
``at_mean_arrival`` pick, and on both layouts below it is the same register.

.. list-table::
   :header-rows: 1

   * - layout
     - top's own reference, FF
     - flat reference, FF
     - derived
     - allowance used
   * - square top (run record 40)
     - 223.0 ps, ``u_regs.access_rdata[28]``
     - 219.2 ps, ``u_preamble.g_word[15].word[18]``
     - 3.8 ps
     - 3.8 ps, derived
   * - base, release 2.0
     - 239.6 ps, ``u_preamble.g_word[25].word[23]``
     - 232.0 ps, ``u_slice2/u_peak.abs_component[114]``
     - 7.6 ps
     - 7.0 ps, from run record 37

On the base the derivation falls short of a real flat session. The flat session at FF of run
record 37, run by hand, found the flat reference 10.3 ps before the top's, 2.7 ps more than the
derived 7.6 ps. The ``eco`` stage repairs hold with a margin of 5 ps, which covers that. The base
keeps the 7 ps that run record 37 measured, since its signed-off layout must not move. The
derivative uses the derived 3.8 ps, and its flat timing judges the result.

Results
-------

On the layouts of commit 60b5e64, with the flow's own extraction (``make targets``) and with
sign-off's (the layout and parasitics that ``signoff run --only parasitics`` writes for each
level, given by the options above):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps), flow / sign-off extraction
     - hold WNS (ps), flow / sign-off
     - insertion (ps), flow / sign-off
     - skew (ps), flow / sign-off
   * - func, SS
     - +32.2 / +36.6
     - +27.0 / +26.9
     - 464.6 / 440.1
     - 61.2 / 62.0
   * - func, FF
     - +257.2 / +249.6
     - +9.2 / +8.8
     - 245.4 / 247.4
     - 38.7 / 46.8
   * - shift, SS
     - +4,572.3 / +4,566.2
     - +27.0 / +26.9
     - 464.6 / 440.1
     - 61.2 / 62.0
   * - shift, FF
     - +4,773.4 / +4,763.0
     - +9.2 / +8.8
     - 245.4 / 247.4
     - 38.7 / 46.8

No total negative slack anywhere. The worst setup path at SS runs from a partition's surface
memory into ``u_peak.surface_data`` (the macros are clocked late on purpose, doc/floorplan.rst).
The worst hold paths are scan hops at the repair's margin: ``u_merger.fit_spread[0]`` through SI
at FF, and at SS a partition's ``u_peak.read_key[10]`` (flow) or the same merger flop (sign-off).

The two extractions differ most on the clock trunk. Sign-off's gives the wide trunk wires less
capacitance (on the layouts of commit 1a1c31c the port net ``core_clk`` had 15.5 fF against
24.8 fF, and the root's input slew was 80 ps against 103 ps at SS), so at SS every sink is
clocked about 25 ps earlier, the partitions and the top alike (registers from 378.1 ps against
403.4 ps). Launch and capture share the trunk, so setup and hold move by less than 5 ps, but the
insertion reads 24.5 ps lower. At FF the trunk's difference is small, and the top's registers,
whose tree hangs on the level-1 net beside the root, start 6.0 ps earlier (200.7 against
206.7 ps) while the latest macro pin comes 2.0 ps later. That widens the FF skew by 8.1 ps, and
the worst FF setup path, which ends at a top register (``u_merger.u_output.res_data[43]``),
loses 7.6 ps. The targets are judged on the flow's extraction, which is the more pessimistic on
insertion.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - SLVT
     - hold buffers
     - hold buffer area
   * - ``lag_slice`` (each of 8)
     - 18,219
     - 1,819 (9.98%)
     - 886
     - 76.8 of 2,661.1 um2 (2.88%)
   * - ``fundao_caf``
     - 17,780
     - 266 (1.50%)
     - 142
     - 11.9 of 2,786.2 um2 (0.43%)
   * - flat
     - 163,532
     - 14,818 (9.06%)
     - 7,230
     - 625.9 of 24,074.7 um2 (2.60%)

The broadcast, merger and hop tables of the same run are in the clock tree document
("fundao-caf clock tree", sections "Replica hops" and "Broadcast and merger paths"). On the layouts
of commit caca21e, before the fix of the top's landing, flat hold missed by 0.6 ps at SS on
``scan_in[18]`` (run 10 of the run records).

Top model against the flat design
---------------------------------

``scripts/model_check.py`` checks that the top's hand-off timing models give the port timing of
the flat design. It runs four sessions, the model and the flat design at SS and at FF. The model
session links a wrapper that holds one ``fundao_caf`` cell from the hand-off's model of that
corner (``build/handoff``, or ``build/handoff_square`` on the derivative). The flat session loads both levels as the flat timing script does. Both read the
same plain constraints and not the project's SDC, whose budgets count from registers that a
model does not have: clocks on the ports (the grade's core period from ``CAF_GRADE``, 976.5625 or
868 ps, and 10 ns, propagated), 30 ps of setup
and 10 ps of hold uncertainty, ``scan_en`` held at 0, the 5% derates (and 10% on the flat
design's fake SRAMs; the model session applies the derates itself, since the model's arcs are
written without them), a ``BUFx4_ASAP7_75t_R`` on every input, 5 fF on every output, and port
delays from the clock at the port (0 ps minimum, 440, 490 and 4,000 ps maximum for ``smp_*``,
``res_*`` and ``reg_*``). Each group is timed against its own clock. The slacks serve only the
comparison. The negative input hold and output setup of ``smp_*`` and ``res_*`` come from the
clock's 400 ps of insertion, which these constraints do not take back.

For each group and check (input setup and hold, output setup and hold) the script reports the
worst slack of both sessions, and every port must agree within the tolerance (5 ps). A row or
port beyond it fails (exit 1), and a missing, repeated or unreadable row or a port that only one
session times stops the run (exit 2). ``reg_addr[1:0]`` are read by nothing, so neither session
times them.

The flat session lists every driver that has no parasitics, with the number of other pins and
ports on its net. A driver without load has nothing to time, so the script leaves it out and
counts it in the report. These are the open outputs of the unused spare gates (instances named
``spare_*``), which the router never wires, and input ports such as ``reg_addr[1:0]`` where an
extraction drops their nets. Any driver with load but without parasitics stops the run (exit 2),
and so does one that is partly annotated. The spare clusters' tie cells count as loaded, because
their tie nets reach the gate inputs.

On the hand-off views of release 1.3's layouts (run 23d) every row agrees within 3.1 ps at both
corners and both grades, and the ``smp_*`` and ``res_*`` ports within 2 ps. Three ports of the
register port do not agree within the tolerance, so the check fails at both grades:
``reg_wdata[21]`` is 6.3 ps pessimistic on setup and 5.1 ps optimistic on hold at SS,
``reg_wdata[25]`` 6.2 and 5.0 ps, and ``reg_addr[13]`` 5.3 ps on setup. On release 1.2's views
the same ports differed by up to 4.4 ps, and on the layouts of commit 60b5e64 by 3.3 ps.

The register port's inputs and ``host_clk`` have 95 to 100 um of wire ahead of their first
buffer in the spine. The flat session's driver sees that wire's resistance, which hides part of
its capacitance, while the model puts the whole capacitance on the pin and keeps the wire's
delay in its arcs as well. So the model's driver is slow by an amount that grows with the
wire's resistance and capacitance, that is with its layer. On ``reg_wdata[21]`` the driver takes
35.4 ps on 18.5 fF in the model against 28.2 ps flat (setup, SS), and the model's ``host_clk``
driver takes back 2.7 ps of that. The 30 inputs that run up the channel on M7 agree within
3.8 ps. The 18 that run on M5, between the spine's straps, or on M3 reach 6.3 ps, and
``reg_wdata[21]`` has the largest product of resistance and capacitance, 95 um of M5 at
18.5 fF. Holding the wires to M7, spacing them or widening them did not bring every port inside
5 ps (run record 27). A port buffer at each pin leaves only a few microns of wire to lump. In a
trial layout with rows at the south end of the channel (27d) every register port input agreed
within 1.9 ps at both corners, but that layout is not the flow's.

The check cannot run on a layout with spare cells. Their open outputs have no parasitics, and the
check excuses only an input port without a load, so it stops with "drivers without parasitics".

On the hand-off views of commit 862913f, with the spare cells at both levels, the flat session
leaves out 984 drivers at both corners, all of them spare gate outputs (120 at the top and 108 in
each partition). Every port of ``smp_*`` and ``res_*`` and every output of the register port
agrees within 2.3 ps. The register port's inputs differ most, by the same figures at both
grades:

.. list-table::
   :header-rows: 1

   * - register port inputs, model - flat
     - SS
     - FF
   * - setup, worst port
     - -5.37 ps (``reg_wdata[23]`` and ``reg_addr[9]``)
     - -3.53 ps (``reg_wdata[23]``)
   * - hold, worst port
     - +4.30 ps (``reg_addr[9]``)
     - +2.91 ps (``reg_wdata[23]``)

Four ports exceed the 5 ps tolerance on input setup at SS (``reg_wdata[23]`` and ``reg_addr[9]``
by 5.37 ps, ``reg_wdata[22]`` by 5.27 ps and ``reg_wdata[19]`` by 5.18 ps), so the check fails
at both grades with this one fault. ``reg_wdata[21]`` is now within the tolerance (4.50 ps
pessimistic on setup and 3.61 ps optimistic on hold at SS).

Seen to fail
------------

``tests/cases/targets_bad`` holds at least one bad input for each script, with the words that
its ``FAIL`` line must contain in a ``.failures`` file beside it:

.. list-table::
   :header-rows: 1

   * - input
     - run
     - fails on
   * - ``slvt_heavy.v``, a two-bit register with 3 of its 6 cells SLVT
     - ``slvt_share.py tests/cases/targets_bad/slvt_heavy.v``
     - ``slvt_heavy 50.00%``
   * - ``hold_heavy.v``, two flops with two ``hold`` buffers on their input
     - ``hold_share.py tests/cases/targets_bad/hold_heavy.v``
     - ``hold_heavy 21.54%``
   * - ``late_clock.sdc``, the functional SDC with 150 ps of source latency and 60 ps of
       setup uncertainty on ``core_clk``
     - ``tools/flat_timing.sh --modes func --corners SS --sdc func=tests/cases/targets_bad/late_clock.sdc``
     - ``setup func SS`` (-15.7 ps) and ``insertion func SS`` (621.4 ps)
   * - ``wrong_chain/func_SS.log``, the log of a functional SS session run with the chain's
       bottom row taken west to east (``--chain u_slice0 u_slice1 u_slice2 u_slice3 u_slice7
       u_slice6 u_slice5 u_slice4``)
     - ``flat_timing.py --logs tests/cases/targets_bad/wrong_chain --modes func --corners SS``
       with the same ``--chain``
     - ``hop u_slice3 u_slice7``, ``hop u_slice7 u_slice6``, ``hop u_slice6 u_slice5`` and
       ``hop u_slice5 u_slice4``, setup and hold (no path)
   * - ``slow_model_at_ff/``, the logs of the slow model timed against the flat design at FF
     - ``model_check.py --logs tests/cases/targets_bad/slow_model_at_ff --corners FF``
     - every row (from +5.03 ps on ``smp_*`` input setup to -329.89 ps on ``smp_*`` output
       setup)
   * - ``loaded_unannotated/``, the logs of an FF run on the hand-off views of commit 862913f
       with the top's parasitics of ``reg_wdata[21]`` and of the tie-low net of spare cluster
       ``c00`` taken out (``drop_spef_nets.py``)
     - ``model_check.py --logs tests/cases/targets_bad/loaded_unannotated --corners FF``
     - stops (exit 2) on ``reg_wdata[21]`` (1 load) and ``spare_c00_tielo/L`` (26 loads), with
       the 984 open spare outputs left out

The SDC sources the committed one by a path from the repository's root, where the timer runs.
The log holds only the figure and row lines of the session, so the case needs no layout. The
same log cut short inside the hop rows stops with exit 2 and names the first row it lacks.

In the sign-off run
-------------------

``make signoff`` runs every script here once, on the final layouts of both levels, next to the
floorplan, tap report, scan and reset checks. The model check reads the hand-off views, which come
from the same layouts. The lockup window (``make lockup-fundao_caf``) runs in the same list. It
times chain 19's lockup latch in shift mode at SS and FF on the top's final layout, writes the
setup and hold slack of the paths into and out of the latch to
``build/fundao_caf/lockup_window.rpt``, and fails if the latch or one of its paths is missing
(fundao-caf scan and reset checks, Lockup latch). From release 2.0 there is one layout again
(``build/fundao_caf``) and one hand-off (``build/handoff``). Releases 1.0 to 1.5 are rebuilt,
with the scripts of their own checkout, from their commits, which the release notes list.

Hand-off constraints read alone
-------------------------------

From release 2.2 each hand-off SDC names its reference registers instead of sourcing the sign-off
command's helper (the integration notes, Release 2.2). Each final stage writes
``reference_pins.tsv`` beside its database: the register that ``at_mean_arrival`` picked for each
clock in the functional and the shift mode, its arrival and the mean arrival at SS and FF.
``scripts/handoff/grade_sdc.py`` writes the hand-off SDCs from the committed ones with those
registers, their brackets escaped. ``make handoff`` then checks each of them with three scripts:

.. list-table::
   :header-rows: 1

   * - script
     - session
     - writes
   * - ``scripts/handoff/standalone_read.tcl``
     - the hand-off SDC alone, with the hand-off netlist, parasitics and Liberty views at SS and
       FF, in the layout tool's timer (or in OpenSTA, ``make handoff-read-opensta``)
     - ``build/handoff/work/read/LEVEL_READ.alone.csv``: worst setup and hold slack of each port
       at each corner
   * - ``scripts/handoff/final_timing.tcl``
     - the level's final session at the grade and mode: the final database, the flow's
       parasitics and the constraints in ``constraints/`` with the helper
     - ``LEVEL_READ.final.csv`` of the same form, and ``LEVEL_READ.final.picks``
   * - ``scripts/handoff/compare_slack.py compare``
     - the two tables, the picks, the final stage's table and the SDC
     - ``LEVEL_READ.compare``

``READ`` is ``func_1024``, ``func_1152`` or ``shift``. The read alone fails on any warning or error
of the timer from the first line of the SDC on, on a reference pin that is missing or sees no
rising arrival of its clock, and on a port delay of a referenced clock that the timer holds
without its reference pin. The comparison fails on any port slack that differs as printed (to
1 fs), on a pick of the session that is not the final stage's, and on an SDC that names another
register. Both print ``PASS`` or ``FAIL: reason`` last and exit with 0, 1 or, where they cannot
run, 2. ``make handoff-read`` shows the comparisons of an outline, and ``make signoff`` runs it on
both. ``make handoff-read-bad`` reads a copy of the partition's SDC at 1.152 GHz whose first
reference register has its last bit index moved up by 1000 (``rename_reference.py``). The read
must fail on it with exit 1 and name the renamed pin, which ``make signoff`` checks on both
outlines.

Not yet done
------------

The figures above use the flow's extraction of each level; sign-off's own extraction of the
partition gave 4.4 ps more setup slack at SS and 0.2 ps less hold slack at FF on an earlier
layout. The same script runs in OpenSTA (``--timer`` left at its default) now that the top's
delay-chain nets no longer share their buffers' names; on the layout of run 06 it agreed with
the layout tool's timer within 0.7 ps (setup +15.0 ps, hold +23.3 ps, insertion 479.6 ps, skew
63.7 ps at SS in the functional mode). The hold miss above stays open.
