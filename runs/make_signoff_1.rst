make signoff from a clean checkout, run 1: SIGNOFF PASS at both levels
=======================================================================

``make signoff THREADS=4 PNR_THREADS=4 PNR_ROUTE_THREADS=4`` ran once as one
command in a fresh clone of commit f579c98, with an empty ``build/`` and
nothing else writing to it, from 14:19:00 to 15:46:59 UTC. It synthesized
both levels from the frozen RTL (7d40ac8), laid out the lane partition to
GDS and its views, ran the whole sign-off on it, laid out the top on those
views, checked the bump points, ran the whole sign-off on the top, then the
project's own scripts and the hand-off views. Its summary
(``build/signoff_summary.txt``), shortened:

.. code-block:: text

   make signoff at f579c98, THREADS=4
   start 2026-12-23 14:19:00 UTC
   eye_lane: SIGNOFF PASS eye_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   power_sources: PASS power sources: signoff/travertine_eye.toml holds the built bump points (VDD 216, VSS 216)
   travertine_eye: SIGNOFF PASS travertine_eye: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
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
   end 2026-12-23 15:46:59 UTC, status 1

The command's status is 1 only because of the views check below.

The lock check reads the specification's lock beside the checkout, which a
clone in another folder does not have, so it was not applicable there. It
passes in the working checkout and in CI.

Figures
-------

Both layouts matched the ones built step by step before
(`travertine_eye_outline <travertine_eye_outline.rst>`_): the top's flow
report gave the same slacks, cells and bump points, and the sign-off's
recorded figures all lay within 2% (the record check passed at both
levels).

==================================  ==================  ==================
Figure                              ``eye_lane``        ``travertine_eye``
==================================  ==================  ==================
setup WNS, sign-off                 +34.6 ps            +44.9 ps
hold WNS, sign-off                  +11.4 ps            +13.3 ps
static IR drop, VDD / VSS           0.30% / 0.29%       1.55% / 1.72%
power (TT, bench activity)          10.0 mW             191.4 mW
die area                            4,545.3 um2         61,296 um2
cells at synthesis                  15,695              21,336
timed endpoints                     10,962              30,238
==================================  ==================  ==================

Flat timing of the top with the partitions' own netlists and parasitics
(``flat_timing.tcl``), slack in ps:

.. code-block:: text

   mode   corner  cfg_clk setup/hold  core_clk setup/hold  laneN_clk setup/hold
   func   SS          90.1 / 27.6        46.9 / 32.7          27.7 / 28.1
   func   FF         421.0 / 14.8       213.9 / 11.7         279.4 / 11.8
   shift  SS        5475.3 / 41.8       237.4 / 32.7          76.9 / 30.2
   shift  FF        6077.8 / 15.6       324.0 / 11.7         319.7 / 11.8

Worst path of each clock, flat across both levels (``build/checks/flat_timing_*.paths``;
the four lanes alike, lane 0 shown; ``path`` marks a bounded crossing):

.. code-block:: text

   func, SS, setup
     cfg_clk    u_lane0/u_settings.reg_ack -> u_axi_regs.s_axi_rdata[21]                 +90.1
     core_clk   arm (port) -> u_arm_unit.remaining[23]                                   +46.9
     lane0_clk  u_lane0/u_ted.last_value[1] -> u_lane0/u_ted.backward_sum[13]            +27.7
     path       u_lane0/u_settings.held_address[0] -> u_lane0/u_adapt.h1_triple[8]       +76.9
     path       u_lane0/u_buffer.wr_gray[0] -> u_lane0/u_buffer.u_wr_gray_sync.stage1[0] +237.4
   func, FF, hold
     cfg_clk    u_axi_regs.bin_center[18] -> u_axi_regs.lane_req[3]                      +14.8
     core_clk   u_lane0/u_settings.reg_rdata[9] -> u_lane0/u_settings.reg_rdata[0]       +11.7
     lane0_clk  u_lane0/u_ffe.out_sample[24] -> u_lane0/u_ffe.product_lower[3][6][7]     +11.8
   shift, SS, setup (10 ns)
     core_clk   core_rst_n (port) -> u_lane3/u_settings.reg_rdata[23]                    +5824.1
     lane0_clk  lane0_rst_n (port) -> u_lane0/u_adapt.threshold[5]                       +5596.8
   shift, FF, hold
     cfg_clk    s_axi_wdata[17] (port) -> u_axi_regs.data[17]                            +15.6
     core_clk   u_lane0/u_settings.reg_rdata[9] -> u_lane0/u_settings.reg_rdata[0]       +11.7
     lane0_clk  u_lane0/u_ffe.out_sample[24] -> u_lane0/u_ffe.product_lower[3][6][7]     +11.8

Gray pointer buses at the top (every partition alike), and the
``window_open`` branches:

.. code-block:: text

   SS: wr_gray 126.9 ps, spread 13.2 ps; rd_gray 135.9 ps, spread 18.6 ps (800/150)
   FF: wr_gray  57.9 ps, spread  3.6 ps; rd_gray  62.1 ps, spread  6.5 ps
   window_open arrival spread: SS rise 5.5 ps, fall 4.8 ps; FF 2.5 ps, 2.4 ps (limit 30 ps)

Clock trees at SS: ``core_clk`` insertion 417.7 ps and skew 78.0 ps across
both levels, ``cfg_clk`` insertion 430.7 ps, skew of the two clocks' sinks
91.1 ps (limits 600 and 100 ps); lane clocks 186.8 ps from the partition
pin, 184.6 ps to the phase-code flops, 7.7 ps skew. Utilization at the
start: 57.8% lane, 52.0% top. SLVT: 9.3% lane, 4.8% top.

The bench figures of both levels' sign-off (RTL and netlists): 4 symbols a
lane cycle a lane with none dropped in ``workload``, and in ``ppm`` (lanes
at ±300 ppm with random phase) a peak write-side fill of 4 of 8 and window
spreads of 725.7 ps (open) and 775.1 ps (close), within one lane cycle
(941 ps).

Hand-off views
--------------

``make views`` wrote every view of both levels. ``make views-check`` failed,
as it had on the earlier layout. In shift mode the partition's timing
models read up to 144 ps better on setup than flat timing, because they are
written from the functional constraints, and the model writer leaves out
the partition's ``-through`` and ``-to`` bounds. Functional mode agrees
within 10 ps at both corners. The row stands in ``signoff/pending``.

.. code-block:: text

   Mode shift, slow corner (SS)
   clock       setup Liberty   setup flat   hold Liberty    hold flat  verdict
   core_clk           5855.2       5824.1           42.1         42.1  FAIL: setup 31.1 ps better on Liberty
   lane0_clk           380.4        236.5           65.0        122.7  FAIL: setup 144.0 ps better on Liberty

Release bars
------------

After this run, ``signoff run --release`` ran once on each level of the same
build in the clone (4 threads, its own output folders), with the pending
list of f579c98, which was empty:

.. code-block:: text

   SIGNOFF PASS eye_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS travertine_eye: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The views check's row was added to the pending list after these runs, so
the release bars have not read it.
