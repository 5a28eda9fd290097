# fundao-caf

fundao-caf is the cross-ambiguity burst ranging engine of a LEO positioning chip. It correlates
a captured burst window against the stored preamble replica over 256 delay lags and 64 Doppler
bins, for one rate hypothesis a search, and reports the peak with a fine delay and Doppler
estimate. It is built in ASAP7 as eight identical hardened lag-slice partitions (`lag_slice`,
four lanes, an FFT engine and six SRAM macros each) in two rows around a horizontal spine of top
logic (`fundao_caf`), with a scripted clock H-tree and clock gating at both levels, and is timed
flat at two speed grades: the core clock at 1.024 GHz (976.5625 ps) and at 1.152 GHz (868 ps,
sixteen times a 72 Msps front end). One layout, built at the faster clock, serves both.

![The routed top of release 2.0: eight partitions in two rows around the spine, the port rows at the south end of the centre channel](doc/images/fundao_caf.png)

**Release 2.1 is commit b8e5af9 (tag `v2.1`), the current release.** It holds two hardenings of
the same design, from the same RTL, netlists, constraints and layout scripts:

* the base outline, release 2.0 unchanged: partitions of 92.232 x 94.500 um in a die of
  408.628 x 209.250 um. Its GDS equals release 2.0's committed per-layer digests on every layer,
  which `make signoff` requires (`make gds-gate`);
* the square derivative, for a chip that leaves the engine a slot of at most 310 um a side: tall
  partitions of 64.044 x 136.080 um (`lag_slice_tall`) in a die of 295.876 x 296.460 um
  (`fundao_caf_square`), with the macros in two columns against the partition's side edges, the
  merger's pins split across the clock pins on the 64 um spine edge, its own port budgets, bump
  array and H-tree (doc/floorplan.rst, Tall partition; doc/top_floorplan.rst, Square top). Its
  pictures are `doc/images/fundao_caf_square.png` and `lag_slice_tall.png`.

What depends on the outline stands in one settings file each (`flow/outlines/base.tcl`,
`flow/outlines/square.tcl`), and `make OUTLINE=square` builds the derivative. What changes for
the chip is in the integration notes (doc/integration.rst, Release 2.1) and the release notes.

| outline | configuration | grade | what it judges | verdict, `--release` from a clean clone of b8e5af9 (run record 41) |
|---|---|---|---|---|
| base | `lag_slice` | 1.024 GHz | the partition | SIGNOFF PASS (29 checks) |
| base | `lag_slice_1152` | 1.152 GHz | the partition | SIGNOFF PASS (29) |
| base | `fundao_caf` | 1.024 GHz | the top | SIGNOFF PASS (30) |
| base | `fundao_caf_1152` | 1.152 GHz | the top | SIGNOFF PASS (30) |
| square | `lag_slice_tall` | 1.024 GHz | the tall partition | SIGNOFF PASS (29) |
| square | `lag_slice_tall_1152` | 1.152 GHz | the tall partition | SIGNOFF PASS (29) |
| square | `fundao_caf_square` | 1.024 GHz | the square top | SIGNOFF PASS (30) |
| square | `fundao_caf_square_1152` | 1.152 GHz | the square top | SIGNOFF PASS (30) |

`make signoff` runs all eight and the project's own scripts on both outlines at both grades, and
every own script passes; `signoff/pending` is empty. A release is called signed off here when
the sign-off command passes on every configuration and every own script passes or has its
listed row. The clean run took 4,714 s. Its `record` check matched every figure with the sign-off
records of run record 37 (base) and run record 40 (derivative), and its GDS gave the committed
per-layer digests of release 2.0 for the base and of release 2.1 for the derivative
(`doc/generated/`).

**Release 2.0 is commit 6bec0ee (tag `v2.0`).** It is an all-layer revision that carries
release 1.5's function in the RTL (a record is `weak` when its peak lies below `THRESHOLD` or a
fit is flat, and `STATUS` bit 12, `WEAK_SEEN`, tells the host that a weak record went out), and
ignores an ABORT that comes after the sequence's last word has entered the output stage, as the
interface specification says. `ID` reads 0xCAF0_0404. After scan shift the chip applies both
resets. Its release run from a clean clone gave SIGNOFF PASS on its four configurations (29 and
30 checks) in 2,761 s (run record 38), and its GDS gave the committed per-layer digests of
release 2.0 (`doc/generated/`).

