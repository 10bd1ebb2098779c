make signoff from a clean checkout, run 3: release 1.0.1, and ECO 1 open on its record
=======================================================================================

``make signoff RELEASE=1 THREADS=4 PNR_THREADS=4 PNR_ROUTE_THREADS=4`` ran
once as one command in a fresh clone of commit 4302d73 beside the
specification's lock, with an empty ``build/``, from 01:10:30 to 03:57:00
UTC (167 minutes). ``RELEASE=1`` gives each whole sign-off run the release
bars (``signoff run --release``). Two earlier starts were stopped: one of
6ff43ac after its top had been laid out, because the top's layout stages
then read the new partition models and the top's layout no longer matched
the release's, and one of 3f6ab9f after two minutes, to add the release
switch. Its summary (``build/signoff_summary.txt``):

.. code-block:: text

   make signoff at 4302d73, THREADS=4 RELEASE=1
   start 2026-12-24 01:10:30 UTC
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
   travertine_eye_eco1: FAILED, SIGNOFF FAIL travertine_eye_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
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
   end 2026-12-24 03:57:00 UTC, status 1

Release 1.0.1
-------------

Both levels passed their whole sign-off with the release bars, every own
check passed, the views check passed in both modes at SS and FF, and
``signoff/pending`` and ``tb/pending`` are absent, so empty. This is release
1.0.1, at 4302d73.

Both final DEFs are byte for byte those that a run at 5d00eb7 built on the
same machine (its layout scripts are release 1.0's), and every figure of the
README's table came out the same as release 1.0's:

==================================  ==================  ==================  ==================
Figure                              ``eye_lane``        ``travertine_eye``  as at f579c98
==================================  ==================  ==================  ==================
setup WNS, sign-off                 +34.6 ps            +44.9 ps            same
hold WNS, sign-off                  +11.4 ps            +13.3 ps            same
static IR drop, worst rail          0.30%               1.72%               same
power (TT, bench activity)          10.0 mW             191.4 mW            same
die area                            4,545.3 um2         61,296 um2          same
cells at synthesis                  15,695              21,336              same
mutants killed                      96.7%               100%                same share
==================================  ==================  ==================  ==================

Slack of the top's sign-off by mode and corner, in ps. Shift mode now reads
the ``window_open`` bound on models whose arcs match flat timing, so its
setup slack fell from the 376.8, 522.3 and 599.1 ps of c823c32, where the
old arcs read that bound 144 ps too well:

.. code-block:: text

   mode   corner  setup   hold
   func   SS       44.9   26.4
   func   TT      155.4   19.0
   func   FF      212.1   13.3
   shift  WC      222.8   26.4
   shift  TC      410.1   19.0
   shift  BC      517.8   13.3

Flat timing of the top gave the figures of release 1.0: func at SS, setup
cfg +90.1, core +46.9, lanes +27.7 ps; func at FF, hold +14.8, +11.7 and
+11.8 ps; shift at SS, lanes +76.9 ps.

ECO 1
-----

The ECO's steps built, placed and routed the patch on the released top
(``runs/eco1.rst``): 511 cells added, none moved, resized or removed, 1,056
nets rerouted. Its whole sign-off with the release bars passed 30 checks and
failed ``record``, because ``runs/signoff.csv`` had no row for
``travertine_eye_eco1``: no whole run of the ECO's configuration had been
recorded before. Every own check on the ECO's database passed (flat timing
in both modes at SS and FF, Gray buses, clock trees, scan shift through
every chain, four-state reset on the patched RTL and the ECO's netlist), and
``make eco-views`` wrote its hand-off views.

Flat timing of the ECO's top, in ps, against the release:

.. code-block:: text

   mode  corner  clock     setup (release)    hold (release)
   func  SS      cfg_clk    70.9  (90.1)        27.6  (27.6)
   func  SS      core_clk   46.0  (46.9)        32.7  (32.7)
   func  FF      cfg_clk   410.6 (421.0)        15.0  (14.8)
   func  FF      core_clk  213.4 (213.9)        11.7  (11.7)

The configuration clock lost 19.2 ps at SS on the new read path from the
flags to ``s_axi_rdata``, and still meets with 70.9 ps. The lane clocks did
not change.

The worst increment loop of the banks (``make bank-paths BANK_STAGE=final``
on the release, ``make eco-bank-paths`` on the ECO) went from +111.0 to
+103.1 ps at SS; memory read +506.6 and write +120.1 ps in both.

What was not run
----------------

drc judged 36 of the lane's 49 windows and 132 of the top's 660 in this run,
and 132 of the ECO top's 660. The layouts of both levels equal those on which
the other seeds ran (``signoff_coverage.rst``); the ECO's top had no other
seed.
