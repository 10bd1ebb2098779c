eye_lane: first routed layout
=============================

This run takes the lane partition from its placed database through scan
stitching, clock trees, global and detailed routing to GDS and the views
that the top reads. The netlist and the floorplan are those of
`place_2 <place_2.rst>`_. The whole lane flow, floorplan to views, takes
under a minute (``make place-lane route-lane abstract-lane``).

Stages
------

==============  ==================================  =============================================
Stage           Script                              Saved as
==============  ==================================  =============================================
stitch          ``flow/eye_lane_scan_stitch.tcl``   ``stitch.odb``, after global placement
detailed place  ``flow/detail_place.tcl``           ``place.odb``
clock tree      ``flow/eye_lane_clock_tree.tcl``    ``tree.odb``, with ADC hold delay and repair
global route    ``flow/eye_lane_global_route.tcl``  ``global_route.odb``
shift hold      ``flow/eye_lane_shift_hold.tcl``    ``shift_hold.odb``, hold repair in the shift mode
detailed route  ``flow/eye_lane_detail_route.tcl``  ``route.odb``, fill and decap placed first
final           ``flow/eye_lane_final.tcl``         ``final.odb``, ``final.def``, ``final.v``, ``final.spef``
GDS             ``flow/gds_merge.py``               ``final.gds``
views           ``flow/abstract.tcl``               ``abstract/``: LEF and one Liberty a corner
==============  ==================================  =============================================

Every stage saves a database and a DEF under ``build/eye_lane/``. From the
clock tree on, each session loads the slow (SS) and the fast (FF) corner
together, repairs setup at the slow one and hold at the fast one.

Scan chains
-----------

The stitch orders the flops of each clock in upright strips about 6 um
wide, down one strip and up the next, so each chain starts and ends at the
north edge where its ports are. The clock gate's flops belong to
``lane_clk``, which feeds the gate. A synchronizer's first stage is always
followed by its own second stage, and each chain ends on a plain flop.
ASAP7's scan flop has only QN, so every link inverts, and test patterns
have to allow for one inversion at each flop of a chain.

.. code-block:: text

   Chain 0 on lane_clk: 2567 flops, 8 synchronizer pairs, from u_buffer.wr_gray[3] to u_buffer.entries[3][21]
   Chain 1 on core_clk: 129 flops, 8 synchronizer pairs, from u_buffer.rd_gray[3] to u_buffer.rd_data[11]
   Scan enable tree: 156 buffers, 2696 SE pins, widest fanout 44

The same stage puts a buffer on every port (58 inputs and 96 outputs, with
``scan_en`` and ``test_mode`` buffered by hand because case analysis holds
them). ``flow/eye_lane_scan_check.tcl`` traces both chains from
``scan_in`` to ``scan_out`` on the stitched and on the final database. It
was seen to fail on two bad copies of the stitched database: a
``core_clk`` flop moved into chain 0 (``u_buffer.rd_data[5] is clocked by
core_clk, not lane_clk``) and a flop whose input was joined to its
predecessor's (``reaches 2 scan inputs or ports``, 28 flops on no chain).

Clock trees
-----------

Clock wires are estimated as M5 (``set_wire_rc -clock -layer M5``), and
the tree is built from BUFx12 with ``-max_skew 40``. ``lane_clk`` got 87
buffers in four levels and ``core_clk`` 6 in two. The latencies below are
from the routed layout with extracted parasitics and include the 5% derates,
so each spread holds the early and late derate difference as well.

==========  ======  =======================  ==============  =================
Clock       Corner  Latency (ps)             Spread (ps)     Target
==========  ======  =======================  ==============  =================
lane_clk    SS      147.3 to 185.5           38.2            250 at the phase-code flops, 80 skew, 350 insertion
lane_clk    FF      76.3 to 99.3             23.0
core_clk    SS      80.3 to 95.8             15.6            short, the top balances it
core_clk    FF      42.8 to 51.7             8.9
==========  ======  =======================  ==============  =================

