Travertine-EYE release notes
============================

Each release is a commit, and the README's "Rebuilding a release" gives the
command that rebuilds it.

Release 1.5.1 (12137b4): 18G lane inside its starting utilization
-----------------------------------------------------------------

Release 1.5.1 is commit 12137b4. It changes the 18G grade's two layouts
and leaves the 17G part and the RF64 top as release 1.5 built them.
``make signoff RELEASE=1``, run once as one command in a fresh clone of
12137b4 with an empty ``build/``, 12 sign-off threads and 4 layout threads
and the specification's lock beside the clone, rebuilt the 17G part, the
18G grade and the RF64 top from the RTL to GDS and gave **SIGNOFF PASS**
with the release bars for ``eye_lane`` and ``eye_lane_18g`` (28 checks
each) and for ``travertine_eye``, ``travertine_eye_18g`` and
``travertine_eye_rf64`` (30 checks each, ``record`` and the power goal
included). The directed tests, the RF64 unit test, the views check of each
configuration, each equivalence and every own check passed, and the run's
status is 0. It ran from 11:14:21 to 14:53:49 UTC on 2026-12-27
(``runs/make_signoff_10.rst``). Tag v1.5.1. The final DEFs are 17G lane
``caa94922`` and top ``1ad1a989`` and RF64 top ``764eec89``, as at release
1.5, and 18G lane ``48f67ec2`` and top ``9bd08222``, each equal to the
working build's (``runs/grade_18g_3.rst``).

* The 18G lane is synthesized with the area goal (``LANE_GOAL`` in the
  synthesis make file): 16,277 cells and 2,301.6 um2, where the balanced
  goal gave 16,548 and 2,328.3. Its frozen core starts at 58.7% after the
  scan swap, inside the floorplan target's 58% +-1, and the own utilization
  check passes. The 17G lane and every top are synthesized as before, to
  the same netlists.
* The top's layout has a routing ECO stage between the detailed route and
  the final database (``flow/travertine_eye_route_eco.tcl``). It mends the
  violations that the router leaves, rips up their nets with those of the
  pins around them and routes them again, and fails if any remains. On
  the 18G top it cleared one V4 cut spacing fault at a memory's write-mask
  pin; on the 17G and RF64 tops, whose routes end clean, it changes
  nothing.
* Figures of the release run at 18G: lane setup +29.4 ps and hold
  +10.9 ps, 10.6 mW; top setup +41.1 ps and hold +15.6 ps, 112.8 mW; flat
  ``core_clk`` hold at FF +11.2 ps in both modes, where release 1.5 had
  +4.6 ps (func) and +3.2 ps (shift). The 17G and RF64 figures are
  release 1.5's.

Release 1.5 (c7f6cb8): four RTL faults mended
---------------------------------------------

Release 1.5 is commit c7f6cb8. It mends four faults of release 1.4's RTL,
present in all three configurations, and lays out every level again from
the mended RTL with the same flow, outlines and pins.
``make signoff RELEASE=1``, run once as one command in a fresh clone of
c7f6cb8 with an empty ``build/``, 12 sign-off threads and 4 layout threads
and the specification's lock beside the clone, rebuilt the 17G part, the
18G grade and the RF64 top from the RTL to GDS and gave **SIGNOFF PASS**
with the release bars for ``eye_lane`` and ``eye_lane_18g`` (28 checks
each) and for ``travertine_eye``, ``travertine_eye_18g`` and
``travertine_eye_rf64`` (30 checks each, ``record`` and the power goal
included). The directed tests, the RF64 unit test, the views check of each
configuration, each equivalence and every own check passed but one: the
utilization check failed on the 18G lane, whose starting utilization is
59.3% against 58% with one point allowed, so the run's status is 1. It ran
from 04:11:11 to 08:01:22 UTC on 2026-12-26 (``runs/make_signoff_9.rst``).
Tag v1.5. The final DEFs are 17G lane ``caa94922`` and top ``1ad1a989``,
18G lane ``98717657`` and top ``84eca2b9``, and RF64 top ``764eec89``, each
equal to the working build's (``runs/faults_1.rst``).

* A counter read or preset that meets a late word leaves it counted. A late
  word is a windowed word whose lane clock stopped during the window, which
  reaches its bank after ``done``; the bank now holds its update for the
  cycle of the access and counts it in the next free cycle, where it had
  been dropped.
