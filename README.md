# fundao-caf

fundao-caf is the cross-ambiguity burst ranging engine of a LEO positioning chip. It correlates
a captured burst window against the stored preamble replica over 256 delay lags and 64 Doppler
bins, for one rate hypothesis a search, and reports the peak with a fine delay and Doppler
estimate. It is built in ASAP7 at 1.024 GHz as eight identical hardened lag-slice partitions
(`lag_slice`, four lanes, an FFT engine and six SRAM macros each) in two rows around a
horizontal spine of top logic (`fundao_caf`), with a scripted clock H-tree, and is timed flat.
Release 1.2 adds clock gating at both levels (27 gates in each partition, 42 in the top), which
brings the engine's power on the workload from 351.4 to 135.2 mW, and folds release 1.1's
detection threshold and chain 19's lockup latch into the RTL.

![The routed top: eight partitions in two rows around the spine](doc/images/fundao_caf.png)

**Release 1.2 is commit f6f2936 (tag `v1.2`), and it is signed off.** `make signoff` from a
clean checkout of that commit, with an empty `build/` and `SIGNOFF_ARGS=--release`, gave
`SIGNOFF PASS` at both levels with the power goals (`lag_slice` 29 checks, `fundao_caf` 30, the
release bars included), and every own script passed on the layout it judges, in 1,751 s (run
record 21). The commits after it change only `README.md`, `doc/` and `runs/`. Nothing is open on
`signoff/pending`. Function, the programming model
(`ID` reads 0xCAF0_0204), outlines, pins, pin order, port budgets, the H-tree and the 20 scan
chains are those of release 1.1.

**Earlier releases** are rebuilt from their own commits. Release 1.1 is commit 2d6a6cf (tag
`v1.1`): it added the `THRESHOLD` register, the record's `weak` bit and chain 19's lockup latch
as an ECO on 1.0's routed top, where the patched RTL's changed cones were copied into 1.0's
database and routed incrementally (552 cells added, none moved), and it was signed off from a
clean checkout (run record 17). Release 1.0 is commit 618fac1 (tag `v1.0`, run record 13). The
release notes (`doc/release_notes.rst`) list each release's views and every check that was
skipped, sampled or rests on an estimate, and the list below says where the margins are
thinnest.

## Targets and results

Figures are release 1.2's, from the layouts of run record 19, which the release run repeated. They come from the flow's own
extraction for the project's scripts, from the sign-off command's record runs for its checks,
and from the testbench's workload run. Timing is at SS (0.63 V, 100 C) for setup and at FF
(0.77 V, 0 C) for hold, with 5% OCV, 30 ps setup and 10 ps hold uncertainty. The baseline in
brackets is release 1.1 folded into the RTL without gates (run record 18).

| target | limit | measured (baseline) | judged by |
|---|---|---|---|
| partition timing | 976.5625 ps | setup +27.9 ps, hold +9.6 ps (+38.5, +9.8) | sign-off, `lag_slice` |
| top timing, partitions by their views | 976.5625 ps | setup +69.4 ps, hold +12.0 ps (+73.3, +11.4) | sign-off, `fundao_caf` |
| clock gating checks, every gate's enable | 976.5625 ps | setup +103.8 ps, hold +79.3 ps (partition); +212.2, +133.6 ps (top), both modes | sign-off, both levels |
| flat timing, both levels, flow's extraction | 976.5625 ps | setup +22.8 ps; hold +28.6 ps SS, +9.8 ps FF, func and shift (+32.2, +27.0, +10.0) | flat timing script |
| flat timing, sign-off's extraction | 976.5625 ps | setup +27.8 ps; hold +28.5 ps SS, +9.6 ps FF | flat timing script |
| power, partition, on the workload | goal 19.3 mW (at most 34.4) | 16.37 mW (42.98) | sign-off goal `power_mw` |
| power, whole engine, on the workload | goal 160.0 mW (at most 281.2) | 135.22 mW (351.43) | sign-off goal `power_mw` |
| search time, first sample to record | 9,600 cycles | 9,361 | bench, `test=workload` |
| samples to the 32 lanes | equal latency | every lane two stages from its partition's pins, every partition two from a common source | flat timing script |
| partition outline | 8,720 um2 | 92.232 x 94.500 um = 8,715.9 um2 | sign-off goal `die_area_um2` |
| top outline | 85,600 um2 | 408.628 x 209.250 um = 85,505.4 um2 | sign-off goal `die_area_um2` |
| partition utilization | 56% | 56.7% at the floorplan, 58.0% placed (55.9%, 57.8% in 1.0) | floorplan check |
| plain channels between partitions | at most 10 um | 9.86 to 9.91 um | floorplan check |
| SLVT cells | at most 28% | 8.74% flat (partition 9.32%, top 4.54%) | SLVT script |
| H-tree tap-to-tap skew | at most 20 ps | 1.9 ps SS, 1.8 ps FF (2.2, 1.3) | tap report |
| insertion delay, root to any flop or macro | at most 595 ps | 491.9 ps SS (465.9); 473.8 ps with sign-off's extraction | flat timing script |
| skew in the core domain | at most 100 ps | 32.7 ps SS, 32.9 ps FF (55.8, 37.0); 33.2 and 25.1 ps with sign-off's extraction | flat timing script |
| hold buffers, share of cell area | under 8% a level | partition 3.47%, top 4.22% (2.88%, 0.72%) | hold-buffer script |
| static IR drop, partition | 0.7% | 0.16% VSS, 0.14% VDD (release 1.1: 0.50% VDD) | sign-off, `lag_slice` |
| static IR drop, top | 1.8% | 0.58% VDD, 0.53% VSS (1.53%) | sign-off, `fundao_caf` |
| chain 19 lockup latch | holds with `host_clk` up to half a shift period (5 ns) late | `host_clk` 4.2 ns before to 5.2 ns after `core_clk` | `make lockup-fundao_caf` |

