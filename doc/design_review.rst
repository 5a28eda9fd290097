Design review
=============

The plan was reviewed before any design work, and again for the cases below marked S. Each
finding was worked as a concrete case by reading. The fix is in the specification, and the last
column names the test or run that covers it. A run named ``test=NAME`` is a run of the top-level
testbench (tb/README.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Block floating point that halves at half scale. A butterfly with ``W = exp(-j pi/4)`` grows
       a component by up to 1 + sqrt(2). In our decimation-in-frequency butterfly,
       ``u = -v = 16383 (1 + j)`` through ``W^8`` gives 46,337, which wraps a 16-bit number.
     - high
     - Shift each stage's inputs right by 0, 1 or 2 bits so that the largest component is below
       8,192, chosen from the previous stage's largest output; a 4-bit exponent a lag pair;
       saturating outputs as a backstop.
     - model test of that vector; case ``bfp`` (stage 0 shifts by 2); ``test=fullscale`` (every bin through the readout)
   * - R2
     - Result port registered on both sides: with ``res_ready`` registered, word ``k`` is
       replaced at the edge where the DSP dropped ready, so it is lost or taken twice.
     - high
     - The output register loads when it is empty or being taken; a second entry with its own
       registered space flag feeds the merger.
     - ``test=backpressure``, ``test=ready_late``
   * - R3
     - A one-cycle gap in ``smp_valid`` reaches all 32 lanes at once, but a replica bubble walks
       down the chain, so lane 31 takes 30 wrong products.
     - high
     - The broadcast valid enables one replica clock gate a partition, in the same cycle in every
       partition, and the reshaper's output register stops with it.
     - ``test=gaps``
   * - R4
     - ``core_rst_n`` falls just before an edge while ``smp_ready`` is high: a synchronously reset
       ``smp_ready`` still completes that transfer. ``reg_ack`` can rise well into a host reset.
     - medium
     - ``smp_ready``, ``res_valid`` and ``reg_ack`` are cleared asynchronously by their domain's
       reset and kept off the scan chains.
     - ``test=core_reset``, ``test=host_reset``
   * - R5
     - Peak at lag 255: a neighbour taken from pass 8, which does not exist, wraps to lag 0. An
       all-zero window gives 0/0 in both fits.
     - medium
     - Fit an axis only when both neighbours exist and the denominator is not zero, else offset 0
       and an edge or flat flag. Lag ``32p`` has its lower neighbour in ``u_slice7`` of pass
       ``p - 1``; bins wrap.
     - model tests; ``test=edges`` (lags 0, 31, 32, 35, 255, bin 63, zero window)
   * - R6
     - The pass controls ride the broadcast, which starts pass ``p + 1`` before lane 31's last
       partial sum reaches the corner turn, so lag ``32p + 31`` gets a stale sum every pass.
     - medium
     - Pass parity and window markers travel with the replica; each lane takes its bank from its
       own markers; each partition starts its FFT from its own lane 3's last write.
     - ``test=workload`` (every bin of every lag through the readout)
   * - R7
     - Macros stand upright (pins on one long edge on M4); stacked from the spine they are
       103.6 um deep and do not fit a 95 um deep partition.
     - high
     - Two tiers: the corner-turn pair behind the lanes, the surface pair and stage-buffer pair
       side by side at the far edge, each pair facing a logic column of at least 14 um.
     - floorplan picture; CI floorplan check; first global placement
   * - R8
     - ``LANES`` = 3 gives 11 passes and 528 surface words a partition, and breaks the
       two-lags-a-word packing.
     - low
     - Only ``LANES`` = 4 is built; three lanes would need another memory set.
     - specification, Parameters
   * - S1
     - An abort or a core reset leaves valid replica markers in the chain, which stays still
       without samples. The next search pushes them through lane 31, which completes an old
       window and starts an FFT on stale data that can win the peak.
     - high
     - ``bc_clear`` and the partition reset open the replica clock gate and clear markers,
       counters, accumulators, FFT, pass count and peak tracker. START waits for the clear.
     - ``test=abort``, ``test=core_reset``
   * - S2
     - After an abort or a core reset the capture buffer can go on with segment 4, which the
       engine takes as pass 0 with no error, since ``smp_first`` is the same for every segment.
     - medium
     - A segment number ``smp_seg`` comes with ``smp_first``. Each pass discards samples until
       its own segment's first sample arrives.
     - ``test=misframe``
   * - S3
     - The result output register loaded only on ``res_ready``: a DSP that waits for
       ``res_valid`` deadlocks it, and a registered copy of ``res_ready`` loses or repeats words.
     - high
     - As R2: load when empty or taken, with a second entry and a registered space flag.
     - ``test=ready_late``, ``test=backpressure``
   * - S4
     - Writing ``RATE`` or the preamble during a search was undefined, so a search could mix two
       rate hypotheses with no flag.
     - medium
     - ``RATE``, ``ACCEL`` and ``CONFIG`` are copied at START. A preamble write while busy is
       dropped and flagged.
     - ``test=regs``

Notes that are not faults: the hold buffers on the macros' inputs (about 50 ps of hold at every
corner, on about 720 inputs a partition) are estimated at 3 to 6% of the cell area against the
8% limit, to be checked at the first clock tree. The replica hop has about 4 ps of hold margin
at FF before its delay cells, so the delay cells are needed.

Release 1.1
-----------