* A core reset leaves the sticky overflow flag set (only a lane reset
  clears it) and no longer raises the peak fill of ``LANE_STATUS`` to 10 to
  15.
* The first ADC word taken after a lane reset is the one at the third lane
  edge after the pin rises; the word at the second edge had been taken.
* Five directed tests of the top under ``tests/`` drive each fault and a
  withdrawn lane register access from the ports. Each of the four fails on
  release 1.4's RTL and passes on release 1.5's, and every run also shows
  two mutants caught that sign-off's draw left (``make unit-directed``,
  ``runs/directed_tests_1.rst``). CI and ``make signoff`` run them.
* Every top's routed netlist is proved against its own RTL
  (``make equiv-top-final``). The RTL now differs from release 1.1.1's with
  ECO 1's patch, against which the 17G and 18G tops were proved up to
  release 1.4.
* The RF64 top keeps release 1.4's outline, 290.68 x 235.44 um, at 52.2%
  starting utilization, since the added cells would have raised it a row.
* Figures of the release run: 17G top setup +43.7 ps and hold +15.2 ps,
  107.7 mW; 18G top +49.0 ps and +4.0 ps, 112.1 mW; RF64 top +20.2 ps and
  +15.9 ps, 144.6 mW. The 17G lane's setup slack is +22.5 ps (+34.6 ps at
  release 1.4), and the 18G top's hold is thinner than before: +4.0 ps at
  the ``arm`` input in sign-off, and +4.6 ps (func) and +3.2 ps (shift) on
  ``core_clk`` in flat timing at FF.
* The 18G lane's synthesis came out 0.9% larger than release 1.4's, spread
  over the mapped logic, and its starting utilization of 59.3% misses the
  own check (README, "What sign-off leaves out").
* The documents state the reset wires' bound as the constraints enforce
  it, 800 ps from each reset pin to every first synchronizer flop, end to
  end, and correct the interface's and specification's statements on STATUS
  writes, held arms, window indices, field bits, late words, withdrawn
  accesses, the interpolator's latency and the clock figures.

Release 1.4 (8ebda12): RF64 derivative
--------------------------------------

Release 1.4 is commit 8ebda12: the RF64 derivative beside the 17 Gsym/s part
and the 18 Gsym/s grade, which are unchanged. RF64 holds each histogram
bank's 128 words in two of the kit's 64x64 two-port register files, 32
memories in all, behind the same wrapper ports (``rtl/top/rf64``), reuses
the released 17G partition as a hard block, and has its top laid out anew
at 52% over the L (290.68 x 235.44 um, 68,438 um2 against the goal of
69,500). ``make signoff RELEASE=1``, run once as one command in a fresh
clone of 8ebda12 with an empty ``build/``, 12 sign-off threads and 4 layout
threads and the specification's lock beside the clone, rebuilt the 17G
part, the 18G grade and the RF64 top from the RTL to GDS and gave **SIGNOFF PASS** with the release bars for ``eye_lane`` and ``eye_lane_18g`` (28 checks each) and for ``travertine_eye``, ``travertine_eye_18g`` and ``travertine_eye_rf64`` (30 checks each, ``record`` and the power goal included); every own check, the views check of each configuration, the RF64 unit test and each equivalence passed, and the run's status is 0, from 13:18:25 to 16:27:17 UTC
(``runs/make_signoff_8.rst``). Tag v1.4. The 17G and 18G final DEFs are
release 1.3's (lane ``bd4e1d53`` and ``b23948ba``, top ``3db0717f`` and
``ce604787``), and the RF64 top's is ``f7cb43cf``.

* The RF64 wrapper gives each port of each half its own clock gate, enabled
  only when the port acts on that half, with ``test_mode`` as test enable,
  and selects the read data by the half of the last read, registered at the
  read edge. The select sits between the memories and the read-data
  register, outside the increment loop; it is an AO32 cell of 65 ps at SS,
  and the memory read keeps +432 ps at global routing.
* The locked bench with ECO 1's patch passes on RF64 with only the design
  description's memory file and model swapped (``eco/design_rf64.patch``).
  A unit test compares the wrapper with the 128x64 model cycle by cycle and
  counts each macro clock's pulses, and a copy with the read select inverted
  must fail it (``make GRADE=rf64 unit-rf64``). Sign-off's mutant check drew
  five mutants in the wrapper and its gates and caught all 30 and 20.
