travertine_eye: outline, bank fences and bump plan
===================================================

Three changes to the top's layout, each judged on the routed database of
the frozen netlist (RTL 7d40ac8, constraints e840ca7) and the lane partition
as signed off. Every layout run used 4 threads.

Outline
-------

The floorplan solved the die height from the die's L, while the rows and
the utilization check count the L's core (the core inside its 2.16 um
margin, less the notch). The same cells therefore started at 53.8% over the
core. The height is now solved on the core and raised one row at a time
until the snapped notch leaves 52%.

=====================  ==================  ==================
Figure                 Before              After (73a4387)
=====================  ==================  ==================
die                    290.68 x 203.85 um  290.68 x 210.87 um
die area               59,256 um2          61,296 um2
L's core               49,234 um2          50,975 um2
start, scan flops      53.8%               52.0%
=====================  ==================  ==================

Bank fences
-----------

The placed top packed each lane's bank logic into its channel and a 24 um
band under the memory group (fences sized at 60% density), while about
45 um of the band above the partition row stayed empty. We read the placed
picture, the global router's congestion report and the banks' worst paths
(``make bank-paths BANK_STAGE=...``) with the fences at 60% and at 50%,
both on the new outline. The congestion reports sat along the fences'
lower edges and the stacks' lower ends, where the bank nets leave for the
bins and the partitions.

The increment loop (write register through the forwarding multiplexer and
the saturating increment back to the write register) is mostly logic. Its
worst path has 14 to 16 cells in both runs and short wires, so the fence
size moves it only through crowding, through the room that repair has to
size cells, and through the capture clock. The memory writes lose most
from crowding, because their hold buffers must fit at the memories' pins.

==========================================  =====================  =====================
Slow corner, slack in ps                    fences at 60%          fences at 50%
==========================================  =====================  =====================
increment loop at stitch (ideal clocks)     +140.2                 +183.0
increment loop after repair                 +98.3                  +121.0
increment loop at route                     +77.2                  +111.0
memory write at route                       +73.4                  +120.1
memory read at route                        +503.5                 +506.6
congestion reports at global route          75                     42
overflow left after incremental routing     920                    686
final setup WNS / hold WNS (SS)             +32.1 / +27.9          +47.8 / +27.6
final hold WNS (FF)                         +11.9                  +12.8
cells at the top                            33,419                 32,639
DRC after detailed routing                  0                      0
==========================================  =====================  =====================

The worst loop path at route, before and after:

.. code-block:: text

   60%: u_bank_lane0_pos2.s4_word[25] -> s4_word[46]   arrival 1140.3 ps   slack +77.2
        QN 136.2, load_slew 49.0, OA332x1 78.2, AND3x1 35.6, OR4x1 50.8, OR4x1 40.6, ...
   50%: u_bank_lane3_pos2.s4_word[0]  -> s4_word[62]   arrival 1134.0 ps   slack +111.0
        QN 135.7, OA332x1 83.3, AND3x1 42.5, OR4x1 86.7, OR4x1 51.6, OR3x1 34.0, ...

We kept 50%. The fences then reach 34 um below the stacks and leave about
36 um above the partition row for the ``core_clk`` trunk, the
``window_open`` branches and the lane 3 band register. We did not go lower,
because the increment loop is logic-bound and gains nothing more from
spreading, and because a fence that reaches the partition row would push
the trunk's buffers into the channels between partitions.

Bump plan
---------

The old plan put bumps on a 50 um lattice on each rail, both rails' pads on
top of each other. Its worst drop lay in the gaps between memory groups and
along the arm's north edge, 24 to 26 um from the nearest bump. The arm
draws about three quarters of the power (141 of 191 mW at TT), so the new
plan puts eight columns over the arm, two over each memory group, in rows
35 um apart from the north edge down, VDD and VSS in a checkerboard. Over
the partitions every other column carries a bump. The straps stay as they
were (M8 and M9 at 6.25 um for each rail), because the drop map follows the
distance to the bumps, not the straps.

=========================================================  ===========  ===========
Static drop                                                VDD          VSS
=========================================================  ===========  ===========
old outline, 50 um lattice (``travertine_eye_signoff_3``)  1.90%        1.91%
new outline, 50 um lattice, trial analysis                 1.95%        1.87%
new outline, new plan, trial analysis                      1.53%        1.71%
new outline, new plan (``travertine_eye_signoff_4``)       1.55%        1.72%
=========================================================  ===========  ===========

The trial analyses ran the sign-off's drop solver on the routed database
with the instance powers of the previous run, so cells that repair added
since then counted no power there. Only the last row is a sign-off figure.
With the lane's 0.30% the two levels drop 2.02% in all, against 3%.

.. image:: ../doc/images/travertine_eye_drop_vss.png

VSS drop of ``travertine_eye_signoff_4``, bumps drawn as 16 um squares. The
worst points are at the arm's east end by the notch (181.2, 173.3 um) and,
for VDD (``doc/images/travertine_eye_drop_vdd.png``), at its west end
(9.7, 173.1 um).
