travertine_eye: first routed layout
===================================

This run takes the top from its scan database through stitching, clock
trees, repair and routing to GDS. The netlist is that of
`place_2 <place_2.rst>`_, and the partition is read through the views
written from its routed database (`eye_lane_route_1 <eye_lane_route_1.rst>`_),
so all top figures rest on the partition's timing model and are estimates
until flat timing runs. The whole top, floorplan to final database, takes
under two minutes on four threads, and the same inputs gave the same DEF
twice. The partition's views were rewritten twice during this work (06:26
and 07:36), and the top was rebuilt from its floorplan each time. The
figures below are those of the last build (die 290.68 x 203.85 um), with
the shift-mode hold stage and the grid that
`travertine_eye_signoff_1 <travertine_eye_signoff_1.rst>`_ arrived at.

Stages
------

==============  =======================================  ================================================
Stage           Script                                   Saved as
==============  =======================================  ================================================
floorplan       ``flow/travertine_eye_floorplan.tcl``    ``floorplan.odb``, with the grid
scan swap       ``flow/scan_swap.tcl``                   ``scan.odb``
placement       ``flow/travertine_eye_global_place.tcl`` ``gpl.odb``, without the placer's repairs
stitch          ``flow/travertine_eye_stitch.tcl``       ``stitch.odb``: chains, port buffers, repair
clock trees     ``flow/travertine_eye_clock.tcl``        ``clock.odb``, report ``reports/clock.rpt``
repair          ``flow/travertine_eye_repair.tcl``       ``repair.odb``: setup at SS, hold at both corners
shift hold      ``flow/travertine_eye_shift_hold.tcl``   ``shift_hold.odb``: hold in the shift mode
routing         ``flow/travertine_eye_route.tcl``        ``global_route.odb``, ``route.odb``
final           ``flow/travertine_eye_final.tcl``        ``final.odb``, ``final.def``, ``final.v``, ``final.spef``
GDS             ``flow/travertine_eye_gds.py``           ``final.gds``
==============  =======================================  ================================================

``make route-top`` (``tools/pnr_top.mk``) runs them in order and draws
``doc/images/travertine_eye_routed.png``. From the clock trees on, each
session loads the slow (SS, maximum RC) and the fast (FF, minimum RC)
corner.

Scan chains
-----------

The top has no register on a lane clock, so it has two chains: 6,006
``core_clk`` flops from ``scan_in[0]`` to ``scan_out[0]`` and 243
``cfg_clk`` flops (60 of them behind the register gate) from ``scan_in[1]``
to ``scan_out[1]``. Neither crosses a clock, so neither needs a lockup
latch. Each sweeps the die in strips 10.8 um high, and each synchronizer's
first stage is followed by its own second stage. A chain's last QN reaches
its port through a buffer, and the tie cell that held both outputs low is
gone. Chains 2 to 9 pass through to the partitions as the RTL wires them.
``scan_en`` is buffered as a case port and reaches its 6,249 SE pins
through a tree, and every other port that switches got a buffer (214
inputs and 84 outputs). With the repairs, the stage added 3,243 buffers. The lane ports' buffers stand in eight rows left
free under the partitions.

Clock trees
-----------

``core_clk`` enters at the notch's inner corner and runs along the top of
the band as a binary tree on a line: a root at the port, a buffer midway
between the four memory groups, one midway between each pair and a tap
under each group. Each sink goes to the tap of its column, and the tool
builds the tree below each tap. The taps came out with mean arrivals up to
134 ps apart, so the earliest tap gets one more cell at a time, for 16
rounds at most or until all lie within 16 ps:

.. code-block:: text

   Tap means at the slow corner: core_clk_tap0 356.1 core_clk_tap1 320.3 core_clk_tap2 320.5 core_clk_tap3 335.0 cfg_clk_tap 222.3 cfg_clk_gate 296.6
   Tap means at the slow corner: core_clk_tap0 356.1 core_clk_tap1 369.7 core_clk_tap2 358.1 core_clk_tap3 361.3 cfg_clk_tap 369.7 cfg_clk_gate 370.4

``cfg_clk`` has a trunk of the same four cells to the west end of the band,
and its register gate is balanced like a tap. The memories' clock pins were
taken off the tree and each memory got a buffer at its pins, fed from the
net that feeds its bank's nearest leaf. Hanging them on the leaf nets
directly slowed those leaves and spread the top's registers over 259 ps. Each
partition's ``core_clk`` pin gets its own branch from its tap, which
arrives early by about the partition's own insertion (88.5 ps at SS and
47.5 ps at FF, from the partition's report). Each lane clock port drives its
partition's pin through one buffer (27 to 32 ps at SS).

