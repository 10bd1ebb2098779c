make signoff from a clean checkout, run 2: SIGNOFF PASS at both levels, views check open
========================================================================================

``make signoff THREADS=4 PNR_THREADS=4 PNR_ROUTE_THREADS=4`` ran once as one
command in a fresh clone of commit c823c32 beside the specification's lock,
with an empty ``build/``, from 20:59:53 to 22:47:26 UTC (108 minutes). A
first start of the same command at 95756bd was stopped after eight minutes,
in the lane's sign-off, because the views check still left bounded port
paths uncompared. Its summary (``build/signoff_summary.txt``), shortened:

.. code-block:: text

   make signoff at c823c32, THREADS=4
   start 2026-12-23 20:59:53 UTC
   layout_eye_lane: exit 0
   equiv_final: exit 0
   eye_lane: exit 0, SIGNOFF PASS eye_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   layout_travertine_eye: exit 0
   power_sources: exit 0, PASS power sources: signoff/travertine_eye.toml holds the built bump points (VDD 216, VSS 216)
   travertine_eye: exit 0, SIGNOFF PASS travertine_eye: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own_checks: exit 0, PASS reset_four_state
   views: exit 0
   views_check: FAILED, FAIL views_check: 32 path groups read better on the Liberty view: func/slow/u_lane0/core_rst_n, ...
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
   FAIL views_check: 32 path groups read better on the Liberty view: ...
   end 2026-12-23 22:47:26 UTC, status 1

The status is 1 from the views check alone. Its 32 groups are the crossing
bounds into the partitions: ``window_open`` of each lane in both modes at
SS and FF (16), and ``lane_rst_n`` and ``core_rst_n`` of each lane in the
functional mode at SS and FF (16). They read 143 to 144 ps better on the
partition's models at SS and 77 to 78 ps better at FF, the cause given in
`views_check_modes <views_check_modes.rst>`_. The row stands in
``signoff/pending``.

The lock check passed at the lane, which gives the 28 checks (27 at
f579c98, where no lock lay beside the clone). The top has 30, the lock
included.

Figures against release 1.0
---------------------------

Both final DEFs are byte for byte those of release 1.0's run, and every
figure of the README's table came out the same.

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

The top's shift mode is now signed off on the partition's shift-mode
models, at WC, TC and BC (the kit's SS, TT and FF libraries), slack in ps:

.. code-block:: text

   mode   corner  setup   hold
   func   SS       44.9   26.4
   func   TT      155.4   19.0
   func   FF      212.1   13.3
   shift  WC      376.8   26.4
   shift  TC      522.3   19.0
   shift  BC      599.1   13.3

Flat timing of the top with the partitions' own netlists gave the figures
of release 1.0 (``runs/make_signoff_1.rst``), for example func at SS: cfg
+90.1, core +46.9, lanes +27.7 ps on setup, and func at FF: +14.8, +11.7,
+11.8 ps on hold.

What was not run
----------------

``signoff run --release`` was not run on this build, because its bar allows
nothing open and the views check's row stands in ``signoff/pending``. The
drc check judged 132 of the top's 660 windows and 36 of the lane's 49 here.
Drc runs with other seeds on the same layouts are in
`signoff_coverage <signoff_coverage.rst>`_.
