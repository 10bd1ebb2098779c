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
each laid out in the same outline and signed off at its own clocks, and a
derivative, RF64:

| Configuration | Lane clocks | `core_clk` | `cfg_clk` | Sign-off configurations | Status |
|---|---|---|---|---|---|
| 17G, 17 Gsym/s | 1.0625 GHz | 1.125 GHz | 562.5 MHz | `signoff/eye_lane.toml`, `signoff/travertine_eye.toml` | release 1.5.1, 12137b4 |
| 18G, 18 Gsym/s | 1.125 GHz | 1.2 GHz | 600 MHz | `signoff/eye_lane_18g.toml`, `signoff/travertine_eye_18g.toml` | release 1.5.1, 12137b4 |
| RF64, 17 Gsym/s | 1.0625 GHz | 1.125 GHz | 562.5 MHz | `signoff/eye_lane.toml`, `signoff/travertine_eye_rf64.toml` | release 1.5.1, 12137b4 |

![Routed top level](doc/images/travertine_eye_small.png)

The routed top: four lane partitions on the south edge, the sixteen memories
in the north arm as facing pairs by lane, and the clock synthesizer's notch
in the northeast corner.

RF64 holds each histogram bank in two 64x64 two-port register files (32
memories) and uses the 17G lane partition.

**Status.** Release 1.5.1 (commit 12137b4) builds the 18G lane for area, so
that it starts inside the floorplan target's utilization, and adds a
routing ECO stage to the top's layout; the 17G part and the RF64 top are
laid out as in release 1.5. One `make signoff RELEASE=1` run of a fresh
clone gave SIGNOFF PASS with the release bars at both levels of both grades
and at the RF64 top, and every own check, directed test, unit test,
equivalence and views check passed: status 0 (`runs/make_signoff_10.rst`).
What stays open is listed under "What sign-off leaves out", and every
release is described in the [release notes](doc/release_notes.rst).

## Rebuilding a release

Tags (`v1.3`, `v1.2`, ...) are set on each release's commit, but a clone
does not carry them unless they are fetched, so the commits are given here:

| Release | Commit | Rebuild |
|---|---|---|
| 1.5.1 | 12137b4 | `git checkout 12137b4 && make signoff RELEASE=1` (both grades and RF64) |
| 1.5 | c7f6cb8 | `git checkout c7f6cb8 && make signoff RELEASE=1` (both grades and RF64) |
| 1.4 | 8ebda12 | `git checkout 8ebda12 && make signoff RELEASE=1` (both grades and RF64) |
| 1.3 | d41e2ed | `git checkout d41e2ed && make signoff RELEASE=1` (both grades) |
| 1.2 | 7e0f5ca | `git checkout 7e0f5ca && make signoff RELEASE=1` |
| 1.1.1 | 59294e8 | `git checkout 59294e8 && make signoff RELEASE=1` (the release top, ECO 1 and ECO 2) |
| 1.1 | 4dd9809 | `git checkout 4dd9809 && make signoff RELEASE=1` |
| 1.0.1 | 4302d73 | `git checkout 4302d73 && make signoff RELEASE=1` |

The sign-off command compares `signoff/*.limits.toml` with the
specification's lock beside the checkout. Since release 1.3 the lock also
holds the 18G limits (`signoff/eye_lane_18g.limits.toml`,
`signoff/travertine_eye_18g.limits.toml`), so an earlier release rebuilt
beside it fails the `lock` check, and every other check runs as it did at
the release. The lock now also holds the RF64 limits
(`signoff/travertine_eye_rf64.limits.toml`), which release 1.3 lacks, so
release 1.3 rebuilt at d41e2ed beside it fails only the `lock` check.

## Targets and results

Every column comes from the `make signoff RELEASE=1` run of release 1.5.1
(`runs/make_signoff_10.rst`), which rebuilt all five layouts to the final
DEFs of the working builds (`runs/faults_1.rst` for 17G and RF64,
`runs/grade_18g_3.rst` for 18G), and from the own checks of that run. Timing
is at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) with 5% OCV, on routed and
extracted layouts. Figures that rest on the memory's typical-only model are
estimates.

