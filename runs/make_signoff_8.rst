make signoff from a clean checkout, run 8: release 1.4
======================================================

``make signoff RELEASE=1 THREADS=12 PNR_THREADS=4 PNR_ROUTE_THREADS=4`` ran
once as one command in a fresh clone of commit 8ebda12 beside the
specification's lock, with an empty ``build/``, from 13:18:25 to 16:27:17 UTC
on 2026-12-25 (3 h 9 min; ``--only drc`` runs of the RF64 top with seeds 2 to
8, on the working build, shared the machine until 15:26). ``RELEASE=1``
gives each whole sign-off run the release bars (``signoff run --release``).
Commit 8ebda12 holds every build-affecting change of the RF64 derivative and
its records in ``runs/signoff.csv``; the commits after it hold documents, a
picture and a picture's make rule only. This is the first run of ``make
signoff`` with three configurations: the 17G part and the 18G grade as in
release 1.3, then the RF64 top on the 17G part's partition, in
``build/rf64``, with the RF64 wrapper's unit test, the equivalence of the
routed RF64 netlist with its own RTL, its whole sign-off, its own checks and
its hand-off views and views check. Its summary
(``build/signoff_summary.txt``):

.. code-block:: text

   make signoff at 8ebda12, THREADS=12 RELEASE=1
   start 2026-12-25 13:18:25 UTC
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
   end 2026-12-25 16:27:17 UTC, status 0

Every step exited 0 and the run's status is 0. Each whole sign-off passed
with the release bars: ``eye_lane`` and ``eye_lane_18g`` with 28 checks,
``travertine_eye``, ``travertine_eye_18g`` and ``travertine_eye_rf64`` with
30 (``record`` and the power goal included, ``levels`` included at RF64,
where the 17G partition's own run of the same clone stood beside it). Every
own check passed at each configuration, as did the views check of each
configuration's views, the RF64 unit test and the equivalence of each
routed netlist.

The five final DEFs equal the working builds': 17G lane ``bd4e1d53`` and top
``3db0717f``, 18G lane ``b23948ba`` and top ``ce604787`` (release 1.3's, so
the 17G and 18G parts are unchanged), and RF64 top ``f7cb43cf``
(``runs/rf64_1.rst``). The RF64 figures equal those recorded from the
working build: setup +22.5 ps at SS, hold +15.3 ps at FF, 144.6 mW with the
partitions on the workload (goal 162.8 mW), drop 1.11% VDD and 1.26% VSS
(limit 2.2%), 68,438 um2 (goal 69,500), 38,513 placed cells, no routing or
drc violation, and in its own checks ``core_clk`` skew 87.1 ps at SS against
100 and insertion 435.7 ps. The 17G and 18G figures equal release 1.3's.

Not judged by this run: the drc windows outside the 144 that its seed drew
on the RF64 top (seeds 2 to 8 on the working build judged 309 of 720 in
all), RF64's power and drop with the acquisition window open (estimated at
224 mW or more, and about 1.7% VDD and 1.9% VSS), and the items under the
README's "What sign-off leaves out".
