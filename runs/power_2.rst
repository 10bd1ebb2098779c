Power 2: memory port clock gates, release 1.2
=============================================

The breakdown of release 1.1.1 (``runs/power_1.rst``) put 96.8 of its
191.5 mW in the memories' clock pins, which the memory's Liberty charges on
every edge while the ports are idle in 86% of the workload's cycles. Release
1.2 gates each port's clock with the port's enable (``sram_1r1w_128x64``,
commit 1839ddb). The RTL also carries ECO 1's saturation flags, which
release 1.1.1 added by ECO, so the top is synthesized and laid out anew
from the RTL with the same floorplan, grid and flow. The partition's RTL
and layout are unchanged (final DEF md5 ``bd4e1d53``, as in release 1.1.1).

Function and equivalence
------------------------

The locked testbench with ECO 1's bench patch passes on the new RTL at both
levels (sign-off's ``bench``, all runs). The equivalence tool compares the
new RTL and the synthesized netlist with ECO 1's patched RTL of release
1.1.1 (``make equiv-top-rtl equiv-top-synth``). It pairs every register of
the RTL one to one, and with the 32 memory clock pins of the candidate tied
back to ``core_clk`` it proves both equal (15,313 compare points for the
RTL; 2,751 for the netlist, with registers free). Without the tie it finds
exactly those 32 pins different, since a gated clock is not the free clock,
and it cannot take a gate in front of a macro's clock pin as an enable
(``clock_gates: as_enables`` leaves the same 32 points). That the macro
sees the same edges that it acts on rests on the testbench, gate-level
simulation in sign-off, and the four-state reset check. With an increment
of 2 in one bank's RTL the tied run fails, so the check is seen to catch a
change. Sign-off's own ``rtl`` and ``equiv`` checks hold the routed netlist
to the new RTL.

Layout trials
-------------

The memories' clock pins had a tree cell of their own beside the bank's
leaves. The gates take that place, and the first trials were judged at the
clock stage, on the flow's report of mean arrivals at SS (``core_clk`` skew
over both levels, limit 100 ps):

===============================================  ===============  ===============  =========
Gates                                            registers (ps)   memories (ps)    skew (ps)
===============================================  ===============  ===============  =========
ICGx1 at the pins, on the leaf's feed net         384 to 461       535 to 587       218.8
ICGx4 at the pins, on the feed net                384 to 462       425 to 479       111.1
ICGx4 at the pins, one level up                   387 to 488       389 to 464       120.0
BUFx12f at the pins from two levels up, ICGx4     392 to 511       375 to 472       142.6
ICGx8DC at the pins, on the feed net              384 to 475       404 to 461       106.6
ICGx8DC at the feed's driver, on the feed net     384 to 470       406 to 462       101.2
BUFx4 and ICGx8DC at the feed's driver, fed       380 to 429       415 to 455        86.3
one level up
===============================================  ===============  ===============  =========

The RTL's gate (ICGx1) drives the 25 fF clock pin with 160 ps of slew.
Hung on the tree's nets, bigger gates loaded the nets that feed the bank's
leaves, and the leaves under a feed net with four gates came 40 ps late.
The last arrangement keeps the tree's nets as the tree builder sized them.
It routed with setup +29.6 ps at SS and hold +11.9 ps at FF in the flow's
report.

The first whole sign-off run of that top failed ``levels`` (the partition's
run predated the new RTL, which its testbench reads) and ``record`` (power
108.03 against 191.26 mW), and showed a die of 290.68 x 211.14 um: the
floorplan sizes the die from the netlist at 52% utilization, and the new
cells asked for one more row. The outline is frozen, so the floorplan now
keeps release 1.1.1's die and notch and lets the starting utilization rise
to 52.05%. With that layout the own clock report read 106.0 ps of skew,
memories up to 413 ps midway against partition registers from 307 ps. The
gates moved to a buffer fed one level further up (the driver of the feed's
driver): gates straight on the feed driver's input gave 126.1 ps at the
clock stage, and the buffer beside the upper driver 98.8 ps, and 77.4 ps in
the own report on the routed top.

The pin placer then had moved west ports against release 1.1.1, because
it places them by the netlist's connections. The 150 pins that it places
now come from a file written from release 1.1.1's routed top
(``flow/travertine_eye_pins.tcl``, ``scripts/pin_plan.py``), and all 320
signal pins, the die and the 20 macros equal release 1.1.1's.

