# Travertine-EYE

Travertine-EYE is the eye accumulator of a four-lane PAM4 serial-data
analyzer, implemented in the ASAP7 kit. Each of four identical lane
partitions (`eye_lane`, 1.0625 GHz) takes four 8-bit ADC samples per lane
clock and runs a reference receiver: a CTLE-emulating peaking filter, a
7-tap FFE, a loop-unrolled one-tap PAM4 DFE, sign-sign LMS on taps and slicer
levels, and Mueller-Muller timing recovery that returns a phase code to the
ADC's interpolator. Labeled samples cross into the core clock through an
8-entry elastic buffer. The top (`travertine_eye`, 1.125 GHz core clock,
562.5 MHz configuration clock) counts them in sixteen histogram banks, each
a 128x64 two-port memory of 256 saturating 32-bit counters, and serves them
over AXI4-Lite.

![Routed top level](doc/images/travertine_eye_small.png)

The routed top: four lane partitions on the south edge, the sixteen memories
in the north arm as facing pairs by lane, and the clock synthesizer's notch
in the northeast corner.

**Status.** Both levels are signed off on one build, at release 1.0
and again at commit c823c32. `make signoff`, run once as one command in a
fresh clone of c823c32 with an empty `build/`, 4 threads and the
specification's lock beside the clone, rebuilt both levels from the frozen
RTL to GDS and gave **SIGNOFF PASS** for `eye_lane` (28 checks, the lock
check included) and **SIGNOFF PASS** for `travertine_eye` (30 checks), with
the same figures as release 1.0, and every own sign-off script passed
(`runs/make_signoff_2.rst`). Release 1.0.1 is not made: its bar asks for an
empty pending list and a passing views check, and the views check still
fails on the crossing bounds into the partitions, as stated below.

## Targets and results

Each figure comes from the `make signoff` run at commit c823c32
(`runs/make_signoff_2.rst`), which gave the same figures as the run of
release 1.0 at f579c98 (`runs/make_signoff_1.rst`), unless the row says
otherwise: RTL frozen at
7d40ac8, constraints e840ca7, routed and extracted layouts. Timing is at SS
(0.63 V, 100 C) and FF (0.77 V, 0 C) with 5% OCV. Figures that rest on the
memory's typical-only model are estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| Lane partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks at c823c32 with the lock beside the clone; 27 at f579c98, where the lock check was not applicable | whole sign-off run |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks at c823c32 (shift mode on the partition's shift-mode models); 29 at f579c98, without the lock | whole sign-off run |
| Lane clock, 941.18 ps | slack at least 0, every mode and corner | setup +34.6 ps, hold +11.4 ps | lane sign-off |
| Core clock, 888.89 ps | slack at least 0 | setup +44.9 ps, hold +13.3 ps (top sign-off); flat across both levels, func: setup +46.9 ps (SS), hold +11.7 ps (FF) | top sign-off; own flat timing |
| Configuration clock, 1777.78 ps | slack at least 0 | flat, func: setup +90.1 ps (SS), hold +14.8 ps (FF) | own flat timing |
| Lane clocks across both levels | slack at least 0 | flat, func: setup +27.7 ps (SS), hold +11.8 ps (FF); shift: setup +76.9 ps, hold +11.8 ps | own flat timing |
| Throughput | 4 symbols per lane cycle a lane, 17 Gsym/s, none dropped | 4.0 a lane cycle, 0 dropped (bench `workload`) | bench check, both levels |
| Elastic buffer write-side fill | 7 of 8 at most | peak 4 (bench `ppm`, lanes at ±300 ppm, random phase) | bench check |
| Window open and close spread | within one lane cycle (941 ps) | 725.7 ps and 775.1 ps (bench `ppm`) | bench check |
| Gray pointer buses | 800 ps to the first synchronizer flop, 150 ps bit spread | 135.9 ps, spread 18.6 ps (SS); 62.1 ps, 6.5 ps (FF) | own Gray bus report |
| `window_open` branches | 30 ps spread | 5.5 ps (SS), 2.5 ps (FF) | own Gray bus report |
| Lane clock insertion and skew | 350 ps from the pin, 250 ps to the phase-code flops, 80 ps skew | 186.8 ps, 184.6 ps, 7.7 ps (SS) | own clock report |
| Core and cfg clock insertion and skew | 600 ps; 100 ps across both levels and between the two | core 417.7 ps, cfg 430.7 ps; skew 78.0 ps and 91.1 ps (SS) | own clock report |
| Static IR drop | 3% in all: 0.8% lane, 2.2% top | lane 0.30%; top 1.55% VDD, 1.72% VSS; 2.02% in all | sign-off IR checks |
| Power (TT, memories at 2.0 mW each) | reported | 191.4 mW at the top with the partitions; 10.0 mW a partition (activity of the bench) | sign-off power checks, estimate |
| SLVT share | 35% at most | lane 9.3%, top 4.8% | own SLVT check |
| Starting utilization | 58% partition, 52% top over the L's core | 57.8%, 52.0% | own utilization check |
| Die area goals | 4,560 um2 lane, 61,500 um2 top | 4,545 um2, 61,296 um2 | sign-off goals |
| Cells, lane | 24,000 planned, 48,000 ceiling | 15,695 at `FFE_TAPS` = 7 | sign-off size check |
| Cells, top's own logic | 18,000 planned, 36,000 ceiling | 21,336 | sign-off size check |
| Coverage | 90% of lines and branches | 96.9% and 94.9% | sign-off coverage check |
| Scan | every chain shifts | all 10 chains | own scan shift simulation |
| Four-state reset | no control output unknown after reset | none, RTL and final netlist | own four-state check |

