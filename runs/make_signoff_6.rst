make signoff from a clean checkout, run 6: release 1.2
======================================================

``make signoff RELEASE=1 THREADS=6 PNR_THREADS=4 PNR_ROUTE_THREADS=4`` ran
once as one command in a fresh clone of commit 7e0f5ca beside the
specification's lock, with an empty ``build/``, from 23:54:00 on
2026-12-24 to 01:26:20 UTC on 2026-12-25 (1 h 32 min; ``--only drc`` runs of the top with
other seeds, on the working build, shared the machine). ``RELEASE=1`` gives
each whole sign-off run the release bars (``signoff run --release``).
Commit 7e0f5ca holds the top's record of ``runs/signoff.csv`` from its
``--record`` run on the working build (dcc2b36). This is the first run of
``make signoff`` at release 1.2, which builds the lane partition and the
1.2 top from the RTL, proves the top against ECO 1's patched RTL as far as
the equivalence tool pairs it, signs off both levels, runs every own check,
and writes and checks the hand-off views. Its summary
(``build/signoff_summary.txt``):

.. code-block:: text

   make signoff at 7e0f5ca, THREADS=6 RELEASE=1
   start 2026-12-24 23:54:00 UTC
   sources: exit 0
   layout_eye_lane: exit 0
   equiv_final: exit 0
   eye_lane: exit 0, SIGNOFF PASS eye_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   layout_travertine_eye: exit 0
   equiv_top: exit 0
   power_sources: exit 0, PASS power sources: signoff/travertine_eye.toml holds the built bump points (VDD 216, VSS 216)
   travertine_eye: exit 0, SIGNOFF PASS travertine_eye: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own_checks: exit 0, PASS reset_four_state
   views: exit 0
   views_check: exit 0, PASS views_check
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
   end 2026-12-25 01:26:20 UTC, status 0

Release 1.2
-----------

Every step exited 0 and the run's status is 0: SIGNOFF PASS with the
release bars for ``eye_lane`` (28 checks) and ``travertine_eye`` (30
checks, ``record`` and the goal ``power_mw`` at most 162.8 included), every
own check, the views check and the hand-off views. This is release 1.2, at
7e0f5ca.

The final DEFs are byte for byte those of the working build that the
record run signed off: md5 ``3db0717f`` for the top and ``bd4e1d53`` for the
lane, the lane's as in every release since 1.0. The top's goals in this
run: ``power_mw`` 107.92 (at most 162.8), die area 61,296 um2 (at most
61,500), 4.0 symbols a lane cycle and none dropped.

==================================  ==============  ==================
Figure                              ``eye_lane``    ``travertine_eye``
==================================  ==============  ==================
setup WNS, sign-off (func, SS)      +34.6 ps        +44.0 ps
hold WNS, sign-off (func, FF)       +11.4 ps        +13.8 ps
setup / hold, shift (slow / fast)   +83.2 / +11.4   +301.9 / +13.8
power (TT, bench activity)          10.0 mW         107.9 mW
static IR drop, worst rail          0.30%           1.23% (VSS)
cells at synthesis                  15,695          21,656
cell area, as sign-off counts it    2,571.8 um2     5,098.9 um2
routed wire, as sign-off rounds it  73,850 um       373,202 um
timed endpoints                     10,962          30,430
die area                            4,545.3 um2     61,296 um2
coverage, lines and branches        96.1%, 94.8%    97.4%, 95.9%
==================================  ==============  ==================

The shift mode's slow and fast corners are SS and FF at the lane, WC and
BC at the top, as the locked limits name them. The top's equivalence with
ECO 1's patched RTL (``make equiv-top-rtl equiv-top-synth``) passed: with
the memories' 32 clock pins tied back to ``core_clk`` the RTL is equal
register by register (mode strict) and the synthesized netlist with
registers free (mode replace); as built, exactly those 32 pins differ.

Own checks on the release's database, in ps (``build/checks``), the same
figures as on the working build:

.. code-block:: text

   flat timing   mode   corner  cfg_clk        core_clk      lane clocks   gate enables
                 func   SS       64.7 / 31.8    44.8 / 32.7   27.7 / 28.1   309.7 / 161.3
                 func   FF      408.0 / 14.5   228.1 / 11.7  279.4 / 11.8   563.1 / 76.1
                 shift  SS     5344.1 / 44.2   237.4 / 32.7   76.9 / 30.2   320.1 / 161.3
                 shift  FF     6014.9 / 14.6   324.0 / 11.7  319.7 / 11.8   563.1 / 76.1
   clock report  core_clk insertion 412.5, skew over both levels 69.4 (memories included),
                 cfg_clk insertion 412.3, core and cfg skew 72.3 (SS)
   window_open   spread 11.3 (SS), 7.1 (FF)
   SLVT          lane 9.3%, top 5.4%
   utilization   lane 57.8%, top 52.0% (52.05) at the start
   scan shift    10 chains (6,038, 243, and 2,567 and 129 for each lane), 0 wrong bits,
                 the 32 probe flags of ECO 1 hold their shifted bits on chain 0
   reset         no control output unknown, RTL and final netlist

The views check passed in both modes at SS and FF, and the top's views in
``build/views/travertine_eye`` include ``travertine_eye_scan_chains.txt``.
The lane clocks' column gives the worst of the four partitions (at FF in
the functional mode, lane 1's 279.4 ps).

drc with further seeds
----------------------

The release run's drc judged 132 of the top's 660 windows (seed 1). Seeds
2 to 11 (``signoff run signoff/travertine_eye.toml --only drc --seed N``,
each with its own ``--out``, on the working build, whose top DEF is the
release's, md5 ``3db0717f``) ran beside and after the release run, from
23:54 to 02:47 UTC, and all passed. They added 56, 33, 22, 24, 13, 13, 15,
16, 18 and 11 new windows::

   PASS drc_windows: 350 of 660 distinct windows with vias judged in 11 runs
   (windows without vias have no place and are left out: at most 6 in one run)

from ``scripts/drc_windows.py --die 290.682 210.870 --grid 30 22`` over
the eleven folders. The other 310 windows were not judged on the 1.2 top.
