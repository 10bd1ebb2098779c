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

**Status.** Release 1.2 is commit 7e0f5ca: the first power recovery. Each
memory port's clock is gated by the port's enable, and the RTL carries ECO
1's saturation and refusal flags (`STATUS` bits 31:16), which release 1.1.1
added by ECO. The top is laid out anew from that RTL in release 1.1.1's
outline, pins, partition row and memory places. At TT on the testbench's
workload it draws **107.9 mW**, against 191.5 mW for release 1.1.1's
hand-off top and the goal of 162.8 mW (15% less). `make signoff
RELEASE=1`, run once as one command in a fresh clone of 7e0f5ca with an
empty `build/`, 6 sign-off threads and 4 layout threads and the
specification's lock beside the clone, rebuilt both levels from the RTL to
GDS and gave **SIGNOFF PASS** with the release bars for `eye_lane` (28
checks) and `travertine_eye` (30 checks, `record` and the power goal
included); every own sign-off script, the views check and the top's
equivalence with ECO 1's patched RTL passed, and the run's status is 0
(`runs/make_signoff_6.rst`). Tag v1.2.

Release 1.1.1 (commit 59294e8, tag v1.1.1) stays buildable from its tag:
`git checkout v1.1.1 && make signoff RELEASE=1` rebuilds both levels, ECO 1
and ECO 2 (`runs/make_signoff_5.rst`). `make signoff RELEASE=1` at release
1.2 rebuilds the lane partition and the 1.2 top.

## Targets and results

The 1.2 column comes from the `make signoff RELEASE=1` run of release 1.2
(`runs/make_signoff_6.rst`) and the 1.1.1 column from run 5 at 59294e8
(`runs/make_signoff_5.rst`), on ECO 2's top, the hand-off top of 1.1.1;
where ECO 2 changed nothing the figure is ECO 1's or the release top's, as
run 5 records. The lane partition's layout is the same in both (final DEF
md5 `bd4e1d53`). Timing is at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) with
5% OCV, on routed and extracted layouts. Figures that rest on the memory's
typical-only model are estimates.