The project's own checks on the same layouts (floorplan rules, scan shift through all 20
chains, the four-state reset check with every gated clock judged, the clock gate check, the
bench in four states, and the top's hand-off timing models against the flat design, within
2.2 ps at every port group) all pass. The bench covers 99.0% of lines and 93.2% of branches of
the partition and 99.5% and 97.5% of the top, and catches 28 of 30 drawn mutants of the
partition and 29 of 30 of the top's (19 and 18 of 20 in control logic). Five of the six
survivors are killed by own tests in `make test` (the clock gate check's FFT schedule and two
unit benches), and the sixth changes nothing that a test can see (run record 20).

### Power

Sign-off's power on the bench's workload, typical corner, by class (doc/power/budget.rst). A
partition enters the top with its own run's figure, eight times.

| class | `lag_slice` before | after | `fundao_caf` before | after |
|---|---|---|---|---|
| partitions (their own runs) | | | 343.82 mW | 130.96 mW |
| macro clock pins | 27.55 mW | 2.48 mW | | |
| planning figures of the macros | 7.00 mW | 7.00 mW | | |
| clock network | 1.67 mW | 1.22 mW | 2.21 mW | 1.36 mW |
| sequential | 3.81 mW | 2.67 mW | 4.83 mW | 2.29 mW |
| combinational | 2.15 mW | 2.19 mW | 0.56 mW | 0.58 mW |
| leakage | 0.80 mW | 0.80 mW | 0.01 mW | 0.03 mW |
| total | 42.98 mW | 16.37 mW (-61.9%) | 351.43 mW | 135.22 mW (-61.5%) |

"Before" is run record 18 and "after" run record 19. The macro figures rest on the kit's
typical-only fake memory models, which put 1.345 pJ on each edge of a macro clock pin, and on the
planning figures that the limits add to each macro whatever its clock does: they are estimates.
Macro switching (0.01 mW) is left out of the table.

### Cell counts

| level | planned (requirements) | synthesized | final, without taps and fill |
|---|---|---|---|
| `lag_slice`, each | about 24,000 | 15,734 | 18,619 |
| `fundao_caf` top logic | about 14,000 | 16,038 | 20,568 |
| whole engine | about 206,000 | 141,910 | 169,520 |

A partition comes out near 16,000 cells with `LANES` = 4, the top of the accepted range,
because synthesis builds its multipliers, butterfly and counters from compound cells (AO, OA,
majority and XOR cells, each doing the work of two to four simple gates), and all storage beyond
the pipeline registers (2,787 flops) sits in the six macros. The top is close to its estimate.
Port buffers, the clock trees and hold and timing repair add the difference between the
synthesized and the final count. The design was neither padded nor cut to reach a count.

## Open

These are the limits of what was checked, and the places where the margin is thinnest:

* Timing and power through the SRAMs rest on the kit's typical-only, abstract models of the
  fake memories, with a 10% derate: they are estimates, and the memories have no layout. The
  drop analysis takes each memory's own Liberty power and adds the planning figures on top, so
  its figure is above what the planning figures alone would give.
