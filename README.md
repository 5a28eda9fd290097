# fundao-caf

fundao-caf is the cross-ambiguity burst ranging engine of a LEO positioning chip. It correlates
a captured burst window against the stored preamble replica over 256 delay lags and 64 Doppler
bins, for one rate hypothesis a search, and reports the peak with a fine delay and Doppler
estimate. It is built in ASAP7 as eight identical hardened lag-slice partitions (`lag_slice`,
four lanes, an FFT engine and six SRAM macros each) in two rows around a horizontal spine of top
logic (`fundao_caf`), with a scripted clock H-tree and clock gating at both levels. The core clock
runs at 1.024 GHz, or at 1.152 GHz in the fast grade (sixteen times a 72 Msps front end). One
layout, built at the faster clock, is signed off at both.

The same netlists are hardened on two outlines, each with its settings in `flow/outlines/`. The
base has partitions of 92.232 x 94.500 um in a die of 408.628 x 209.250 um. The square
derivative, for a chip that leaves the engine a slot of at most 310 um a side, has tall
partitions of 64.044 x 136.080 um (`lag_slice_tall`) in a die of 295.876 x 296.460 um
(`fundao_caf_square`).

![Release 2.3's routed base top (the layout of run records 49 and 50, drawn by make doc/images/fundao_caf.png): eight partitions in two rows around the spine, the port rows at the south end of the centre channel](doc/images/fundao_caf.png)

## Current release

The current release is release 2.3, commit 492b4d7. It repairs the register port across a core
reset: the request's synchronizer and the acknowledge stay out of the core reset, so no access is
lost, repeated or answered by another's acknowledge (the interface specification, Resets). Both
outlines' tops are laid out again from the same scripts; the partitions are release 2.2's, layer
for layer. Releases are named by commit, because a copy of the branch carries no tags. An earlier
one is rebuilt from its commit (`git checkout COMMIT`, then the make targets of that commit's
README): 2.2 is 8145c33, 2.1 b8e5af9, 2.0 6bec0ee, 1.5 cddf747 (its metal change, `make eco2`,
runs there), 1.4 9282e1d, 1.3 8a477b2, 1.2 f6f2936, 1.1 2d6a6cf and 1.0 618fac1. No ECO script or
metal patch of an earlier release is in this tree. The release notes and the integration notes
describe each release. The verdicts come from the release run, `make signoff` with
`SIGNOFF_ARGS=--release` from a clean clone of 492b4d7 (run record 50):

| outline | configuration | grade | level | verdict |
|---|---|---|---|---|
| base | `lag_slice` | 1.024 GHz | partition | SIGNOFF PASS (29 checks) |
| base | `lag_slice_1152` | 1.152 GHz | partition | SIGNOFF PASS (29 checks) |
| base | `fundao_caf` | 1.024 GHz | top | SIGNOFF PASS (30 checks) |
| base | `fundao_caf_1152` | 1.152 GHz | top | SIGNOFF PASS (30 checks) |
| square | `lag_slice_tall` | 1.024 GHz | partition | SIGNOFF PASS (29 checks) |
| square | `lag_slice_tall_1152` | 1.152 GHz | partition | SIGNOFF PASS (29 checks) |
| square | `fundao_caf_square` | 1.024 GHz | top | SIGNOFF PASS (30 checks) |
| square | `fundao_caf_square_1152` | 1.152 GHz | top | SIGNOFF PASS (30 checks) |

Every own script passed on both outlines at both grades, both outlines' GDS equalled release
2.3's committed digests, and `signoff/pending` is empty, so release 2.3 is signed off. We call a release signed off when every configuration passes and every own
script passes or has its row in `signoff/pending`.

## Targets

The figures are release 2.3's, from the sign-off record of run record 49 (the partitions' equal
run record 46's), which the release run of run record 50 compared, and from the own scripts on
those layouts with the flow's extraction.
Timing is at SS (0.63 V, 100 C), and hold at FF (0.77 V, 0 C) as well, with 5% OCV and 30 ps
setup and 10 ps hold uncertainty. A grade of "both" marks a figure that is the same at both
grades. The drop limit of 2.5% a rail is shared between levels.

| target | grade | limit | base | square | judged by |
|---|---|---|---|---|---|
| partition setup | 1.024 GHz | no negative slack | +94.7 ps | +126.0 ps | sign-off |
| partition setup | 1.152 GHz | no negative slack | +36.1 ps | +38.2 ps | sign-off |
| partition hold | both | no negative slack | +9.3 ps | +9.5 ps | sign-off |
| top setup, partitions by their views | 1.024 GHz | no negative slack | +140.5 ps | +159.8 ps | sign-off |
| top setup, partitions by their views | 1.152 GHz | no negative slack | +32.0 ps | +51.2 ps | sign-off |
| top hold, partitions by their views | both | no negative slack | +12.1 ps | +7.5 ps | sign-off |
| flat setup, both levels | 1.024 GHz | no negative slack | +141.2 ps | +139.2 ps | flat timing |
| flat setup, both levels | 1.152 GHz | no negative slack | +32.6 ps | +30.6 ps | flat timing |
| flat hold at SS | both | no negative slack | +29.5 ps | +23.3 ps | flat timing |
| flat hold at FF | both | no negative slack | +10.6 ps | +8.0 ps | flat timing |
| hand-off model of the top against flat timing | both | 5 ps at every port | 1.6 ps | 3.1 ps | model check |
| partition power on the workload | 1.024 GHz | goal 19.3 mW | 16.49 mW | 16.04 mW | sign-off |
| partition power on the workload | 1.152 GHz | goal 19.7 mW | 17.45 mW | 16.96 mW | sign-off |
| engine power on the workload | 1.024 GHz | goal 160.0 mW | 136.13 mW | 132.53 mW | sign-off |
| engine power on the workload | 1.152 GHz | goal 163.3 mW | 144.35 mW | 140.33 mW | sign-off |
| search time, first sample to record | both | 9,600 cycles | 9,361 | 9,361 | bench |
| samples to the 32 lanes | both | equal latency, at most 4 cycles | 4 cycles, equal | equal | flat timing |
| partition outline | both | 8,720 um2 | 8,715.9 um2 | 8,715.1 um2 | sign-off |
| top outline | both | base 85,600 um2, square 88,500 um2 and 310 um a side | 85,505.4 um2 | 87,715.4 um2 | sign-off, floorplan check |
| partition utilization, placed | both | 56%, within 3 points | 58.32% | 57.97% | floorplan check |
| plain channels between partitions | both | at most 10 um | 9.86 to 9.91 um | 9.88 to 9.92 um | floorplan check |
| SLVT cells, flat | both | at most 28% | 10.73% | 8.23% | SLVT script |
| H-tree tap-to-tap skew | both | at most 20 ps | 1.6 ps | 2.1 ps | tap report |
| insertion, root to any flop or macro | both | at most 595 ps | 483.1 ps | 446.4 ps | flat timing |
| skew in the core domain | both | at most 100 ps | 41.0 ps | 24.4 ps | flat timing |
| hold buffers, partition | both | under 8% of cell area | 1.88% | 2.61% | hold-buffer script |
| hold buffers, top | both | under 8% of cell area | 0.55% | 0.26% | hold-buffer script |
| static drop, partition | 1.024 GHz | 0.7% | 0.16% | 0.17% | sign-off |
| static drop, partition | 1.152 GHz | 0.7% | 0.17% | 0.17% | sign-off |
| static drop, top | 1.024 GHz | 1.8% | 0.59% | 0.88% | sign-off |
| static drop, top | 1.152 GHz | 1.8% | 0.62% | 0.92% | sign-off |
| chain 19 lockup latch, core flop to latch hold at FF | both | holds with `host_clk` up to 5 ns late | +33.2 ps | +33.4 ps | lockup window |
| spare cells, partition | both | the specification's Spare cells | 144 | 128 | floorplan check |
| spare cells, top grid and host cluster | both | the specification's Spare cells | 160 and 18 | 112 and 18 | floorplan check |

The target scripts document says how each figure is measured. The release notes hold the FF,
sign-off extraction and earlier releases' figures, the thinnest paths and the cell counts.

## Open

Release 2.3 leaves these open. The release notes give each in full (Skipped, sampled or
estimated in releases 2.3 and 2.2).

* No bench holds a `START` through a core reset of the full top. The repaired register port
  brings an access held through a core reset to the sequencer two core edges sooner, one edge
  after the partitions leave their reset; that margin is argued, not tested.
* The order of the two resets at power-up and after scan shift (`core_rst_n` rising no earlier
  than one `host_clk` cycle plus two `core_clk` cycles after `host_rst_n` falls, the interface
  specification, Scan) rests on counting edges in the RTL (run record 51). No check applies both
  resets at that bound; every bench releases the core reset later.
* The register port's rule allows one more host edge where a synchronizer resolves late; no
  simulation shows that case. The port's unit bench has no back-to-back accesses.
* The reset sweep rides on the `core_reset` run, since the sign-off command allows the bench
  twelve runs; the twelve took 22 to 28 s of its 40 s on a loaded machine.
* CI took 20 min 15 s on an otherwise idle machine (fresh clone of 24bcf20, empty build folder),
  15 s over the requirements' aim of 20 minutes, and 28 min 36 s beside the release run.
* The base top's derived input hold allowance doubled to 10.13 ps on the new layout, and its
  hold buffers on the `smp_valid` paths leave the top +32.0 ps at 1.152 GHz, 24 ps less than
  release 2.2.

* SRAM timing and power rest on the fake memories' typical-only, abstract models with a 10%
  derate, so they are estimates, and the memories have no layout.
* The rule deck runs on sampled windows only.
* Scan is checked by shifting every chain, without capture, fault coverage or ATPG. The lockup
  latch's window rests on timing alone, since the simulation shifts both clocks from one.
* The fall of `scan_en` at the clock gates' test enables is not timed (design review G6 and V2).
* The clock gate check runs on the RTL only.
* Sign-off settles 406 of the partition's 9,237 compare points on random cycles, not by proof.
* The butterfly's saturation, and two survivors of a second mutant draw, are reached only by unit
  benches. Sign-off's mutation check still counts the survivors of run record 20.
* Three hand mutants of the ABORT rule are killed only by the merger's unit bench, and a fourth is
  taken as equivalent.
* The bench cannot tell release 1.5's later aborted record from a slower register port, and only
  the merger's unit bench checks the cycle in which an ABORT acts under back-pressure.
* The fold proof is combinational. That the two `cancel` nets it cuts stay 0 rests on an argument.
* The port budget derivation is not a fixed point: derived again on the layouts built to its
  budgets it gives figures up to 40 ps apart, though every group keeps both sides. It counts the
  references' offsets midway between early and late, and the partition's minimum output delays
  (0 ps) are not derived; the top needs the merger outputs held 12.8 ps (base) and 9.7 ps
  (square) after the partition's reference at FF, which only flat timing confirms.
* The input hold allowance is derived on the route stage's extraction. On the base the final
  layout's offset was 0.94 ps larger, inside the 1.5 ps trim guard that flat timing checks.
* OpenSTA loses the clock behind the kit's clock gates in the shift mode, so it cannot read the
  hand-off's shift SDCs; the layout tool's timer can.
* No ECO of the derivative has used its spare grid (8 clusters a partition, 7 along the spine).
* A change to an outline's settings file rebuilds both of its levels.
* The per-layer GDS digest depends on the order in which the GDS writer stores the cells.
* `LANES` = 3 is not built.

## Building and testing

The project needs the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, KLayout, Verilator, Python
3 with NumPy, the EDA tools that `tools/README.rst` names with their versions and steps, and the
sign-off command `signoff` (version 1.6d), which is the project's sign-off. `.ci/run` installs
the Python test packages and runs `make test` (95 checks passed in 20 min 15 s on a fresh clone
of 24bcf20 with an empty `HOME` and an empty build folder, with nothing else running; 28 min
36 s on 492b4d7 beside the release run).

    make test                   # landing checks, about 20 minutes: benches with coverage and
                                # mutants, fold proof, both outlines through placement,
                                # equivalence, early sign-off and own checks (each also on a bad
                                # input), at both grades
    make signoff                # both outlines to GDS, their digest checks, the hand-off and its
                                # reads alone, the eight configurations and every own script at
                                # both grades
    make handoff                # the views of both outlines for chip integration, in
                                # build/handoff and build/handoff_square
    make budgets                # the port budget derivation of both outlines on their layouts
    make gds-digest             # per-layer GDS digests of both levels, for a metal-only change
    make gds-check              # the outline's GDS against release 2.3's digests, layer by layer
    make gds-gate               # the base's GDS against release 2.0's, for 2.0's metal-only
                                # changes built from its own commit

`OUTLINE=square` builds the derivative into `build/lag_slice_tall` and `build/fundao_caf_square`.
Stages write to `build/` and are redone when the content of their inputs changes. Single steps
are `make STAGE-LEVEL` (`synth`, `floorplan`, `place`, `clock`, `route`, `final`, `equiv`,
`early`), `eco-fundao_caf`, `views-lag_slice` and the checks' targets in the Makefile. The SDCs
take the grade from `CAF_GRADE` (1024 by default), which the flow sets from `FLOW_GRADE` (1152).
The documents are in `doc/`, the testbench's notes in `tb/`, the run table and records in
`runs/`, and the tool notes in `tools/README.rst`.
