Placement at seven FFE taps
===========================

This run rebuilt both levels from the RTL at commit b16931b, after
``FFE_TAPS`` was set to 7 and the FFE's partial sums were regrouped by pairs
of taps. Synthesis, floorplan, scan swap, global and detailed placement ran
with the committed scripts (``make place-lane abstract-lane place-top``). The
top was timed against the partition's timing views written from this placed
partition, so its figures are estimates.

===================  ==============  ==================================
Figure               ``eye_lane``    ``travertine_eye``
===================  ==============  ==================================
synthesized cells    16,190          21,269 (top's own logic)
die (um)             67.93 x 68.04   292.25 x 205.20, L of 51,574 um2
density overflow     0.095           0.096
design area (um2)    2,574           27,996 (partitions and memories in)
utilization          59%             48% of the rectangle
===================  ==============  ==================================

Worst setup slack at the slow corner (SS, 0.63 V, 100 C) with ideal clocks,
5% derates, 3% setup uncertainty and placement parasitics:

=====================  ===========  ==========  =================
Clock                  Period (ps)  WNS (ps)    Within 5% target
=====================  ===========  ==========  =================
``lane_clk``           941.18       +11.6       yes (-47)
lane ``core_clk``      888.89       +72.1       yes (-44)
top ``core_clk``       888.89       +28.9       yes (-44)
``cfg_clk``            1777.78      +111.2      yes (-89)
``laneN_clk``          941.18       +276.8      yes (-47)
=====================  ===========  ==========  =================

The top's worst ``core_clk`` path is a bank's increment loop, from the
oldest history register through the forwarding choice and the saturating
increment into the write register (excerpt of the placed report):

.. code-block:: text

   0.0 ^ u_bank_lane1_pos3.s5_word[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  92.3 v u_bank_lane1_pos3.s5_word[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
 149.3 v rebuffer4098/Y (BUFx2_ASAP7_75t_R)
 ...   (20 cells: forwarding select, OR tree of the increment's carry)
 787.6 ^ u_bank_lane1_pos3.s4_word[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
 816.4   data required time (888.9 less 26.7 uncertainty and 45.8 setup)
  28.9   slack (MET)


Worst hold slack with ideal clocks was +20.0 ps in the partition and
+22.5 ps at the top. The partition's report lists the crossings first, since
their bounds leave the least room: the held register address, through the
preset decode, into ``u_adapt.h1_triple`` took 707.8 ps of its 800 ps bound
(50.4 ps of slack after setup).

The top again added about 10,000 buffers during timing-driven placement
(repair_design grew the area by 37%). They cluster in the memory arm, on the
banks' wide fan-out nets. This is open and is the first thing to explain
before the clock tree.

``signoff run --early`` on both placed DEFs gave SIGNOFF PARTIAL with sdc,
constrained and exceptions passing (lane 19 of 19 constrained items, top 27
of 27 sdc items).