The layout pictures are in `doc/images` (`eye_lane_routed.png`,
`travertine_eye_routed.png`), and the top's drop maps beside them
(`travertine_eye_drop_vdd.png`, `travertine_eye_drop_vss.png`).

## RTL freeze and outline

The RTL is frozen at commit 7d40ac8. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit. The outline
follows from the starting utilizations, as the specification derives under
Sizes:

* Lane partition: die 67.34 x 67.50 um (core 65.18 x 65.34 um) at 58%.
* Top: bounding box 290.68 x 210.87 um, the notch from (188.95, 126.63) um
  to the northeast corner, an L's core of 50,975 um2 at 52%.

## What sign-off leaves out

The sign-off command's notes say what each whole run did not judge, and
these stand beside every SIGNOFF PASS above:

* DRC: the deck runs on a sample of windows, 36 of the lane's 49 and 132
  of the top's 660 in a run. Further drc runs with other seeds on the same
  layout (`--seed 2` to `5`, each passing) brought the lane to all 49
  windows and the top to 261 of its 660 windows that hold vias
  (`scripts/drc_windows.py`, `runs/signoff_coverage.rst`). The rest of the
  top was not judged.
* RTL equivalence of the lane: 38 of 8,187 compare points (the
  `u_ctle.out_sample` bits) rest on 64 random runs of 20,000 cycles, not a
  proof. The equivalence tool proves the lane's routed netlist equal to the
  RTL at its outputs (`make equiv-lane-final`, 97 of 97 compare points),
  with registers free, so those bits are covered only through what they
  drive. Register by register it leaves them undecided.
* LVS: the kit has no LVS deck, so the GDS's metal and vias are traced to
  the cells' pins, and no device is extracted. The partitions are traced to
  their pins at the top and not checked inside there.
* The memories are black boxes with a typical-only timing view, so every
  figure that touches them is an estimate, and they have no drawn layout.
* Crossings are searched in the functional mode only. Shift mode's
  crossings are not searched.
* The top is timed with the partitions' timing models, which read the
  crossing bounds into the partitions better than flat timing does (below).
  Flat timing, an own check, holds those bounds.

## Since release 1.0

Commit c823c32 changes no RTL and no layout script of the signed-off
layout. The DEFs that `make signoff` built there are those of release 1.0.