* A fresh review of the plan with the first layout found six faults (design
  review RF1 to RF6): rows missing in the channels, memory clock skew of
  149 ps, the part's bump points in the RF64 configuration, vertical demand
  over the lower memory row, RF64 in no regular check, and window-open power
  for 16 memories only. Each has its fix and its check.
* The layout (``runs/rf64_1.rst``): channel rows, a memory clock chain of
  each column's own with feed points chosen in two passes, leaves of the
  channel registers inside their fences, the partitions balanced like taps,
  and the upper memories on the M4 track grid. ``core_clk`` skew 87.1 ps at
  SS and 42.4 ps at FF against 100, insertion 435.7 ps.
* Power at TT on the workload: 144.6 mW with the partitions against the goal
  of 162.8 mW; with the window open an estimated 224 mW or more, above the
  goal. Static drop 1.11% VDD and 1.26% VSS against 2.2% (about 1.7% and
  1.9% with the window open, scaled).
* The RF64 routed netlist is proved equal to its own RTL at the outputs and
  the blocks' pins, gated memory clock pins included
  (``make GRADE=rf64 equiv-top-final``).
* CI runs RF64's unit test, lock, design, bench and early checks beside the
  17G and 18G jobs: 18 min 43 s at 155cee7.
* The README keeps the product, the status of each configuration, the
  targets and how to build and test; each release's notes moved here.

Release 1.3 (d41e2ed): speed grade 18G
--------------------------------------

Release 1.3 is commit d41e2ed: the 18 Gsym/s speed grade beside the
17 Gsym/s part. The RTL is release 1.2's. The 18G grade keeps the outline,
the partition's and the top's pins and the floorplan, and has its own
constraints (the ``GRADE=18g`` branch of each SDC), bench patch, layout and
sign-off configurations. The 17G layouts are release 1.2's to the byte
(final DEF md5 ``bd4e1d53`` for the lane, ``3db0717f`` for the top).
``make signoff RELEASE=1``, run once as one command in a fresh clone of
d41e2ed with an empty ``build/``, 8 sign-off threads and 4 layout threads and
the specification's lock beside the clone, rebuilt all four layouts from the
RTL to GDS, the 17G part and then the 18G grade, and gave **SIGNOFF PASS**
with the release bars for ``eye_lane`` and ``eye_lane_18g`` (28 checks each)
and for ``travertine_eye`` and ``travertine_eye_18g`` (30 checks each,
``record`` and the power goal included); every own sign-off script at both
grades, the views check of both grades' hand-off views and the top's
equivalence with ECO 1's patched RTL passed, and the run's status is 0
(``runs/make_signoff_7.rst``). Tag v1.3. At 18G the top draws **112.2 mW**
on the workload (goal 162.8 mW) and an estimated 197 mW or more with the
acquisition window open; what stays open is listed under the README's "What
sign-off leaves out".

* The 18 Gsym/s grade runs the lanes at 1.125 GHz, ``core_clk`` at 1.2 GHz
  and ``cfg_clk`` at 600 MHz, with the same port delays, Gray-bus bounds,
  skew and insertion limits, SLVT share, layers, IR drop and area goals as
  the 17G part (*Specification*, "Speed grade 18G"). The RTL, outline, pins
  and floorplan are release 1.2's. The 17G configurations, limits and power
  goal are unchanged, and the 18G top holds the same power goal.
* The grade's bench is the locked bench with ECO 1's patch and
  ``eco/tb_18g.patch``, which changes only the clock periods and the reset
  lengths derived from them. At 18G: 4 symbols a lane cycle, none dropped,
  peak write-side fill 4 of 8, window spread 707.2 and 675.5 ps.
* Where it failed (``runs/grade_18g_1.rst``): with release 1.2's flow at the
  18G clocks both levels met after repair but one top endpoint,
  ``scan_out[8]`` (-25.5 ps at global route, +3.4 ps after routing); the
  register-port inputs kept 2.9 ps in the partition. Synthesis found that
  ``cfg_clk`` at the rounded 1666.67 ps gave a 0.01 ps relation to
  ``core_clk``, so it is constrained at exactly two core periods.
