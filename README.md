# Travertine-EYE

Travertine-EYE is the eye accumulator of a four-lane PAM4 serial-data
analyzer, implemented in the ASAP7 kit. Each of four identical lane
partitions (`eye_lane`) takes four 8-bit ADC samples per lane clock and runs
a reference receiver: a CTLE-emulating peaking filter, a 7-tap FFE, a
loop-unrolled one-tap PAM4 DFE, sign-sign LMS on taps and slicer levels, and
Mueller-Muller timing recovery that returns a phase code to the ADC's
interpolator. Labeled samples cross into the core clock through an 8-entry
elastic buffer. The top (`travertine_eye`) counts them in sixteen histogram
banks, each a 128x64 two-port memory of 256 saturating 32-bit counters, and
serves them over AXI4-Lite. The same RTL is delivered in two speed grades,
each laid out in the same outline and signed off at its own clocks:

| Grade | Lane clocks | `core_clk` | `cfg_clk` | Configurations |
|---|---|---|---|---|
| 17G, 17 Gsym/s | 1.0625 GHz | 1.125 GHz | 562.5 MHz | `signoff/eye_lane.toml`, `signoff/travertine_eye.toml` |
| 18G, 18 Gsym/s | 1.125 GHz | 1.2 GHz | 600 MHz | `signoff/eye_lane_18g.toml`, `signoff/travertine_eye_18g.toml` |

![Routed top level](doc/images/travertine_eye_small.png)

The routed top: four lane partitions on the south edge, the sixteen memories
in the north arm as facing pairs by lane, and the clock synthesizer's notch
in the northeast corner.

**Status.** Release 1.3 is commit d41e2ed: the 18 Gsym/s speed grade
beside the 17 Gsym/s part. The RTL is release 1.2's. The 18G grade keeps
the outline, the partition's and the top's pins and the floorplan, and has
its own constraints (the `GRADE=18g` branch of each SDC), bench patch,
layout and sign-off configurations. The 17G layouts are release 1.2's to the
byte (final DEF md5 `bd4e1d53` for the lane, `3db0717f` for the top).
`make signoff RELEASE=1`, run once as one command in a fresh clone of
d41e2ed with an empty `build/`, 8 sign-off threads and 4 layout threads and
the specification's lock beside the clone, rebuilt all four layouts from the
RTL to GDS, the 17G part and then the 18G grade, and gave **SIGNOFF PASS**
with the release bars for `eye_lane` and `eye_lane_18g` (28 checks each) and
for `travertine_eye` and `travertine_eye_18g` (30 checks each, `record` and
the power goal included); every own sign-off script at both grades, the
views check of both grades' hand-off views and the top's equivalence with
ECO 1's patched RTL passed, and the run's status is 0
(`runs/make_signoff_7.rst`). Tag v1.3. At 18G the top draws **112.2 mW** on
the workload (goal 162.8 mW) and an estimated 197 mW or more with the
acquisition window open; what stays open is listed under "What sign-off
leaves out".

## Rebuilding a release

Each release is a commit; tags (`v1.3`, `v1.2`, ...) are set on these
commits when a release is made, but a clone does not carry them unless they
are fetched, so the commits are given here:

| Release | Commit | Rebuild |
|---|---|---|
| 1.3 | d41e2ed | `git checkout d41e2ed && make signoff RELEASE=1` (both grades) |
| 1.2 | 7e0f5ca | `git checkout 7e0f5ca && make signoff RELEASE=1` |
| 1.1.1 | 59294e8 | `git checkout 59294e8 && make signoff RELEASE=1` (the release top, ECO 1 and ECO 2) |
| 1.1 | 4dd9809 | `git checkout 4dd9809 && make signoff RELEASE=1` |
| 1.0.1 | 4302d73 | `git checkout 4302d73 && make signoff RELEASE=1` |

The sign-off command compares the project's `signoff/*.limits.toml` with
the specification's lock beside the checkout. Since release 1.3 the lock
also holds the 18G limits (`signoff/eye_lane_18g.limits.toml`,
`signoff/travertine_eye_18g.limits.toml`), which no earlier release has, so
a release before 1.3 rebuilt at its commit beside the current lock fails
the `lock` check there; every other check runs as it did at the release.

## Targets and results

Both columns come from the `make signoff RELEASE=1` run of release 1.3
(`runs/make_signoff_7.rst`), which rebuilt all four layouts to the final
DEFs of the working build, and from the own checks of that run. Timing is
at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) with 5% OCV, on routed and
extracted layouts. Figures that rest on the memory's typical-only model are
estimates.

