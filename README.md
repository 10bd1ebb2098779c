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

**Status.** The lane partition is signed off (SIGNOFF PASS, commit 7d40ac8,
run `runs/eye_lane_signoff_2.rst`). The top is routed to GDS with no DRC
markers and meets timing in both modes at both corners, but it is **not
signed off**: its whole sign-off run gives SIGNOFF OPEN (29 checks passed,
`runs/travertine_eye_signoff_3.rst`) because its static IR drop of 1.90%
exceeds its 1.5% share, and the project's utilization check reads 53.8% at
the start against 52%. Both stand in `signoff/pending`.

## Targets and results

Each figure names the run that gave it. Layout figures come from routed,
extracted layouts of the RTL at commit 7d40ac8 and the constraints at
e840ca7, unless the row says otherwise. Figures that rest on the memory's
typical-only model are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Lane partition sign-off | SIGNOFF PASS | PASS, 26 checks | `runs/eye_lane_signoff_2.rst` |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks passed, IR drop open | `runs/travertine_eye_signoff_3.rst` |
| Lane clock, 941.18 ps | slack at least 0, every mode and corner | setup +34.6 ps, hold +11.4 ps (lane sign-off) | `runs/eye_lane_signoff_2.rst` |
| Core and configuration clocks, 888.89 and 1777.78 ps | slack at least 0 | flat across both levels: core setup +36.0 ps, hold +11.7 ps; cfg +142.0 ps, +19.8 ps | own flat timing, `runs/own_checks.rst` |
| Throughput | 4.0 symbols per lane cycle, 0 dropped | 4.0, 0 (bench `workload`) | lane sign-off bench check |
| Elastic buffer write-side fill | 7 of 8 at most | peak 4 in RTL simulation (bench `ppm`) | lane sign-off bench check |
| Window open and close spread | one lane cycle (941 ps) | 726 ps and 775 ps (bench `ppm`) | lane sign-off bench check |
| Gray pointer buses | 800 ps to the first synchronizer flop, 150 ps spread | at most 135.9 ps, spread at most 18.6 ps (SS) | own Gray bus report |
| `window_open` branches | 30 ps spread | 11.8 ps (SS) | own Gray bus report |
| Lane clock insertion and skew | 350 ps from the pin, 250 ps to the phase-code flops, 80 ps skew | 186.8 ps, 184.6 ps, 7.7 ps | own clock report |
| Core and cfg clock insertion and skew | 600 ps, 100 ps across both levels and between the two | core 407.8 ps, cfg 409.6 ps, skew 69.1 ps and 70.1 ps | own clock report |
| Static IR drop | 1.5% a level (3% in all) | lane 0.30%; top 1.90% VDD, 1.91% VSS: open | lane sign-off; top sign-off |
| SLVT share | 35% at most | lane 9.3%, top 6.7% | own SLVT check |
| Starting utilization | 58% partition, 52% top | 57.8% partition; top 52.9% before and 53.8% after the scan swap: open | own utilization check |
| Cells, lane | 24,000 planned, 48,000 ceiling | 15,695 at `FFE_TAPS` = 7 | lane sign-off size check |
| Cells, top's own logic | 18,000 planned, 36,000 ceiling | 21,356 | synthesis at 7d40ac8 |
| Coverage | 90% of lines and branches | 96.9% and 94.9% | sign-off coverage check |
| Scan | every chain shifts | all 10 chains at their lengths | own scan shift simulation |
| Four-state reset | no control output unknown after reset | 0 unknown samples, RTL and final netlist | own four-state check |

## RTL freeze

The RTL is frozen at commit 7d40ac8. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit. At the
freeze the outline is set by the starting utilizations, as the
specification derives under Sizes:

* Lane partition: die 67.34 x 67.50 um (core 65.18 x 65.34 um) at 58%.
* Top: bounding box 290.68 x 203.85 um, the notch from (188.95, 122.31) um
  to the northeast corner, an L of 50,960 um2 at 52%.

## What is open

The open items stand in `signoff/pending`, one row each with its figure:
the top's IR drop (1.90% against 1.5% after three grid and bump plans, from
14.7%), and the top's starting utilization (53.8% with scan flops against
52%). The top's whole sign-off runs are recorded with their verdicts in
`runs/travertine_eye_signoff_2.rst` and `runs/travertine_eye_signoff_3.rst`. Six mutant survivors still need better
tests (`runs/mutants.rst`), though the mutant bars pass at both levels.
`make signoff` has not yet been run as one command from a clean checkout;
each of its steps was run on its own.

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