**Earlier releases** are rebuilt from their own commits (`git checkout TAG`, then the `make`
targets of that commit's README). Release 1.5 is commit cddf747 (tag `v1.5`): a metal-only change
of function on release 1.4's routed top with 15 spare cells (`make eco2` at that tag; run record
34). Release 1.4 is commit 9282e1d (tag `v1.4`): spare cells at both levels, the H-tree trunk
routed first and fewer hold buffers (run record 30). Release 1.3 is commit 8a477b2 (tag `v1.3`):
the 1.152 GHz grade (run record 24). Release 1.2 is commit f6f2936 (tag `v1.2`): clock gating
at both levels (run record 21). Release 1.1 is commit 2d6a6cf (tag `v1.1`), an ECO on 1.0's
routed top (run record 17), and release 1.0 is commit 618fac1 (tag `v1.0`, run record 13). The
release notes (`doc/release_notes.rst`) list each release's views, the before-and-after tables
(1.3 to 1.5, 1.5 against 2.0, and the base against the derivative at both grades), and every
check that was skipped, sampled or rests on an estimate.

## Targets and results

Figures of the base are release 2.0's, from the sign-off runs of run record 37 (the release runs
of run records 38 and 41 repeated them within their record check) and from the project's scripts
on that layout. They
come from the flow's own extraction for the project's scripts, from the sign-off command for its
checks, and from the testbench's workload run. Timing is at SS (0.63 V, 100 C) for setup and at
FF (0.77 V, 0 C) for hold, with 5% OCV, 30 ps setup and 10 ps hold uncertainty. Where release
1.5's figure differs, it is in brackets.

| target | limit | 1.024 GHz grade | 1.152 GHz grade | judged by |
|---|---|---|---|---|
| partition timing | the grade's period | setup +35.8 ps, hold +10.0 ps | setup +35.2 ps, hold +10.0 ps | sign-off, `lag_slice` / `lag_slice_1152` |
| top timing, partitions by their views | the grade's period | setup +151.3 ps (+149.7), hold +11.4 ps (+11.3) | setup +42.7 ps (+41.2), hold +11.4 ps (+11.3) | sign-off, `fundao_caf` / `_1152` |
| flat timing, both levels, flow's extraction | the grade's period | setup +136.8 ps; hold +28.6 ps SS (+24.7), +9.9 ps FF (+10.2) | setup +28.3 ps; hold +28.6 ps SS (+24.7), +9.9 ps FF (+10.2) | flat timing script |
| flat timing, sign-off's extraction | the grade's period | setup +140.1 ps; hold +28.0 ps SS, +10.0 ps FF | setup +31.5 ps; hold +28.0 ps SS, +10.0 ps FF | flat timing script |
| hand-off model of the top against flat timing | 5 ps at every port | within 2.3 ps (5.37 ps at `reg_wdata[23]`) | within 2.3 ps (5.37 ps) | model check |
| power, partition, on the workload | goal 19.3 mW / 19.7 mW | 16.46 mW | 17.42 mW | sign-off goal `power_mw` |
| power, whole engine, on the workload | goal 160.0 mW / 163.3 mW | 135.97 mW (135.93) | 144.17 mW (144.12) | sign-off goal `power_mw` |
| search time, first sample to record | 9,600 cycles | 9,361 | 9,361 | bench, `test=workload` |
| samples to the 32 lanes | equal latency, at most 4 cycles | every lane two stages from its partition's pins, every partition two from a common source | the same | flat timing script |
| partition outline | 8,720 um2 | 92.232 x 94.500 um = 8,715.9 um2 | the same | sign-off goal `die_area_um2` |
| top outline | 85,600 um2 | 408.628 x 209.250 um = 85,505.4 um2 | the same | sign-off goal `die_area_um2` |
| partition utilization | 56% | 57.0% at the floorplan; 58.34% placed, 58.13% without the spare cells | the same layout | floorplan check |
| plain channels between partitions | at most 10 um | 9.86 to 9.91 um; the centre channel's south end holds the six port rows | the same | floorplan check |
| SLVT cells | at most 28% | 11.28% flat (partition 12.02%, top 5.45%) | the same layout | SLVT script |
| H-tree tap-to-tap skew | at most 20 ps | 1.6 ps SS (0.4), 0.7 ps FF (0.2) | the same | tap report |
| insertion delay, root to any flop or macro | at most 595 ps | 485.1 ps SS, 268.7 ps FF; 457.5 ps SS with sign-off's extraction | the same | flat timing script |
| skew in the core domain | at most 100 ps | 33.1 ps SS, 30.6 ps FF; 35.4 and 25.1 ps with sign-off's extraction | the same | flat timing script |
| hold buffers, share of cell area | under 8% a level | partition 2.62%, top 0.42% (132 buffers, all needed) | the same layout | hold-buffer script, hold check |
| static IR drop, partition | 0.7% | 0.16% | 0.17% | sign-off, `lag_slice` / `lag_slice_1152` |
| static IR drop, top | 1.8% | 0.58% | 0.62% | sign-off, `fundao_caf` / `_1152` |
| chain 19 lockup latch | holds with `host_clk` up to half a shift period (5 ns) late | core flop to latch hold +33.3 ps FF, latch to host flop setup +4,306.0 ps SS | shift mode, the same | `make lockup-fundao_caf` |
| spare cells | the specification's Spare cells | partition 144 placed; top 160 in the grid and 18 in the host cluster (4 flops on `host_clk`); none used | the same | floorplan check |

