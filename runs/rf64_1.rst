RF64 1: the derivative's top from its first floorplan to sign-off
==================================================================

The RF64 top was synthesized from the 17G part's RTL with the RF64 memory
wrapper (22,621 cells and 10,856 um2 with the 32 memories, against 21,749
cells at 18G) and laid out on the released 17G partition (``bd4e1d53``) with
``make GRADE=rf64 route-top`` at 4 threads in the working build. Layout
figures are the flow's own reports at SS with the constraints' derates, and
the skew is the clock report's ``core_clk`` skew over both levels (the
specification's 100 ps), read at the clock stage with placement parasitics
and after routing with extraction. Class tables come from ``make GRADE=rf64
bank-paths BANK_STAGE=...`` and ``make GRADE=rf64 paths-top``.

Outline
-------

The floorplan derives the outline by the specification's rule from the RF64
netlist: four partitions of 4,545 um2, 32 memories of 234.1 um2 and 3,977 um2
of top cells at their scan twins' size, 52.0% of an L's core of 57,043 um2.
The width stays 290.68 um, set by the partition row, and the height rises to
235.44 um, so the die is 68,438 um2 against the goal of 69,500 um2. The arm
holds each lane's eight memories as two back-to-back facing pairs, two high,
with 5.5 um channels.

Where the first layouts failed
------------------------------

=========================  ========================================================  ==============================
Stage                      What failed                                               Cause
=========================  ========================================================  ==============================
floorplan and placement    no rows in the channels, bank logic under the groups at    5 um least row and 1.08 um
                           63% of its rows (79% after repair)                         halo beside 5.5 um channels
clock tree                 skew 162.3 ps at SS, memories 317.6 to 466.8 ps, the       memory feeds taken two levels
                           partitions 100 ps after the registers                      above a leaf, which was often
                                                                                      the trunk; tap balance blind
                                                                                      to the partitions
stitch (ideal clocks)      memory write -153.5 ps, 14 endpoints; repaired to +53.7    64 mask pins a net, across
                           at the repair stage                                        two memories
detailed routing           DRT-0073: 3,328 memory pins without an access point        upper memories 28.0 um up,
                                                                                      off the M4 track grid
detailed routing           16 M4 spacing violations between stacked memories          32 nm between their M4
                                                                                      obstructions
sign-off placement         region check failed on one bank cell                       neighbouring fences
                                                                                      overlapped by 0.18 um
clock tree after routing   skew 132.8 ps, then 100.7 and 99.6 ps at SS                leaves legalized 60 um from
                                                                                      their channel registers;
                                                                                      memory wires read slower at
                                                                                      placement than extracted
=========================  ========================================================  ==============================

Global routing never overflowed the raw tracks: the first route stage left
36 gcell edges over the adjusted capacity, all with free tracks, and the
final one 3.

.. image:: ../doc/images/travertine_eye_rf64_global_route.png

The final RF64 top at global routing (``make GRADE=rf64
doc/images/travertine_eye_rf64_global_route.png``): each lane's eight
memories as two back-to-back facing pairs, the channels between the halves
filled with the read multiplexers, hold buffers and channel registers, the
bank fences under the groups, and the band between them and the partition
row nearly empty, since the outline follows from 52% over the whole L.

Measures
--------

Each measure was judged at the clock stage or at global routing before the
next detailed route.

==============================================  ==========================  ==========================
Measure                                         Before                      After
==============================================  ==========================  ==========================
channel rows: 0.54 um halo beside the           no row above y = 176 um     1,576 row pieces in the
memories, 4 um least row, the pieces left in                                channels, fences at 50% of
the partition gaps removed                                                  rows that exist
tap balance counts the partitions               162.3 ps skew (clock        149.2 ps
                                                stage)
memories fed from their column's root           149.2 ps                    120.7 ps (memories 70 ps
                                                                            late)
a chain of the column's own for the memories,   120.7 ps                    79.0 ps at SS, 51.2 at FF
each memory fed where it meets its column
upper memories 28.128 um above the lower,       3,328 pins without access,  0 routing violations
on the track grid and 0.128 um clear            then 16 violations
fences keep the 0.54 um halo on their sides     1 cell outside its region   region check clean
leaves of channel registers join their fence    flops 336.9 to 422.2 ps,    403.9 to 455.7 ps at the
at the registers' centre; each partition        skew 132.8 ps after         clock stage, skew 68.8 ps
balances like a tap, in a 30 ps window          routing
memories aim 40 ps after their column (two      memories 44 ps before the   369.7 ps against 373.1;
passes)                                         registers after routing,    skew 87.0 ps at SS and
                                                skew 99.6 ps                42.3 ps at FF after routing
==============================================  ==========================  ==========================

The final layout by class, slack at SS in ps:

=====================  ============  ============  ======================
Class                  stitch        repair        global routing
=====================  ============  ============  ======================
increment loops        +154.3        +55.5         +47.5
memory read            +480.4        +400.3        +432.1
memory write           -153.5 (14)   +53.7         +70.8
partition boundary                                 +37.2
``cfg_clk`` and AXI                                +145.3
all                                                +14.9
=====================  ============  ============  ======================

