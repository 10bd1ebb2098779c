Grade 18G 1: where the 18 Gsym/s grade fails
============================================

Both levels were synthesized and laid out at the 18G clocks (lane 888.89 ps,
core 833.33 ps, cfg 1666.66 ps) with release 1.2's flow, floorplan and
outline, before any change for the grade (``make GRADE=18g route-lane
abstract-lane route-top``, working build). The class tables come from
``make GRADE=18g paths-lane paths-top PATHS_STAGE=...``
(``flow/grade_paths.tcl``), at SS with the constraints' 5% derates. A path
can fall in more than one class, and the last row covers every path. The
17G rows are release 1.2's layout, read the same way.

What the first runs showed
--------------------------

* Synthesis of the top reported ``cfg_clk`` missed by 358 ps, from
  ``u_arm_unit.arm_ack`` to ``s_axi_rdata``. At the rounded 1666.67 ps, two
  ``core_clk`` periods (1666.66 ps) end 0.01 ps before a ``cfg_clk`` edge,
  and the timer took that as the setup relation. The constraints now set
  ``cfg_clk`` at exactly two core periods, and synthesis then met 833 ps
  with 4 ps to spare (21,749 cells, 7,809.7 um2, against 21,676 and 7,799.6
  at 17G).
* The lane's netlist at 18G is 1.6% larger (2,308 against 2,266 um2 before
  the scan swap). The floorplan sizes the core from the cells, so the lane
  grew by two rows and nine sites, and the pin placer moved 175 of its 180
  pins. The lane's core (1,207 sites by 242 rows) and pins are now frozen
  at release 1.2's (``flow/eye_lane_pins.tcl``), at 58.8% starting
  utilization. The top asked for a die 2 rows taller, and its frozen outline
  now allows 2% before it stops. The 17G layouts are unchanged by these
  edits (lane ``bd4e1d53``, top ``3db0717f``, as in release 1.2).

Lane partition
--------------

====================  =================  =================  =================  =================
Class                 17G placed         18G placed         17G global route   18G global route
====================  =================  =================  =================  =================
DFE decision chain    -9.4 (2)           -1.8 (1)           +27.9              +32.4
FFE                   +17.8              -12.7 (9)          +37.2              +31.5
timing recovery       +9.5               +13.1              +19.0              +28.0
elastic buffer        +184.3             +185.9             +179.5             +54.4
settings crossing     +89.2              +29.8              +73.1              +28.2
partition inputs      +89.2              +29.8              +73.1              +28.2
partition outputs     +81.0              +27.7              +49.5              +57.2
all                   -9.4 (2)           -12.7 (10)         +18.2              +24.9
====================  =================  =================  =================  =================

Slack in ps, failing endpoints in brackets. Placed rows have ideal clocks;
global-route rows follow the tree, the flow's repair and global routing.
The 18G rows are those of the re-derived register-port budget (480 ps). On
the first 18G layout, with 17G's 500 ps, the settings crossing and the
partition's inputs were the worst class at global route (+2.9 ps): each
register-port input carries a hold buffer at the port and one at its
flop, and 833.33 - 25 - 500 = 308 ps left about 3 ps for them and the
decode. The specification now derives 480 ps (328 ps inside). At placement
the FFE adder trees and the DFE's decision chain are 13 ps short before the
tree; repair closes them. The lane's own flow report after detailed
routing gives +29.2 ps setup and +11.2 ps hold.

Top
---

====================  =================  =================  =================  =================
Class                 17G stitched       18G stitched       17G global route   18G global route
====================  =================  =================  =================  =================
increment loops       +172.0             +118.4             +118.5             +91.1
memory read           +504.6             +520.7             +508.6             +479.7
memory write          +152.8             +62.1              +105.3             +76.0
partition boundary    +2.1               +33.6              +40.6              -25.5 (1)
cfg_clk and AXI       +199.9             +139.5             +27.4              +44.3
all                   +2.1               +33.6              +22.1              -25.5 (1)
====================  =================  =================  =================  =================

The one failing endpoint is ``scan_out[8]``, lane 3's lane-clock chain,
which crosses the die from lane 3 to the west edge. The tester takes 30%
of the period outside, so at 18G the port leaves 888.89 - 26.7 - 266.7 =
595.5 ps, 35 ps less than at 17G. The flow's repair after global routing
builds a chain of BUFx12f in SLVT and ends at +3.4 ps in its own report
after detailed routing, which counts the output's budget from the clock's
source. Flat timing, which counts it from the mean arrival at the chain's
registers as sign-off does, gives +158.4 ps on the scan outputs at SS.

::

    Startpoint: u_lane3 (rising edge-triggered flip-flop clocked by lane3_clk)
    Endpoint: scan_out[8] (output port clocked by lane3_clk)
      443.1 v u_lane3/scan_out[0] (eye_lane)
      589.9 v output30170/Y (BUFx12f_ASAP7_75t_SL)
      595.5   data required time
        3.4   slack (MET)

The flow's own report after detailed routing gives +3.4 ps setup and
+8.6 ps hold at the top.

Measures, ranked
----------------

With release 1.2's flow the grade misses nowhere after repair, so the
measures below are margins rather than repairs. They are ranked by how
little slack each path keeps at 18G.

1. Register-port inputs of the partition: the budget re-derived to 480 ps
   (done; +28.2 ps at global route, from +2.9).
2. The phase-code outputs: at the tree stage the partition missed the 480 ps
   budget by 27.5 ps with LVT flops and RVT drivers, and repair closed it
   with SLVT ones (+83.4 ps). The specification now makes SLVT flops and
   drivers part of the plan, beside the 200 ps tree aim, and flat timing
   names the phase-code outputs (+93.7 ps at SS).
3. ``scan_out[8]``: no measure while flat timing and sign-off keep their
   margin. The next one would be to place chain 8's last flop at lane 3's
   west edge.
4. FFE and DFE trees before the tree: repaired by the flow, no RTL change.
5. Vt: SLVT shares rose from 9.3% to 12.2% (lane) and 5.4% to 6.8% (top)
   after repair, far under 35%, so a Vt swap has room if sign-off asks.

Every class meets at global route but one endpoint, and that one is met
after detailed routing, so the grade goes on to sign-off without an RTL
change. Sign-off's figures are in ``runs/grade_18g_2.rst``.