The shift mode, the H-tree, the floorplans, SLVT, hold buffers and the lockup window are the
same at both grades, because one layout serves both and none of them depends on the core
clock's period. The project's own checks (floorplan rules with the port rows and the host
cluster, scan shift through all 20 chains ending with both resets, the four-state reset check
with every gated clock judged and `STATUS` read, the clock gate check, the model check and the
bench in four states at both periods) pass. The bench catches 29 of 30 drawn mutants of the top
(18 of 20 in control logic) at each grade; the survivors are those of run record 20. The top
RTL's fold proof against release 1.5 passes with the ABORT condition and `ID` as the only
differing points (doc/fold_proof.rst).

### Square derivative

Figures of the square derivative at both grades, from the sign-off runs with `--record` of run
record 40 and from the project's scripts on that layout (flow's extraction unless noted), with
the same corners, derates and uncertainties as above. The release run of commit b8e5af9 (run
record 41) repeated them in its record check and in its own scripts.

| target | limit | 1.024 GHz grade | 1.152 GHz grade | judged by |
|---|---|---|---|---|
| partition timing | the grade's period | setup +128.2 ps, hold +9.3 ps | setup +44.9 ps, hold +9.3 ps | sign-off, `lag_slice_tall` / `_1152` |
| top timing, partitions by their views | the grade's period | setup +144.4 ps, hold +8.6 ps | setup +35.8 ps, hold +8.6 ps | sign-off, `fundao_caf_square` / `_1152` |
| flat timing, both levels, flow's extraction | the grade's period | setup +130.9 ps; hold +26.0 ps SS, +6.9 ps FF | setup +22.4 ps; hold +26.0 ps SS, +6.9 ps FF | flat timing script |
| flat timing, sign-off's extraction | the grade's period | setup +137.8 ps; hold +25.9 ps SS, +7.4 ps FF | setup +29.3 ps; hold +25.9 ps SS, +7.4 ps FF | flat timing script |
| hand-off model of the top against flat timing | 5 ps at every port | within 3.6 ps | within 3.6 ps | model check |
| power, partition, on the workload | goal 19.3 mW / 19.7 mW | 16.16 mW | 17.09 mW | sign-off goal `power_mw` |
| power, whole engine, on the workload | goal 160.0 mW / 163.3 mW | 133.41 mW | 141.32 mW | sign-off goal `power_mw` |
| search time, first sample to record | 9,600 cycles | 9,361 | 9,361 | bench, `test=workload` |
| partition outline | 8,720 um2 | 64.044 x 136.080 um = 8,715.1 um2 | the same | sign-off goal `die_area_um2` |
| top outline | 88,500 um2, 310 um a side | 295.876 x 296.460 um = 87,715.4 um2 | the same | sign-off goal `die_area_um2`, floorplan check |
| partition utilization | 56% | 56.8% at the floorplan, 58.0% placed | the same layout | floorplan check |
| plain channels between partitions | at most 10 um | 9.88 to 9.92 um | the same | floorplan check |
| SLVT cells | at most 28% | 8.26% flat (partition 8.67%, top 4.95%) | the same layout | SLVT script |
| H-tree tap-to-tap skew | at most 20 ps | 0.4 ps SS, 0.3 ps FF; level 1's halves within 0.19 um of M6 | the same | tap report |
| insertion delay, root to any flop or macro | at most 595 ps | 455.4 ps SS, 245.2 ps FF; 426.4 ps SS with sign-off's extraction | the same | flat timing script |
| skew in the core domain | at most 100 ps | 29.0 ps SS, 21.9 ps FF | the same | flat timing script |
| hold buffers, share of cell area | under 8% a level | partition 2.81%, top 0.27% (82 buffers, 75 needed at the margin) | the same layout | hold-buffer script, hold check |
| static IR drop, partition | 0.7% | 0.17% | 0.17% | sign-off, `lag_slice_tall` / `_1152` |
| static IR drop, top | 1.8% | 0.88% | 0.93% | sign-off, `fundao_caf_square` / `_1152` |
| chain 19 lockup latch | holds with `host_clk` up to half a shift period late | core flop to latch hold +35.7 ps FF | shift mode, the same | `make lockup-fundao_caf` |
| spare cells | the specification's Spare cells | partition 128 (8 clusters); top 112 in the grid (7 clusters) and 18 in the host cluster | the same | floorplan check |