The change of release 1.1 (the ``THRESHOLD`` register and the ``weak`` record bit, and a lockup
latch on chain 19 with both shift clocks timed as one source) was reviewed before its patch was
written, from the requirements, the specification and the change alone. Each finding was worked
as a concrete case.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The kit's scan flop keeps the setup and hold checks of its data pin with SE high. Timed as
       one source in shift, a host hold register into the core's ``access_*`` registers, or the
       request into its synchronizer's first stage, misses hold by about 160 ps at SS and
       100 ps at FF, since the host tree is about 250 ps shorter.
     - high
     - One hold exception in the shift constraints, from ``host_clk`` to exactly those data pins,
       with its reason: in shift they capture nothing that a chain uses. Core-to-host paths stay
       timed.
     - sign-off timing of the top (``fundao_caf_eco1`` in release 1.1) in mode shift; flat timing
       in shift
   * - E2
     - "Half a shift period" is not exact: the latch hop's margins depend on the tree offset and
       on the clock's high and low times, and timing at one offset does not show the window.
     - medium
     - The window is given as figures from the hop's shift setup and hold slack at SS and FF
       (DFT document, Lockup latch), at 50% duty.
     - flat timing in shift, hop of chain 19
   * - E3
     - Two free-running shift clocks drift through any window, and ``scan_out[19]`` still follows
       ``host_clk``, so the one-source rule cannot be dropped.
     - medium
     - The rule stays, with its window: one source or phase-locked sources at a fixed offset
       inside the window, and ``scan_out[19]`` strobed against ``host_clk``. Integration notes
       and DFT document state it.
     - review of the integration notes
   * - E4
     - The scan shift check traces chains through buffers and inverters only, so it stops at the
       latch and fails on the ECO's layout.
     - medium
     - The trace passes one latch that opens while its clock is low (a ``DLL`` cell) and names
       it in the chain's path; any other cell still ends the chain with a fault.
     - scan shift simulation of the ECO's layout, all 20 chains
   * - E5
     - With ``READOUT`` set and a weak peak, the change did not say whether the readout still
       follows.
     - low
     - ``weak`` changes record bit 58 (``RESULT_HI`` bit 26) and nothing else.
     - ``test=threshold``
   * - E6
     - A driver that compares the whole ID with 0xCAF0_0104 rejects release 1.1.
     - low
     - The ID's fields are given: bits 31:16 0xCAF0, bits 15:8 the version, bits 7:0 the lanes.
     - ``test=regs``, ``test=core_reset``

Notes that are not faults: new flops hang on existing leaves, which moves those leaves' latency by
a few picoseconds, so the ECO times the whole top again rather than the new paths alone; the
equivalence check meets a latch that the RTL lacks, on the scan path only, which the scan
insertion entry of the sign-off configuration covers.

Release 1.2
-----------

The clock gating of release 1.2 was reviewed from the requirements, the specification's Clock
gating section and the gated RTL, before either level was laid out with the gates, by a reviewer
with no part in the plan. The cases of a reset behind a gate, scan shift through gated flops and
macros, an enable's setup to a gate upstream of its sinks, macro read data used after its gate
closes, and the first cycle after each reset and after shift were each worked with the signals
and cycles involved. In RTL function the plan held. The faults found were physical, in
verification and in the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A macro's gate hung in the place of the macro's ``BUFx12`` drives the 25 fF pin alone with
       the wrapper's ``ICGx1``: about 140 ps of delay and a 250 ps slew at SS, so the macro pins
       come some 100 ps after the registers, against the 100 ps core skew target, the clock slew
       limit and the hold of every macro input.
     - high
     - The macros' gates stay on the register tree, which balances their branches with the
       registers, and the flow gives them the drive of ``ICGx3_ASAP7_75t_L``. A trial with the
       gates hung beside a leaf's feed (run 19) had the macros 60 ps late; on the tree they land
       within 1 ps of the register mean.
     - partition clock report and sign-off's clocks check (run 19); flat skew 32.7 ps SS
   * - G2
     - The top's gated nets get trees of their own with no latency target, and more than half of
       the top's flops sit behind gates, while the delay chain lands the mean of all of them.
     - medium
     - The gated nets' trees are built first and the register net's tree after them, so that
       its builder balances the branches behind the gates (212 ps of spread built together,
       16 ps built in this order, run 19).
     - top clock report, flat skew and port budgets (run 19)
   * - G3
     - A gate held open changes no output, so neither the bench nor a port sees it.
     - medium
     - A clock gate check bound into every unit compares each gated clock with the unit's own
       use in every cycle, and requires every gate seen open and shut on the run; it fails on a
       data gate held open, which the bench alone passes, and on a lane gate held shut.
     - ``tools/gate_check.sh`` and its two bad inputs in ``make test``
   * - G4
     - The readout buffer's one gate clocks all nine entries to write one.
     - low
     - One gate an entry, open when that entry is written (2.9% of the workload's cycles each).
     - clock gate check, power budget
   * - G5
     - The rule said an enable settles before the falling edge that opens the latch; the check
       that matters is setup to the rising edge at the gate, which comes ahead of the sinks'.
     - low
     - The rule is restated against the rising edge at the gate (the specification, Clock
       gating).
     - clock gating checks in sign-off's slack check at SS and FF
   * - G6
     - The fall of ``scan_en`` at the gates' test enables is never timed, since both modes hold
       ``scan_en`` constant; a late fall could cut a gated clock pulse.
     - low
     - The DFT document requires a core reset after shifting and before functional operation,
       and ``scan_en`` changed only with the shift clocks stopped.
     - review of the DFT document (not timed)
   * - G7
     - The specification cited a DFT section and a power budget that did not exist.
     - low
     - The DFT document's Clock gates section and the power budget document were written.
     - review of the documents

Notes that are not faults: only the preamble words and the peak unit's exponents have a
synchronous reset behind a gate, and both enables take it, so the gate is open at every reset
edge; every gate's test enable is on ``scan_en``, so gated flops shift; each memory wrapper's data
register loads in the one cycle after a read, the only edge at which the macro output moves; every
enable is a reset register or a product that contains one, so it is known within three cycles of
the partition reset, which the reset check now judges for every gated clock.

Release 1.3
-----------

The 1.152 GHz grade's changes (synthesis and layout at 868 ps from one SDC a level with the grade
as a variable, the partition's budgets of the new grade, setup repair at the top's placement,
and the two new sign-off configurations) were reviewed against the reading of release 1.2 at
868 ps (run record 22) and the plan in the specification's Speed grade section, by a reviewer
with no part in the changes, before the release's layouts were signed off. The RTL is
unchanged and no pipeline stage was added, so each of the cases below was worked to show that
the change holds, with the signals, registers and cycles involved:

* Latency against the schedule: synthesis keeps every register as written (register policy
  ``keep``, no retiming), the register counts equal release 1.2's, and a search took 9,361
  cycles on the workload at 0.868 and 0.9765625 ns in the reviewer's own simulations.
* The FFT stage buffers' read and write order: no stage is added, and every distance between a
  read and a write of a stage buffer is counted in cycles, not in time. The tightest is the
  block-shift decision, which sees a stage's last write in the next cycle, as before.
* The block floating-point exponent: every exponent register meets 868 ps at SS; the thinnest
  is ``u_peak.peak_exp`` with +108.7 ps (layout 23c of run record 23, which the review read).
* Clock gate enables: none moved. Each is still a register or a short function of registers of
  its unit; at 868 ps the thinnest enable has +75.5 ps in the partition and +115.3 ps in the top
  (layout 23c; +85.1 and +115.6 ps in the release's layout 23d).
* Reset mid-pass and the first cycle after reset: recovery at 868 ps has +340.8 ps or more, the
  partition's ``rst_n`` path +217 ps inside its 452 ps budget, and the bench's ``core_reset``
  run passes at 0.868 ns from three seeds.
* Scan: the shift mode runs at 10 ns in both grades and its constraints do not depend on the
  grade; chain lengths and the lockup latch's window are unchanged. The reviewer did not trace
  the chains of the new layout; ``make signoff`` does (run record 24).

The faults found were in the hand-off, the documents, the constraints and the checks.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The hand-off copied the SDCs with their grade variable: the budget table's reader could
       not parse the grade block, and an integrator reading the SDC without ``CAF_GRADE`` would
       get 976.5625 ps without a word. The floorplan document promised a table a grade.
     - medium
     - ``make handoff`` writes each grade's functional SDC with its period and budgets written
       in, and each grade's budget table from it; the 1.024 GHz SDC equals release 1.2's.
     - ``make handoff`` in ``make signoff`` (25 files, each Liberty view read back)
   * - T2
     - The specification's Speed grade section and run record 23, which the configurations and
       the SDCs cite, were not yet committed when the review began.
     - medium
     - Both committed before the release's runs.
     - review of the documents
   * - T3
     - An unknown ``CAF_GRADE`` makes the SDC raise an error that synthesis only warns about: the
       netlist is built with no clock and the run ends well.
     - low
     - Synthesis stops on a ``CAF_GRADE`` other than 1024, 1152 or empty, and make on a
       ``FLOW_GRADE`` other than 1024 or 1152; every sign-off mode names its grade.
     - both seen to stop on 999 (run record 23)
   * - T4
     - With the partition's scan budgets cut by 108 ps, the top's own wire from its scan ports
       (absolute 440 ps) to a partition's had 12 ps (``scan_in``) and 52 ps (``scan_out``) of
       budget; the top's placed repair began at -91.5 ps on ``scan_out[6]``.
     - low
     - The partition's functional scan budgets keep their 1.024 GHz values (560 and 600 ps) at
       the fast grade, which leaves the partition 278 and 238 ps for one wire and a buffer.
     - run 23d (the placed top's repair begins on ``res_ready``), sign-off of both grades
   * - T5
     - ``make targets`` ran flat timing and the model check at 1.024 GHz only, and the power
       tables took 1.024 GHz for the macros' clocked share.
     - low
     - Both grades in ``make targets`` and ``make signoff``; the power script takes the grade's
       clock.
     - ``make signoff`` (run record 24)
   * - T6
     - The top's placement repair rebuilds logic cones, so the proof of the synthesized netlist
       against the RTL (``make equiv-fundao_caf``) does not cover the routed netlist's logic.
     - low
     - None in the flow: the routed netlist is proved equal to the synthesized one by sign-off's
       ``equiv`` check and checked against the RTL by its ``rtl`` check and gate-level bench.
     - sign-off's ``equiv``, ``rtl`` and ``gatesim`` at both grades
   * - T7
     - The floorplan document said 108.6 ps where the budgets drop by 108 ps; the DFT document
       named the lockup hop of an older placement.
     - low
     - Corrected.
     - review of the documents

Releases 1.4 and 1.5
--------------------

The plan for spare cells (the specification's Spare cells section) and for release 1.5's
metal-only ECO had two reviews by reading, each by one reviewer with no part in the plan. The
first, of the work order and the plan, found S1 to S5. The second, of the Spare cells section as
first written, worked the kit's dont-use list, the reach against real register places and
slews, the tie net, hold on a short spare path, the spare flops on the chains, their reset and
clock power, a host-side fix, and the release 1.5 function against the mix and counts, and found
S6 to S11. It recomputed the cluster area (1.808 um2 in the first mix), the farthest register
(29.7 um in the partition, 27.6 um in the top on release 1.3), the spare flop's clock-to-QN
(134.7 ps) and setup (68.4 ps at a 269 ps data slew), the chains (1,402 and 1,403) and a spare
flop's clock power (0.96 uW), and found them as written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With ``READOUT`` set, 4,096 surface words follow the record. A set of ``WEAK_SEEN`` taken
       from the port's bit 58 fires on surface words (bit 10 of a magnitude), and an OR of the
       flat flags at the output register corrupts them. ``res_ready`` arrives 490 ps into an
       868 ps cycle, so a set flop at the register block 200 um west misses setup.
     - high
     - ``WEAK_SEEN`` is set from the record flag that the output register already carries
       (``res_record``, in the record-taken term that loads ``last_record``) and the register's
       bit 58; the flop and its set gates stand at the output stage. The flat flags join
       ``weak`` where the record word is formed.
     - the ECO's patched bench (release 1.5's checks in the ``threshold`` and ``regs`` runs:
       readouts after a weak record and a flat fit, surface words as in 1.4); the ECO's own
       timing and flat timing at 868 ps (run records 31 and 33)
   * - S2
     - Spare flops with every input tied are on no chain, so a flop that the ECO uses is not
       scanned, and stitching it in later changes the chains.
     - high
     - Spare flops are stitched into the 20 chains in 1.4 with only the data input tied.
     - scan shift through all 20 chains on 1.4 and on the ECO layout; the floorplan check's
       ``spare_pins`` rule
   * - S3
     - ``frozen`` compares the ECO with 1.4 as the same run rebuilds it. A rebuild that lands
       one cell or net differently passes ``frozen`` while the ECO no longer matches 1.4's
       masks.
     - high
     - A per-layer digest of 1.4's GDS at each level is committed with release 1.4 (commit
       9282e1d) with its generator, and the ECO's first step stops when the rebuilt GDS differs
       from it.
     - the digest compared in every ECO run, seen to fail on a changed start (run record 31)
   * - S4
     - A touched net is routed again whole, so its 1.4 wires on a frozen layer change and
       ``frozen`` fails, or with M6 and M7 opened the H-tree can be disturbed, which
       ``clock_tree`` (cells, places, sinks) does not see.
     - high
     - The ECO takes its taps off nets with wire on M6 and above where a choice exists, routes
       the touched nets on M2 to M5, and reports the layers of every touched net before and
       after; the frozen layers (V5 up) follow from those reports, and no H-tree net is touched.
     - sign-off ``frozen`` on both ECO configurations; the tap report, insertion and core skew
       on the ECO layout at both grades
   * - S5
     - Placed utilization 58.2% against the check's bound of 59% leaves about 76 um2 a
       partition for spares (73.6 um2 as recomputed).
     - low
     - The count follows from that budget and the reach: 9 clusters of 1.983 um2 take 17.8 um2.
     - floorplan check on 1.4 (utilization with and without the spares)
   * - S6
     - The spare cells were to be dont-touch from placement on, but the database refuses to
       connect or disconnect any pin of a dont-touch instance: the scan stitch (SI on every
       SDFH), the top's clock stage (every ``core_clk`` pin to ``clk_top``), the clock tree's
       sink hookup and the scan-enable tree rewire exactly the spare flops' pins.
     - high
     - Only the spare gates, tie cells and tie nets are dont-touch. The spare flops are kept
       from resizing by the flow's dont-use list (``SDF*``), and the floorplan check counts them
       and their ties at placement. The ECO lifts dont-touch on what it rewires.
     - the layout runs of run record 25 and 29; the floorplan check's ``spare_cells`` and
       ``spare_pins`` rules
   * - S7
     - A top cluster laid on the spine's centre line at x = 151.1 um covers x 147.75 to
       154.45 um, where the H-tree's level-2 buffer must stand (152.766 to 153.738 um); the
       clock stage's buffer placement steps only 8 sites each way and would leave it
       overlapping.
     - high
     - The top's clusters keep five rows clear of the trunk's row, on both sides.
     - the clock stage's placement check and the tap report on 1.4 (tap skew 0.4 ps SS)
   * - S8
     - Release 1.5's long nets exceed the 40 um rule: the clears (START and the write-1 decode)
       run 106 to 232 um to the output stage and ``WEAK_SEEN`` comes back 113 um to
       ``access_rdata[12]``; an xp spare driving them exceeds the 320 ps slew limit.
     - medium
     - The spare gates are x1 forms, which reach their slew limit only at 135 to 155 um; each
       kind has its own reach in the specification, and longer nets are repeated with spare
       BUFx4. The ECO's assignment is written in its own document and checked by its timing.
     - the ECO's timing of its new paths (run record 31)
   * - S9
     - The sequencer's cluster was sited at the median of the sequencer's cells (x = 181 um),
       121 um from its state machine (x 62 to 66 um), and overlapped two other clusters.
     - medium
     - Clusters stand on a regular grid over the rows, which covers the state machine and the
       register block within the reach.
     - the floorplan check's ``spare_reach`` rule (farthest register 30.9 um in the top)
   * - S10
     - No spare flop is on the host clock, so a host-side fix that needs state (the register
       port's handshake) has no flop, and a core spare cannot be moved to ``host_clk`` without
       touching a clock net.
     - low
     - None. The host side of the register port is a fixed four-phase handshake and read-data
       register, and chain 19's host segment stays as it is; a host-side fix uses spare gates
       only. The specification states the limit.
     - the specification's Spare cells section
   * - S11
     - The xp gates' pins are tiny (OAI21xp5 B is one 0.065 um M1 shape) and no xp logic cell is
       in the layouts, since synthesis and layout bar ``*xp*``; the first real hookup would be
       the metal-only ECO, where the known cure for a pin without access (destroying untouched
       neighbours' wires) breaks the frozen layers.
     - low
     - The spare gates are NAND2x1, NOR2x1, AOI21x1, OAI21x1 and XOR2x2.
     - the ECO's detailed route on the touched nets alone, 0 router markers (run record 31)

Release 1.5 ECO
~~~~~~~~~~~~~~~

The metal-only ECO of release 1.5 was reviewed as built, by one reviewer with no part in it. We
read the RTL patch, the ECO's document and scripts, and its results on release 1.4's routed top
(run record 31, with the ECO's log, final report and hold, H-tree and lockup reports). We then
timed the new paths again in the timer, on the ECO's routed layout with its extracted parasitics
and the top's constraints at 868 ps, at SS and FF in both modes. Those sessions gave the ECO's own
worst slacks back (setup +31.9 ps at SS, hold +31.1 ps at SS and +11.3 ps at FF). We also traced
the new flop's next state and the two changed read bits through the cells of the routed netlist,
ran the flop's cone in the simulator from an unknown state, and compared every routed net of the
ECO with release 1.4's. The function is as written, set over clear and the reset included, and no
new path crosses between the clocks. The faults are two nets beyond the kit's slew limit, six
neighbours that the router changed outside the ECO's account, and two documents that describe the
ECO otherwise than it was built.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E7
     - Two of the ECO's nets run far beyond their drivers' reach with no repeater.
       ``eco_clear`` is 137.2 um of wire from ``spare_c04_nand2`` (x = 182.1 um) to
       ``spare_c07_oai21`` (x = 306.5 um), and ``WEAK_SEEN``'s ``QN`` net
       (``spare_c07_flop0_scan_qn``) is 91.8 um from the flop to ``spare_c05_or2``
       (x = 225.9 um) and the chain's next ``SI``. At SS the slew is 439.8 ps at the NAND2's
       output and 476.8 ps at ``spare_c07_oai21/A2``, and 382.2 to 392.0 ps on the ``QN`` net.
       The limit is 320 ps, so five pins are over it, where release 1.4 had none. The kit's
       tables end at 320 ps, so the delays on those two nets are extrapolated. The ECO's stage
       checks no slew, and its run passed with them.
     - high
     - Each net is repeated from its driver's own cluster with that cluster's spare ``BUFx4``
       (``spare_c04_buf4`` behind the NAND2, ``spare_c07_buf4`` for the run west, with the
       ``QN`` keeping only ``spare_c07_oai21`` and the chain's next ``SI``). The ECO's timing
       stops on any slew or capacitance violator at either corner. The specification's Reach
       takes this route as its check, since a NAND2x1 reached 440 ps at 137 um where the
       section expects the limit beyond 147 um.
     - slew and capacitance violators in the ECO's own timing at both corners, none left
       (run record 31, repeated)
   * - E8
     - The router changed six nets that the ECO did not touch: ``_06383_``, ``_06395_``,
       ``_08631_``, ``_08647_``, ``net1296`` and ``net1823``. Each was rerouted on M2 to M4
       beside cluster c04 (x 181.7 to 185.3 um, y 102.9 to 107.5 um), where the route's last
       reported iteration still had three M2 end-of-line markers between ``net1822`` and
       ``eco_clear``. Setting the other nets special did not hold them. Three of them (``_06383_``, ``_06395_``,
       ``_08631_``) carry wire on M6, which was left as it was. None is in the touched list or
       the layer report, so the ECO's account of what changed is short by six nets.
     - medium
     - After the detailed route, the ECO compares every net's routed segments with its start
       and stops when a net outside the touched set has changed, or adds it to the touched
       list and the layer report and times it. The ECO's run record names the six nets either
       way.
     - the ECO stage's shape-by-shape comparison of every net with the start, which named
       these six nets on this ECO's edits and five on the ECO as built, and stops on a change
       on V5 and above, seen to fail with M5 taken as frozen (run record 31)
   * - E9
     - The ECO's own document (Release 1.5 ECO, The change and Taps) describes another ECO. It
       lists 10 gates and a flop, a NAND2 for the ``STATUS`` decode, and the flop on
       ``clknet_leaf_60_clk_top`` "as ``res_record``". The layout uses 12 gates and the flop.
       Two spare ``INVx2`` give ``res_data[58]`` (``spare_c07_inv0``) and the ``ID`` decode
       (``spare_c04_inv0``), the decode is an OR2 of the inverted terms, and the flop stays
       on ``clknet_leaf_98_clk_top`` (``res_record`` is on leaf 96, and leaf 60 is the
       register block's). The taps are ``net3916``, ``net1822``, ``net2892`` and ``net696``,
       not the release 1.3 nets of the table. Design review S8 asked for the cell-by-cell
       assignment with its repeaters in that document.
     - low
     - The gate and tap tables are written from the layout (cluster, cell, pins, nets,
       clock leaf), with the repeaters of E7.
     - the ECO's document as rewritten, against its used-cell list and routed netlist
       (run record 31, run 31b)
   * - E10
     - The specification (Spare cells, Release 1.5's metal-only ECO) says that each touched
       net stays on the layers of its release 1.4 route, and that M1 never changes. 14 of the
       19 existing touched nets gained M4 or M5 (``spare_c07_flop0_scan_qn`` ran on M1 to M3
       and now reaches M5), and 100 ``VIA12`` landings were added or removed, each with its M1
       shape. The sign-off configurations already freeze only V5 and up.
     - low
     - The section states the rule as built. The touched nets are routed on M2 to M5, the
       masks that change are M1 (via landings only) to M5 and V1 to V4, and V5 and up stay
       as they are.
     - the specification's section as rewritten, and the ECO's GDS against release 1.4's
       digest, which differs on M1 to M5 and V1 to V4 alone (run record 31)

Notes that are not faults: the figures below are from our timing sessions at 868 ps in func mode
(setup uncertainty 30 ps, hold uncertainty 10 ps, 5% OCV), unless the ECO's reports are named.
Each row is the worst path through the spare cells named. Shift mode gave the same hold figures.

.. list-table::
   :header-rows: 1

   * - path, through the spares
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - set from ``res_ready`` (``spare_c07_nand2``, ``spare_c07_oai21``) to ``WEAK_SEEN``
     - +31.9
     - +107.3
     - +67.3
   * - set from ``res_data[58]`` (``spare_c07_inv0``)
     - +653.3
     - +86.7
     - +39.6
   * - ``WEAK_SEEN`` held (``QN`` to ``spare_c07_oai21/A1``)
     - +528.9
     - +208.2
     - +75.5
   * - clear by the write strobe (``spare_c04_aoi21``, ``spare_c04_nand2``)
     - +256.8
     - +339.1
     - +174.7
   * - clear by ``access_wdata[12]``
     - +301.5
     - +356.3
     - +172.4
   * - clear by START
     - +328.6
     - +311.8
     - +161.6
   * - clear by the core reset (``spare_c04_nand2/B``)
     - +254.4
     - +386.6
     - +210.9
   * - ``WEAK_SEEN`` read into ``access_rdata[12]`` (``spare_c05_or2``, ``spare_c04_and2``)
     - +354.6
     - +349.9
     - +163.4
   * - ``STATUS`` decode into ``access_rdata[12]`` (``spare_c04_or2``)
     - +257.0
     - +341.3
     - +174.0
   * - old bit-12 leg (``spare_c04_and2/A``)
     - +138.3
     - +173.3
     - +73.6
   * - ``ID`` decode into ``access_rdata[8]`` (``spare_c04_inv0``, ``spare_c03_and2``)
     - +300.1
     - +262.9
     - +131.5
   * - old bit-8 leg (``spare_c03_and2/A``)
     - +80.9
     - +277.5
     - +122.0
   * - ``below_threshold`` into record bit 58 (``spare_c07_and2``)
     - +205.8
     - +432.3
     - +192.9
   * - ``lag_flat`` and ``bin_flat`` into bit 58 (``spare_c07_nor2``)
     - +356.7
     - +289.2
     - +133.6
   * - chain, ``spare_c07_flop1`` to the flop's ``SI``
     - +717.9
     - +59.9
     - +19.6
   * - chain, ``QN`` to ``skid_data[59]``'s ``SI`` (release 1.4: +55.5 and +16.8 ps)
     - +512.8
     - +175.3
     - +74.4

The reach holds for every gate. The ECO's log places the 13 spares 0.8 to 42.2 um from their
points. The two beyond 40 um (``spare_c05_or2`` at 40.9 um and ``spare_c03_and2`` at 42.2 um) are
kinds whose reach is 54 um on the worst layer, and the nets at them are 43.7 to 48.2 um long. The
set path meets 868 ps with +31.9 ps. ``res_ready`` enters at 962.7 ps, and the data reaches ``D``
at 1,189.0 ps against 1,220.9 ps required. It is now the top's worst path (release 1.4's worst was
+44.2 ps). The record-taken tap chosen by earliest arrival is ``net3916``, a BUFx6f branch 82 um
west of the NAND2 (at 223 um), which grew from 10.8 to 102.3 um of wire and took 18.0 ps from its
``last_record`` loads (+104.0 to +86.0 ps). Hold needs no new cell. The worst hold is +11.3 ps at
FF and +31.1 ps at SS in both modes, as in release 1.4, and the hold reports of run record 31
count the same 116 hold buffers as release 1.4's.

The flop is cleared synchronously through ``net1822``, a branch of the synchronized core reset,
and the record-taken term holds the reset as well. Over all 1,024 states of the cone's ten inputs,
the routed gates give the patched RTL's next state (reset, then set, then clear). In the 18 states
where a set meets a clear, the result is 1. In reset, with the flop, the record flags, the strobes
and ``res_valid`` all unknown, ``D`` is 0. The cone in the simulator with the kit's cell models
went through 16 steps from an unknown start. Both reset edges read 0, and a set in the cycle of a
write 1 or of START reads 1. The run fails when the OAI21's set and clear inputs are swapped. The
flop stays on chain 19, as the 224th of its 1,045 flops from ``scan_in[19]``, between
``spare_c07_flop1`` and ``u_merger.u_output.skid_data[59]``, as in release 1.4. Its ``SE`` is on
``net198`` as before, and the lockup latch's margins moved by 0.1 ps at most.

The read multiplexer's bits 12 and 8 were checked on the routed cells against the RTL's read word,
with 54,144 vectors each over about 1,090 word addresses and no mismatch. ``ID`` bit 8 reads 1,
and the patch moves no other ``ID`` bit. The weak term is exactly not (``below_threshold`` or
``lag_flat`` or ``bin_flat``) at ``_21795_``. ``WEAK_SEEN`` reaches the register port only through
``access_rdata[12]``, a ``core_clk`` register loaded in the ``exec`` cycle, at the edge where
``core_ack`` rises. The host side takes it into ``reg_rdata[12]`` only after that acknowledge has
passed its two-flop synchronizer, so the data has been still for two host edges. That path keeps
its one-period bound (+669.1 ps at SS, +669.0 ps in release 1.4) and its hold exception. No path
from ``host_clk`` to ``core_clk`` or back runs through any of the 13 spares' outputs, so no new
exception is needed. No H-tree or clock net changed. Cells, places, pins, special nets and vias
are the same as release 1.4's, and every changed wire or via is on M1 to M5 and V1 to V4. No net
of the touched list has wire on M6 or above, in either release. The H-tree report in the ECO's
final log has tap skew 0.4 ps at SS and a largest mirror difference of 0.92 um. The three M2
markers in the ECO's route report are from an earlier iteration. The ECO's log ends with 0 router
markers, and its final check finds 0 violations.

Release 2.0
-----------

The plan of release 2.0 (release 1.5's function in the RTL, the ABORT rule, spare flops on the
host clock, the layout tool's commands behind procedures, and the end of release 1.5's ECO on the
main branch) was reviewed by reading before the RTL and the testbench were written. The faults
found were in where a flop stands, in the scan procedure, in one rule of the register port, in the
host spares' chain and in what software is told about ``ID``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - ``WEAK_SEEN`` moved into the register block, where its function reads as belonging, would
       add about 120 um to its set path. The set takes ``res_ready`` in the cycle of the
       transfer, and release 1.5's path there had only +31.9 ps at 868 ps.
     - high
     - The flop and its set term stay in the merger's output stage, and the register block only
       reads it (the specification, End of a sequence).
     - flat timing at 868 ps in run record 37, the ``WEAK_SEEN`` trials of ``test=regs`` and
       ``test=threshold``, and the fold proof (``u_merger.u_output.weak_seen`` equal to release
       1.5's)
   * - V2
     - After shift only a core reset was asked for. The register port's host flops keep their
       shifted bits, a request flop left at 1 is carried out once the core leaves reset, and
       ``reg_ack`` rises with no ``reg_req``. Host spare flops would also start from shifted
       values.
     - high
     - Both resets, core and host, with ``scan_en`` low after shifting (the interface
       specification, Scan, and the scan and reset checks document).
     - the scan shift simulation ends with both resets and checks ``reg_ack``, ``smp_ready`` and
       ``res_valid`` low, and fails with the core reset alone (``scan_no_host_reset_bad``, run
       record 35)
   * - V3
     - A START and an ABORT in one write while the last word is held on offer had two answers for
       ``START_REFUSED``: the old rule (the ABORT acts, no refusal) and the new one (the ABORT is
       ignored, so this is a START while ``BUSY``).
     - low
     - The ABORT is ignored and the START refused, with ``START_REFUSED`` set.
     - ``test=abort`` (the write with both bits in that window and while the sequence is open),
       the register port's unit bench, and release 1.5's RTL failing it
   * - V4
     - A separate chain for the host spares needs a 21st pair of scan pins in the full centre
       channel, whose pin changes broke the H-tree's mirror rule before (run record 27), and
       breaks the 10% balance of the four top chains.
     - low
     - The host spares go into chain 19's host segment behind the lockup latch. The chains stay
       20 and balanced.
     - scan shift through all 20 chains, the floorplan check's ``host_spares`` and chain balance
       rules with the bad input ``host_spares_bad`` (run record 35)
   * - V5
     - The interface told software to take version 3 as the sign of ``WEAK_SEEN``. A driver that
       tests for exactly 3 ignores it on version 4.
     - low
     - Version 3 or above for ``WEAK_SEEN`` and flat ``weak``, version 4 or above for the ABORT
       rule (the interface specification, Registers).
     - the bench's ``ID`` reads (0xCAF0_0404), which release 1.5's RTL fails

Release 2.1
-----------

The plan of release 2.1, the square derivative (the tall partition ``lag_slice_tall`` and the
square top ``fundao_caf_square``, built by the base's layout scripts from one settings file an
outline), was reviewed by reading before its layouts were built. RTL, netlists, constraints and
ports are the base's, so each case was worked on the geometry: macro orientations, the depth
stack, the pins on the 64 um edge, the spine, the centre channel and the wires that grow with the
new outline. The rows below name the check or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - Every macro of the kit has all its signal pins on its west edge (M4) in R0. In two columns
       against the partition's west and east edges, a west column in R0 and an east column in MY
       put all 1,114 pin faces on the partition's boundary, facing out, where no wire can reach
       them. The orientation rule and placement legality both pass such a floorplan, so the
       fault would first show at detailed routing.
     - high
     - The west column is mirrored (MY) at x = 0 and the east column stays in R0 against the east
       edge, so both pin faces look into the logic column (the floorplan document, Tall
       partition).
     - the floorplan check's ``pin_faces`` rule, passing on the placed tall partition (30.58 um
       before the nearest pin face) and failing on ``tests/cases/square_outline_bad``'s swapped
       columns in ``make test``
   * - W2
     - A fix to a shared script found in the derivative's work (the power grid's via stacks, for
       one) would move the base's layers. Signing the base off again "with new digests" would
       replace release 2.0's digests, which are the start check of a later metal-only change of
       release 2.0.
     - high
     - Release 2.0's per-layer digests are a hard gate on the base's build, never replaced. A
       shared fix goes behind the outline's settings with the base's value reproducing 2.0
       (``flow/outlines/base.tcl``), and the base's own fix waits for a later base release.
     - ``make gds-gate`` in ``make signoff`` (step ``gds-gate-base``, never listable as pending),
       seen to fail on a base GDS with one M4 wire end moved by 1 nm and in ``make test``
       (``gds-gate-bad``); every base build of run records 39 and 40 passed it. Three shared
       fixes went behind the settings this way (the README's open list).
   * - W3
     - The plan's first depth stack, a lane band of 21 um, its halo and the 103.6 um of macros,
       left 136.08 - 21 - 0.54 - 103.632 = 10.9 um between the surface banks and the north edge,
       a gap beside a macro under 14 um.
     - low
     - The macro column stands flush with the north edge and the lane band takes the rest,
       31.9 um. Every gap beside a macro is zero or at least 14 um.
     - the floorplan check's ``channels`` rule, which now also judges the gaps above and below a
       macro, passing on the placed tall partition and failing on a column with a 5 um gap in
       ``make test``
   * - W4
     - The base's pin order puts all 113 merger pins east of the clock, which needs
       2.0 + 112 x 0.384 = 45.0 um east of the middle track on a 64 um edge with 32.0 um there.
     - low
     - The broadcast and scan group (23 pins) and the first 45 merger pins go west of the clock,
       the other 68 merger pins east, 68 pins and 25.7 um a side, ending about 4.3 um from the
       corners. The replica pins keep the base's places.
     - the floorplan check's ``pin_sides`` rule on the placed tall partition (and its bad input
       in ``make test``), and the hand-off pin table ``doc/generated/lag_slice_tall_pins.csv``
   * - W5
     - The centre channel is about 136 um long. Clock, reset and scan inputs have about 148 um of
       wire ahead of their first buffer, against 95 to 100 um in the base, where ``host_clk``'s
       wire already moved the hand-off model by 2.7 ps. At about 2.3 times the RC the error
       would be about 6 ps against the check's 5 ps.
     - low
     - The model check runs on the first placed square top at both grades, and those inputs get
       buffers beside their pins if it misses.
     - the model check on the square top at both grades, within 3.8 ps on the first routed
       square top and 3.6 ps on run 40's, so no input buffer was added (run record 40)
   * - W6
     - The plan said the surface read data is registered at the ports, but the base registers it
       beside the surface banks, about 100 um from its pins; in the tall partition that wire is
       95 to 112 um. The plan also gave the spine's rows as 286 um; they run the full die width,
       about 296 um.
     - low
     - The register stays beside the banks and its path to the pin is timed against the
       partition's output budget. The spine is sized at 45% on the full width, from the
       derivative's own placed cells (23.76 um).
     - partition sign-off of ``lag_slice_tall`` and ``lag_slice_tall_1152``, with the path
       ``u_peak.read_data[33]`` to ``srf_rdata[33]`` at +92.4 ps against the 560 ps budget at
       1.152 GHz (run record 40), and flat timing of the square top at both grades

Release 2.2
-----------

The plan of release 2.2 (one method for the derived figures on both outlines, and hand-off
constraints that stand alone) had two reviews by reading before its scripts were written. The rows
below name the run or test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - A chip session that read both levels' hand-off SDCs would run ``create_clock -name
       core_clk`` on ``u_slice0/core_clk`` to ``u_slice7/core_clk`` after the top's own. Each one
       replaces the clock, so only ``u_slice7`` stays clocked, and unique names would start each
       partition's clock at its tap and drop the H-tree's insertion and OCV.
     - high
     - The partition's hand-off SDC serves the partition alone. A chip-level session reads the
       top's hand-off SDC only, with the partitions as their views or flat. The integration notes
       say which file each kind of session reads.
     - the integration notes, "Release 2.2, hand-off constraints that stand alone"; the top's
       hand-off SDCs read alone with the partitions' views at both grades and modes on both
       outlines (run records 44 and 46)
   * - X2
     - A reference written as ``u_merger/res_data_q_reg[17]/CLK`` is a Tcl command unbraced and a
       glob class braced, so ``-reference_pin`` would be lost without an error and every budget
       would count from the clock source, about 500 ps earlier.
     - high
     - The hand-off generator writes each name escaped, as the netlist writer does. Each hand-off
       SDC is read alone with the hand-off netlist, SPEF and views, in a session with no helper
       file, which fails on any object that matches nothing and on a reference pin without an
       arrival of its clock, and its port slacks must equal the final session's.
     - ``make handoff-read`` on both outlines in ``make signoff`` (12 reads, no port slack
       differing), the renamed reference failing the read on both outlines
       (``handoff-read-bad``), and ``grade_sdc_test.py`` in ``make test``, seen to fail in 12 of
       13 cases with the escaping taken out (run record 44)
   * - X3
     - The budget derivation split the slack left by the two shares, but each level's share
       counts from its own reference register, and the offset between the two references (up to
       about 10 ps at FF) was not seen.
     - high
     - The derivation table has a column of each instance's offset between its reference and the
       top's, measured flat, at SS for setup and FF for hold. The effective top share, the
       budget and the partition's share stay within the period less 30 ps, and the earliest
       arrival stays above the minimum input delay plus the 10 ps hold uncertainty.
     - the derivation tables of both outlines beside the budget tables, derived again in
       ``make test`` from the committed measurements, with a late output, an early broadcast, a
       missing group and the other outline's budgets seen to fail (run record 42); flat timing
       with both extractions at both grades (run record 46)
   * - X4
     - The allowance is one figure, but the difference between the top's reference and the flat
       session's varies with corner and mode. A figure from one corner, or with the base's
       2.7 ps shortfall left in, could leave the core inputs a few ps under the margin flat.
     - low
     - The allowance is the worst difference over both corners and both modes, read in flat
       sessions of the routed top rather than emulated. The emulation's error was 0.9 ps on every
       instance; the 2.7 ps rested on a session that left no log. What the derivation cannot see
       (the ECO stage's routing and the final extraction, 0.94 ps on the base) is bounded by the
       1.5 ps trim guard, which flat timing checks.
     - flat timing at SS and FF in both modes on both outlines, with the hold from the core inputs
       and the derivation beside the layout's own offset, failing beyond the allowance and guard
       (seen on a lowered derivation in ``make test``; run records 45 and 46)
   * - X5
     - The ECO stage's trim would read the constraints without the allowance and take back the
       buffers that the repair added for it, leaving a core input up to the allowance under the
       margin flat.
     - low
     - The trim already runs with the lowered minimum input delay in place (the ECO stage sets it
       back to the constraints' 0 only after the trim and its second repair), so it judges the
       core inputs as the repair did. The trim's guard, 1.5 ps on both outlines, is the worst
       estimate error that the stage measured on itself, rounded up.
     - flat hold from the core inputs at FF after the ECO stage on both outlines (base +7.22 ps,
       square +11.03 ps, run record 45) and the ECO stage's trim report (worst error 1.31 and
       0.37 ps)
   * - X6
     - The shortfall was measured on release 2.0's base, and this release derives the budgets
       again, which moves the taps and with them the flat pick, so a bound from the old layout
       says nothing about the new one.
     - low
     - The derivation is compared with the flat session of the release layout itself, on each
       outline at SS and FF, before the new digests were committed, and flat timing makes the
       comparison on every run.
     - run record 45 (base derived 5.12 ps against 6.06 ps at FF, square 4.10 against 4.09 ps)
       and the release run's flat timing steps (run record 47)

The review of release 2.1 found three more. The hand-off SDCs needed the sign-off command's helper
file (X1 and X2 cover it). The README ran to 350 lines and named tags, which a copy of the branch
does not carry: it is now the short page, and releases are named by commit in the README, the
integration notes and the release notes. The pin-access rule at the spine edges rested on six
observations: it is now derived from the technology LEF (a V5 landing of 54 nm within the 84 nm
pin gives a track 27 to 57 nm inside the edge), routed clean exactly in that window on one
abstract (run record 43), and checked with both limits by the top's floorplan stage.
