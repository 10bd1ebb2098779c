make signoff from a clean checkout, run 4: release 1.1
======================================================

``make signoff RELEASE=1 THREADS=4 PNR_THREADS=4 PNR_ROUTE_THREADS=4`` ran
once as one command in a fresh clone of commit 4dd9809 beside the
specification's lock, with an empty ``build/``, from 05:47:38 to 08:40:27
UTC (173 minutes). ``RELEASE=1`` gives each whole sign-off run the release
bars (``signoff run --release``). Commit 4dd9809 holds the ECO's row of
``runs/signoff.csv``, which run 3 lacked. Its summary
(``build/signoff_summary.txt``):

.. code-block:: text

   make signoff at 4dd9809, THREADS=4 RELEASE=1
   start 2026-12-24 05:47:38 UTC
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
   eco_own_checks: exit 0, PASS reset_four_state
   eco_views: exit 0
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
   eco1: PASS gray_bus_report eye_lane slow
   eco1: PASS gray_bus_report eye_lane fast
   eco1: PASS gray_bus_report travertine_eye slow
   eco1: PASS gray_bus_report travertine_eye fast
   eco1: PASS clock_report eye_lane slow
   eco1: PASS clock_report eye_lane fast
   eco1: PASS clock_report travertine_eye slow
   eco1: PASS clock_report travertine_eye fast
   eco1: PASS flat_timing travertine_eye_func_slow
   eco1: PASS flat_timing travertine_eye_func_fast
   eco1: PASS flat_timing travertine_eye_shift_slow
   eco1: PASS flat_timing travertine_eye_shift_fast
   eco1: PASS utilization
   eco1: PASS slvt_share
   eco1: PASS scan_shift: eye_lane travertine_eye
   eco1: PASS reset_four_state
   end 2026-12-24 08:40:27 UTC, status 0

Release 1.1
-----------

Every step exited 0 and the run's status is 0: SIGNOFF PASS with the
release bars for ``eye_lane`` (28 checks), ``travertine_eye`` (30 checks)
and ``travertine_eye_eco1`` (31 checks, ``[frozen]`` and ``record``
included), every own check on the release's database and on the ECO's
database, the views check, and the hand-off views of both. This is release
1.1, at 4dd9809.

The three final DEFs are byte for byte those of run 3 (4302d73): md5
``82e35b3e`` for the top, ``bd4e1d53`` for the lane and ``c88a2cce`` for the
ECO's top. The sign-off figures are therefore those of run 3 and of
``eco1.rst``:

==================================  ==================  ==================  ==================
Figure                              ``eye_lane``        ``travertine_eye``  ECO 1 top
==================================  ==================  ==================  ==================
setup WNS, sign-off (func, SS)      +34.6 ps            +44.9 ps            +44.4 ps
hold WNS, sign-off (func, FF)       +11.4 ps            +13.3 ps            +13.3 ps
power (TT, bench activity)          10.0 mW             191.4 mW            191.5 mW
cells at synthesis                  15,695              21,336              21,629
cell area, as sign-off counts it    2,571.8 um2         5,122.7 um2         5,174.4 um2
timed endpoints                     10,962              30,238              30,366
die area                            4,545.3 um2         61,296 um2          61,296 um2
==================================  ==================  ==================  ==================

The ECO's own figures in this run: 511 cells added (240 gates, 32 flops,
239 repair buffers), none moved, resized or removed, 272 nets added, 1,056
rerouted as sign-off counts them (857 whose wires the layout script
destroyed); the worst increment loop +103.1 ps at SS (release +111.0).
Flat timing of the ECO's top, worst setup and hold by clock, in ps:

.. code-block:: text

   mode   corner  cfg_clk        core_clk      lane clocks
   func   SS       70.9 / 27.6    46.0 / 32.7   27.7 / 28.1
   func   FF      410.6 / 15.0   213.4 / 11.7  279.4 / 11.8
   shift  SS     5462.8 / 41.6   237.4 / 32.7   76.9 / 30.2
   shift  FF     6071.7 / 15.8   324.0 / 11.7  319.7 / 11.8

What was not run
----------------

drc judged 36 of the lane's 49 windows, 132 of the top's 660 and 132 of the
ECO top's 660 in this run (seed 1 of each). On the same ECO layout,
``--only drc`` runs with seeds 2, 3 and 4 (on run 3's build, whose ECO DEF
has the same md5) and 5 and 6 (on this run's build) passed; the six seeds
judged 273 of the ECO top's 660 windows with vias (``scripts/drc_windows.py
--die 290.682 210.870 --grid 30 22``). The other 387 were not judged on the
ECO's layout. The 32 flops that the ECO
adds are on no scan chain (``eco1.rst``).