The square die is 2,210 um2 larger than the base's (87,715 against 85,505 um2), because its three
channels and two end margins run beside partitions 136.08 um tall rather than 94.5 um. Its bump array is its own (98 bumps over the
square die), and its top's static drop is 0.88% against the base's 0.58%. Its partition is faster at 1.024 GHz only because its budgets are derived
for its own layout (doc/floorplan.rst, Port budgets of the tall partition): the outside takes
185.6 to 507.4 ps of the cycle on the square top, and the remainder is split evenly.

### Thinnest paths at 1.152 GHz

The top's worst setup path at 868 ps in sign-off is the merger's divider step,
`u_merger.fit_spread[1]` to `u_merger.u_divider.remainder[24]` (+42.7 ps), with the sample port
into `u_ingress.pass_done` next (+44.2 ps). Flat, the worst path is in a partition (+28.3 ps,
flow's extraction). The set of `WEAK_SEEN` from `res_ready`, release 1.5's worst path at the top
(+41.2 ps), has +110.9 ps flat now that it is in the RTL, and the ABORT rule's flag
`sequence_open` has +172.1 ps (run record 37). The partition's groups below are release 1.3's,
worst setup slack at SS of each at 868 ps, flow's extraction (run 23d; run record 23); the
partition's layout has not changed since release 1.4:

| level | group | slack |
|---|---|---|
| partition | the lanes' block sums (21-bit adder behind the count's clear) | +32.8 ps |
| partition | the lane multipliers' final adders | +35.9 ps |
| partition | the butterfly's sums and rounding | +38.2 ps |
| partition | the butterfly's products | +39.3 ps |
| partition | the peak tracker's compare | +41.7 ps |
| partition | the broadcast from the spine (452 ps budget) | +48.1 ps |