| Target | Specification | Release 1.1.1 | Release 1.2 | Source |
|---|---|---|---|---|
| Lane partition sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 28 checks | SIGNOFF PASS with the release bars, 28 checks | whole sign-off run |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 31 checks (ECO 2, `[frozen]` and `record` included) | SIGNOFF PASS with the release bars, 30 checks (`record` and the power goal included) | whole sign-off run |
| Power goal of release 1.2 (TT, workload) | 162.8 mW at most, top with partitions | 191.5 mW | 107.9 mW; 10.0 mW a partition | sign-off power and goals, estimate |
| Lane clock, 941.18 ps | slack at least 0, every mode and corner | setup +34.6 ps, hold +11.4 ps | the same | lane sign-off |
| Core clock, 888.89 ps | slack at least 0 | setup +43.2 ps, hold +13.3 ps; flat, func: +45.1 ps (SS), +11.7 ps (FF) | setup +44.0 ps, hold +13.8 ps; flat, func: +44.8 ps, +11.7 ps | top sign-off; own flat timing |
| Configuration clock, 1777.78 ps | slack at least 0 | flat, func: setup +70.7 ps (SS), hold +14.9 ps (FF) | +64.7 ps, +14.5 ps | own flat timing |
| Lane clocks across both levels | slack at least 0 | flat, func: setup +27.7 ps (SS), hold +11.8 ps (FF); shift: +76.9 ps, +11.8 ps | the same | own flat timing |
| Memory clock gate enables | slack at least 0, both modes | no such gates | setup +309.7 ps (func) and +320.1 ps (shift) at SS, hold +76.1 ps at FF | own flat timing |
| Throughput | 4 symbols per lane cycle a lane, 17 Gsym/s, none dropped | 4.0 a lane cycle, 0 dropped (bench `workload`) | the same | bench check, both levels |
| Elastic buffer write-side fill | 7 of 8 at most | peak 4 (bench `ppm`, lanes at ±300 ppm, random phase) | the same | bench check |
| Window open and close spread | within one lane cycle (941 ps) | 725.7 ps and 775.1 ps (bench `ppm`) | the same | bench check |
| Gray pointer buses | 800 ps to the first synchronizer flop, 150 ps bit spread | 135.9 ps, spread 18.6 ps (SS); 62.1 ps, 6.5 ps (FF) | the same | own Gray bus report |
| `window_open` branches | 30 ps spread | 5.5 ps (SS), 2.5 ps (FF) | 11.3 ps (SS), 7.1 ps (FF) | own Gray bus report |
| Lane clock insertion and skew | 350 ps from the pin, 250 ps to the phase-code flops, 80 ps skew | 186.8 ps, 184.6 ps, 7.7 ps (SS) | the same | own clock report |
| Core and cfg clock insertion and skew | 600 ps; 100 ps across both levels and between the two | core 418.6 ps, cfg 434.0 ps; skew 78.5 ps and 93.8 ps (SS) | core 412.5 ps (memories included), cfg 412.3 ps; skew 69.4 ps and 72.3 ps | own clock report |
| Static IR drop | 3% in all: 0.8% lane, 2.2% top | lane 0.30%; top 1.55% VDD, 1.73% VSS | lane 0.30%; top 0.92% VDD, 1.23% VSS, at the workload's average power (see below) | sign-off IR checks |
| SLVT share | 35% at most | lane 9.3%, top 4.9% | lane 9.3%, top 5.4% | own SLVT check |
| Starting utilization | 58% partition, 52% top over the L's core | 57.8%, 52.0% | 57.8%, 52.05% | own utilization check |
| Die area goals | 4,560 um2 lane, 61,500 um2 top | 4,545 um2, 61,296 um2 | the same outline | sign-off goals |
| Cells, lane | 24,000 planned, 48,000 ceiling | 15,695 at `FFE_TAPS` = 7 | the same | sign-off size check |
| Cells, top's own logic | 18,000 planned, 36,000 ceiling | 21,629 | 21,656 | sign-off size check |
| Coverage | 90% of lines and branches | lane 96.1% and 94.8%, top 97.4% and 95.9% (patched sources) | the same | sign-off coverage check |
| Mutants | every one caught, or listed | lane 29 of 30 (bit 27 of `window_last`, listed), top all | the same | sign-off mutant check |
| Scan | every chain shifts | all 10 chains, chain 0 6,038 flops with ECO 1's 32 flops holding their shifted bits | the same, ECO 1's flops chained by the stitcher | own scan shift simulation |
| Four-state reset | no control output unknown after reset | none, patched RTL and final netlist | none, RTL and final netlist | own four-state check |

The layout pictures are in `doc/images` (`eye_lane_routed.png`,
`travertine_eye_routed.png`), and the top's drop maps beside them
(`travertine_eye_drop_vdd.png`, `travertine_eye_drop_vss.png`).

## RTL freeze and outline

The RTL was frozen at commit 7d40ac8. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit. Release
1.2's RTL (commit 1839ddb) folds in ECO 1's patch and adds the memory port
clock gates, for the power breakdown of `runs/power_1.rst`. The outline
follows from the starting utilizations, as the specification derives under
Sizes, and is kept since:

* Lane partition: die 67.34 x 67.50 um (core 65.18 x 65.34 um) at 58%.
* Top: bounding box 290.68 x 210.87 um, the notch from (188.95, 126.63) um
  to the northeast corner, an L's core of 50,975 um2 at 52%. Release 1.2's
  cells fill it to 52.05%, and its pins stand where release 1.1.1's do
  (`flow/travertine_eye_pins.tcl`).

## What sign-off leaves out

The sign-off command's notes say what each whole run did not judge, and
these stand beside every SIGNOFF PASS above:

* DRC: the deck runs on a sample of windows, 36 of the lane's 49 and 132
  of the top's 660 in a run. Further drc runs with other seeds on the same
  layout bring the lane to all 49 windows (`runs/signoff_coverage.rst`).
  For the 1.2 top, seed 1 in the release run and seeds 2 to 11 on the same
  layout all passed and judged 350 of its 660 windows with vias
  (`scripts/drc_windows.py`, `runs/make_signoff_6.rst`); the other 310
  were not judged.
