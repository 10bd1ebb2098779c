make signoff from a clean checkout, run 5: release 1.1.1
========================================================

``make signoff RELEASE=1 THREADS=4 PNR_THREADS=4 PNR_ROUTE_THREADS=4`` ran
once as one command in a fresh clone of commit 59294e8 beside the
specification's lock, with an empty ``build/``, from 16:51:41 to 21:12:33
UTC on 2026-12-24 (4 h 21 min; ``--only drc`` runs of ECO 2 on another
build shared the machine from 16:54 to 19:56). ``RELEASE=1`` gives each
whole sign-off run the release bars (``signoff run --release``). Commit
59294e8 holds ECO 2's row of ``runs/signoff.csv``. This is the first run of
``make signoff`` with ECO 2's steps: ECO 2's layout, its whole sign-off, its
own checks and its hand-off views after ECO 1's sign-off. Its summary
(``build/signoff_summary.txt``):

.. code-block:: text

   make signoff at 59294e8, THREADS=4 RELEASE=1
   start 2026-12-24 16:51:41 UTC
   layout_eye_lane: exit 0
   equiv_final: exit 0
   eye_lane: exit 0, SIGNOFF PASS eye_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   layout_travertine_eye: exit 0
   power_sources: exit 0, PASS power sources: signoff/travertine_eye.toml holds the built bump points (VDD 216, VSS 216)
   travertine_eye: exit 0, SIGNOFF PASS travertine_eye: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own_checks: exit 0, PASS reset_four_state
   views: exit 0
   views_check: exit 0, PASS views_check
   layout_eco1: exit 0
   travertine_eye_eco1: exit 0, SIGNOFF PASS travertine_eye_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   layout_eco2: exit 0
   travertine_eye_eco2: exit 0, SIGNOFF PASS travertine_eye_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   eco2_own_checks: exit 0, PASS reset_four_state
   eco2_views: exit 0
   PASS gray_bus_report eye_lane slow
   PASS gray_bus_report eye_lane fast
   PASS gray_bus_report travertine_eye slow
   PASS gray_bus_report travertine_eye fast
   PASS clock_report eye_lane slow
   PASS clock_report eye_lane fast
   PASS clock_report travertine_eye slow
   PASS clock_report travertine_eye fast
   PASS flat_timing travertine_eye_func_slow
   PASS flat_timing travertine_eye_func_fast
   PASS flat_timing travertine_eye_shift_slow
   PASS flat_timing travertine_eye_shift_fast
   PASS utilization
   PASS slvt_share
   PASS scan_shift: eye_lane travertine_eye
   PASS reset_four_state
   PASS lef_check
   PASS views_check
   eco2: PASS gray_bus_report eye_lane slow
   eco2: PASS gray_bus_report eye_lane fast
   eco2: PASS gray_bus_report travertine_eye slow
   eco2: PASS gray_bus_report travertine_eye fast
   eco2: PASS clock_report eye_lane slow
   eco2: PASS clock_report eye_lane fast
   eco2: PASS clock_report travertine_eye slow
   eco2: PASS clock_report travertine_eye fast
   eco2: PASS flat_timing travertine_eye_func_slow
   eco2: PASS flat_timing travertine_eye_func_fast
   eco2: PASS flat_timing travertine_eye_shift_slow
   eco2: PASS flat_timing travertine_eye_shift_fast
   eco2: PASS utilization
   eco2: PASS slvt_share
   eco2: PASS scan_shift: eye_lane travertine_eye
   eco2: PASS reset_four_state
   end 2026-12-24 21:12:33 UTC, status 0

Release 1.1.1
-------------

