travertine_eye: first placement
===============================

This run places the top from its synthesized netlist (21,269 cells with
6,249 registers, the four partitions as blocks and the sixteen memories)
against the lane partition's abstract and slow timing view, both written from
the placed partition of `eye_lane_place_1 <eye_lane_place_1.rst>`_. Its
timing is therefore an estimate until the partition is routed.

Floorplan
---------

The die is rectangular, and the clock synthesizer's corner is cut out of it:
the notch has no rows, a hard placement blockage and an obstruction on M1 to
M9, so the placeable area is the L. The width comes from the partition row
and the height from 52% utilization over the L.

====================================  ========================
Figure                                Value
====================================  ========================
Partition (die)                       62.10 x 62.10 um, 4 of them
Memories                              16 x 8.36 x 33.6 um, 4,494 um2
Top cells, flops at scan size         3,817 um2
Die                                   268.92 x 197.64 um
Notch (northeast)                     from (174.80, 118.80) um to the die corner
L area                                45,729 um2
Utilization over the L                51.9%
====================================  ========================

The four partitions stand on the south edge in lane order, 5.4 um apart.
Those gaps carry wires only. The memories fill the north arm as four groups
in lane order over equal shares of the arm, so lane 3's group ends at the
notch. In each group an MY column and an R0 column, two memories high, face
each other across an 11.88 um channel. Each lane's banks and bins (529 um2)
are fenced into that channel and into 7.29 um of rows under the group.
Memories are R0 or MY only.

Each ``laneN_*`` pin stands on the south edge under the partition pin that
it feeds. ``core_clk`` and ``cfg_clk`` enter just under the notch's south
edge, 2 and 4 um east of its inner corner, and every other port is on the
west edge. Signals route on M2 to M7.

The grid has M1 and M2 rails and M5 and M6 straps over the top's rows, M7
straps over the whole L that pick up the partitions' M6 pins, and M8 and M9
straps of 1.6 um at a 25 um pitch. For drop analysis we feed each rail at
points 50 um apart on every other M9 strap, 18 points on VDD and 20 on VSS
(``power_sources.toml`` beside the database), as bumps would.

All 6,249 flops were swapped for scan flops. The clock gate
``u_axi_regs.u_register_gate.u_icg`` is the only other sequential cell.

Timing
------

=============  ===========  ========  ===========  =========================================
Clock          Period (ps)  WNS (ps)  Target (ps)  Worst path
=============  ===========  ========  ===========  =========================================
``core_clk``   888.89       +17.4     -44          bank increment, ``s3`` to ``s4``, 17 cells
``cfg_clk``    1777.78      +91.0     -89          lane 2 port to ``s_axi_rdata``, 18 cells
``laneN_clk``  941.18       +253.5    -47          partition to ``laneN_phase_code``
=============  ===========  ========  ===========  =========================================

Worst hold slack is +22.4 ps with ideal clocks, and density overflow ended at
0.096. The worst path is the increment loop of one bank, from the forwarding
choice through its OR tree to the write word. A quarter of it is the chain of
four buffers that fans the choice out to the word's 64 bits:

.. code-block:: text

   v u_bank_lane1_pos2.s3_pick_low[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)    88.4
   v rebuffer3929/Y (BUFx4f_ASAP7_75t_R)                                 291.4   fanout 16
   v _28209_/Y (OR5x1_ASAP7_75t_SL)                                      524.9
   ^ _28523_/Y (OAI22x1_ASAP7_75t_R)                                     785.5
   ^ u_bank_lane1_pos2.s4_word[51]$_DFF_P_/D                             786.9
     library setup time                                                  -57.9
     slack (MET)                                                          17.4

The netlists of the same day placed this loop at +41.2, +91.9 and +17.4 ps.
It meets, but the fanout of the forwarding choice is the first thing to
shorten if it drops. A copy of the choice register for each half of the
word could take part of the buffer chain out of the loop.

What failed or was not checked
------------------------------

The placement checks find 8 unconstrained endpoints in the top's
constraints, ``scan_out[2]`` to ``scan_out[9]`` (the partitions' chains),
so CI at the top would be red. An earlier version of the constraints also
left the two reset synchronizers and the partitions' reset pins
unconstrained. The layout checks themselves pass: no macro fault, all
supplies connected, and pins, notch and orientation as planned.

Timing-driven global placement grew the top's movable cells outside the
fences by 36% (621 um2 net), and the placed database holds 10,836 of its
buffers. In the previous netlist's run 8,519 of 10,838 stood in the memory
arm and the rest in the band, mostly BUFx2 and BUFx3. Their cause is not found yet. They must be understood before the
clock tree, because they crowd the memory channels.

The clock trunk, the matched ``window_open`` branches, hold at the fast
corner, routing and IR drop are not part of this run.
