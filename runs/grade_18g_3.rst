18G grade 3: the lane's starting utilization and the top's routing ECO
======================================================================

Release 1.5's ``make signoff`` ended with status 1 on one own check: the 18G
lane started at 59.3% of its frozen core after the scan swap, against the
floorplan target's 58% with one point allowed. This record holds the runs
that brought it inside the band, in the working build of 2026-12-27.

Synthesis goal
--------------

The 17G and 18G lanes share the frozen core of 1207 sites by 242 rows
(4,258.7 um2), and the lane's die goal of 4,560 um2 leaves it no room to
grow, so the 18G netlist had to start smaller. Its synthesis misses the core
clock by the estimate on flop-to-port paths (``lane_in_reset``,
``reg_ack``, ``word_valid``) that every layout has met, and under the
balanced goal that miss spends area across the mapped logic. The 18G lane
was built with each of gatesyn's goals and efforts from the same RTL and
constraints (runs in a scratch folder, four threads); the scan swap adds
196.7 um2 to each:

===========================  =======  ===========  ==========  =========================
Build                        Cells    Area (um2)   After scan  Estimate's miss
===========================  =======  ===========  ==========  =========================
balanced, medium (1.5)       16,548   2,328.3      59.3%       45 ps, ``lane_in_reset``
area, medium                 16,277   2,301.6      58.7%       48 ps, ``reg_ack``
balanced, high               15,534   2,225.9      56.9%       51 ps, ``reg_ack``
area, high                   15,564   2,228.9      57.0%       46 ps, ``word_valid``
===========================  =======  ===========  ==========  =========================

Only the area goal at medium effort lands inside 58% +-1, so the 18G lane
is built with it (commit 307a2a6). The 17G lane meets its clock by the
estimate and stays balanced; its netlist, and every top's, is unchanged
byte for byte.

Layout
------

The 18G lane was laid out with the released flow at 4 and at 8 layout
threads, which gave the same final DEF (``48f67ec2``). The flow's report
gave setup +24.6 ps at SS and hold +11.2 ps at FF, every stage clean, and
its routed netlist was proved equal to the RTL (``make GRADE=18g
equiv-lane-final``).

The 18G top on the new lane views (DEF ``bdeade2f`` before the ECO, at
both thread counts) came out of the detailed route with one violation that
ten rounds of the router had not cleared::

    violation type: Cut Spacing
        srcs: net:net31265
        bbox = (31.5360, 167.9280) - (31.5600, 167.9520) on Layer V4

Net ``net31265`` drives ``wmask_in[32]`` of ``u_bank_lane0_pos2``'s memory.
The memory's pins on its west edge are 24 nm squares on M4, one on every
track, so the route reached the pin one track low and stepped up over M5,
leaving two V4 cuts 48 nm apart. Rerouting the net alone gave the same two
cuts. The top now has a routing ECO stage on the routed database
(``flow/travertine_eye_route_eco.tcl``, commits 4ed2925, 2a6d5d1 and the
final stage's input after them): it mends in place, then rips up the
violating nets with those of every pin within 0.5 um (then 1 and 2 um) of
each violation and routes them again around the finished wires, and it
fails if a violation or wiring fault remains. Here its first round ripped up
six nets (``net31265`` and the five nets of the neighbouring pins
``wmask_in[25]`` to ``wmask_in[35]``) and left no violation and no wiring fault. The final
DEF is ``9bd08222``; the flow's report gives setup +35.5 ps at SS and hold
+13.0 ps at FF, the router's check on the final database counts 0
violations, and the routed netlist was proved against its RTL (``make
GRADE=18g equiv-top-final``).

The 17G and RF64 tops' routes end clean, so the stage passes their
databases through: their final DEFs stayed release 1.5's (``1ad1a989`` and
``764eec89``), as did the 17G lane's (``caa94922``).

Own utilization check (``make GRADE=18g check-utilization``)::

    level           stage         core um2   cells um2  macros um2     util  target  verdict
    eye_lane        scan            4258.7      2498.3         0.0    58.7%     58%  pass
    travertine_eye  scan           50974.9      3953.4     22675.6    52.2%     52%  pass

Sign-off
--------

Both 18G levels' figures were recorded by whole runs (``signoff run
--record``), the top's beside the lane's in ``build/18g/signoff``. Both passed (``SIGNOFF PASS``, 27 checks at the lane and 29 at the top,
with ``record`` not applicable while recording). Figures in
``runs/signoff.csv``, release 1.5's and now:

====================  ====================  =================  ==============  =============  ================
Level                 Setup (ps)            Hold (ps)          Power (mW)      Cells          Wire (mm)
====================  ====================  =================  ==============  =============  ================
18G lane              +30.3, +29.4          +11.5, +10.9       10.41, 10.57    16,548, 16,277 74.8, 75.3
18G top               +49.0, +41.1          +4.0, +15.6        112.1, 112.8    22,240, 22,240 355.9, 351.3
====================  ====================  =================  ==============  =============  ================

The lane's power rose by 1.5% with 1.6% fewer cells; the top's power
counts the four partitions. The top's hold, +4.0 ps at release 1.5, is
+15.6 ps on this layout. The whole runs with the release bars are in the
release run (``runs/make_signoff_10.rst``).
