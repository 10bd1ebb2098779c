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

![Placed top level](doc/images/travertine_eye_small.png)

The placed top: four lane partitions on the south edge, the sixteen memories
in the north arm as facing pairs by lane, and the clock synthesizer's notch
in the northeast corner.

**Status: not signed off.** Both levels are synthesized, floorplanned, scan
swapped and placed, and meet placed timing at the slow corner. Clock trees,
routing, GDS and the whole sign-off run are the next work.

## Targets and results

Figures come from the runs named, at the commit given. Placed timing is at
SS 0.63 V 100 C with ideal clocks, 5% OCV, 3% setup uncertainty and
placement parasitics.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Lane clock period | 941.18 ps | placed WNS +11.6 ps | `runs/place_2.rst`, b16931b |
| Core clock period, top | 888.89 ps | placed WNS +28.9 ps | `runs/place_2.rst`, b16931b |
| Core clock period, lane | 888.89 ps | placed WNS +72.1 ps | `runs/place_2.rst`, b16931b |
| Configuration clock period | 1777.78 ps | placed WNS +111.2 ps | `runs/place_2.rst`, b16931b |
| Throughput | 4.0 symbols per lane cycle, 0 dropped | 4.0000, 0 (bench `workload`) | sign-off bench check, 401a591 |
| Elastic buffer write-side fill | 7 of 8 at most | peak 4 in RTL simulation (bench `ppm`) | sign-off bench check, 401a591 |
| Window open and close spread | one lane cycle (941 ps) | 726 ps open, 775 ps close (bench `ppm`) | sign-off bench check, 401a591 |
| Cells, lane | 24,000 planned, 48,000 ceiling | 16,190 at `FFE_TAPS` = 7 | synthesis, b16931b |
| Cells, top's own logic | 18,000 planned, 36,000 ceiling | 21,269 | synthesis, b16931b |
| Starting utilization | 58% partition, 52% top | 58% and 52% over the L at the floorplan; 59.2% and 53.8% after placement and repair | floorplan check, b16931b |
| Insertion delay, skew | lane 350 ps and 80 ps; core and cfg 600 ps and 100 ps | not measured: no clock tree yet | |
| Gray pointer buses | 800 ps launch to first synchronizer flop, 150 ps spread | constrained at 400 ps; not reported after routing yet | |
| SLVT share | 35% at most | 0% after synthesis; 3.7% (lane) and 4.8% (top) of placed cells, taps counted | `runs/place_2.rst`, b16931b |
| Static IR drop | 3% (1.5% a level) | not measured | |

## What is open

The open items stand in `signoff/pending`, one row each with its figure. In
short: the layout after placement (scan stitching, clock trees, routing, GDS,
partition views from the routed partition) and the whole sign-off run at both
levels; the project's own scripts for the Gray bus report, skew and
insertion, flat timing, scan shift and the four-state reset check; coverage
and RTL freeze.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the sign-off command's lock, design, bench,
coverage and mutant checks at both levels, synthesis, the lane partition through
global placement with its checks (unconstrained endpoints, constraints that
match nothing, illegal macros, unconnected supplies, and the floorplan and
scan targets), the equivalence of the placed lane netlist with the RTL, and
the sign-off command's early checks at both levels. A clean run of `.ci/run`
at commit 368d97a, before coverage joined, passed in 16 min 52 s; coverage
adds about a minute a level. `make signoff` rebuilds
every level from a clean checkout and runs the whole sign-off.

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