``window_open`` leaves its flop through a buffer midway between the middle
two partitions' pins, which drives a buffer midway between each pair. The
repair first put an extra buffer on the outer branches, which spread the
arrivals by 49 ps, so the three branch nets are now held too.

Arrivals from ``reports/clock.rpt`` on the final database, with extracted
parasitics, midway between early and late:

=========================================================  ==========  ==========  ==========
Figure                                                     SS (ps)     FF (ps)     Target
=========================================================  ==========  ==========  ==========
``core_clk`` top registers                                 296 to 361  158 to 206
memories' clock pins                                       327 to 381  181 to 217
partitions' registers (pin plus own insertion)             321 to 347  175 to 190
``core_clk`` skew over both levels                         84.7        58.8        100
``core_clk`` insertion, at most                            381.0       217.2       600
``cfg_clk`` registers                                      343 to 350  179 to 185
``cfg_clk`` against ``core_clk``, extremes                 53.7        27.5        100
``window_open`` spread at the four partition pins          12.4        13.0        30
=========================================================  ==========  ==========  ==========

Routing
-------

Signals and clocks route on M2 to M7, with a global-route adjustment of
0.25. The first global route overflowed:

.. code-block:: text

   [WARNING GRT-9012] 11% of the die asks for more than detailed routing can fill, up to 235% near (80.9, 192.7) um.
   [ERROR GRT-0116] Global routing finished with congestion.

The hot edges ran along the top of the memory columns, and their nets
joined bank registers in a channel to bank gates placed outside it. The
floorplan now puts those gates into the fences (see
`travertine_eye_buffers <travertine_eye_buffers.rst>`_), and global routing
then ended with no overflow:

.. code-block:: text

   [INFO GRT-9010] 71 gcell edges exceed the adjusted capacity by 71 tracks; all have free tracks.

Four more faults came from detailed routing and sign-off's checks, and each
was mended in the floorplan or the route script:

=============================================  ==========================================  =============================================
Seen                                           Cause                                       Fix
=============================================  ==========================================  =============================================
DRT-0073, 534 partition pins without access    partitions 73.332 um apart, off the M5      partitions on multiples of 0.432 um
                                               pitch
DRT-0073, 2,940 memory pins without access     memories off the M4 pitch in y              memories on multiples of 0.048 um
2,790 markers, most of them on M4 at the R0    an M5 track through every pin, so all       R0 memories 32 nm off that track, as the MY
memories' pins                                 vias stacked on one track                   ones are: 2 markers left
5,826 buffers from ``repair_design`` on the    buffering over blocks against switching     only ``repair_timing`` on the global routes
global routes                                  neighbours, which no limit asks for
2 markers on the clock pins                    pins off the M4 tracks                      pins on the tracks
1 M2 end-of-line marker at the notch           rails ending on the obstruction's edge      rows stop four sites short of the notch
``check_placement`` without a verdict in       no row at 8 heights, since the partitions   rows in the gaps between partitions, under
sign-off (vector range error)                  and halos span the whole core               their blockages
=============================================  ==========================================  =============================================

Detailed routing then finished with no violation in 16 s, and
``drt::check_drc`` on the final database found none.

Results
-------

Setup is at the slow corner and hold at the fast one, with propagated
clocks, extracted parasitics, 5% derates and the constraints' uncertainty:

==================  ==========  ==========  ==========  ==========  =========  ======  ===========
Stage               Setup WNS   Setup TNS   Hold (FF)   Hold (SS)   Overflow   DRC     Area (um2)
==================  ==========  ==========  ==========  ==========  =========  ======  ===========
repair (placement)  +3.5        0           +5.9        +17.0       n/a        n/a     27,810
global route        +17.3       0           +11.8       +31.1       0          n/a     27,948
final (extracted)   +17.4       0           +15.0       +35.1       0          0       27,948
==================  ==========  ==========  ==========  ==========  =========  ======  ===========

The final database holds 33,003 cells besides the macros, of which 16,170
are buffers and inverters (513 in clock trees) and 5.9% are SLVT. Hold
repair put 3,986 buffers in at the repair stage, most of them in front of
the memories' inputs. The shift-mode stage added 989 with its 20 ps margin,
most of them on scan paths that met hold narrowly; with a 5 ps margin it
added 116, and the core reset's first stage then missed hold in shift mode
by 5.2 ps after extraction. The worst setup path is a reset path (``core_rst_n`` to a
configuration register) under its 800 ps bound, and the phase-code outputs
met with 88 ps to spare at SS against the partition's view in the first
build.

What failed or was not checked
------------------------------

The clock-tree figures count the partition's insertion from its own
report, and the top is timed against the partition's timing views, not
flat. The memories have only a typical view. No shift simulation through
the top's chains and no flat timing ran. The sign-off run on this layout is
recorded in `travertine_eye_signoff_1 <travertine_eye_signoff_1.rst>`_.