* The sign-off command runs the rule deck on a sample of windows (36 of the partition's 100,
  173 of the top's 861); the others were not checked.
* Scan is checked by shifting every chain; capture, fault coverage and ATPG are not run. Both
  shift clocks must come from one source, or from phase-locked sources at a fixed offset inside
  the lockup latch's window, and the simulation shifts both from one clock, so the window rests
  on timing alone (doc/dft.rst, Lockup latch).
* The fall of `scan_en` at the gates' test enables is not timed, because both modes hold
  `scan_en` constant; the DFT document requires a core reset after shifting (design review G6).
* The clock gate check runs on the RTL. The netlists are judged by the bench, sign-off's
  gate-level simulation and the equivalence checks, not by the gate check.
* The budget's savings for gated flops are upper bounds, since a flop's internal power also
  follows its data. Both levels came out slightly below the predicted power (16.37 against
  16.71 mW, 135.22 against 138.76 mW), and the difference was not analysed.
* Sign-off's comparison of the partition's RTL with its netlist settles 392 of 9,223 compare
  points (in the butterfly) on 20,000 random cycles rather than by proof.
* No input at the partition's ports drives a butterfly sum into saturation, because the block
  shift bounds the operands (`rtl/slice_butterfly.sv`, lines 30 and 31 uncovered by the bench);
  only the FFT unit bench reaches it. Sign-off's mutation check runs the top-level bench alone,
  so it still counts the six survivors of run record 20.
* The thinnest setup margins are ripple carry chains of majority cells, in the partition's
  butterfly (+27.9 ps) and in the top's divider (+69.4 ps), which synthesis built that way
  (run record 11). The read multiplexer into `u_regs.access_rdata`, +9.0 ps in release 1.1's
  ECO, is synthesized afresh and has +162.8 ps.
* At the register port the top's timing model is up to 3.4 ps optimistic on hold against the
  flat design at one port, because it lumps the port wires ahead of the first buffer.
* `LANES` = 3 is not built (doc/spec.rst, Parameters).

## Documents

| document | contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: method, arithmetic, timing of the chain, floorplan, clocks and clock gating in brief, RTL freeze |
| [doc/interface.rst](doc/interface.rst) | ports, registers, record and readout formats, resets |
| [doc/floorplan.rst](doc/floorplan.rst) | the partition's floorplan, sizes and port budgets |
| [doc/top_floorplan.rst](doc/top_floorplan.rst) | the top's floorplan, power mesh and bump array |
| [doc/clock_tree.rst](doc/clock_tree.rst) | the H-tree, the clock trees of both levels and the trees through the gates |
| [doc/power/budget.rst](doc/power/budget.rst) | the power budget by class, unit and macro, the gating plan's savings, and power before and after |
| [doc/dft.rst](doc/dft.rst) | scan chains, the lockup latch, the clock gates in test and the reset check |
| [doc/signoff_scripts.rst](doc/signoff_scripts.rst) | the project's own checks of the targets |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration and the hand-off views |
| [doc/release_notes.rst](doc/release_notes.rst) | releases 1.2, 1.1 and 1.0: views, figures of record, what was skipped or estimated |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and covering tests |
| [tb/README.rst](tb/README.rst) | the testbench and its runs |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the tools, their versions and which one runs each step |

## Building and testing

The project needs the installed EDA tools named in `tools/README.rst`, the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, KLayout, Verilator, Python 3 with NumPy, and the sign-off command
`signoff` (version 1.6d), which is the project's sign-off. `.ci/run` installs the Python test
packages and runs the test command.

    make test          # the landing checks (about 10 minutes): model and unit benches, bench,
                       # coverage and mutants at both levels, the partition through placement,
                       # its equivalence, early sign-off of both levels, floorplan, scan, reset
                       # and clock gate checks, and each own check on its bad input
    make signoff       # both levels from the checkout to GDS and the hand-off views, the
                       # sign-off command on lag_slice and fundao_caf, and the project's own
                       # scripts on each layout
    make handoff       # the views for chip integration, in build/handoff (doc/integration.rst)

`build/` is the output folder of every step. Stages are redone when the content of their inputs
changes. Single steps are `make synth-LEVEL`, `floorplan-`, `place-`, `clock-`, `route-`,
`eco-fundao_caf`, `final-LEVEL`, `views-lag_slice`, `equiv-LEVEL`, `early-LEVEL`,
`htree-fundao_caf`, `lockup-fundao_caf`, `targets`, `handoff` and the pictures in
`doc/images/`. `make handoff` gives release 1.2's views.
