Grade 18G 2: sign-off of the 18 Gsym/s grade
============================================

The grade's layouts of ``runs/grade_18g_1.rst`` went to whole sign-off runs
with ``--record`` on the working build, one at a time: the lane partition
first, then the top.

First sign-off
--------------

The lane partition passed (``signoff run signoff/eye_lane_18g.toml
--record``): SIGNOFF PASS, 27 checks, setup +34.9 ps at SS and hold +10.9 ps
at FF. The top failed one check of 29:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 704 s
           fail output_setup/func/SS: -0.003068 ns (at least 0), u_lane3/scan_out[0] to scan_out[8]; 1 of 84 endpoints miss, by 0.003068 ns in all
   SIGNOFF FAIL travertine_eye_18g (not signed off): 28 passed; failed: slack

Sign-off times the top on the partition's timing view, which gives
``scan_out[0]`` 410 ps from the partition's clock pin, and counts the
port's budget (the tester's 30%, 266.7 ps) from the clock's source. Inside
the partition the same output was budgeted at 30% from the mean arrival at
its own registers (about 190 ps later), and it met with 328 ps to spare,
so the layout had no reason to make it fast: the chain's last flop
(``u_buffer.entries[7][2]``) was an RVT SDFHx2 behind two BUFx2, 256 ps
from its clock pin to the partition's pin. The top then spends 147 ps of
buffers and wire from lane 3 to the west edge. Flat timing, which counts the
budget from the chain's registers, read +158.4 ps on the same port, so it
did not see the miss; the review had named this endpoint (design review G3).

Fix
---

The partition's scan outputs are budgeted at 18G the way the phase code
is: from the partition's clock pin, at the tester's 30% and 180 ps for the
top's buffers and wire (446.7 ps on the lane clock's chain, 430.0 ps on the
core clock's), in ``constraints/eye_lane.sdc`` and
``signoff/eye_lane_18g.toml``. The 17G constraints are unchanged.

========================================  ============  ============
``scan_out[8]`` path at SS                 before (ps)   after (ps)
========================================  ============  ============
partition, clock pin to ``scan_out[0]``   446.2         291.1
top, ``u_lane3/scan_out[0]`` on the view  409.8         263.7
top, flow's slack after routing           +3.4          +118.7
partition, flow's setup WNS               +29.2         +22.5
========================================  ============  ============

The partition's repair made the last flop an SLVT SDFHx4 and its output
buffer an SLVT BUFx3. The lane's final DEF went from ``bad5dbc6`` to
``b23948ba`` and the top's from ``71a6de2a`` to ``3a57e920``.

Second sign-off
---------------

The top's second whole run (``--record``) passed ``slack`` (36 of 36) and
failed ``electrical`` in every mode and corner:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 484 s
           fail slew/func/SS: 34 pins over; worst u_bank_lane3_pos1.u_memory.u_read_gate.u_icg/SE 0.6338 ns (at most 0.32), ...

The 32 memory clock gates' test enables (``SE``) and one repair buffer hung
on the ``test_mode`` port's own net, from the west edge across the north
arm, with 0.64 ns of slew at SS once routed. ``test_mode`` is held by case analysis, so
the stitch stage's port repair, which buffers case ports, saw no violation
on placement estimates in this layout, and the repair stage's timing repair
put one buffer on the net for its other loads and left the gates on the
port. The 17G top had the same gates behind two buffers from the stitch
stage. The run was stopped after ``power`` (all 8 items passed) once the
cause was known.

The repair stage now gives each lane's eight gates a BUFx4 of their own,
placed among them, whenever more than eight test enables sit on the port's
net (``flow/travertine_eye_repair.tcl``). At 17G the gates are buffered
already, so the stage changes nothing there and the 17G top's final DEF
stays ``3db0717f``. The 18G top's final DEF is ``ce604787``, with no slew
violation in the flow's report and ``scan_out[8]`` at +108.5 ps.

The figures of the final layouts were recorded by ``--record`` runs of the
checks that give them (``lock``, ``design``, ``bench``, ``size``,
``structure``, ``placement``, ``macros``, ``grid``, ``routing``,
``parasitics``, ``corners``, ``slack``, ``clocks``, ``electrical``,
``sdc``, ``constrained``, ``exceptions``, ``power``, ``ir``, ``levels`` and
``goals``, the lane without ``macros``, ``ir`` and ``levels``):

======================================  =============  ============
Figure                                  eye_lane 18G   top 18G
======================================  =============  ============
setup slack, SS                         +29.7 ps       +40.7 ps
hold slack, FF                          +11.9 ps       +15.8 ps
``electrical``                          pass           pass
power, TT, workload                     10.48 mW       112.16 mW
cell area                               2,617.2 um2    5,250.2 um2
======================================  =============  ============

The top's power counts each partition with its own run's power, which
sign-off finds only in a whole run of the partition that passed on the same
GDS. The first record of the top's figures, made before that run, gave
70.2 mW without the partitions; the lane's whole run on its final layout
(``--record``, SIGNOFF PASS, 27 checks) came next, and a run of ``power``
and ``levels`` then recorded 112.16 mW.

The whole sign-off of both final layouts, with every check and the release
bars, is the release run (``runs/make_signoff_7.rst``).

Power at 18G
------------

``scripts/power_breakdown.py`` on the top's power run and the lane's whole
run above, whose totals equal sign-off's (112.160 and 10.479 mW):

.. code-block:: text

   fraction of the workload with the acquisition window open: 0.1472
   While the window is open (estimate): the memory clock pins would draw 99.043 mW, each port
   enabled at its duty over the window-open fraction; the level would draw at least 196.628 mW

================================  ============  ============
Top with its partitions, TT       17G (1.2)     18G
================================  ============  ============
workload average                  107.9 mW      112.2 mW
a partition                       10.0 mW       10.5 mW
window open, estimate             187.7 mW      196.6 mW
================================  ============  ============

The workload runs 6.1% shorter at 18G with the same window duty, so its
average rises by 4%, well under the 162.8 mW goal. With the window open the
top draws an estimated 197 mW or more, above the goal, as at 17G (design
review P1 and G4). The static drop with the window open is not measured.
Release 1.1.1 drew 191.5 mW on the workload with every memory clock pin
switching every cycle, much as they do with the window open, and dropped
1.55% on VDD and 1.73% on VSS on the same grid and bumps. Scaled to
196.6 mW that is about 1.59% and 1.78%, under the top's 2.2%, as an
estimate.