* The top's LEF follows the L: its obstructions and pins lie inside the L
  on every layer and the notch is free, and `make views-check` reads it
  back (it fails on the old rectangle).
* The partition's timing models are written for each mode (func, shift) at
  each corner. The top's shift mode is signed off on the shift-mode models,
  at the kit's WC, TC and BC corners, and the hand-off models are
  `LEVEL_MODE_CORNER.lib` (`doc/integration.rst`).
* The views check compares the same paths in both views, by the top's clock
  and by partition pin bus (`runs/views_check_modes.rst`).
* Layout and view stages rerun when the content of their inputs changes,
  not their dates (`runs/layout_stamps.rst`).
* The routed lane netlist is proved equal to the RTL (`make
  equiv-lane-final`), and `make signoff` runs it.
* The summary of `make signoff` gives each step's exit and verdict line.

Still open, so release 1.0.1 is not made:

* `make views-check` fails on the crossing bounds into the partitions
  (`window_open` in both modes, `lane_rst_n` and `core_rst_n` in the
  functional mode). A partition model's setup arc has the partition's clock
  insertion to its first synchronizer folded in, and the 800 ps bounds,
  which ignore clock latency, can't take it off a model's arc, so the top's
  sign-off reads them 144 ps better at SS and 78 ps better at FF than flat
  timing does (380.4 against 236.5 ps of slack for `window_open`). Every
  other path group agrees within 10 ps. The row stands in `signoff/pending`.
* Because of it, `signoff run --release` was not run on the c823c32 build.

## Release 1.0

Release 1.0 is commit f579c98, the commit that `make signoff` signed off
(`runs/make_signoff_1.rst`); later commits add only records and documents.
Its views are built by `make views`. Still open at the release:

* The check of the hand-off views (`make views-check`) fails in shift mode:
  the partition's timing models, written from the functional constraints,
  read up to 144 ps better than flat timing on setup there. Flat timing of
  shift mode passes at both corners, so the layout meets; the models are
  optimistic for shift. The row stands in `signoff/pending`.
* The sign-off command's release bars (`signoff run --release`) passed at
  both levels on the same build, with the pending list of f579c98, which
  was empty; the views check's row was added after them.
* Mutant survivors: the release's bench left four at each level. Two bench
  runs that landed after it (`saturation`, `reset_timing`, commit 5ef8911)
  kill five of the six; bit 27 of the word index needs 2^27 words and stays
  a listed weakness (`runs/mutants.rst`).
* Layout stages rerun on file dates, synthesis on content. A folder that
  links to another's partition build can remake it, as happened once
  (`runs/travertine_eye_signoff_4.rst`); `make signoff` starts clean.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the sign-off command's lock, design, bench,
coverage and mutant checks at both levels, synthesis, the lane partition
through global placement with its checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies, and
the floorplan and scan targets), the equivalence of the placed lane netlist
with the RTL, and the sign-off command's early checks at both levels. A clean
run of `.ci/run` at commit 6668c82, with an empty HOME, passed in 15 min
55 s. `make signoff` rebuilds every
level from a clean checkout to GDS, runs the whole sign-off at both levels
and the project's own checks (`make own-checks`).

The build needs the installed sign-off command `signoff` (the project's
sign-off: only SIGNOFF PASS signs a level off), OpenROAD, Yosys, Verilator,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts. The team's
synthesis, layout, simulation and equivalence tools, their versions and which
step each one runs are listed in [tools/README.rst](tools/README.rst).
`build/` may be a link to a cache folder.

## Documents

* [Specification](doc/specification.rst): the design, its pipelines,
  clocking, resets, floorplan and the derivations of its sizes and margins.
* [Interface](doc/interface.rst): ports, registers and the bit-exact lane
  arithmetic.
* [Design review](doc/design_review.rst): the faults found in the plan and
  the test or run that covers each.
* [Integration notes](doc/integration.rst).
* [Runs](runs/README.rst): the table of layout runs and their records.
* [Own checks](runs/own_checks.rst): the project's scripts and their results.
