make signoff from a clean checkout, run 7: release 1.3
======================================================

``make signoff RELEASE=1 THREADS=8 PNR_THREADS=4 PNR_ROUTE_THREADS=4`` ran
once as one command in a fresh clone of commit d41e2ed beside the
specification's lock, with an empty ``build/``, from 07:26:13 to
09:56:12 UTC on 2026-12-25 (2 h 30 min; ``--only drc`` runs of the 18G top
with other seeds, on the working build, shared the machine). ``RELEASE=1``
gives each whole sign-off run the release bars (``signoff run --release``).
Commit d41e2ed is commit 34ca34a, which holds every build-affecting change of
the 18G grade and its records in ``runs/signoff.csv``, with documents only
on top. This is the first run of ``make signoff`` with both speed grades:
for the 17G part and then the 18G grade it builds the lane partition and
the top from the RTL, proves the top against ECO 1's patched RTL as far as
the equivalence tool pairs it, signs off both levels, runs every own check,
and writes and checks the hand-off views, the 18G grade in ``build/18g``.
Its summary (``build/signoff_summary.txt``):

.. code-block:: text

   make signoff at d41e2ed, THREADS=8 RELEASE=1
   start 2026-12-25 07:26:13 UTC
   17g sources: exit 0
   17g layout_eye_lane: exit 0
   17g equiv_final: exit 0
   17g eye_lane: exit 0, SIGNOFF PASS eye_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   17g layout_travertine_eye: exit 0
   17g equiv_top: exit 0
   17g power_sources: exit 0, PASS power sources: signoff/travertine_eye.toml holds the built bump points (VDD 216, VSS 216)
   17g travertine_eye: exit 0, SIGNOFF PASS travertine_eye: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   17g own_checks: exit 0, PASS reset_four_state
   17g views: exit 0
   17g views_check: exit 0, PASS views_check
   17g PASS gray_bus_report eye_lane slow
   17g PASS gray_bus_report eye_lane fast
   17g PASS gray_bus_report travertine_eye slow
   17g PASS gray_bus_report travertine_eye fast
   17g PASS clock_report eye_lane slow
   17g PASS clock_report eye_lane fast
   17g PASS clock_report travertine_eye slow
   17g PASS clock_report travertine_eye fast
   17g PASS flat_timing travertine_eye_func_slow
   17g PASS flat_timing travertine_eye_func_fast
   17g PASS flat_timing travertine_eye_shift_slow
   17g PASS flat_timing travertine_eye_shift_fast
   17g PASS utilization
   17g PASS slvt_share
   17g PASS scan_shift: eye_lane travertine_eye
   17g PASS reset_four_state
   17g PASS lef_check
   17g PASS views_check
   18g sources: exit 0
   18g layout_eye_lane: exit 0
   18g equiv_final: exit 0
   18g eye_lane: exit 0, SIGNOFF PASS eye_lane_18g: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   18g layout_travertine_eye: exit 0
   18g equiv_top: exit 0
   18g power_sources: exit 0, PASS power sources: signoff/travertine_eye_18g.toml holds the built bump points (VDD 216, VSS 216)
   18g travertine_eye: exit 0, SIGNOFF PASS travertine_eye_18g: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   18g own_checks: exit 0, PASS reset_four_state
   18g views: exit 0
   18g views_check: exit 0, PASS views_check
   18g PASS gray_bus_report eye_lane slow
   18g PASS gray_bus_report eye_lane fast
   18g PASS gray_bus_report travertine_eye slow
   18g PASS gray_bus_report travertine_eye fast
   18g PASS clock_report eye_lane slow
   18g PASS clock_report eye_lane fast
   18g PASS clock_report travertine_eye slow
   18g PASS clock_report travertine_eye fast
   18g PASS flat_timing travertine_eye_func_slow
   18g PASS flat_timing travertine_eye_func_fast
   18g PASS flat_timing travertine_eye_shift_slow
   18g PASS flat_timing travertine_eye_shift_fast
   18g PASS utilization
   18g PASS slvt_share
   18g PASS scan_shift: eye_lane travertine_eye
   18g PASS reset_four_state
   18g PASS lef_check
   18g PASS views_check
   end 2026-12-25 09:56:12 UTC, status 0

