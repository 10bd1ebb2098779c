Travertine-EYE integration notes
================================

Travertine-EYE sits beside the four ADCs of the acquisition ASIC. Each lane
connects to its own ADC on the block's south edge, the clock synthesizer
drives ``core_clk`` and ``cfg_clk`` into the notch in the northeast corner,
and the AXI4-Lite master, the run control pins, the core and configuration
resets and the scan ports reach the west edge. Port names, widths and the
registers are defined in *Travertine-EYE interface*. The figures below hold
at the block's pins.

Outline and pins
----------------

The block is an L inside a bounding box of 290.682 x 210.870 um. The clock
synthesizer's notch is the northeast corner from (188.946, 126.630) um to
the box's corner, and the block has no cells, pins or wires there on any
layer. The block's abstract follows the L (see `Hand-off views`_), but its
SIZE is still the whole box, so a chip placer that keeps other cells out of
a macro's SIZE must be allowed to place the synthesizer in the notch.

==========================  ==========  =====  ============================================
Ports                       Edge        Layer  Placement
==========================  ==========  =====  ============================================
``laneN_*`` (172)           south       M5     under partition N, lane 0 furthest west
``core_clk``, ``cfg_clk``   notch       M4     just below the notch's south edge, 2 and 4 um
                                               east of its inner corner
AXI4-Lite, ``arm``,         west        M4     spread along the edge
``done``, resets, scan
``VDD``, ``VSS``            top face    M9     straps 1.6 um wide, 6.25 um apart for each rail
==========================  ==========  =====  ============================================

Clocks
------

===============  ============  =============================================================
Clock            Frequency     Source and relation
===============  ============  =============================================================
``laneN_clk``    1.0625 GHz    lane N's ADC, within ±300 ppm, asynchronous to all other clocks
``core_clk``     1.125 GHz     the clock synthesizer
``cfg_clk``      562.5 MHz     the same synthesizer, half of ``core_clk``, rising edges aligned
===============  ============  =============================================================

The block times the paths between ``core_clk`` and ``cfg_clk`` as
synchronous, and its skew limit between the two is 100 ps including its own
trees. The synthesizer must therefore deliver them with their rising edges
aligned at the pins.

