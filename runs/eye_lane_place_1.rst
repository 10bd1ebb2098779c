eye_lane: first placement
=========================

This run takes the lane partition from its synthesized netlist (13,312
cells, 2,322 registers, 1,913 um2) through floorplan, scan swap, global and
detailed placement, and reports slow-corner timing with ideal clocks.

Floorplan
---------

The core is sized for the cells after the scan swap, so every flop counts at
the area of its scan twin. That gives 2,083 um2 of cells, and at the starting
utilization of 58% a square core of 59.94 x 59.94 um. The die adds four rows
(1.08 um) on each side for the pins, so it is 62.10 x 62.10 um.

======================  ===============================================================
Item                    Setting
======================  ===============================================================
Rows                    222 rows of the ASAP7 site, taps every 25 um
South pins (M5)         ``lane_clk``, ``lane_rst_n``, ``adc_data``, ``adc_valid``, ``phase_code``
North pins (M5)         every other port, scan ports included
Elastic buffer          475 cells, both halves, fenced into the top 22 rows
Phase-code registers    8 flops fenced into the bottom 4 rows
Power grid              M1 and M2 rails, M5 and M6 straps at 4.32 um, pins on M6
Routing layers          M2 to M6 for signals, M4 to M6 for clocks
======================  ===============================================================

All 2,322 flops have a scan twin and were swapped (SDFH for DFFHQN). The only
sequential cell left is the clock gate ``u_settings.u_bank_gate.u_icg``. Scan
enable is wired to ``scan_en``, and each scan input loops back to its own
flop until the chains are stitched.

Timing
------

============  ===========  ========  ===========  ===============================================
Clock         Period (ps)  WNS (ps)  Target (ps)  Worst path
============  ===========  ========  ===========  ===============================================
``lane_clk``  941.18       +3.6      -47          ``lane_ted`` backward sum, 24 cells
``core_clk``  888.89       +112.9    -44          ``reg_wdata`` to the held data, 8 cells
============  ===========  ========  ===========  ===============================================

The worst hold slack is +13.9 ps with ideal clocks. Density overflow ended
at 0.097, and detailed placement finished at 59.7% of the core.

The worst lane path is stage 7, the Mueller-Muller error of ``lane_ted``:
the stored value of the previous word's last sample, through the product and
the sum over the word, into ``backward_sum``. It is 24 cells deep, nine of
them full adders or majority gates:

.. code-block:: text

   v u_ted.last_value[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)          67.5
   v _25390_/CON (FAx1_ASAP7_75t_L)                                158.9
   v _25430_/SN (FAx1_ASAP7_75t_L)                                 404.7
   ^ _25746_/SN (FAx1_ASAP7_75t_L)                                 692.2
   v _25770_/Y (XNOR2x1_ASAP7_75t_R)                               885.7
   v u_ted.backward_sum[12]$_DFF_P_/D                              885.8
     library setup time                                            -23.5
     slack (MET)                                                     3.6

The netlists of the same day placed between -18.0 and +12.2 ps on the lane
clock, always inside the 47 ps that the timing plan allows at placement, so
no RTL change is asked for yet. The worst path moved between two stages:

=========  ======================================================================  =====  ==========
Netlist    Worst lane path                                                         Cells  Slack (ps)
=========  ======================================================================  =====  ==========
1          ``u_dfe.out_value[31]`` to ``u_ted.timing_error[13]``                   21     -8.0
2          ``u_dfe.out_symbol[4]`` to ``u_ted.forward_sum[13]``                    17     +12.2
3          ``u_adapt.h1_accumulator[9]`` to ``u_dfe.candidate_symbol[20]``         18     -18.0
4 (this)   ``u_ted.last_value[1]`` to ``u_ted.backward_sum[12]``                   24     +3.6
=========  ======================================================================  =====  ==========

Netlist 3 shows the DFE candidate stage (``f - h1 * val(a)`` and its slice)
built as a ripple of seven full adders, 389 ps of its 897. The error sum of
``lane_ted`` and that candidate stage are the two to watch as the FFE grows.

What failed or was not checked
------------------------------

The placement checks and the floorplan check pass on this run. With the lane
constraints of the first runs, five synchronizer inputs were unconstrained
endpoints, because their ports (``lane_rst_n``, ``core_rst_n``,
``window_open``) carried a ``set_max_delay`` but no input delay. Hold at the
fast corner, the clock tree, routing and IR drop are not part of this run.
