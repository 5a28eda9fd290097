# fundao-caf

fundao-caf is the cross-ambiguity burst ranging engine of a LEO positioning chip. It correlates
a captured burst window against the stored preamble replica over 256 delay lags and 64 Doppler
bins, for one rate hypothesis a search, and reports the peak with a fine delay and Doppler
estimate. It is built in ASAP7 at 1.024 GHz as eight identical hardened lag-slice partitions
(`lag_slice`, four lanes, an FFT engine and six SRAM macros each) in two rows around a
horizontal spine of top logic (`fundao_caf`), with a scripted clock H-tree, and is timed flat.
Release 1.1 adds a detection threshold (the `THRESHOLD` register and the record's `weak` bit)
and a lockup latch on scan chain 19, as an ECO on the routed top of release 1.0
([doc/eco.rst](doc/eco.rst)).

![The routed top: eight partitions in two rows around the spine](doc/images/fundao_caf.png)

**Release 1.1 is commit 2d6a6cf (tag `v1.1`), and it is signed off.** It is an ECO of the top
on release 1.0 (doc/eco.rst). `make signoff` from a clean checkout of that commit, with an empty
`build/` and `SIGNOFF_ARGS=--release`, rebuilt 1.0 and the ECO and gave `SIGNOFF PASS` on all
three configurations (`lag_slice` 29 checks, `fundao_caf` 30, `fundao_caf_eco1` 31, the release
bars included), and every own script passed on the layout it judges, in 2,571 s (run record 17).
The commits after it change only `README.md`, `doc/` and `runs/`. Nothing is open on
`signoff/pending`.

**Release 1.0 is commit 618fac1 (tag `v1.0`), and it is signed off.** `make signoff` from a
clean checkout of that commit, with an empty `build/` and `SIGNOFF_ARGS=--release`, gave
`SIGNOFF PASS` at both levels (`lag_slice` 29 checks, `fundao_caf` 30 checks, the release bars
included) and every own script passed, in 2,281 s (run record 13). Release 1.1 leaves `rtl/`
and `tb/` as they were, so make still rebuilds 1.0 from them (the top's final DEF came out
byte for byte as released). The
release notes (`doc/release_notes.rst`) list the views and every check that was skipped,
sampled or rests on an estimate, and the list below says where the margins are thinnest.

## Targets and results

Figures are release 1.1's: the ECO's top (built by `make eco1` from commit 5bfc442) with
1.0's partitions, whose layouts are unchanged since commit 60b5e64. They come from the flow's
own extraction for the project's scripts (run record 16), from the sign-off command's whole runs
for its checks (the record run of `fundao_caf_eco1` and the whole run of `lag_slice` before it, run record 16), and from the testbench's workload run. Timing is at SS
(0.63 V, 100 C) for setup and at FF (0.77 V, 0 C) for hold, with 5% OCV, 30 ps setup and 10 ps
hold uncertainty.

| target | limit | measured | judged by |
|---|---|---|---|
| partition timing | 976.5625 ps | setup +38.5 ps, hold +9.8 ps | sign-off, `lag_slice` |
| top timing, partitions by their views | 976.5625 ps | setup +27.7 ps, hold +8.8 ps (1.0: +64.1, +8.8) | sign-off, `fundao_caf_eco1` |
| flat timing, both levels, flow's extraction | 976.5625 ps | setup +9.0 ps; hold +27.0 ps SS, +9.2 ps FF (func and shift) | flat timing script |
| flat timing, sign-off's extraction | 976.5625 ps | setup +23.4 ps; hold +26.9 ps SS, +8.8 ps FF | flat timing script |
| search time, first sample to record | 9,600 cycles | 9,361 | bench, `test=workload` |
| samples to the 32 lanes | equal latency | every lane two stages from its partition's pins, every partition two from a common source | flat timing script |
| partition outline | 8,720 um2 | 92.232 x 94.500 um = 8,715.9 um2 | sign-off goal `die_area_um2` |
| top outline | 85,600 um2 | 408.628 x 209.250 um = 85,505.4 um2 | sign-off goal `die_area_um2` |
| partition utilization | 56% | 55.9% at the floorplan, 57.8% placed | floorplan check |
| plain channels between partitions | at most 10 um | 9.86 to 9.91 um | floorplan check |
| SLVT cells | at most 28% | 9.08% flat (partition 9.98%, top 1.78%) | SLVT script |
| H-tree tap-to-tap skew | at most 20 ps | 9.2 ps SS, 6.0 ps FF | tap report |
| insertion delay, root to any flop or macro | at most 595 ps | 468.4 ps SS (443.0 ps with sign-off's extraction) | flat timing script |
| skew in the core domain | at most 100 ps | 62.9 ps SS, 39.0 ps FF (63.3 and 46.2 ps with sign-off's extraction) | flat timing script |
| hold buffers, share of cell area | under 8% a level | partition 2.88%, top 0.45% | hold-buffer script |
| static IR drop, partition | 0.7% | 0.50% VDD | sign-off, `lag_slice` |
| static IR drop, top | 1.8% | 1.53% VDD, 1.38% VSS | sign-off, `fundao_caf_eco1` |
| ECO size against 1.0's routed top | goals 1,200 added, 0 moved, 2,700 nets | 552 added, 179 removed, 72 swapped, 0 moved, 1,934 nets rerouted | sign-off, `fundao_caf_eco1` |
| chain 19 lockup latch | holds with `host_clk` up to half a shift period (5 ns) late | `host_clk` 4.3 ns before to 5.2 ns after `core_clk` | `make lockup-eco1` |

The project's own checks on the same layouts (floorplan rules, scan shift through all 20
chains, the four-state reset check, the bench in four states, and the top's hand-off timing
models against the flat design, within 3.0 ps at every port group) all pass. The bench covers
99.0% of lines and 97.5% of branches of the partition and 99.5% and 98.8% of the top, and catches
93% of the drawn mutants of the partition and 97% of the top's (90% of those in control logic at
each level); every survivor is listed in the sign-off reports, and the top's are discussed in
`runs/05-fundao_caf-mutants.rst`.

### Cell counts

| level | planned (requirements) | synthesized | final, without taps and fill |
|---|---|---|---|
| `lag_slice`, each | about 24,000 | 15,681 | 18,219 |
| `fundao_caf` top logic, release 1.1 | about 14,000 | 15,858 (1.0: 15,386) | 18,156 (1.0: 17,780) |
| whole engine, release 1.1 | about 206,000 | 141,306 | 163,908 |

A partition comes out near 16,000 cells with `LANES` = 4, the top of the accepted range,
because synthesis builds its multipliers, butterfly and counters from compound cells (AO, OA,
majority and XOR cells are 8,506 of its 15,681 cells, each doing the work of two to four simple
gates), and all storage beyond the pipeline registers (2,781 flops) sits in the six macros. The
top is close to its estimate. Port buffers, the clock trees and hold and timing repair add the
difference between the synthesized and the final count. The design was neither padded nor cut
to reach a count.

## Open

These are the limits of what was checked, and the places where the margin is thinnest:

* Timing and power through the SRAMs rest on the kit's typical-only, abstract models of the
  fake memories, with a 10% derate: they are estimates, and the memories have no layout. The
  drop analysis takes each memory's own Liberty power and adds the planning figures on top
  (35 mW of a partition's 43 mW), so its figure is above what the planning figures alone would
  give.
* The sign-off command runs the rule deck on a sample of windows (36 of the partition's 100,
  173 of the top's 861); the others were not checked.
* Scan is checked by shifting every chain; capture, fault coverage and ATPG are not run. The
  top's chain 19 changes clock once, from `core_clk` to `host_clk`, through the lockup latch of
  release 1.1. Both shift clocks must still come from one source, or from phase-locked sources
  at a fixed offset inside the latch's window, and the simulation shifts both from one clock, so
  the window rests on timing alone (doc/dft.rst, Lockup latch).
* The thinnest setup margin of release 1.1 is the ECO's new read multiplexer of the register
  port into `u_regs.access_rdata`, +9.0 ps with the flow's extraction. The ECO repairs only its
  own cells, apart from threshold swaps, so 1.0's cells around it keep their sizes.
* The ECO copied 430 cells where a patch by hand would have needed fewer: 57 nets that match
  1.0's over random patterns were not proved equal and were copied rather than reused
  (run record 16).
* The thinnest setup margins are ripple carry chains of majority cells, in the partition's
  butterfly and in the top's divider, which synthesis built that way (run record 11). The
  partition's repair now keeps 30 ps of setup margin, and they were not restructured.
* At the register port the top's timing model is 2.5 to 3 ps optimistic on hold against the
  flat design, because it lumps the port wires ahead of the first buffer.
* `LANES` = 3 is not built (doc/spec.rst, Parameters).

## Documents

| document | contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: method, arithmetic, timing of the chain, floorplan and clocks in brief, RTL freeze |
| [doc/interface.rst](doc/interface.rst) | ports, registers, record and readout formats, resets |
| [doc/floorplan.rst](doc/floorplan.rst) | the partition's floorplan, sizes and port budgets |
| [doc/top_floorplan.rst](doc/top_floorplan.rst) | the top's floorplan, power mesh and bump array |
| [doc/clock_tree.rst](doc/clock_tree.rst) | the H-tree and the clock trees of both levels |
| [doc/dft.rst](doc/dft.rst) | scan chains and the reset check |
| [doc/signoff_scripts.rst](doc/signoff_scripts.rst) | the project's own checks of the targets |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration and the hand-off views |
| [doc/eco.rst](doc/eco.rst) | release 1.1's ECO: the patch, its stages and its sign-off configuration |
| [doc/release_notes.rst](doc/release_notes.rst) | releases 1.1 and 1.0: views, figures of record, what was skipped or estimated |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and covering tests |
| [tb/README.rst](tb/README.rst) | the testbench and its runs |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the tools, their versions and which one runs each step |

## Building and testing

The project needs the installed EDA tools named in `tools/README.rst`, the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, KLayout, Verilator, Python 3 with NumPy, and the sign-off command
`signoff` (version 1.6d), which is the project's sign-off. `.ci/run` installs the Python test
packages and runs the test command.

    make test          # the landing checks (about 20 minutes): model and unit benches, bench,
                       # coverage and mutants at both levels and of release 1.1's patched top, the partition through placement,
                       # its equivalence, early sign-off of both levels, floorplan, scan and
                       # reset checks, and each own check on its bad input
    make eco1          # release 1.1: the patched copy, its synthesis and the ECO on 1.0's
                       # routed top, to GDS, in build/eco1 (doc/eco.rst)
    make signoff       # both levels of 1.0 and the ECO of 1.1 from the checkout to GDS and
                       # the hand-off views, the sign-off command on lag_slice, fundao_caf and
                       # fundao_caf_eco1, and the project's own scripts on each layout
    make handoff       # the views for chip integration, in build/handoff (doc/integration.rst)

`build/` is the output folder of every step. Stages are redone when the content of their inputs
changes. Single steps are `make synth-LEVEL`, `floorplan-`, `place-`, `clock-`, `route-`,
`eco-fundao_caf`, `final-LEVEL`, `views-lag_slice`, `equiv-LEVEL`, `early-LEVEL`,
`htree-fundao_caf`, `targets`, `handoff` and the pictures in `doc/images/`, and for release
1.1 `eco1-src`, `eco1-synth`, `eco1`, `htree-eco1` and `lockup-eco1`. `make handoff` gives
release 1.1's views.