| Target | Specification | 17G | 18G | Source |
|---|---|---|---|---|
| Lane partition sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 28 checks | SIGNOFF PASS with the release bars, 28 checks | whole sign-off run |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks (`record` and the power goal included) | SIGNOFF PASS with the release bars, 30 checks (`record` and the power goal included) | whole sign-off run |
| Power goal (TT, workload) | 162.8 mW at most, top with partitions | 107.9 mW; 10.0 mW a partition | 112.2 mW; 10.5 mW a partition | sign-off power and goals, estimate |
| Power with the window open | no target; estimate | at least 188 mW | at least 197 mW | `scripts/power_breakdown.py`, estimate (`runs/power_2.rst`, `runs/grade_18g_2.rst`) |
| Lane clock (941.18 / 888.89 ps) | slack at least 0, every mode and corner | setup +34.6 ps (SS), hold +11.4 ps (FF) | setup +29.7 ps (SS), hold +11.9 ps (FF) | lane sign-off |
| Core clock (888.89 / 833.33 ps) | slack at least 0 | setup +44.0 ps, hold +13.8 ps; flat, func: +44.8 ps (SS), +11.7 ps (FF) | setup +40.7 ps, hold +15.8 ps; flat, func: +36.1 ps (SS), +12.8 ps (FF) | top sign-off; own flat timing |
| Configuration clock (1777.78 / 1666.66 ps) | slack at least 0 | flat, func: setup +64.7 ps (SS), hold +14.5 ps (FF) | flat, func: setup +77.2 ps (SS), hold +15.5 ps (FF) | own flat timing |
| Lane clocks across both levels | slack at least 0 | flat, func: setup +27.7 ps (SS), hold +11.8 ps (FF); shift: +76.9 ps, +11.8 ps | flat, func: setup +22.5 ps (SS), hold +12.3 ps (FF); shift: +106.9 ps, +12.3 ps | own flat timing |
| Phase-code and scan outputs across both levels | slack at least 0 | flat, func, setup at SS: phase code +81.3 ps, scan outputs +165.3 ps | flat, func, setup at SS: phase code +60.2 ps, scan outputs +183.1 ps | own flat timing |
| Memory clock gate enables | slack at least 0, both modes | setup +309.7 ps (func) and +320.1 ps (shift) at SS, hold +76.1 ps at FF | setup +257.0 ps (func) and +326.7 ps (shift) at SS, hold +76.0 ps at FF | own flat timing |
| Throughput | 4 symbols per lane cycle a lane, none dropped | 4.0, 0 dropped (17 Gsym/s) | 4.0, 0 dropped (18 Gsym/s) | bench check, both levels |
| Elastic buffer write-side fill | 7 of 8 at most | peak 4 (bench `ppm`, ±300 ppm, random phase) | peak 4 | bench check |
| Window open and close spread | within one lane cycle | 725.7 ps and 775.1 ps | 707.2 ps and 675.5 ps | bench check |
| Gray pointer buses | 800 ps to the first synchronizer flop, 150 ps bit spread | 135.9 ps, spread 18.6 ps (SS); 62.1 ps, 6.5 ps (FF) | 127.5 ps, spread 12.1 ps (SS); 58.3 ps, 3.3 ps (FF) | own Gray bus report |
| `window_open` branches | 30 ps spread | 11.3 ps (SS), 7.1 ps (FF) | 6.4 ps (SS), 4.5 ps (FF) | own Gray bus report |
| Lane clock insertion and skew | 350 ps from the pin, to the phase-code flops 250 ps (17G) or 200 ps (18G), 80 ps skew | 186.8 ps, 184.6 ps (limit 250), 7.7 ps (SS) | 195.8 ps, 192.9 ps (limit 200), 7.7 ps (SS) | own clock report |
| Core and cfg clock insertion and skew | 600 ps; 100 ps across both levels and between the two | core 412.5 ps, cfg 412.3 ps; skew 69.4 ps and 72.3 ps (SS) | core 384.1 ps, cfg 395.7 ps; skew 48.1 ps and 62.6 ps (SS) | own clock report |
| Static IR drop | 3% in all: 0.8% lane, 2.2% top | lane 0.30%; top 0.92% VDD, 1.23% VSS | lane 0.47%; top 0.96% VDD, 0.94% VSS | sign-off IR checks, at the workload's average power |
| SLVT share | 35% at most | lane 9.3%, top 5.4% | lane 7.9%, top 4.4% | own SLVT check |
| Starting utilization | 58% partition, 52% top over the L's core | 57.8%, 52.05% | 58.8%, 52.1% | own utilization check |
| Die area goals | 4,560 um2 lane, 61,500 um2 top | 4,545 um2, 61,296 um2 | the same outline | sign-off goals |
| Cells | lane 24,000 planned, 48,000 ceiling; top's own logic 18,000 planned, 36,000 ceiling | lane 15,695, top 21,656 | lane 16,360, top 21,729 | sign-off size check |
| Coverage | 90% of lines and branches | lane 96.1% and 94.8%, top 97.4% and 95.9% | the same | sign-off coverage check |
| Mutants | every one caught, or listed | lane 29 of 30 (bit 27 of `window_last`, listed), top all | the same (lane 29 of 30, the same survivor) | sign-off mutant check |
| Scan | every chain shifts | all 10 chains, chain 0 6,038 flops with ECO 1's 32 flops holding their shifted bits | all 10 chains, the same lengths, 0 wrong bits | own scan shift simulation |
| Four-state reset | no control output unknown after reset | none, RTL and final netlist | none, RTL and final netlist | own four-state check |