| Target | Specification | 17G | 18G | RF64 | Source |
|---|---|---|---|---|---|
| Sign-off, lane and top | SIGNOFF PASS | SIGNOFF PASS with the release bars, lane 28 checks, top 30 (`record` and the power goal included) | the same | top SIGNOFF PASS with the release bars, 30 checks (`levels`, `record` and the power goal included), on the 17G partition | whole sign-off runs |
| Power goal (TT, workload) | 162.8 mW at most, top with partitions | 107.7 mW; 9.9 mW a partition | 112.8 mW; 10.6 mW a partition | 144.6 mW; 9.9 mW a partition (the 17G partition) | sign-off power and goals, estimate |
| Power with the window open | no target; estimate | at least 188 mW (release 1.2) | at least 197 mW (release 1.3) | at least 224 mW (release 1.4) | `scripts/power_breakdown.py`, estimate (`runs/power_2.rst`, `runs/grade_18g_2.rst`, `runs/rf64_1.rst`) |
| Lane clock (941.18 / 888.89 ps) | slack at least 0, every mode and corner | setup +22.5 ps (SS), hold +11.8 ps (FF) | setup +29.4 ps (SS), hold +10.9 ps (FF) | the 17G partition's | lane sign-off |
| Core clock (888.89 / 833.33 ps) | slack at least 0 | setup +43.7 ps, hold +15.2 ps; flat, func: +40.7 ps (SS), +12.2 ps (FF) | setup +41.1 ps, hold +15.6 ps; flat, func: +38.5 ps (SS), +11.2 ps (FF) | setup +20.2 ps, hold +15.9 ps; flat, func: +20.0 ps (SS), +12.2 ps (FF) | top sign-off; own flat timing |
| Configuration clock (1777.78 / 1666.66 ps) | slack at least 0 | flat, func: setup +114.3 ps (SS), hold +19.8 ps (FF) | flat, func: setup +115.3 ps (SS), hold +15.5 ps (FF) | flat, func: setup +165.5 ps (SS), hold +16.2 ps (FF) | own flat timing |
| Lane clocks across both levels | slack at least 0 | flat, func: setup +18.3 ps (SS), hold +12.3 ps (FF); shift: +98.0 ps, +12.3 ps | flat, func: setup +24.9 ps (SS), hold +12.0 ps (FF); shift: +111.4 ps, +12.0 ps | flat, func: setup +18.3 ps (SS), hold +12.3 ps (FF); shift: +98.0 ps, +12.3 ps | own flat timing |
| Phase-code and scan outputs across both levels | slack at least 0 | flat, func, setup at SS: phase code +74.7 ps, scan outputs +211.5 ps | flat, func, setup at SS: phase code +65.5 ps, scan outputs +172.9 ps | flat, func, setup at SS: phase code +89.6 ps, scan outputs +244.3 ps | own flat timing |
| Memory clock gate enables | slack at least 0, both modes | setup +290.8 ps (func) and +290.8 ps (shift) at SS, hold +73.3 ps at FF | setup +308.9 ps (func) and +318.3 ps (shift) at SS, hold +71.9 ps at FF | setup +275.7 ps (func) and +290.8 ps (shift) at SS, hold +81.1 ps at FF (69 enables) | own flat timing |
| Throughput | 4 symbols per lane cycle a lane, none dropped | 4.0, 0 dropped (17 Gsym/s) | 4.0, 0 dropped (18 Gsym/s) | 4.0, 0 dropped (17 Gsym/s) | bench check, both levels |
| Elastic buffer write-side fill | 7 of 8 at most | peak 4 (bench `ppm`, ±300 ppm, random phase) | peak 4 | peak 4 | bench check |
| Window open and close spread | within one lane cycle | 725.7 ps and 775.1 ps | 707.2 ps and 675.5 ps | 725.7 ps and 775.1 ps | bench check |
| Gray pointer buses | 800 ps to the first synchronizer flop, 150 ps bit spread | 133.8 ps, spread 14.7 ps (SS); 61.8 ps, 6.9 ps (FF) | 134.1 ps, spread 21.5 ps (SS); 61.0 ps, 7.3 ps (FF) | the 17G partition's | own Gray bus report |
| `window_open` branches | 30 ps spread | 9.7 ps (SS), 10.2 ps (FF) | 7.7 ps (SS), 5.2 ps (FF) | 11.4 ps (SS), 10.2 ps (FF) | own Gray bus report |
| Lane clock insertion and skew | 350 ps from the pin, to the phase-code flops 250 ps (17G) or 200 ps (18G), 80 ps skew | 182.2 ps, 181.3 ps (limit 250), 10.8 ps (SS) | 182.8 ps, 182.1 ps (limit 200), 13.0 ps (SS) | the 17G partition's; 10.8 ps skew (SS) where it stands | own clock report |
| Core and cfg clock insertion and skew | 600 ps; 100 ps across both levels and between the two | core 387.4 ps, cfg 387.1 ps; skew 62.8 ps and 62.8 ps (SS) | core 399.2 ps, cfg 403.7 ps; skew 60.3 ps and 66.6 ps (SS) | core 437.6 ps, cfg 411.2 ps; skew 74.9 ps and 74.9 ps (SS), 46.8 ps (FF) | own clock report |
| Static IR drop | 3% in all: 0.8% lane, 2.2% top | lane 0.33%; top 0.91% VDD, 0.92% VSS | lane 0.38%; top 0.97% VDD, 0.95% VSS | lane 0.33% (17G partition); top 1.20% VDD, 1.27% VSS; about 1.7% and 1.9% with the window open, scaled (release 1.4) | sign-off IR checks, at the workload's average power |
| SLVT share | 35% at most | lane 7.3%, top 4.7% | lane 8.5%, top 5.1% | lane 7.3%, top 7.0% | own SLVT check |
| Starting utilization | 58% partition, 52% top over the L's core | 57.8%, 52.2% | 58.7%, 52.2% | the 17G partition's 57.8%, top 52.2% | own utilization check |
| Die area goals | 4,560 um2 lane, 61,500 um2 top | 4,545 um2, 61,296 um2 | the same outline | top 68,438 um2 against 69,500 | sign-off goals |
| Cells | lane 24,000 planned, 48,000 ceiling; top's own logic 18,000 planned, 36,000 ceiling | lane 15,674, top 22,196 | lane 16,277, top 22,240 | top 23,241 | sign-off size check |
| Coverage | 90% of lines and branches | lane 96.1% and 94.8%, top 97.4% and 95.1% | the same | top 97.4% and 95.1% | sign-off coverage check |
| Mutants | every one caught, or listed | lane 28 of 30 and 19 of 20 control (`window_last[27]` listed; `owned` and `rst_tail` caught by the directed tests), top all | the same | top 30 of 30 and 20 of 20 control | sign-off mutant check, `make unit-directed` |
| Directed tests | each mended fault tested from the ports | 5 of 5 pass, 2 of 2 mutants caught | the same RTL | 5 of 5 pass, 2 of 2 mutants caught (`make GRADE=rf64 unit-directed` at e0a8dc6, outside `make signoff`) | `make unit-directed` |
| Scan | every chain shifts | all 10 chains, chain 0 6,182 flops, 0 wrong bits | all 10 chains, the same lengths, 0 wrong bits | all 10 chains, chain 0 6,198 flops, 0 wrong bits | own scan shift simulation |
| Four-state reset | no control output unknown after reset | none, RTL and final netlist | none, RTL and final netlist | none, RTL and final netlist | own four-state check |