* Measures, each judged at global route or in sign-off
  (``runs/grade_18g_2.rst``): the partition's register-port input budget
  re-derived from 500 to 480 ps; its scan outputs budgeted from its clock pin
  with 180 ps for the top's wire (lane 3's chain output 155 ps sooner,
  ``scan_out[8]`` from -3.1 to about +108 ps); the memory clock gates' test
  enables buffered by lane in the repair stage (0.64 ns of slew before); the
  partition's core and pins frozen at release 1.2's, since the pin placer had
  moved 175 of 180 pins. No RTL change was needed, and the 17G layouts are
  unchanged.
* The plan was reviewed against the specification before closure; its six
  findings are rows G1 to G6 of the design review, each with its run.
* The 18G grade's whole sign-off of its final top is the release run's; the
  ``--record`` runs before it were whole runs of the lane and of the two
  earlier top layouts, and runs of the checks that give the figures on the
  final top (``runs/grade_18g_2.rst``).
* Power at 18G: on the workload the top with its partitions draws 112.2 mW
  (10.5 mW a partition), 4% more than at 17G, since the workload runs 6.1%
  shorter with the same window duty; with the window open it draws an
  estimated 197 mW or more, above the goal as at 17G
  (``runs/grade_18g_2.rst``). Static IR drop at the workload's average is
  0.96% VDD and 0.94% VSS at the top and 0.47% in the partition.
* CI runs the 18G grade's lock, design, bench and early checks beside the
  17G part (see the README's "Building and testing"). At 34ca34a CI took
  19 min 45 s, with the release run and drc runs sharing the machine (the
  18G part alone took 4 min 7 s; at 7e0f5ca, before the 18G grade, CI took
  19 min 21 s).

Release 1.2 (7e0f5ca): power recovery
-------------------------------------

* The breakdown of release 1.1.1's hand-off top (``runs/power_1.rst``, by
  ``scripts/power_breakdown.py`` from sign-off's own per-instance power and
  activity) put 96.8 of its 191.5 mW in the memories' clock pins, which the
  memory's Liberty charges on every edge, while each port is enabled in
  only 14.2% of the workload's cycles.
* Measure: a clock gate on each memory port, enabled by the port's enable
  and opened by ``test_mode`` in test (``rtl/top/sram_1r1w_128x64.sv``). It
  saved 83.1 mW: the memories' Liberty power fell from 98.9 to 15.9 mW, and
  the 32 gates with their buffers draw 0.13 mW. The other measures weighed
  (gates on the bank and bin registers, at most 10.8 mW; fewer hold and
  repair buffers, at most 3.3 mW; a Vt swap, 0.03 mW) were not taken, since
  the memory gates reach the goal alone (*Specification*, "Clock gating and
  power").
* Release 1.2's RTL (commit 1839ddb) folds in ECO 1's patch and adds the
  memory port clock gates, for the power breakdown of ``runs/power_1.rst``.
* The RTL folds in ECO 1's flags, so the top is synthesized and laid out
  anew, ECO 1's 32 flops chained by the stitcher on chain 0 (6,038 flops, as
  in 1.1.1). The floorplan keeps the frozen outline and pins, and the gates
  sit in the tree beside the driver two levels above the bank's leaves
  (``runs/power_2.rst``).
* The plan was reviewed against the specification before the build; its
  three findings are rows P1 to P3 of the design review, each with its run.
* ``signoff/travertine_eye.toml`` holds the power goal (``power_mw`` at most
  162.8). ECO 1 and ECO 2's configurations and scripts left the tree with
  their patches folded in; they build at commit 59294e8 (release 1.1.1).
* Figures: power 191.5 to 107.9 mW (43.6% less), the lane 10.0 mW as before;
  setup +44.0 ps (SS) and hold +13.8 ps (FF) in sign-off; core clock skew
  over both levels 69.4 ps at SS; static IR drop 0.92% VDD and 1.23% VSS.

Release 1.1.1 (59294e8): ECO 2, ECO 1's flops on the scan chain
---------------------------------------------------------------