* Power and IR drop are taken at the workload's average, with the window
  open for 14.7% of it. While the window is open the memory ports are
  enabled in nearly every cycle, and the 1.2 top draws an estimated 188 mW,
  above the goal; no measure that was weighed brings acquisition power
  under it. Release 1.1.1's drop (1.55% VDD, 1.73% VSS at the top) stays
  the bound for acquisition (design review P1 and P2, `runs/power_2.rst`).
* Equivalence with ECO 1's patched RTL: the equivalence tool pairs every
  register of the 1.2 RTL with it and proves them equal with the 32 memory
  clock pins tied back to `core_clk`, and finds exactly those 32 pins
  different as built, since a gated clock is not the free clock (`make
  equiv-top-rtl equiv-top-synth`). That each memory sees the edges it acts
  on rests on the testbench, sign-off's gate-level simulation and the
  four-state reset check.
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
* The top is timed with the partitions' timing models. The views check
  compares them with flat timing of the same paths and allows a model 10 ps
  of optimism; flat timing of the top is an own check.
* Release 1.1.1: drc judged 273 of ECO 1's and 297 of ECO 2's 660 windows
  over their seeds; ECO 2's script rerouted 58 nets, and sign-off counts 76
  (`runs/eco2.rst`).

## Release 1.2: power recovery

* The breakdown of release 1.1.1's hand-off top (`runs/power_1.rst`, by
  `scripts/power_breakdown.py` from sign-off's own per-instance power and
  activity) put 96.8 of its 191.5 mW in the memories' clock pins, which the
  memory's Liberty charges on every edge, while each port is enabled in
  only 14.2% of the workload's cycles.
* Measure: a clock gate on each memory port, enabled by the port's enable
  and opened by `test_mode` in test (`rtl/top/sram_1r1w_128x64.sv`). It saved
  83.1 mW: the memories' Liberty power fell from 98.9 to 15.9 mW, and the
  32 gates with their buffers draw 0.13 mW. The other measures weighed
  (gates on the bank and bin registers, at most 10.8 mW; fewer hold and
  repair buffers, at most 3.3 mW; a Vt swap, 0.03 mW) were not taken, since
  the memory gates reach the goal alone (*Specification*, "Clock gating and
  power").
* The RTL folds in ECO 1's flags, so the top is synthesized and laid out
  anew, ECO 1's 32 flops chained by the stitcher on chain 0 (6,038 flops, as
  in 1.1.1). The floorplan keeps the frozen outline and pins, and the gates
  sit in the tree beside the driver two levels above the bank's leaves
  (`runs/power_2.rst`).
* The plan was reviewed against the specification before the build; its
  three findings are rows P1 to P3 of the design review, each with its run.
* `signoff/travertine_eye.toml` holds the power goal (`power_mw` at most
  162.8). ECO 1 and ECO 2's configurations and scripts left the tree with
  their patches folded in; they build from tag v1.1.1.
* Figures: power 191.5 to 107.9 mW (43.6% less), the lane 10.0 mW as before;
  setup +44.0 ps (SS) and hold +13.8 ps (FF) in sign-off; core clock skew
  over both levels 69.4 ps at SS; static IR drop 0.92% VDD and 1.23% VSS.

## Release 1.1.1: ECO 2, ECO 1's flops on the scan chain

Release 1.1.1 is rebuilt from its tag (`git checkout v1.1.1`, then `make
signoff RELEASE=1`). The files, targets and configurations named in this
section and the ones below are those of its commit.


* ECO 2 puts the 32 flops that ECO 1 added (`count_refused` and
  `saturated` of each bank) on scan chain 0, the core clock's chain, as a
  metal-only change on ECO 1's routed database (`make eco2-route`,
  `flow/travertine_eye_eco2.tcl`). Each flop goes between two consecutive
  chain flops near it, with the least detour among those whose changed SI
  pins keep 20 ps of shift-mode hold at FF on placement estimates; only the
  SI pins move and only the touched nets are rerouted. No cell is added,
  removed, moved or resized, fill included, and no hold buffer was needed.
  The function does not change.