The partition's worst path at the fast grade, lane 3's block sum, has 30.8 ps of clock skew
against it: its count register is clocked at 239.2 ps and the sum register, behind the lane's
sum gate, at 208.4 ps (SS). Skew between the gated branches and the registers that feed them is
the largest part of what these paths lose (46 ps on the peak unit's worst path in run 23b).

### Power

Sign-off's power on the bench's workload, typical corner, by class (doc/power/budget.rst). A
partition enters the top with its own run's figure, eight times. The partition's layout is
release 1.4's, so its figures are too.

| class | `lag_slice` 1.4 to 2.0, 1.024 GHz | 1.4 to 2.0, 1.152 GHz | `fundao_caf` 1.5, 1.024 GHz | 2.0, 1.024 GHz | 1.5, 1.152 GHz | 2.0, 1.152 GHz |
|---|---|---|---|---|---|---|
| partitions (their own runs) | | | 131.66 mW | 131.66 mW | 139.34 mW | 139.34 mW |
| macros (clock pins, switching and planning figures) | 9.47 mW | 9.72 mW | | | | |
| clock network | 1.25 mW | 1.40 mW | 1.37 mW | 1.43 mW | 1.54 mW | 1.60 mW |
| sequential | 2.71 mW | 3.03 mW | 2.33 mW | 2.33 mW | 2.62 mW | 2.61 mW |
| combinational | 2.23 mW | 2.46 mW | 0.56 mW | 0.56 mW | 0.62 mW | 0.61 mW |
| leakage | 0.80 mW | 0.80 mW | 0.04 mW | 0.03 mW | 0.04 mW | 0.03 mW |
| total | 16.46 mW | 17.42 mW | 135.93 mW | 135.97 mW | 144.12 mW | 144.17 mW |

At the fast grade every dynamic class grows by about the ratio of the clocks (1.125). The macro
figures rest on the kit's typical-only fake memory models and on the limits' planning figures:
they are estimates.

### Cell counts

| level | planned (requirements) | synthesized | final, without taps and fill, base (release 2.0) | final, square derivative (release 2.1) |
|---|---|---|---|---|
| `lag_slice`, each | about 24,000 | 16,209 | 18,949, 144 spare cells among them | 18,580, 128 spare cells among them |
| `fundao_caf` top logic | about 14,000 | 16,178 | 19,208, 178 spare cells among them | 18,482, 130 spare cells among them |
| whole engine | about 206,000 | 145,850 | 170,800 | 167,122 |

A partition comes out near 16,000 cells with `LANES` = 4, the top of the accepted range,
because synthesis builds its multipliers, butterfly and counters from compound cells (AO, OA,
majority and XOR cells, each doing the work of two to four simple gates), and all storage beyond
the pipeline registers (2,787 flops) sits in the six macros. The top is close to its estimate.
Port buffers, the clock trees, hold and timing repair and the spare cells add the difference
between the synthesized and the final count. The design was neither padded nor cut to reach a
count.

## Open

These are the limits of what was checked, and the places where the margin is thinnest:

* Timing and power through the SRAMs rest on the kit's typical-only, abstract models of the
  fake memories, with a 10% derate: they are estimates, and the memories have no layout. The
  drop analysis takes each memory's own Liberty power and adds the planning figures on top, so
  its figure is above what the planning figures alone would give.
* The sign-off command runs the rule deck on a sample of windows (36 of the partition's 100,
  173 of the top's 861; on the derivative 36 of the tall partition's 98 and 180 of the square
  top's 900); the others were not checked.
* Scan is checked by shifting every chain; capture, fault coverage and ATPG are not run. Both
  shift clocks must come from one source, or from phase-locked sources at a fixed offset inside
  the lockup latch's window, and the simulation shifts both from one clock, so the window rests
  on timing alone (doc/dft.rst, Lockup latch).
* The fall of `scan_en` at the gates' test enables is not timed, because both modes hold
  `scan_en` constant; the chip applies both resets with `scan_en` low after shifting (design
  review G6 and V2).
* The clock gate check runs on the RTL. The netlists are judged by the bench, sign-off's
  gate-level simulation and the equivalence checks, not by the gate check.
* Sign-off's comparison of the partition's RTL with its netlist settles 406 of 9,237 compare
  points (the butterfly's products) on 20,000 random cycles rather than by proof.
* No input at the partition's ports drives a butterfly sum into saturation, because the block
  shift bounds the operands (`rtl/slice_butterfly.sv`, lines 30 and 31 uncovered by the bench);
  only the FFT unit bench reaches it. Sign-off's mutation check runs the top-level bench alone,
  so it still counts the survivors of run record 20. Two more survivors of a second draw (seed
  2), a lane's saturation bit and the core reset synchronizer's first stage, fail only unit
  benches (run record 32). No input of the chip saturates a lane.
* Three hand mutants of the ABORT rule (`sequence_open` not cleared by an acting abort, cleared
  while the last word waits for room, or not reset) cannot be seen at the pins, and only the
  merger's unit bench kills them. One more, the lost reset of the flop that marks a START
  written with an ABORT, passes every bench and is taken as equivalent (tests/mutants/README.rst).
* From the pins alone the testbench cannot tell release 1.5's later aborted record from a slower
  register port, so release 1.5's RTL passes the ABORT trials up to cycle L and fails from L + 1
  on (ABORTED and START_REFUSED). Under back-pressure the cycle in which an ABORT still acts
  depends on the output stage's depth, which the interface does not give; the merger's unit
  bench checks it.
* The fold proof is combinational, with registers matched by name and the two `cancel` nets
  cut. That the cut nets stay 0 while no ABORT is written rests on an argument, not on a
  sequential proof (doc/fold_proof.rst).
* Fixes that the derivative's work found in shared scripts stand behind the outline's settings,
  with the base's value reproducing release 2.0, and wait for a later release of the base with
  its own review:
  * the base's top still takes a fixed 7 ps input hold allowance from one measurement (run
    record 37). The derivative derives its allowance on the layout (3.8 ps); on the base's layout
    the same derivation gives 7.6 ps, where run record 37's flat session found 10.3 ps, so the
    derivation falls 2.7 ps short of a flat session there and leans on the repair's 5 ps margin
    (doc/signoff_scripts.rst, Hold allowance of the core inputs);
  * the base's H-tree buffers still step aside from a tap cell, so its level-1 track follows
    where they land, and the full route can still move trunk wire that only the mirror rule
    would catch (run record 36). The derivative's trunk buffers stand at their points of the
    geometry, and a tap in the way moves instead (none had to on its layout);
  * the base's ECO stage trims hold buffers against the margin alone. On the derivative the trim
    left FF hold 0.3 ps under the margin and the repair after it put 373 buffers back, so the
    derivative trims with a 1 ps guard (run record 40);
  * the base's 1.152 GHz partition budgets were never derived (452 ps for the broadcast where
    the top takes 223.5 ps). The derivation of run record 39 on the base's 2.0 layout gives
    360, 370, 480, 480 and 580 ps for the five groups, with only 19.5 ps left on the output
    group (doc/floorplan.rst, Port budgets of the tall partition).
* The rule that an M6 track must cross a partition's pins at least 30 nm inside the spine edge
  rests on six observations (16 and 24 nm shorted, 32 to 56 nm routed clean; run record 39), not
  on the router's rules.
* The derivative's spare grid has 8 clusters in a partition and 7 along the top's spine (the
  base has 9 and 10), placed by the same grid at the same 40 um ECO reach; no derivative ECO has
  used them.
* Each outline's settings file is an input of every layout stage of that outline, so any change
  to it rebuilds both of the outline's levels.
* FF insertion and skew grew by about 7 ps from release 1.5 to 2.0 (268.7 and 30.6 ps FF); the
  cause in the tree was not traced.
* The per-layer GDS digest hashes each placed cell by its index in the file, so a GDS writer that
  orders cells otherwise would change nearly every layer's digest though no shape moved. Both
  outlines are written by the same script, so the gate and the derivative's check hold for this
  flow.
* `LANES` = 3 is not built (doc/spec.rst, Parameters).

## Documents

| document | contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: method, arithmetic, timing of the chain, the end of a sequence, floorplan, clocks, speed grades, clock gating in brief, spare cells, RTL freeze |
| [doc/interface.rst](doc/interface.rst) | ports, registers, record and readout formats, the ABORT at the end of a sequence, resets, scan |
| [doc/floorplan.rst](doc/floorplan.rst) | the partition's floorplan, sizes and port budgets, for both outlines |
| [doc/top_floorplan.rst](doc/top_floorplan.rst) | the top's floorplan, power mesh and bump array, for both outlines |
| [doc/clock_tree.rst](doc/clock_tree.rst) | the H-tree, the clock trees of both levels and the trees through the gates |
| [doc/power/budget.rst](doc/power/budget.rst) | the power budget by class, unit and macro, the gating plan's savings, and power before and after |
| [doc/dft.rst](doc/dft.rst) | scan chains, the lockup latch, the clock gates in test and the reset check |
| [doc/signoff_scripts.rst](doc/signoff_scripts.rst) | the project's own checks of the targets |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration and the hand-off views |
| [doc/release_notes.rst](doc/release_notes.rst) | releases 2.1 to 1.0: views, figures of record, the before-and-after tables, masks, what was skipped or estimated |
| [doc/fold_proof.rst](doc/fold_proof.rst) | release 2.0's top RTL proved equal to release 1.5's but for the ABORT condition and `ID` |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and covering tests |
| [tb/README.rst](tb/README.rst) | the testbench and its runs |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the tools, their versions and which one runs each step |

## Building and testing

The project needs the installed EDA tools named in `tools/README.rst`, the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, KLayout, Verilator, Python 3 with NumPy, and the sign-off command
`signoff` (version 1.6d), which is the project's sign-off. `.ci/run` installs the Python test
packages and runs the test command. On a fresh clone of c9efd0e with an empty `HOME` it passed
86 checks in 18 min 51 s.

    make test          # the landing checks (about 20 minutes): model and unit benches, bench,
                       # coverage and mutants at both levels, the bench at 0.868 ns, release
                       # 1.5's RTL failing under the bench, the fold proof of the top RTL
                       # against release 1.5's, the hand mutants of the ABORT rule, the
                       # partition through its views and the top through placement, their
                       # equivalence, early sign-off of both levels at both grades, floorplan,
                       # scan (with both resets), reset and clock gate checks (at both
                       # periods), and each own check on its bad input
    make signoff       # both levels of both outlines from the checkout to GDS (built at
                       # 1.152 GHz), the base's GDS against release 2.0's digests, the hand-off
                       # views, the sign-off command on all eight configurations, and the
                       # project's own scripts, at both grades where the clock enters them
    make handoff       # the views for chip integration, in build/handoff (doc/integration.rst);
                       # OUTLINE=square gives the derivative's in build/handoff_square
    make gds-digest    # the per-layer GDS digests of both levels, for a later metal-only change
    make gds-gate      # the base's GDS against release 2.0's digests, layer by layer

The square derivative is built with `OUTLINE=square` into `build/lag_slice_tall` and
`build/fundao_caf_square`. `make test` takes it through placement at both levels (the tall
partition through its views, as for the base), with the floorplan check on each and the tall
partition's early sign-off at both grades. Its hand-off, the sign-off command on its four
configurations and the own checks of its final layouts run only in `make signoff`. That run fails
when the base's GDS differs on any layer from release 2.0's committed digests, and no row in
`signoff/pending` can excuse it.

`build/` is the output folder of every step. Stages are redone when the content of their inputs
changes. Single steps are `make synth-LEVEL`, `floorplan-`, `place-`, `clock-`, `route-`,
`eco-fundao_caf` (the top's hold repair on the extracted route), `final-LEVEL`,
`views-lag_slice`, `equiv-LEVEL`, `early-LEVEL`, `htree-fundao_caf`, `hold-fundao_caf`,
`lockup-fundao_caf`, `fold-proof`, `targets`, `read-grade` (timing of the placed and final
databases at a grade, `READ_GRADE=1152` by default), `handoff` and the pictures in
`doc/images/`. The hand-off has a functional SDC and a partition budget table for
each grade. The SDCs take the grade from `CAF_GRADE` (1024 by default, or
1152); the flow sets it from `FLOW_GRADE` in the Makefile (1152).
