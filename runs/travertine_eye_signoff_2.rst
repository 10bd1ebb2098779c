travertine_eye: second whole sign-off, on the frozen RTL
========================================================

This run judged the top rebuilt from the RTL at 7d40ac8 (the reset
synchronizer's OR bypass) and the constraints at e840ca7 (reset delays
counted from the port, crossings into the partitions bounded through their
pins), with the partition views of the signed-off lane
(`eye_lane_signoff_2 <eye_lane_signoff_2.rst>`_). The layout came from
``make synth-top route-top gds-top``, and one whole
``signoff run signoff/travertine_eye.toml -j 4 --record`` ran from 08:11 to
08:52.

.. code-block:: text

   SIGNOFF FAIL travertine_eye (not signed off): 25 passed; failed: crossings, exceptions, levels, record; open: ir; not applicable: frozen, antenna, rebuilt, faults

Each of the four failures was the same report, that nothing failed under a
pending row. The rows for crossings, exceptions, levels and record had been
taken out of ``signoff/pending`` after the run had read it, since the
rebuilt layout was expected to pass them. So the only real miss is the IR
drop, which stays open:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1139 s
           fail drop/VDD: 1.9019 % (at most 1.5), 13.3 mV at clkbuf_leaf_9_core_clk_tap3_net (149.31, 200.07)
           fail drop/VSS: 1.9081 % (at most 1.5), 13.4 mV at u_bank_lane3_pos0.u_memory.u_macro_clk (149.04, 166.32)

==========================  ===============
Figure                      Value
==========================  ===============
synthesized cells           21,336
die (um2)                   59,256 (the rectangle)
cell area (um2)             5,179.3
wire length (um)            380,700
power (workload, TT)        191.3 mW
setup slack, worst          +31.2 ps
hold slack, worst           +13.7 ps
timed endpoints             30,238
exceptions                  8, 52 endpoints excepted
longest bound               0.8 ns
==========================  ===============

The DRC deck ran on 126 of the die's 630 windows and found nothing beyond
the rules that stock blocks break too. The whole run's figures were written
to ``runs/signoff.csv``.

IR drop, a fourth bump plan
---------------------------

Bumps 40 um apart (261 points a rail, against 180 at 50 um) were tried on
this layout with ``--only power,ir`` and a configuration copy under the build
folder. The drop rose to 2.25% at the west end of the arm, because that
lattice no longer had a bump row near lane 0's bank group, so the 50 um plan
stands. The drop sits where the memories' clocks and the bank logic draw
the most current, at the arm's north edge, 24 to 26 um from the nearest
bump. A wider M7 and M8 there, or bumps placed over each bank group rather
than on a lattice, are the next things to try.