The layout pictures of both grades and the 17G top's drop maps are in
`doc/images` (`make GRADE=18g doc/images/eye_lane_18g_routed.png` draws the
18G lane's).

## RTL freeze and outline

The RTL was frozen at commit 7d40ac8, and a later RTL change needs a reason
from a report, a review or a failing test, named in its commit. The outline
follows from the starting utilizations, as the specification derives under
Sizes, and is kept since. The lane partition's die is 67.34 x 67.50 um
(core 65.18 x 65.34 um), and its core and pins are frozen at release 1.2's
(`flow/eye_lane_pins.tcl`). The top's bounding box is 290.68 x 210.87 um
with the notch from (188.95, 126.63) um to the northeast corner, an L's core
of 50,975 um2, and its pins stand where release 1.1.1's do
(`flow/travertine_eye_pins.tcl`). The RF64 top's box, 290.68 x 235.44 um,
is kept since release 1.4 (`flow/travertine_eye_floorplan.tcl`).

## What sign-off leaves out

The sign-off command's notes say what each whole run did not judge, and
these stand beside every SIGNOFF PASS above:

* DRC: the deck runs on a sample of windows in a run, 36 of the lane's 49,
  132 of the 17G and 18G tops' 660 and 144 of the RF64 top's 720, and in
  release 1.5.1's run every sample passed. The other 13 windows of each
  lane, 528 of the 17G and 18G tops' and 576 of RF64's are not judged on
  the current layouts; further seeds judged more windows of earlier layouts
  only (`runs/make_signoff_6.rst`, `runs/make_signoff_7.rst`,
  `runs/rf64_1.rst`, `runs/signoff_coverage.rst`).
* Power and IR drop are taken at the workload's average, with the window
  open for 14.7% of it. While the window is open the memory ports are
  enabled in nearly every cycle, and the 1.2 top draws an estimated 188 mW,
  above the goal; no measure that was weighed brings acquisition power
  under it. Release 1.1.1's drop (1.55% VDD, 1.73% VSS at the top) stays
  the bound for acquisition (design review P1 and P2, `runs/power_2.rst`).
  At 18G the drop with the window open is not measured, and scaled from
  release 1.1.1's it is about 1.6% VDD and 1.8% VSS (design review G4,
  `runs/grade_18g_2.rst`). RF64 draws an estimated 224 mW or more with the
  window open, above the goal, since its 32 memories count 2.0 mW each; its
  drop with the window open is not measured, and scaled from its workload's
  drop it is about 1.7% VDD and 1.9% VSS against 2.2% (design review RF6).