* Figures (`runs/eco2.rst`): chain 0 from 6,006 to 6,038 flops (the longest
  chain, before and after), 58 nets rerouted by the script (76 as sign-off
  counts them), 127 um of routed wire added; worst shift-mode hold at a
  changed SI pin +21.9 ps at FF; sign-off's worst slacks setup +43.2 ps
  (SS) and hold +13.3 ps (FF) in the functional mode, +219.3 and +13.3 ps
  in shift mode.
* `signoff/travertine_eye_eco2.toml` includes the same locked limits, holds
  a `[frozen]` table against ECO 1's final DEF whose `except` names only the
  52 flops whose SI changes, and bounds cells added, removed, moved and
  resized at 0. Its whole run with `--record` gave SIGNOFF PASS (30 checks;
  equivalence with ECO 1's netlist and patched RTL in the functional mode
  included) and wrote its row of `runs/signoff.csv`; a whole run with
  `--release` on the same build then gave SIGNOFF PASS, 31 checks, `record`
  included.
* The scan shift check now traces every chain's order and length in the
  netlist that it simulates (`scripts/scan_chains.py`) and, on ECO 2's
  database (`make eco2-own-checks`), requires each of the 32 flops to hold
  the bits shifted to its position. It fails with chain 0's old length and
  on ECO 1's netlist. Every own check passed on ECO 2's database.
* `make views` writes ECO 2's top views (`make eco2-views`, into
  `build/eco2/tree/views`), with `travertine_eye_scan_chains.txt`, the chain
  order for ATPG; ECO 2's top is the hand-off top (*Integration notes*,
  "Scan" and "Hand-off views"). `make signoff` runs ECO 2's layout, its
  whole sign-off, own checks and views after ECO 1's sign-off.
* Release 1.1.1 is commit 59294e8, signed off by one `make signoff
  RELEASE=1` run from a clean clone, 16:51 to 21:12 UTC on 2026-12-24
  (`runs/make_signoff_5.rst`): all four configurations SIGNOFF PASS with
  the release bars, every own check on the release's top and on ECO 2's
  top, and the views of both. The four final DEFs equal those of release
  1.1's run and of ECO 2's working build (md5 `82e35b3e`, `bd4e1d53`,
  `c88a2cce`, `d95fa62e`). Later commits add only records, documents and
  a script for the records (`scripts/def_net_diff.py`).
* Changed since 1.1 (4dd9809): ECO 2 and its sign-off configuration; the
  scan shift check traces chains in the checked netlist and probes named
  flops; the hand-off views include the chain order; `make views` writes
  ECO 2's views; `make signoff` runs ECO 2's layout, sign-off, own checks
  and views after ECO 1's sign-off, and no longer ECO 1's own checks and
  views (`make eco-own-checks eco-views` still runs them).

The layout picture of ECO 2's top is
`doc/images/travertine_eye_eco2_routed.png`.

## Release 1.1: ECO 1, saturation flags

Release 1.1 is commit 4dd9809, signed off by one `make signoff RELEASE=1`
run from a clean clone, 05:47 to 08:40 UTC (`runs/make_signoff_4.rst`).
Later commits add only records and documents. What changed since 1.0.1:

* ECO 1 adds a sticky saturation flag for each of the sixteen histogram
  banks, read in `STATUS` bits 31:16 (*Travertine-EYE interface*,
  "Saturation flags (as of release 1.1)"). It is made as a late change to
  the signed-off top: the frozen RTL and the layout scripts stay as in
  release 1.0.1, so make still rebuilds that database, the RTL and bench
  changes are patches in `eco/`, and a scripted stage places and routes only
  the new cells on the release's routed top, with every release cell locked
  (`runs/eco1.rst`). The partitions, memories, bumps and grid are untouched.