The layout pictures are in `doc/images` (`eye_lane_routed.png`,
`travertine_eye_routed.png`, and at 18G `eye_lane_18g_routed.png`, which
`make GRADE=18g doc/images/eye_lane_18g_routed.png` draws, and
`travertine_eye_18g_routed.png`), and the 17G
top's drop maps beside them (`travertine_eye_drop_vdd.png`,
`travertine_eye_drop_vss.png`).

## RTL freeze and outline

The RTL was frozen at commit 7d40ac8. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit. Release
1.2's RTL (commit 1839ddb) folds in ECO 1's patch and adds the memory port
clock gates, for the power breakdown of `runs/power_1.rst`. The outline
follows from the starting utilizations, as the specification derives under
Sizes, and is kept since:

* Lane partition: die 67.34 x 67.50 um (core 65.18 x 65.34 um) at 58%.
  Its core and pins are frozen at release 1.2's
  (`flow/eye_lane_pins.tcl`); the 18G netlist fills it to 58.8%.
* Top: bounding box 290.68 x 210.87 um, the notch from (188.95, 126.63) um
  to the northeast corner, an L's core of 50,975 um2 at 52%. Release 1.2's
  cells fill it to 52.05%, and its pins stand where release 1.1.1's do
  (`flow/travertine_eye_pins.tcl`). The 18G top fills it to 52.1%.

## What sign-off leaves out

The sign-off command's notes say what each whole run did not judge, and
these stand beside every SIGNOFF PASS above:

* DRC: the deck runs on a sample of windows, 36 of the lane's 49 and 132
  of the top's 660 in a run. Further drc runs with other seeds on the same
  layout bring the lane to all 49 windows (`runs/signoff_coverage.rst`).
  For the 1.2 top, seed 1 in the release run and seeds 2 to 11 on the same
  layout all passed and judged 350 of its 660 windows with vias
  (`scripts/drc_windows.py`, `runs/make_signoff_6.rst`); the other 310
  were not judged. The 17G top of release 1.3 is the same layout. For the
  18G top, seed 1 in the release run and seeds 2 to 11 on the same
  layout all passed and judged 340 of its 660 windows with vias
  (`runs/make_signoff_7.rst`); the other 320 were not judged.
* Power and IR drop are taken at the workload's average, with the window
  open for 14.7% of it. While the window is open the memory ports are
  enabled in nearly every cycle, and the 1.2 top draws an estimated 188 mW,
  above the goal; no measure that was weighed brings acquisition power
  under it. Release 1.1.1's drop (1.55% VDD, 1.73% VSS at the top) stays
  the bound for acquisition (design review P1 and P2, `runs/power_2.rst`).
  At 18G the workload draws 112.2 mW and the window open an estimated
  197 mW; the drop with the window open is not measured, and scaled from
  release 1.1.1's it is about 1.6% VDD and 1.8% VSS (design review G4,
  `runs/grade_18g_2.rst`).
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
* The 18G grade's whole sign-off of its final top is the release run's; the
  `--record` runs before it were whole runs of the lane and of the two
  earlier top layouts, and runs of the checks that give the figures on the
  final top (`runs/grade_18g_2.rst`).
* The top is timed with the partitions' timing models. The views check
  compares them with flat timing of the same paths and allows a model 10 ps
  of optimism; flat timing of the top is an own check.
* Release 1.1.1: drc judged 273 of ECO 1's and 297 of ECO 2's 660 windows
  over their seeds; ECO 2's script rerouted 58 nets, and sign-off counts 76
  (`runs/eco2.rst`).

## Release 1.3: speed grade 18G

