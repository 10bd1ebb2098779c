make signoff from a clean checkout, run 9: release 1.5
======================================================

``make signoff RELEASE=1 THREADS=12 PNR_THREADS=4 PNR_ROUTE_THREADS=4`` ran
once as one command in a fresh clone of commit c7f6cb8 beside the
specification's lock, with an empty ``build/``, from 04:11:11 to 08:01:22 UTC
on 2026-12-26. CI of commit 98a9887 and ``--only drc`` runs with further
seeds on the working build shared the machine for part of it.
``RELEASE=1`` gives each whole sign-off run the release bars (``signoff run
--release``). Commit c7f6cb8 holds the mended RTL, the directed tests, the
RF64 outline kept at release 1.4's, the equivalence of each top's routed
netlist with its own RTL and the figures that the working build recorded in
``runs/signoff.csv`` (``runs/faults_1.rst``); the commits after it hold
documents and pictures only. Its summary (``build/signoff_summary.txt``):

.. code-block:: text

   make signoff at c7f6cb8, THREADS=12 RELEASE=1
   start 2026-12-26 04:11:11 UTC
   17g sources: exit 0
   17g unit_directed: exit 0, PASS unit-directed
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
   17g PASS unit-directed
   18g sources: exit 0
   18g layout_eye_lane: exit 0
   18g equiv_final: exit 0
   18g eye_lane: exit 0, SIGNOFF PASS eye_lane_18g: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   18g layout_travertine_eye: exit 0
   18g equiv_top: exit 0
   18g power_sources: exit 0, PASS power sources: signoff/travertine_eye_18g.toml holds the built bump points (VDD 216, VSS 216)
   18g travertine_eye: exit 0, SIGNOFF PASS travertine_eye_18g: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   18g own_checks: FAILED, PASS reset_four_state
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
   18g FAIL utilization: eye_lane scan 59.3%
   18g PASS slvt_share
   18g PASS scan_shift: eye_lane travertine_eye
   18g PASS reset_four_state
   18g PASS lef_check
   18g PASS views_check
   rf64 sources: exit 0
   rf64 unit_rf64: exit 0, PASS unit-rf64
   rf64 layout_travertine_eye: exit 0
   rf64 equiv_top: exit 0
   rf64 power_sources: exit 0, PASS power sources: signoff/travertine_eye_rf64.toml holds the built bump points (VDD 270, VSS 270)
   rf64 travertine_eye: exit 0, SIGNOFF PASS travertine_eye_rf64: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   rf64 own_checks: exit 0, PASS reset_four_state
   rf64 views: exit 0
   rf64 views_check: exit 0, PASS views_check
   rf64 PASS gray_bus_report travertine_eye slow
   rf64 PASS gray_bus_report travertine_eye fast
   rf64 PASS clock_report travertine_eye slow
   rf64 PASS clock_report travertine_eye fast
   rf64 PASS flat_timing travertine_eye_func_slow
   rf64 PASS flat_timing travertine_eye_func_fast
   rf64 PASS flat_timing travertine_eye_shift_slow
   rf64 PASS flat_timing travertine_eye_shift_fast
   rf64 PASS utilization
   rf64 PASS slvt_share
   rf64 PASS scan_shift: eye_lane travertine_eye
   rf64 PASS reset_four_state
   rf64 PASS lef_check
   rf64 PASS views_check
   rf64 PASS unit-rf64
   end 2026-12-26 08:01:22 UTC, status 1

Every step exited 0 except the 18G own checks, and the run's status is
1. Each whole sign-off passed with the release bars: ``eye_lane`` and
``eye_lane_18g`` with 28 checks, ``travertine_eye``, ``travertine_eye_18g``
and ``travertine_eye_rf64`` with 30 (``record`` and the power goal included,
``levels`` included at RF64, where the 17G partition's own run of the same
clone stood beside it). The directed tests (five tests and two mutants), the
RF64 unit test, the equivalence of each routed netlist with its RTL and the
views check of each configuration passed, and so did every own check but
the utilization check at 18G::

    FAIL utilization: eye_lane scan 59.3%

The 18G lane's starting utilization is 59.3% against the 58% that sized the
shared outline, and the check allows one point. ``runs/faults_1.rst`` gives
the cause: the 18G synthesis of the mended RTL is 0.9% larger than release
1.4's, spread over the mapped logic. Every other target of that lane and of
the 18G top is met at this utilization.

The five final DEFs equal the working build's: 17G lane ``caa94922`` and top
``1ad1a989``, 18G lane ``98717657`` and top ``84eca2b9``, and RF64 top
``764eec89``. The figures of each whole run equal those recorded from the
working build (``runs/signoff.csv`` at c7f6cb8), and its own checks give the
README's results table.

What the run did not judge
--------------------------

The drc deck judged its sample of windows in each whole run: 36 of the
lane's 49, 132 of the 17G and 18G tops' 660 and 144 of the RF64 top's 720.
Seeds 2 and 3 on the working build's 17G and 18G tops, started beside the
run, were stopped unfinished to leave the machine to it, so the rest of the
windows of release 1.5's layouts are not judged.