The block's own trees add the insertion delays below, from the pin to the
latest register (release 1.5.1's build, ``runs/make_signoff_10.rst``). The
chip's tree must deliver ``core_clk`` and ``cfg_clk`` with their edges
aligned at the pins, because the block balances their own trees to each
other (62.8 ps of skew between the two clocks' sinks at SS, against
100 ps). The lane clocks need no balance with any other clock.

=============  ===========  ===========
Clock          SS           FF
=============  ===========  ===========
``core_clk``   387.4 ps     216.8 ps
``cfg_clk``    387.1 ps     205.5 ps
``laneN_clk``  202.3 ps     109.9 ps
=============  ===========  ===========

The 18 Gsym/s grade runs the same block at 1.125 GHz on the lane clocks,
1.2 GHz on ``core_clk`` and 600 MHz on ``cfg_clk``, with the same relations
and the same outline and pins. Its own trees add (release 1.5.1's build,
``runs/make_signoff_10.rst``, with 66.6 ps of skew between the two clocks'
sinks at SS):

=============  ===========  ===========
Clock          SS           FF
=============  ===========  ===========
``core_clk``   399.2 ps     225.8 ps
``cfg_clk``    403.7 ps     216.3 ps
``laneN_clk``  203.3 ps     111.2 ps
=============  ===========  ===========

Resets
------

Each clock domain has its own active-low reset. A reset may be asserted and
released at any time, because the block synchronizes both edges in every
domain that the reset reaches. Every clock that a reset reaches must run
while it is asserted, and the reset must be held at least as long as the
table gives.

=================  ============================================  ==========
Reset              Clocks that must run                          Minimum
=================  ============================================  ==========
``laneN_rst_n``    ``laneN_clk``, ``core_clk``                   7.53 ns
``core_rst_n``     ``core_clk``, ``cfg_clk``, the four lane      14.22 ns
                   clocks
``cfg_rst_n``      ``cfg_clk``                                   14.22 ns
=================  ============================================  ==========

At 18G the minimum lengths are 7.11 ns for a lane reset and 13.33 ns for
the core and cfg resets.

The resets are independent. A lane reset affects only its own lane, and the
other lanes and the histogram go on. After a core reset the block clears all
counters for 128 ``core_clk`` cycles (114 ns), and counter reads answer SLVERR
until the clear ends. The AXI4-Lite master should be reset with
``cfg_rst_n``, because a transaction in progress is lost.

ADC interface
-------------

The ADC interface is source-synchronous. ``laneN_adc_data`` and
``laneN_adc_valid`` are captured on the rising edge of ``laneN_clk``, and
``laneN_phase_code`` is launched on it. Both budgets count from the rising
edge at the block's ``laneN_clk`` pin.

==========================================  =========  ================================================
Port                                        Direction  Timing at the pins
==========================================  =========  ================================================
``laneN_adc_data``, ``laneN_adc_valid``     in         a word launched at one edge is stable from
                                                       430 ps after it until 50 ps after the next
``laneN_phase_code``                        out        changes only after an edge and is stable
                                                       420 ps before the next one
==========================================  =========  ================================================

Sample 0 of a word is in bits 7:0 and is first in time. A word with
``adc_valid`` low passes the lane without effect, so the ADC may leave gaps.

Phase code
~~~~~~~~~~

``laneN_phase_code`` is the interpolator phase of lane N, 64 codes per UI,
so one code is 3.68 ps and the 256 codes span one lane cycle of four
symbols. The code is rotational and wraps from 255 to 0 as one step. An
increasing code must delay the lane clock edge, and with it every sampling
instant, by one code a step. Out of reset the code changes by at most one
step a lane cycle.

A lane reset returns the code to 0 in one step. The interpolator must apply
each code within five lane cycles of the edge that launches it, so that the
return to 0 at a lane reset falls while the lane is in reset. It should take
that step the shorter way around, so the lane cycle in which it moves is
stretched or shortened by at most 128 codes (471 ps). The code is 0 after
the reset and the lane reacquires from there.

Run control and registers
-------------------------

``arm`` and ``done`` are synchronous to ``core_clk``, with 400 ps of input and
output delay outside the block. A run starts on a rising edge of ``arm`` or
a write of 1 to ``CONTROL.arm``, and ``done`` stays high from its end until
the next accepted arm or a core reset.

The AXI4-Lite slave is synchronous to ``cfg_clk``, with 800 ps of input and
output delay outside the block. It takes one transaction at a time and
answers OKAY or SLVERR. The map, given in full in *Travertine-EYE interface*
(section Top registers), has three regions.

===================================  =========================================
Byte address                         Contents
===================================  =========================================
0x0000 to 0x0014                     global registers, ``ID`` = 0x54455945
0x1000 + 0x100 N + 4 r               register r of lane N
0x4000 + 0x1000 N + 0x400 q + 4 c    counter c of lane N, bank q
===================================  =========================================

Scan
----

Scan uses ``scan_en``, ``test_mode``, ``scan_in[9:0]`` and ``scan_out[9:0]``
on the west edge. In shift mode every clock pin runs at 10 ns with
``scan_en`` and ``test_mode`` high, and the tester takes 3 ns of the period
on each side of the block. ``test_mode`` must be held high in every test
mode. The reset synchronizers then pass the reset pins straight through, so
the tester controls the resets directly.

=========  ==========================  =========================
Index      Chain                       Flops in the hand-off top
=========  ==========================  =========================
0          top, ``core_clk``           6,038
1          top, ``cfg_clk``            243
2 + 2N     lane N, ``laneN_clk``       2,567
3 + 2N     lane N, ``core_clk``        129
=========  ==========================  =========================

Each chain stays in one clock domain. The lengths are those of the
hand-off top's netlist (ECO 2's, release 1.1.1), traced from each
``scan_in`` to its ``scan_out`` in the netlist itself by
``scripts/scan_chains.py``; a chain of odd length returns its pattern
inverted, since every scan flop has only QN. Chain 0 holds ECO 1's 32 flops
(``count_refused`` and ``saturated`` of each bank) since ECO 2: in releases
1.1 and before it had 6,006 flops, and those 32 were on no chain. The chain
order that ATPG reads, one line a flop with its chain and position and
each partition's chain as one line, is
``travertine_eye_scan_chains.txt`` in the top's views (below), and
``eye_lane_scan_chains.txt`` beside it gives the partition's two chains
flop by flop.