* `make signoff` applies the ECO after the release's checks, signs it off
  with its own configuration (`signoff/travertine_eye_eco1.toml`, whose
  `[frozen]` table holds the release's database and whose goals bound the
  cells added, moved, resized and removed), runs every own check on the
  ECO's database (`make eco-own-checks`) and writes its hand-off views
  (`make eco-views`).
* The ECO's figures: 511 cells added (240 gates, 32 flops, 239 repair
  buffers), none moved, resized or removed; 272 nets added and 1,056
  rerouted as sign-off counts them; setup +44.4 ps (SS) and hold +13.3 ps
  (FF) in sign-off, against +44.9 and +13.3 ps for 1.0.1; the banks' worst
  increment loop went from +111.0 to +103.1 ps at SS, memory read and write
  kept +506.6 and +120.1 ps; the configuration clock's flat setup at SS went
  from +90.1 to +70.9 ps on the new read path. Equivalence with the patched
  RTL, the bench's ECO runs, gate-level simulation and the mutants (100%)
  passed; the release's design is signed off again in the same run with
  the same figures.
* `runs/signoff.csv` holds the ECO's row (`record`).
* After the release, `make views` also writes the ECO top's views (through
  `make eco-views`, into `build/eco1/tree/views`). On a copy of the
  release run's partition and top folders, it rebuilt the ECO to the same
  final DEF and wrote the same views; the GDS and SPEF differ only in their
  date stamps. The release run wrote them by `make eco-views`.

The layout picture of the ECO's top is
`doc/images/travertine_eye_eco1_routed.png`. Open in 1.1: the 32 new flops
are on no scan chain, so a stuck-at fault behind them is not tested by
scan; drc judged 273 of the ECO top's 660 windows; the detailed placer
moved 182 new cells more than 12 rows from their global placement, among
the locked release cells (`runs/eco1.rst`).

## Release 1.0.1

Release 1.0.1 is commit 4302d73, signed off by one `make signoff RELEASE=1`
run from a clean clone (`runs/make_signoff_3.rst`), whose whole sign-off
runs carried the release bars (`--release`). Later commits add only records
and documents. It changes no RTL and no layout script, and the final DEFs of
both levels are those of release 1.0, so every figure of the table above is
the same. What changed since 1.0:

* The top's LEF follows the L: its obstructions and pins lie inside the L
  on every layer and the notch is free, and `make views-check` reads it
  back (it fails on the old rectangle).
* The partition's timing models are written for each mode (func, shift) at
  each corner, each in a session of its own. The top's shift mode is signed
  off on the shift-mode models, at the kit's WC, TC and BC corners, and the
  hand-off models are `LEVEL_MODE_CORNER.lib` (`doc/integration.rst`).
* The setup arcs of the asynchronous inputs (`window_open`, and the resets
  in the functional mode) are written with the clocks ideal, so that the
  800 ps crossing bounds, which ignore clock latency, read on the models as
  flat: `window_open` 226.3 ps of slack on the model against 236.5 flat at
  SS, where 1.0's models read 380.4. The top's layout stages keep the
  models as 1.0 wrote them, so the layout stands
  (`runs/views_check_modes.rst`).
* The views check compares the same paths in both views, by the top's clock
  and by partition pin bus, and passes in both modes at SS and FF.
* Layout and view stages rerun when the content of their inputs changes,
  not their dates (`runs/layout_stamps.rst`).
* The routed lane netlist is proved equal to the RTL (`make
  equiv-lane-final`), and `make signoff` runs it.
* The summary of `make signoff` gives each step's exit and verdict line.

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
run of `.ci/run` at commit 7e0f5ca, with an empty HOME, passed in 19 min
21 s (at be99a23: 16 min 29 s).

`make signoff` rebuilds both levels from a clean checkout to GDS, proves
the top's RTL and netlist against ECO 1's patched RTL as far as the tool
can pair them, runs the whole sign-off at both levels and the project's own
checks (`make own-checks`), and writes and checks the hand-off views. With
`RELEASE=1` each whole sign-off run carries the release bars. Both levels'
sign-off reads the locked testbench with ECO 1's bench patch, which `make
sources` applies in `build/sources`.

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
