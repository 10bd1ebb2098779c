Power breakdown 1: release 1.1.1
================================

Release 1.1.1's hand-off top (ECO 2's) draws 191.5 mW at TT with the
testbench's ``workload`` activity, as sign-off's ``power_mw`` gives it, and
each lane partition 10.0 mW. We broke that figure down from sign-off's own
per-instance power and activity of the release run (``make signoff`` run 5
at 59294e8, ``runs/make_signoff_5.rst``), on the routed and extracted
databases of ECO 2's top and of the lane::

   python3 scripts/power_breakdown.py --top build/signoff/travertine_eye_eco2 \
     --lane build/signoff/eye_lane --top-netlist build/eco2/final.v

The script reads each level's ``power/instances.tsv`` (sign-off's power of
every leaf instance), ``power/clocks.log`` (its clock and sequential
groups), ``activity/activity.tcl`` (the toggle rate and duty of every pin in
the workload's gate-level simulation) and ``report.json``, and finds in the
routed netlist the leaf buffers that clock only bank and bin registers. It adds each
memory's fixed 2.0 mW and each partition's own figure as sign-off does, and
stops unless its total equals sign-off's ``power_mw`` within 0.1 mW. Both
totals matched exactly (191.494 and 10.015 mW). Fed a truncated copy of the
lane's ``instances.tsv``, a copy without the ``leakage_w`` column, one
missing most of its rows and one without ``activity.tcl``, it stopped with
an error and exit 1 each time. Every pin of both levels was annotated
(130,253 at the top, 69,182 in the lane). Memory figures rest on the
memory's typical-only Liberty and its fixed 2.0 mW, so they are estimates.

By unit
-------

=========================================  ========  =======
Unit                                       mW        Share
=========================================  ========  =======
16 memories, Liberty                       98.93     51.7%
16 memories, fixed 2.0 mW each             32.00     16.7%
16 banks' logic and memory clock buffers   9.88      5.2%
16 bins                                    0.50      0.3%
4 lane partitions, 10.0 mW each            40.06     20.9%
clock trunk and tree                       4.96      2.6%
repair buffers, ECO 1's included           2.71      1.4%
hold buffers                               0.62      0.3%
cells without a unit's name                1.28      0.7%
read-out                                   0.18      0.1%
registers (``axi_regs``)                   0.13      0.1%
partition row band registers               0.13      0.1%
arm unit                                   0.06      0.0%
port buffers                               0.05      0.0%
reset synchronizers                        0.005     0.0%
``window_open`` trunk                      0.000     0.0%
total                                      191.49    100%
=========================================  ========  =======

Each bank draws 8.8 mW, 6.2 of them in its memory's Liberty, and each lane
with its partition, four banks and four bins about 45.3 mW. Cells that
synthesis left without a unit's name (15,056 at the top, 12,879 in the
lane) can't be given to a unit. The lane partition's 10.0 mW:

==================================  =======  ========
Lane unit                           mW       Share
==================================  =======  ========
cells without a unit's name         2.88     28.8%
FFE                                 2.28     22.8%
clock tree                          1.57     15.7%
elastic buffer                      0.69     6.9%
DFE                                 0.58     5.8%
repair buffers                      0.48     4.8%
adaptation                          0.43     4.3%
window                              0.29     2.9%
settings                            0.13     1.3%
CTLE                                0.12     1.2%
label, TED, loop, ADC capture       0.37     3.7%
ports, hold buffers, resets, other  0.18     1.8%
==================================  =======  ========

By group
--------

=====================================  =======  ==========  ========
Group                                  Cells    Top, mW     Lane, mW
=====================================  =======  ==========  ========
memories, Liberty                      16       98.93
memories, fixed                        16       32.00
partitions                             4        40.06
register internal                      6,281    10.33       4.91
clock buffers and inverters            472      5.52        1.57
clock gates                            1        0.00        0.00
repair buffers                         5,860    2.71        0.48
hold buffers                           4,903    0.62        0.06
port buffers                           298      0.05        0.10
other logic                            15,334   1.28        2.89
=====================================  =======  ==========  ========

Register internal power includes each flop's clock pin, which the
per-instance figure doesn't split out. Leakage is 2.10 mW at the top, 98%
of it in the memories' Liberty. SLVT cells leak 26 uW, LVT 3 uW and RVT
5 uW at the top, and 15, 4 and 2 uW in the lane.

Activity
--------

* Each bank enables its memory's read port in 14.2% of the ``core_clk``
  cycles and its write port in 14.2%, and both clock pins run on every cycle
  (2.25e9 edges a second).
* The acquisition window is open for 14.7% of the workload.
* Of the 5,824 bank and bin flops, 533 change value in a clocked cycle (9.2%
  of them). In the lane 674 of 2,696 flops change in a lane cycle.

Where savings can come from
---------------------------

The memory's Liberty charges 1.345 pJ on every rising and every falling
edge of ``rclk`` and of ``wclk``, with no enable condition, so 96.84 of its
96.85 mW of internal power are clock-pin power drawn on idle cycles too.

===  ==========================================  ==========  ==============================
#    Measure                                     Estimate    Basis
===  ==========================================  ==========  ==============================
1    clock gate on each memory port, enabled     83.0 mW     clock-pin power times the idle
     by the port's enable                                    share of each port
2    clock gates on the bank and bin registers   10.8 mW     their internal power and that of
                                                             the 301 leaf buffers that clock
                                                             only them (3.4 mW), times the
                                                             share of cycles without a sample
3    fewer hold and repair buffers               3.3 mW      all of them, an upper bound
4    Vt swap by slack                            0.03 mW     all LVT and SLVT leakage, an
                                                             upper bound
===  ==========================================  ==========  ==============================

These estimates hold for the workload, whose window is open for 14.7% of
its length. While the window is open each port is enabled in nearly every
cycle, so with gates the memories' clock pins would still draw 93.5 mW and
the top at least 188.2 mW, the rest taken at its workload average. The lane
has no memory, and its buffers (0.54 mW) and Vt swap (0.02 mW) are bounds
of the same kind. The goal is 162.8 mW at the top with its
partitions, 15% below 191.5 mW.