* The top's equivalence (`make equiv-top-final`, in each configuration)
  compares the routed netlist with its own RTL at the outputs and at the
  blocks' pins (20 at 17G and 18G, 36 at RF64), gated memory clock pins
  included, with `scan_en` and `test_mode` held at 0. Glitches on the gated
  clocks, the gates with `test_mode` high, and what each memory does with
  its edges are left to the testbench, sign-off's gate-level simulation,
  the four-state reset check and, at RF64, the wrapper's unit test.
* RTL equivalence of the lane: 35 of 8,190 compare points at 17G and 33
  at 18G (mostly the `u_ctle.out_sample` bits) rest on 64 random runs of
  20,000 cycles, not a proof. The equivalence tool proves the lane's routed
  netlist equal to the RTL at its outputs (`make equiv-lane-final`), with
  registers free, so those bits are covered only through what they drive.
  Register by register it leaves them undecided.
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

## Building and testing

The test command is `make ci`, which `.ci/run` calls. For the 17G part it
runs the directed tests of the top's RTL (`make unit-directed`, which also
shows two mutants caught), the sign-off command's lock, design, bench,
coverage and mutant checks at both levels, synthesis, the lane partition through global placement with
its checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies, and the floorplan and scan targets), the
equivalence of the placed lane netlist with the RTL, and the sign-off
command's early checks at both levels. For the 18G grade it runs, in its own
build folder, the lock, design and bench checks of both configurations and
the early checks on both levels' synthesized netlists. For RF64 it runs, in
`build/rf64` beside the other two, the memory wrapper's unit test (`make
GRADE=rf64 unit-rf64`), the lock, design and bench checks of
`signoff/travertine_eye_rf64.toml` and the early checks on the RF64 top's
synthesized netlist. At 12137b4 (release 1.5.1), `.ci/run` passed in
26 min 37 s in a fresh clone with an empty HOME and no other environment,
while release 1.5.1's `make signoff` shared the machine (17 min 4 s at
9fb8ed6, release 1.4's record, alone).

`make signoff` rebuilds both levels of both grades and the RF64 top from a
clean checkout to GDS, the 17G part in `build`, the 18G grade in
`build/18g` and RF64 in `build/rf64` on the 17G part's partition. It runs
the directed tests with the 17G part and the wrapper's unit test with RF64,
proves each routed netlist against its own RTL, runs the whole sign-off at
each level and the own checks (`make own-checks`), and writes and checks the
hand-off views.
With `RELEASE=1` each whole sign-off run carries the release bars. Sign-off
reads the locked testbench with ECO 1's bench patch, which `make sources`
applies in `build/sources`. At 18G `eco/tb_18g.patch` then changes only the
clock periods and the reset lengths derived from them, and
`eco/design_18g.patch` the design descriptions' clocks. Any target takes
`GRADE=18g` to build the 18G grade (`make GRADE=18g route-top`, `make
GRADE=18g own-checks`, `make GRADE=18g views`), or `GRADE=rf64` to build
RF64's top in `build/rf64` on the 17G lane.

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
* [Release notes](doc/release_notes.rst): what each release changed, its
  figures and its runs, newest first.
* [Runs](runs/README.rst): the table of layout runs and their records.
* [Own checks](runs/own_checks.rst): the project's scripts and their results.