* The 18 Gsym/s grade runs the lanes at 1.125 GHz, `core_clk` at 1.2 GHz and
  `cfg_clk` at 600 MHz, with the same port delays, Gray-bus bounds, skew and
  insertion limits, SLVT share, layers, IR drop and area goals as the 17G
  part (*Specification*, "Speed grade 18G"). The RTL, outline, pins and
  floorplan are release 1.2's. The 17G configurations, limits and power
  goal are unchanged, and the 18G top holds the same power goal.
* The grade's bench is the locked bench with ECO 1's patch and
  `eco/tb_18g.patch`, which changes only the clock periods and the reset
  lengths derived from them. At 18G: 4 symbols a lane cycle, none dropped,
  peak write-side fill 4 of 8, window spread 707.2 and 675.5 ps.
* Where it failed (`runs/grade_18g_1.rst`): with release 1.2's flow at the
  18G clocks both levels met after repair but one top endpoint,
  `scan_out[8]` (-25.5 ps at global route, +3.4 ps after routing); the
  register-port inputs kept 2.9 ps in the partition. Synthesis found that
  `cfg_clk` at the rounded 1666.67 ps gave a 0.01 ps relation to `core_clk`,
  so it is constrained at exactly two core periods.
* Measures, each judged at global route or in sign-off (`runs/grade_18g_2.rst`):
  the partition's register-port input budget re-derived from 500 to 480 ps;
  its scan outputs budgeted from its clock pin with 180 ps for the top's
  wire (lane 3's chain output 155 ps sooner, `scan_out[8]` from -3.1 to
  about +108 ps); the memory clock gates' test enables buffered by lane in
  the repair stage (0.64 ns of slew before); the partition's core and pins
  frozen at release 1.2's, since the pin placer had moved 175 of 180 pins.
  No RTL change was needed, and the 17G layouts are unchanged.
* The plan was reviewed against the specification before closure; its six
  findings are rows G1 to G6 of the design review, each with its run.
* Power at 18G: on the workload the top with its partitions draws 112.2 mW (10.5 mW a partition), 4% more than at 17G, since the workload runs 6.1% shorter with the same window duty; with the window open it draws an estimated 197 mW or more, above the goal as at 17G (`runs/grade_18g_2.rst`). Static IR drop at the workload's average is 0.96% VDD and 0.94% VSS at the top and 0.47% in the partition.
* CI runs the 18G grade's lock, design, bench and early checks beside the
  17G part (see "Building and testing").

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
  their patches folded in; they build at commit 59294e8 (release 1.1.1).
* Figures: power 191.5 to 107.9 mW (43.6% less), the lane 10.0 mW as before;
  setup +44.0 ps (SS) and hold +13.8 ps (FF) in sign-off; core clock skew
  over both levels 69.4 ps at SS; static IR drop 0.92% VDD and 1.23% VSS.

## Release 1.1.1: ECO 2, ECO 1's flops on the scan chain

Release 1.1.1 is rebuilt at its commit (`git checkout 59294e8`, then `make
signoff RELEASE=1`; see "Rebuilding a release"). The files, targets and configurations named in this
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

which `.ci/run` calls. For the 17G part it runs the sign-off command's
lock, design, bench, coverage and mutant checks at both levels, synthesis,
the lane partition through global placement with its checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected
supplies, and the floorplan and scan targets), the equivalence of the placed
lane netlist with the RTL, and the sign-off command's early checks at both
levels. For the 18G grade it runs, beside the 17G part in its own build
folder, the lock, design and bench checks of both configurations and the
early checks on both levels' synthesized netlists. A clean
run of `.ci/run` at commit d41e2ed (release 1.3) in a fresh clone, with an
empty HOME and no other environment, passed in 19 min 10 s; at 34ca34a it
took 19 min 45 s, with the release run and drc runs sharing the machine (the
18G part alone took 4 min 7 s; at 7e0f5ca, before the 18G grade, CI took
19 min 21 s).

`make signoff` rebuilds both levels of both grades from a clean checkout to
GDS, the 17G part in `build` and the 18G grade in `build/18g`. For each
grade it proves the top's RTL and netlist against ECO 1's patched RTL as
far as the tool can pair them, runs the whole sign-off at both levels and
the project's own checks (`make own-checks`), and writes and checks the
hand-off views. With `RELEASE=1` each whole sign-off run carries the release
bars. Sign-off reads the locked testbench with ECO 1's bench patch, which
`make sources` applies in `build/sources`; at 18G `eco/tb_18g.patch` then
changes only the clock periods and the reset lengths derived from them, and
`eco/design_18g.patch` the design descriptions' clocks. Any target takes
`GRADE=18g` to build the 18G grade (`make GRADE=18g route-top`, `make
GRADE=18g own-checks`, `make GRADE=18g views`).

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
