eye_lane: second whole sign-off, SIGNOFF PASS
=============================================

This run judged the lane partition rebuilt from commit 7d40ac8, after the
reset synchronizer's test bypass became an OR with the gated port and the
shift-mode reset constraints changed (46d2d97). The whole flow ran with
``make synth-lane route-lane abstract-lane``, then one whole
``signoff run signoff/eye_lane.toml -j 4 --record`` from 07:38 to 08:09.

.. code-block:: text

   SIGNOFF PASS eye_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The record check wrote its 18 figures to ``runs/signoff.csv`` and compared
none, as a recording run does. The next whole run compares against them.

==========================  ============
Figure                      Value
==========================  ============
synthesized cells           15,695
core (um2)                  4,258.7
cell area (um2)             2,571.8
utilization                 60.9%
setup slack, worst mode     +34.6 ps
hold slack, worst mode      +11.4 ps
clock latency (mean)        167.7 ps
clock skew at port regs     6.7 ps
power (workload)            10.01 mW
IR drop                     0.30% (limit 1.5%)
router violations           0
==========================  ============

The first whole run (`eye_lane_signoff_1 <eye_lane_signoff_1.rst>`_) failed
shift-mode slack from the reset bound, which this layout no longer has.