Release 1.1.1 is rebuilt at its commit (``git checkout 59294e8``, then
``make signoff RELEASE=1``; see the README's "Rebuilding a release"). The
files, targets and configurations named in this section and the ones below
are those of its commit.

* ECO 2 puts the 32 flops that ECO 1 added (``count_refused`` and
  ``saturated`` of each bank) on scan chain 0, the core clock's chain, as a
  metal-only change on ECO 1's routed database (``make eco2-route``,
  ``flow/travertine_eye_eco2.tcl``). Each flop goes between two consecutive
  chain flops near it, with the least detour among those whose changed SI
  pins keep 20 ps of shift-mode hold at FF on placement estimates; only the
  SI pins move and only the touched nets are rerouted. No cell is added,
  removed, moved or resized, fill included, and no hold buffer was needed.
  The function does not change.
* Figures (``runs/eco2.rst``): chain 0 from 6,006 to 6,038 flops (the
  longest chain, before and after), 58 nets rerouted by the script (76 as
  sign-off counts them), 127 um of routed wire added; worst shift-mode hold
  at a changed SI pin +21.9 ps at FF; sign-off's worst slacks setup
  +43.2 ps (SS) and hold +13.3 ps (FF) in the functional mode, +219.3 and
  +13.3 ps in shift mode.
* ``signoff/travertine_eye_eco2.toml`` includes the same locked limits,
  holds a ``[frozen]`` table against ECO 1's final DEF whose ``except`` names
  only the 52 flops whose SI changes, and bounds cells added, removed, moved
  and resized at 0. Its whole run with ``--record`` gave SIGNOFF PASS
  (30 checks; equivalence with ECO 1's netlist and patched RTL in the
  functional mode included) and wrote its row of ``runs/signoff.csv``; a
  whole run with ``--release`` on the same build then gave SIGNOFF PASS,
  31 checks, ``record`` included.
* The scan shift check now traces every chain's order and length in the
  netlist that it simulates (``scripts/scan_chains.py``) and, on ECO 2's
  database (``make eco2-own-checks``), requires each of the 32 flops to hold
  the bits shifted to its position. It fails with chain 0's old length and
  on ECO 1's netlist. Every own check passed on ECO 2's database.
* ``make views`` writes ECO 2's top views (``make eco2-views``, into
  ``build/eco2/tree/views``), with ``travertine_eye_scan_chains.txt``, the
  chain order for ATPG; ECO 2's top is the hand-off top (*Integration
  notes*, "Scan" and "Hand-off views"). ``make signoff`` runs ECO 2's
  layout, its whole sign-off, own checks and views after ECO 1's sign-off.
* Release 1.1.1 is commit 59294e8, signed off by one ``make signoff
  RELEASE=1`` run from a clean clone, 16:51 to 21:12 UTC on 2026-12-24
  (``runs/make_signoff_5.rst``): all four configurations SIGNOFF PASS with
  the release bars, every own check on the release's top and on ECO 2's
  top, and the views of both. The four final DEFs equal those of release
  1.1's run and of ECO 2's working build (md5 ``82e35b3e``, ``bd4e1d53``,
  ``c88a2cce``, ``d95fa62e``). Later commits add only records, documents and
  a script for the records (``scripts/def_net_diff.py``).
* Changed since 1.1 (4dd9809): ECO 2 and its sign-off configuration; the
  scan shift check traces chains in the checked netlist and probes named
  flops; the hand-off views include the chain order; ``make views`` writes
  ECO 2's views; ``make signoff`` runs ECO 2's layout, sign-off, own checks
  and views after ECO 1's sign-off, and no longer ECO 1's own checks and
  views (``make eco-own-checks eco-views`` still runs them).

The layout picture of ECO 2's top is
``images/travertine_eye_eco2_routed.png``. Left out by sign-off at release
1.1.1: drc judged 273 of ECO 1's and 297 of ECO 2's 660 windows over their
seeds; ECO 2's script rerouted 58 nets, and sign-off counts 76
(``runs/eco2.rst``).

Release 1.1 (4dd9809): ECO 1, saturation flags
----------------------------------------------

Release 1.1 is commit 4dd9809, signed off by one ``make signoff RELEASE=1``
run from a clean clone, 05:47 to 08:40 UTC (``runs/make_signoff_4.rst``).
Later commits add only records and documents. What changed since 1.0.1:

* ECO 1 adds a sticky saturation flag for each of the sixteen histogram
  banks, read in ``STATUS`` bits 31:16 (*Travertine-EYE interface*,
  "Saturation flags (as of release 1.1)"). It is made as a late change to
  the signed-off top: the frozen RTL and the layout scripts stay as in
  release 1.0.1, so make still rebuilds that database, the RTL and bench
  changes are patches in ``eco/``, and a scripted stage places and routes
  only the new cells on the release's routed top, with every release cell
  locked (``runs/eco1.rst``). The partitions, memories, bumps and grid are
  untouched.
