travertine_eye: first whole sign-off
====================================

One whole ``signoff run signoff/travertine_eye.toml -j 4`` ran on the
layout of `travertine_eye_route_1 <travertine_eye_route_1.rst>`_, from
06:22 to 07:03. It read the partition's views and GDS as they stood at its
start, and the partition's flow rewrote both during the run. The verdict
was:

.. code-block:: text

   SIGNOFF FAIL travertine_eye (not signed off): 22 passed; failed: structure, crossings, placement, ir, slack, exceptions, levels, record; not applicable: frozen, antenna, rebuilt, faults

The bench, coverage, mutants, gatesim, equivalence, RTL, DRC and LVS passed,
with power at 150.9 mW and the worst setup slack +43.2 ps.

Failures and what followed
--------------------------

==============  ==========================================================  =========================================================
Check           Report                                                      Cause and action
==============  ==========================================================  =========================================================
structure       14 unread inputs, ``s_axi_araddr[0]`` first                 AXI4-Lite fields that the interface ignores (low address
                                                                            bits, protection, strobes). Listed under ``[[allow]]``
                                                                            with that reason.
crossings       ``core_rst_n reaches u_lane0.core_rst_n, which is no        the partitions' reset pins, which each partition
                flip-flop`` and 363 more                                    synchronizes itself. They have an entry of their own
                                                                            now, ahead of the reset entry, and ``lane*_rst_n``
                                                                            left the reset entry, since it reaches no register at
                                                                            the top.
placement       nothing fails under the pending row                         the row is removed.
ir              VDD 14.7%, VSS 9.6% (limit 1.5%), 103 mV at a clock leaf    M9 straps 25 um apart for each rail and one source
                at (88.6, 201.2) um                                         point a bump. See below.
slack           hold in shift mode -32.6 ps at SS, ``cfg_rst_n`` to         in shift mode the tester drives the resets like any
                ``u_cfg_reset_sync.u_sync.stage1``                          input, which the functional repairs never see. A hold
                                                                            repair in shift mode is now a stage of its own.
exceptions      1 of 13 without a reason (line 139), 5 of 13 match no       the constraints' reset and partition bounds, left to
                path (lines 130, 131, 136, 139, 140)                        the constraints' owner.
levels          ``eye_lane: no run of its own has judged this GDS``         the partition's GDS was rewritten after its last
                                                                            whole run.
record          no row in ``runs/signoff.csv``                              a whole run with ``--record`` writes it.
==============  ==========================================================  =========================================================

IR drop
-------

Power was 150.9 mW at the typical corner, the four partitions and 32 mW of
memories included. The partitions' pins stayed within 30 mV of the supply,
while the top's own cells dropped 50 to 100 mV, most of it along the thin
M9 from each single source point. Three grids were tried on the same
netlist, each judged by ``signoff run --only power,ir`` with an output
folder of its own:

==========================================================  ==========  ==========
Grid above M7, feed points                                  VDD drop    VSS drop
==========================================================  ==========  ==========
M8 and M9 straps 25 um apart a rail, one point a bump       14.68%      9.58%
straps 12.5 um apart, nine points along a 16 um pad         3.25%       3.75%
straps 6.25 um apart, nine points along a 16 um pad         2.30%       2.50%
the same, bump lattice anchored in the arm's NE corner      1.97%       1.95%
the same, bump lattice centred on the arm                   1.76%       1.65%
==========================================================  ==========  ==========

With straps 6.25 um apart the mean drop on M1 was 0.4%, and the worst cells
lay where the arm was farthest from a bump: first its north-east corner,
then its west end, then beside lane 3's memories. The last row was measured
at 191.4 mW, against 150.9 mW for the others: the cells' own power stayed
at 119 mW, and the partitions' share rose with the partition's renewed
runs. None reaches the top's 1.5% share, which stays pending. On the last
build (die 290.68 x 203.85 um, partition views of 07:36) the same grid read
2.32% and 2.07% at 151.0 mW, worst beside lane 3's bank logic.

Check of the rebuilt layout
---------------------------

The layout was then rebuilt from the floorplan with the partition's new
views, the shift-mode hold stage and the new grid, and checked with
``--only`` and output folders of their own. The last check, on the final
build, gave a worst setup slack of +25.7 ps and hold of +14.1 ps:

=================================================  ===========================================================
Check                                              Result on the rebuilt layout
=================================================  ===========================================================
structure                                          PASS, with the AXI4-Lite fields under ``[[allow]]``
crossings                                          FAIL: the raw ``core_rst_n`` still reaches 356 places; the
                                                   partitions' pins pass under their own entry
placement, macros, grid, routing, lvs, electrical  PASS
clocks, power                                      PASS
slack                                              PASS, 36 of 36 items, shift-mode hold included
ir                                                 FAIL (pending): VDD 2.32%, VSS 2.07% at 151.0 mW
=================================================  ===========================================================

The 356 places are the synchronizer's fault, not the layout's: synthesis
built the test bypass of ``reset_sync`` glitch-free, and its consensus term
keeps the raw pin a live path while ``test_mode`` is 0. The RTL has since
been changed to an OR with the gated pin, but the top's netlist in this
run predates that change.

What was not run
----------------

No second whole run was made on the rebuilt layout, so DRC, the bench,
gatesim, mutants and equivalence rest on the first one. The top's netlist
must be synthesized again from the changed reset synchronizer and the
layout rebuilt before the next whole run, which should also pass
``--record``.