Power
-----

The block has one supply, ``VDD`` with ``VSS``. The top's grid runs on M7 and
above over the partitions, and each partition carries its own grid up to
M6. The package feeds the M9 straps through bumps in a checkerboard of the
two rails: eight columns 23.2 um apart over the north arm, where about three
quarters of the power is drawn, every other column over the partitions, and
rows 35 um apart from the north edge down. Each bump is a 16 um pad over
the nearest strap of its rail. ``make signoff`` writes the points into
``build/travertine_eye/power_sources.toml``, and the sign-off configuration
holds the same list. The static IR drop is held to 3% inside the block,
0.8% in the partitions and 2.2% at the top, with 2.0 mW taken for each of
the sixteen memories. The chip's own drop up to the bumps is not part of
that budget.

Hand-off views
--------------

Both levels are delivered, the lane partition as the hard macro that the
top places four times. ``make views`` writes the views from each level's
final database into ``build/views/eye_lane`` and
``build/views/travertine_eye``. In the table, ``LEVEL`` stands for
``eye_lane`` or ``travertine_eye``, ``MODE`` for ``func`` or ``shift``, and
``CORNER`` for ``SS``, ``TT`` or ``FF``.

The top's views come with ``travertine_eye_scan_chains.txt``, the chain
order that ATPG reads, and ``eye_lane_scan_chains.txt``, the partition's two
chains flop by flop. Release 1.2 carries ECO 1's saturation flags in its
RTL and gates each memory port's clock. Its top keeps the outline, pins,
partition row and memory places of release 1.0.1, and the partition's views
are unchanged. Release 1.1.1's views (ECO 2's top) are rebuilt at its commit
59294e8 with ``make signoff`` and ``make eco2-views`` there. The 18G grade's
views, of the same RTL laid out and signed off at its own clocks, are
written by ``make GRADE=18g views`` into ``build/18g/views``, with the same
names. A chip uses one grade's set whole.

==================================  ==============================================================
File                                Use
==================================  ==============================================================
``LEVEL.gds``                       layout; the top's holds the four partitions
``LEVEL.lef``                       abstract for placement and routing at the next level
``LEVEL_MODE_CORNER.lib``           timing model of one mode at SS (0.63 V, 100 C), TT (0.7 V,
                                    25 C) or FF (0.77 V, 0 C)
``LEVEL.v``                         netlist for simulation and timing, without fillers, taps
                                    and decaps
``LEVEL_physical.v``                netlist with every cell and its supply pins, for LVS
``LEVEL_CORNER.spef``               parasitics of the routed nets, for flat timing
``LEVEL_func.sdc``                  constraints of the functional mode
``LEVEL_shift.sdc``                 constraints of the shift mode
==================================  ==============================================================

Each timing model is written in a session of its own, from its mode's
constraints without their driving cells, because a model would otherwise
fold the clock port's driver into every arc. The two modes give different
models. In shift mode the scan enable and test mode are held high, so the
scan paths are timed and the reset bypass adds arcs from ``lane_rst_n`` to
``lane_in_reset``. A chip times each mode with that mode's models.

==================  ==================================  ==================================
Mode                Partition's models in sign-off      Hand-off models
==================  ==================================  ==================================
``func``            ``eye_lane_slow.lib``,              ``LEVEL_func_SS.lib``,
                    ``eye_lane_typical.lib``,           ``LEVEL_func_TT.lib``,
                    ``eye_lane_fast.lib``               ``LEVEL_func_FF.lib``
``shift``           ``eye_lane_shift_slow.lib``,        ``LEVEL_shift_SS.lib``,
                    ``eye_lane_shift_typical.lib``,     ``LEVEL_shift_TT.lib``,
                    ``eye_lane_shift_fast.lib``         ``LEVEL_shift_FF.lib``