Release 1.3
-----------

Every step of both grades exited 0 and the run's status is 0: SIGNOFF PASS
with the release bars for ``eye_lane`` and ``eye_lane_18g`` (28 checks
each) and for ``travertine_eye`` and ``travertine_eye_18g`` (30 checks
each, ``record`` and the goal ``power_mw`` at most 162.8 included), every
own check at both grades, the views check and the hand-off views of both
grades. This is release 1.3, at d41e2ed.

The final DEFs are byte for byte those of the working build:

==================  ===============  ===============
Level               17G              18G
==================  ===============  ===============
``eye_lane``        ``bd4e1d53``     ``b23948ba``
``travertine_eye``  ``3db0717f``     ``ce604787``
==================  ===============  ===============

The 17G layouts are release 1.2's (run 6 gave the same md5s), so the 17G
figures below equal run 6's. The 18G figures equal those recorded for the
grade's final layouts (``runs/grade_18g_2.rst``); ``record`` passed on both
18G levels against them. The top's goals: ``power_mw`` 107.92 (17G) and
112.16 (18G), each at most 162.8; die area 61,296 um2 (at most 61,500);
4.0 symbols a lane cycle and none dropped at both grades.

==================================  ==============  ==================  ==============  ==================
Figure                              ``eye_lane``    ``travertine_eye``  ``eye_lane``    ``travertine_eye``
                                    17G             17G                 18G             18G
==================================  ==============  ==================  ==============  ==================
setup WNS, sign-off (func, SS)      +34.6 ps        +44.0 ps            +29.7 ps        +40.7 ps
hold WNS, sign-off (func, FF)       +11.4 ps        +13.8 ps            +11.9 ps        +15.8 ps
setup / hold, shift (slow / fast)   +83.2 / +11.4   +301.9 / +13.8      +112.3 / +11.9  +305.6 / +15.8
power (TT, bench activity)          10.0 mW         107.9 mW            10.5 mW         112.2 mW
static IR drop, VDD / VSS           0.30% / 0.29%   0.92% / 1.23%       0.47% / 0.38%   0.96% / 0.94%
cells at synthesis                  15,695          21,656              16,360          21,729
cell area, as sign-off counts it    2,571.8 um2     5,098.9 um2         2,617.2 um2     5,250.2 um2
routed wire, as sign-off rounds it  73,850 um       373,202 um          76,088 um       362,710 um
timed endpoints                     10,962          30,430              10,962          30,430
die area                            4,545.3 um2     61,296 um2          4,545.3 um2     61,296 um2
coverage, lines and branches        96.1%, 94.8%    97.4%, 95.9%        96.1%, 94.8%    97.4%, 95.9%
==================================  ==============  ==================  ==============  ==================

The shift mode's slow and fast corners are SS and FF at the lane, WC and
BC at the top, as the locked limits name them. The top's equivalence with
ECO 1's patched RTL passed at both grades, as in run 6: with the memories'
32 clock pins tied back to ``core_clk`` the RTL is equal register by
register (mode strict) and the synthesized netlist with registers free
(mode replace); as built, exactly those 32 pins differ. The equivalence of
each grade's routed lane with the RTL passed (``equiv_final``).

Own checks on the release's databases, in ps (``build/checks`` and
``build/18g/checks``):