The phase-code flops see the clock at 180 ps at SS, so the phase-code
output keeps 72 ps of its budget:

.. code-block:: text

   178.6 ^ clkbuf_leaf_7_lane_clk/Y (BUFx12_ASAP7_75t_R)
   180.0 ^ u_loop.phase_code[3]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
   298.7 v u_loop.phase_code[3]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_R)
   360.9 ^ phase_code[3] (out)
  -480.0   output external delay
    72.0   slack (MET)

ADC hold delay
--------------

The ADC inputs hold for 40 ps after the lane clock pin, and the capture
flops see the clock about 90 ps later at FF. Every input therefore missed
hold by about 63 ps after the tree. The clock-tree stage puts delay cells
(HB4xp67, about 36 ps each at FF) in front of each capture flop, one at a
time until the fast-corner hold slack is over 10 ps, and keeps them from
repair. Every one of the 33 inputs took two, 66 cells in all:

.. code-block:: text

   port             before    after  cells
   adc_valid         -63.9     17.6      2
   adc_data[7]       -63.1     18.6      2
   adc_data[0]       -62.8     18.9      2

Timing and routing
------------------

A first build repaired hold with a margin of 5 ps and reached +7.5 ps at FF
in sign-off. Because hold inside a partition reads a few ps worse in flat
timing at the top, the margin was raised to 12 ps at the tree and at global
route. That took 208 hold buffers in all, against 139, and cost no setup:

=======================  =========  =========  ==========  ===========  ========  ===
Layout                   Stage      WNS SS     Hold FF     Overflow     DRC       Area
=======================  =========  =========  ==========  ===========  ========  ===
hold margin 5 ps         routed     +25.7      +7.8        0            0         2,628
hold margin 12 ps        tree       +33.5      +12.0       n/a          n/a       n/a
hold margin 12 ps        global     +38.1      +12.0       0            n/a       n/a
hold margin 12 ps        routed     +44.5      +11.0       0            0         2,637
shift hold, new SDC      routed     +44.3      +11.0       0            0         2,640
=======================  =========  =========  ==========  ===========  ========  ===

Slack is in ps, area in um2. TNS is 0 at both corners in every row. The
last row is the layout as it stands, rebuilt after the shift-mode reset
constraints changed (see `eye_lane_signoff_1 <eye_lane_signoff_1.rst>`_);
its shift-mode hold stage added 30 buffers on the resets' paths into the
other domain's synchronizers. Global
routing used 17% of the resources on M2 to M6 with no overflow anywhere, and
detailed routing ended with no violation. ASAP7's technology LEF has no
antenna rules, so the antenna check counts nothing here. After the tree,
8.6% of the 17,419 cells (fill, decap and taps aside) are SLVT, all of them
chosen by repair.

Views
-----

The abstract LEF and the slow, typical and fast timing models are written
from ``final.odb`` and ``final.spef``, each corner in a session of its own,
from the lane constraints without their ``set_driving_cell`` lines. The GDS
is merged by KLayout from the final DEF with the platform's technology file,
run in the DEF's folder and with the LEF paths given in full. The merge
stops if the result has no V1, V2 or V3 shapes.

Each view carries its own corner's figures, as the first entry of each
table (lightest load or sharpest edge) shows:

=========  ==================================  ==========================
View       ``lane_clk`` to ``phase_code[0]``   ``adc_data[0]`` hold
=========  ==================================  ==========================
slow       244.7 ps                            -82.5 ps
typical    170.7 ps                            -50.0 ps
fast       132.9 ps                            -31.2 ps
=========  ==================================  ==========================

The picture of the routed partition is ``doc/images/eye_lane_routed.png``.

What failed or was not checked
------------------------------

No scan shift simulation has been run through the stitched chains yet, so
the chains are known only from the tracing check. No ECO stage was needed,
since no layout or timing check fails on the routed database.