==================  ==================================  ==================================

The partition's sign-off models lie in ``build/eye_lane/abstract``. The top
is signed off with the models of each mode, and the top's own models are
built on the partition's models of the same mode and corner. The top was
laid out with the functional models as release 1.0 wrote them, with every
arc propagated (``build/eye_lane/abstract/layout``), so that the signed-off
layout of release 1.0 stands unchanged; they differ from the sign-off models
only in the setup arcs of the asynchronous inputs below, on paths that flat
timing holds with over 230 ps to spare.

``make views-check`` times the top once on the partition's models and once
flat, in both modes at SS and FF, and compares the same paths in both: the
top's own register and port paths by capturing clock, and the paths through
each partition pin bus. It fails where a model reads more than 10 ps better
than the flat netlist. A path between a top port and a partition with no
top register on it is not compared, because each view takes the port
budget's clock arrival elsewhere (flat at the partition's registers, on the
models at its clock pin). The partition's own sign-off times those paths
against its budgets.

The partition's asynchronous inputs carry only crossing bounds that ignore
clock latency: ``window_open`` in both modes, and ``lane_rst_n`` and
``core_rst_n`` in the functional mode. A setup arc written with the clocks
propagated has the partition's clock insertion to its first synchronizer
taken off, which such a bound can't add back: written so, as up to commit
c823c32, the models read these bounds 144 ps better than flat timing at SS
(``window_open``: 380.4 against 236.5 ps of slack). The setup arcs of
these pins are therefore written with the partition's clocks ideal, in the
same session as the rest of the model (``scripts/model_datapath_pins.py``):
each holds the data path to the first synchronizer flop and its setup time.
Their hold arcs, which the top does not check under these bounds, and every
other pin keep the propagated arcs. A chip that times one of these pins
against a clock, and not under a bound, reads it pessimistic by the
partition's lane clock insertion (table under Clocks). In shift mode the
resets are timed against their port budget like any input and keep their
propagated arcs.

The kit has one set of extraction rules, so the three SPEF files hold one
extraction, which serves as maximum RC at SS and minimum RC at FF, as it
does in sign-off. The SDC files were read onto the final layout and written
out again by the timer. Each stands alone, with its mode's clocks and case
analysis set and every port budget counted from a register at the mean
clock arrival, but it names cells of these netlists only.

The top's LEF has the bounding box as its SIZE, while its obstructions and
pins lie inside the L on every layer and the notch holds no shape. The
layout tool writes the obstructions over the whole box, and they are cut
back to the L when the view is written. ``make views-check`` reads the LEF
back against the die and the notch of the final layout. It fails if any
shape enters the notch, if the SIZE is not the die, or if part of the L on
a metal layer from M1 to M9 is covered by neither an obstruction nor a pin.

The memories are the kit's ``fakeregfile_128x64``, which has no drawn layout
and only a typical timing view. A production memory of the same size and pins
must take its place in the GDS. Every timing figure that involves the
memories is an estimate, derated by 10%.

RF64 derivative
---------------

The RF64 derivative keeps the part's ports, pin order and edges, clocks and
relations, registers and timing at the pins, and holds its histogram memory
in 32 of the kit's ``fakeregfile_64x64`` (no drawn layout, typical-only
timing, derated by 10% like the part's). Its box is taller: 290.682 x
235.440 um, with the notch from (188.946, 141.480) um to the box's corner,
and its lane pins on the south edge and its pins on the west edge stand
exactly where the part's do, while ``core_clk`` and ``cfg_clk`` follow the
notch, just below its south edge as in the part. Its views are written by ``make GRADE=rf64 views-top``
into ``build/rf64/views`` and checked by ``make GRADE=rf64 views-check``,
and its partitions are the part's, whose views come with the part. Its own
trees add (release 1.5.1's build, ``runs/make_signoff_10.rst``):

=============  ===========  ===========
Clock          SS           FF
=============  ===========  ===========
``core_clk``   437.6 ps     247.0 ps
``cfg_clk``    411.2 ps     219.8 ps
=============  ===========  ===========