.. code-block:: text

   flat timing   grade  mode   corner  cfg_clk        core_clk      lane clocks   gate enables   phase code     scan out
                 17G    func   SS       64.7 / 31.8    44.8 / 32.7   27.7 / 28.1   309.7 / 161.3   81.3 / 287.4  165.3 / 184.1
                 17G    func   FF      408.0 / 14.5   228.1 / 11.7  279.4 / 11.8   563.1 / 76.1   279.4 / 151.7  383.9 / 85.3
                 17G    shift  SS     5344.1 / 44.2   237.4 / 32.7   76.9 / 30.2   320.1 / 161.3  6489.6 / 116.5  6270.5 / 184.8
                 17G    shift  FF     6014.9 / 14.6   324.0 / 11.7  319.7 / 11.8   563.1 / 76.1   6593.6 / 60.0   6488.2 / 85.1
                 18G    func   SS       77.2 / 43.5    36.1 / 32.4   22.5 / 29.3   257.0 / 159.5   60.2 / 279.3  183.1 / 117.4
                 18G    func   FF      380.9 / 15.5   197.5 / 12.8  238.1 / 12.3   507.4 / 76.0   238.1 / 147.0  348.6 / 60.6
                 18G    shift  SS     5460.3 / 44.7   238.1 / 32.4  106.9 / 29.3   326.7 / 159.5  6525.7 / 102.8  6324.8 / 117.2
                 18G    shift  FF     6063.2 / 16.5   324.3 / 12.8  325.1 / 12.3   562.1 / 76.0   6606.4 / 52.4   6490.6 / 60.6
   clock report  17G  lane insertion 186.8, to the phase-code flops 184.6 (limit 250), skew 7.7;
                      core_clk 412.5, skew over both levels 69.4; cfg_clk 412.3; core and cfg 72.3 (SS)
                 18G  lane insertion 195.8, to the phase-code flops 192.9 (limit 200), skew 7.7;
                      core_clk 384.1, skew over both levels 48.1; cfg_clk 395.7; core and cfg 62.6 (SS)
   Gray buses    17G  135.9, spread 18.6 (SS); 62.1, 6.5 (FF)
                 18G  127.5, spread 12.1 (SS); 58.3, 3.3 (FF)
   window_open   17G  spread 11.3 (SS), 7.1 (FF);  18G  6.4 (SS), 4.5 (FF)
   SLVT          17G  lane 9.3%, top 5.4%;  18G  lane 7.9%, top 4.4%
   utilization   17G  lane 57.8%, top 52.0% (52.05) at the start;  18G  lane 58.8%, top 52.1%
   scan shift    both grades: 10 chains (6,038, 243, and 2,567 and 129 for each lane), 0 wrong bits,
                 the 32 probe flags of ECO 1 hold their shifted bits on chain 0
   reset         both grades: no control output unknown, RTL and final netlist

Each figure is the worst over the four partitions and both edges where the
table has one column for them; the slack pairs are setup / hold. The views
check passed in both modes at SS and FF at each grade, on views written in
``build/views`` and ``build/18g/views``.

drc with further seeds
----------------------

The release run's drc judged 132 of each top's 660 windows (seed 1). On the
18G top, seeds 2 to 11 (``signoff run signoff/travertine_eye_18g.toml
--only drc --seed N -j 4``, each with its own ``--out``, on the working
build, whose 18G top DEF is the release's, md5 ``ce604787``; that build was
made at d41e2ed on the same machine from 07:26 to 07:52 UTC by ``make
GRADE=18g sources``, ``route-lane abstract-lane`` and ``route-top``) ran beside and
after the release run, from 07:54 to 10:05 UTC, two at a time, and
all passed with 0 violations (1,405 to 1,758 s each). They added 44, 38,
24, 20, 12, 12, 15, 18, 14 and 14 new windows::

   PASS drc_windows: 340 of 660 distinct windows with vias judged in 11 runs
   (windows without vias have no place and are left out: at most 6 in one
   run)

from ``scripts/drc_windows.py --die 290.682 210.870 --grid 30 22`` over
the release run's folder and the ten seeds' folders. The 17G top is release
1.2's layout, whose eleven seeds judged 350 windows (run 6).