Result
------

The whole sign-off run of the top with ``--record``, on that layout at
af76de0 after the partition's own run on the patched testbench, gave
SIGNOFF PASS with 29 checks (``record`` wrote the figures and was not
compared), and every own check passed on the same build. Power falls from
191.5 to 107.9 mW, 43.6% less, against the goal of 162.8 mW. The breakdown
is that of ``runs/power_1.rst``, made by the same script on this run::

   python3 scripts/power_breakdown.py --top build/signoff/travertine_eye \
     --lane build/signoff/eye_lane --top-netlist build/travertine_eye/final.v

=========================================  ==============  =========
Unit (mW, TT, workload)                    Release 1.1.1   1.2
=========================================  ==============  =========
16 memories, Liberty                       98.93           15.87
16 memories, fixed 2.0 mW each             32.00           32.00
16 banks' logic and memory clock cells     9.88            9.44
16 bins                                    0.50            0.56
4 lane partitions                          40.06           40.06
clock trunk and tree                       4.96            4.98
repair buffers                             2.71            2.61
hold buffers                               0.62            0.53
cells without a unit's name                1.28            1.32
readout, registers, arm unit, band, ports  0.56            0.55
total                                      191.49          107.92
=========================================  ==============  =========

==================================  ==============  =========
Group (mW)                          Release 1.1.1   1.2
==================================  ==============  =========
memories, Liberty                   98.93           15.87
memories, fixed                     32.00           32.00
partitions                          40.06           40.06
register internal                   10.33           10.20
clock buffers and inverters         5.52            5.17
clock gates                         0.00 (1)        0.11 (33)
repair buffers                      2.71            2.61
hold buffers                        0.62            0.53
port buffers                        0.05            0.05
other logic                         1.28            1.32
leakage, all groups                 2.10            2.10
==================================  ==============  =========

The memories' clock pins now draw 13.8 mW, at the ports' 14.2% duty, and
the 32 gates with their 16 buffers 0.13 mW. Hold buffers fell from 4,903 to
4,283. The workload's activity is unchanged (5,824 bank and bin flops, 533
changing a cycle, window open 14.7%). With the window open the memories'
clock pins would draw 93.5 mW and the top at least 187.7 mW, so the saving
holds for the workload's average and not during acquisition (design review
P1). The lane draws 10.0 mW, as before.

=====================================  ==================  ==================
Figure                                 Release 1.1.1       1.2 (record run)
=====================================  ==================  ==================
power, TT, workload                    191.5 mW            107.9 mW
setup WNS, sign-off (func, SS)         +43.2 ps            +44.0 ps
hold WNS, sign-off (func, FF)          +13.3 ps            +13.8 ps
setup, shift (WC)                      +219.3 ps           +301.9 ps
static IR drop, worst rail             1.73%               1.23%
cells at synthesis                     21,629              21,656
cell area, as sign-off counts it       5,174.4 um2         5,098.9 um2
routed wire                            393,460 um          373,202 um
core_clk skew over both levels (SS)    78.5 ps             69.4 ps
core_clk insertion (SS)                418.6 ps            412.5 ps
flat setup / hold, core_clk (func)     +45.1 / +11.7 ps    +44.8 / +11.7 ps
flat setup / hold, cfg_clk (func)      +70.7 / +14.9 ps    +64.7 / +14.5 ps
clock gate enables, flat (SS / FF)     n/a                 setup +309.7 ps,
                                                           hold +76.1 ps
starting utilization, top              52.0%               52.05%
SLVT share, top                        4.9%                5.4%
=====================================  ==================  ==================

Release 1.1.1's figures are those of ECO 2's top in ``make signoff`` run 5;
its clock figures are ECO 1's, which ECO 2 did not change. The gate enables
have 309.7 ps of setup slack at SS in the functional mode and 320.1 ps in
shift mode, where the test enable holds the gates open; their worst hold is
76.1 ps at FF in both modes. Static IR drop is taken at the workload's
average power, so release 1.1.1's 1.73% remains the bound while the window
is open (design review P2).

The routed top is pictured in ``doc/images/travertine_eye_routed.png`` and
its drop maps beside it (``travertine_eye_drop_vdd.png``,
``travertine_eye_drop_vss.png``, from the record run).

.. image:: ../doc/images/travertine_eye_routed.png
   :width: 480