Every step exited 0 and the run's status is 0: SIGNOFF PASS with the
release bars for ``eye_lane`` (28 checks), ``travertine_eye`` (30 checks),
``travertine_eye_eco1`` (31 checks) and ``travertine_eye_eco2`` (31 checks,
``[frozen]`` against ECO 1's final DEF and ``record`` included), every own
check on the release's database and on ECO 2's database, the views check,
and the hand-off views of the release's top and of ECO 2's top. This is
release 1.1.1, at 59294e8.

The four final DEFs are byte for byte those of the earlier runs: md5
``82e35b3e`` for the top, ``bd4e1d53`` for the lane and ``c88a2cce`` for
ECO 1's top (as in runs 3 and 4), and ``d95fa62e`` for ECO 2's top (as on
the working build of ``eco2.rst``). The figures of the sign-off runs:

==================================  ==============  ==================  ==============  ==============
Figure                              ``eye_lane``    ``travertine_eye``  ECO 1 top       ECO 2 top
==================================  ==============  ==================  ==============  ==============
setup WNS, sign-off (func, SS)      +34.6 ps        +44.9 ps            +44.4 ps        +43.2 ps
hold WNS, sign-off (func, FF)       +11.4 ps        +13.3 ps            +13.3 ps        +13.3 ps
setup / hold, shift (slow / fast)   +83.2 / +11.4   +222.8 / +13.3      +219.2 / +13.3  +219.3 / +13.3
power (TT, bench activity)          10.0 mW         191.4 mW            191.5 mW        191.5 mW
cells at synthesis                  15,695          21,336              21,629          21,629
cell area, as sign-off counts it    2,571.8 um2     5,122.7 um2         5,174.4 um2     5,174.4 um2
routed wire, as sign-off rounds it  73,850 um       382,910 um          393,330 um      393,460 um
timed endpoints                     10,962          30,238              30,366          30,366
die area                            4,545.3 um2     61,296 um2          61,296 um2      61,296 um2
==================================  ==============  ==================  ==============  ==============

The shift mode's slow and fast corners are SS and FF at the lane, WC and
BC at the tops, as the locked limits name them. ECO 2's goals in this run: cells added,
removed, moved and resized 0, nets rerouted 76 (at most 96). Its layout
stage reported the same changes as on the working build
(``build/eco2/reports/eco2_changes.rpt``): 725,431 cells before and after,
58 nets rerouted by the script, chain 0 from 6,006 to 6,038 flops.

Own checks on ECO 2's database (``make eco2-own-checks``): the scan shift
check traced 10 chains in ECO 2's netlist (6,038, 243, and 2,567 and 129
for each lane), shifted through each with 0 wrong bits, and each of the 32
probe flops (ECO 1's ``count_refused`` and ``saturated`` of each bank) held
its shifted bits at its traced position on chain 0 (0 wrong of 4,454 to
5,957 bits each). Flat timing of ECO 2's top, worst setup and hold by
clock, in ps (``build/eco2/tree/checks/flat_timing_*.txt``):

.. code-block:: text

   mode   corner  cfg_clk        core_clk      lane clocks
   func   SS       70.7 / 27.6    45.1 / 32.7   27.7 / 28.1
   func   FF      410.5 / 14.9   212.7 / 11.7  279.4 / 11.8
   shift  SS     5462.6 / 41.6   237.4 / 32.7   76.9 / 30.2
   shift  FF     6071.9 / 16.0   324.0 / 11.7  319.7 / 11.8

ECO 2's hand-off views (``make eco2-views``) are in
``build/eco2/tree/views/travertine_eye``: GDS, LEF, netlists, SPEF and
timing models of both modes at SS, TT and FF, the constraints of both
modes, and ``travertine_eye_scan_chains.txt`` and
``eye_lane_scan_chains.txt``, the chain order for ATPG.

What was not run
----------------

drc judged 36 of the lane's 49 windows and 132 of each top's 660 in this
run (seed 1 of each). On ECO 2's layout (the same DEF, on the working
build), seeds 2 to 8 passed too: 297 of its 660 windows with vias judged
over eight seeds (``eco2.rst``); the other 363 were not judged. ECO 1's own
checks and views are no longer part of ``make signoff``, since ECO 2's top
is the hand-off top; ``make eco-own-checks eco-views`` still runs them.
