make signoff from a clean checkout, run 10: release 1.5.1
=========================================================

``make signoff RELEASE=1 THREADS=12 PNR_THREADS=4 PNR_ROUTE_THREADS=4`` ran
once as one command in a fresh clone of commit 12137b4 beside the
specification's lock, with an empty ``build/``, from 11:14:21 to 14:53:49 UTC
on 2026-12-27. CI of the same commit shared the machine for its first 27
minutes, and own checks of the working build's 18G levels for about half an hour.
``RELEASE=1`` gives each whole sign-off run the release bars (``signoff run
--release``). Commit 12137b4 holds the 18G lane's synthesis with the area
goal, the top's routing ECO stage and the figures that the working build
recorded in ``runs/signoff.csv`` (``runs/grade_18g_3.rst``); the commits
after it hold documents only. Its summary (``build/signoff_summary.txt``):

.. code-block:: text

   make signoff at 12137b4, THREADS=12 RELEASE=1
   start 2026-12-27 11:14:21 UTC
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
   end 2026-12-27 14:53:49 UTC, status 0

Every step exited 0, and the run's status is 0. Each whole sign-off passed
with the release bars: ``eye_lane`` and ``eye_lane_18g`` with 28 checks,
``travertine_eye``, ``travertine_eye_18g`` and ``travertine_eye_rf64`` with
30 (``record`` and the power goal included, ``levels`` included at RF64,
where the 17G partition's own run of the same clone stood beside it). The
directed tests (five tests and two mutants), the RF64 unit test, the
equivalence of each routed netlist with its RTL, the views check of each
configuration and every own check passed. The 18G lane's starting
utilization is 58.7% against 58% +-1.

The 18G top's routing ECO stage found one violation left by the route, the
V4 cut spacing fault at ``u_bank_lane0_pos2``'s ``wmask_in[32]``, and
cleared it in its first round by routing six nets again, as in the working
build. The 17G and RF64 tops' routes ended clean.

The five final DEFs equal the working builds': 17G lane ``caa94922`` and top
``1ad1a989``, 18G lane ``48f67ec2`` and top ``9bd08222``, and RF64 top
``764eec89``; the 17G and RF64 DEFs are release 1.5's. The figures of each
whole run equal those recorded in ``runs/signoff.csv`` at 12137b4, and its
own checks give the README's results table (the 18G check reports are
byte for byte those of the working build).

What the run did not judge
--------------------------

The drc deck judged its sample of windows in each whole run: 36 of the
lane's 49, 132 of the 17G and 18G tops' 660 and 144 of the RF64 top's 720.
The rest of the windows of these layouts are not judged.