* ``make signoff`` applies the ECO after the release's checks, signs it off
  with its own configuration (``signoff/travertine_eye_eco1.toml``, whose
  ``[frozen]`` table holds the release's database and whose goals bound the
  cells added, moved, resized and removed), runs every own check on the
  ECO's database (``make eco-own-checks``) and writes its hand-off views
  (``make eco-views``).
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
* ``runs/signoff.csv`` holds the ECO's row (``record``).
* After the release, ``make views`` also writes the ECO top's views
  (through ``make eco-views``, into ``build/eco1/tree/views``). On a copy of
  the release run's partition and top folders, it rebuilt the ECO to the
  same final DEF and wrote the same views; the GDS and SPEF differ only in
  their date stamps. The release run wrote them by ``make eco-views``.

The layout picture of the ECO's top is
``images/travertine_eye_eco1_routed.png``. Open in 1.1: the 32 new flops
are on no scan chain, so a stuck-at fault behind them is not tested by
scan; drc judged 273 of the ECO top's 660 windows; the detailed placer
moved 182 new cells more than 12 rows from their global placement, among
the locked release cells (``runs/eco1.rst``).

Release 1.0.1 (4302d73)
-----------------------

Release 1.0.1 is commit 4302d73, signed off by one ``make signoff
RELEASE=1`` run from a clean clone (``runs/make_signoff_3.rst``), whose
whole sign-off runs carried the release bars (``--release``). Later commits
add only records and documents. It changes no RTL and no layout script, and
the final DEFs of both levels are those of release 1.0, so every figure of
release 1.0 is the same. What changed since 1.0:

* The top's LEF follows the L: its obstructions and pins lie inside the L
  on every layer and the notch is free, and ``make views-check`` reads it
  back (it fails on the old rectangle).
* The partition's timing models are written for each mode (func, shift) at
  each corner, each in a session of its own. The top's shift mode is signed
  off on the shift-mode models, at the kit's WC, TC and BC corners, and the
  hand-off models are ``LEVEL_MODE_CORNER.lib`` (*Integration notes*).
* The setup arcs of the asynchronous inputs (``window_open``, and the resets
  in the functional mode) are written with the clocks ideal, so that the
  800 ps crossing bounds, which ignore clock latency, read on the models as
  flat: ``window_open`` 226.3 ps of slack on the model against 236.5 flat at
  SS, where 1.0's models read 380.4. The top's layout stages keep the
  models as 1.0 wrote them, so the layout stands
  (``runs/views_check_modes.rst``).
* The views check compares the same paths in both views, by the top's clock
  and by partition pin bus, and passes in both modes at SS and FF.
* Layout and view stages rerun when the content of their inputs changes,
  not their dates (``runs/layout_stamps.rst``).
* The routed lane netlist is proved equal to the RTL (``make
  equiv-lane-final``), and ``make signoff`` runs it.
* The summary of ``make signoff`` gives each step's exit and verdict line.

Release 1.0 (f579c98)
---------------------

Release 1.0 is commit f579c98, the commit that ``make signoff`` signed off
(``runs/make_signoff_1.rst``); later commits add only records and documents.
Its views are built by ``make views``. Still open at the release:

* The check of the hand-off views (``make views-check``) fails in shift
  mode: the partition's timing models, written from the functional
  constraints, read up to 144 ps better than flat timing on setup there.
  Flat timing of shift mode passes at both corners, so the layout meets; the
  models are optimistic for shift. The row stands in ``signoff/pending``.
* The sign-off command's release bars (``signoff run --release``) passed at
  both levels on the same build, with the pending list of f579c98, which
  was empty; the views check's row was added after them.
* Mutant survivors: the release's bench left four at each level. Two bench
  runs that landed after it (``saturation``, ``reset_timing``, commit
  5ef8911) kill five of the six; bit 27 of the word index needs 2^27 words
  and stays a listed weakness (``runs/mutants.rst``).
* Layout stages rerun on file dates, synthesis on content. A folder that
  links to another's partition build can remake it, as happened once
  (``runs/travertine_eye_signoff_4.rst``); ``make signoff`` starts clean.