Stitch and repair rows come from ``bank-paths`` (ideal clocks at stitch),
the last column from ``paths-top``. The read select is merged into an AO32
cell, 65.2 ps at SS with its wire, on a memory read path that keeps
+432.1 ps. The increment loop keeps less than in the part (+111.0 ps at route
with the part's 50% fences, ``runs/travertine_eye_outline.rst``), because
its registers share the narrow channels with the read multiplexers and hold
buffers.

The final layout (DEF ``f7cb43cf``) has 38,513 cells, 20,312 of them
buffers and inverters (568 in the clock trees), 7.0% SLVT, no routing
violation, and by the flow's own report setup +18.8 ps at SS and hold
+33.7 ps at SS and +14.6 ps at FF.

.. image:: ../doc/images/travertine_eye_rf64_routed.png

The routed RF64 top: the 32 memories as four groups of two back-to-back
facing pairs in the arm, the bank fences under them, the band and the
partition row.

Sign-off
--------

The whole sign-off run of the final layout (``signoff run
signoff/travertine_eye_rf64.toml --record``, working build, 8 jobs) passed
28 checks and failed only ``levels``, because no run of the partition's own
stood in ``build/signoff/eye_lane`` yet. After the 17G partition's whole run
there (``SIGNOFF PASS eye_lane: 28 passed``), a run of ``power``, ``ir``,
``levels`` and ``goals`` with ``--record`` passed all four but ``goals``,
which found no bench or die figure in a partial run, and recorded the power
with the partitions:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 144 of the die's 720 windows; --seed draws others
    PASS  mutants      2 of 2 items passed   (30 of 30, 20 of 20 control)
    FAIL  levels       0 of 1 items passed
            fail eye_lane: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL travertine_eye_rf64 (not signed off): 28 passed; failed: levels
    ...
    PASS  power        8 of 8 items passed
            note: each eye_lane counts with the 10.01 mW of its own run
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed

=================================  =============================================
Figure                             Working build
=================================  =============================================
setup, hold (sign-off)             +22.5 ps at SS (``arm`` to ``u_arm_unit``),
                                   +15.3 ps at FF
core_clk skew, insertion (own)     87.1 ps and 435.7 ps at SS, 42.4 ps at FF
power at TT on the workload        144.6 mW with the partitions (goal 162.8)
with the window open (estimate)    at least 224.3 mW
static drop                        1.11% VDD, 1.26% VSS (limit 2.2%)
die                                68,438 um2 (goal 69,500)
SLVT                               7.0% at the top
=================================  =============================================

The window-open figure is ``scripts/power_breakdown.py``'s estimate on the
power run: every memory clock pin drawing at its port's duty over the
window-open fraction, the rest at the workload's average. The drop with the
window open was not measured; scaled from the workload's drop by the power
it is about 1.7% on VDD and 1.9% on VSS. The drc deck judged 144 of 720
windows in this run. Seeds 2 to 8 (``signoff run ... --only drc --seed N``,
4 jobs each, on the same layout in the working build) all passed, with no
violation outside the rules that stock blocks break too. Together the eight
runs judged 309 of the 720 windows with vias (``scripts/drc_windows.py
--die 290.682 235.440 --grid 30 24``): 140 in the first run, then 43, 32,
23, 20, 21, 17 and 13 new ones a seed, so the draws overlap more with each
seed. The other 411 windows were not judged.

Own checks
----------

``make GRADE=rf64 own-checks`` on the working build's final layout, with the
partitions' own netlists and parasitics in flat timing. The partition's
level checks are the 17G part's, whose constraints know no RF64, so at RF64
they run on the top alone.

=================================  ===================================================  =======
Check                              Result                                               Verdict
=================================  ===================================================  =======
flat timing, func, SS              ``core_clk`` +20.3 ps, ``cfg_clk`` +178.4, lanes      PASS
                                   +27.7, phase code +89.0, scan out +208.1, 69 clock
                                   gate enables +137.2 (hold +206.0)
flat timing, func, FF              hold: ``core_clk`` +11.7 ps, ``cfg_clk`` +16.8,       PASS
                                   lanes +11.8, enables +102.2
flat timing, shift, SS and FF      lanes +76.9 ps setup, hold +11.7 ps at FF, enables    PASS
                                   +320.1 setup
clock report, SS                   ``core_clk`` insertion 435.7 ps, skew 87.1 ps over    PASS
                                   both levels and to ``cfg_clk`` (memories 316.8 to
                                   435.7, top registers 342.3 to 425.2, partition
                                   registers 339.9 to 395.3)
clock report, FF                   insertion 243.6 ps, skew 42.4 ps                      PASS
Gray bus report                    ``window_open`` spread 20.3 ps at SS, 17.0 at FF      PASS
SLVT share                         top 7.0%, partition 9.3%                              PASS
utilization                        top 52.0% at the start, 55.1% final                   PASS
scan shift                         10 chains, chain 0 of 6,054 flops, 0 wrong bits       PASS
four-state reset                   RTL (3 seeds) and final netlist, 0 unknown            PASS
unit test of the wrapper           3,344 reads compared, the inverted copy fails         PASS
equivalence with the RTL           equivalent at 74 outputs and 4,936 block pins        PASS
views check                        Liberty view against flat within 10 ps, LEF clean     PASS
=================================  ===================================================  =======
