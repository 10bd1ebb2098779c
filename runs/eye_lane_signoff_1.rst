eye_lane: first sign-off of the routed partition
================================================

These runs judge the routed lane of `eye_lane_route_1 <eye_lane_route_1.rst>`_
(``signoff run signoff/eye_lane.toml -j 4``, one whole run at a time on the
machine). The whole run gave SIGNOFF FAIL, with two checks failing:
``slack`` in the shift mode, from the constraints, and ``record``, which has
no figures to compare with yet. Every other check passed or had nothing to
judge. The constraints were then changed, the lane was rebuilt, and the
timing and layout groups pass on the new layout. Only ``record`` is still
open, and it stands in the pending list.

Runs
----

======================================  =============================  ==============================================
Run                                     Layout                         Result
======================================  =============================  ==============================================
timing and layout groups (``--only``)   hold margin 5 ps               slack fails in shift mode, a stale pending row
whole run, stopped after ``structure``  hold margin 5 ps               20 unread inputs not listed
whole run                               hold margin 12 ps              FAIL: slack (shift), record
``--only`` slack and pending rows       hold margin 12 ps, new SDC     shift hold misses by 73 ps, stale pending row
timing and layout groups (``--only``)   shift hold stage, new SDC      all 18 checks pass
======================================  =============================  ==============================================

The first whole run was stopped by hand once ``structure`` had failed,
because the layout was to change anyway (the hold margin). Its unread inputs
are bits 31 to 12 of ``reg_wdata``: the lane's registers are 12 bits wide at
most, and the port keeps the top's full write data. They are now listed
under ``[[allow]]`` with that reason. The stale row ``eye_lane:placement``
was removed from the pending list.

Figures of the whole run
------------------------

============================  ==========  ======================================
Figure                        Value       Limit or note
============================  ==========  ======================================
setup slack, func, SS         +49.2 ps    0
hold slack, func, FF          +10.7 ps    0
setup slack, shift, SS        -2,961 ps   0, from the constraints (below)
clock latency (lane_clk)      163 ps      mean at SS, 350 from the pin
clock skew                    10.3 ps     80
port skew                     2.6 ps      5% or 30 ps
clock slew                    28.7 ps     60 at typical
router violations             0           0
IR drop                       0.36%       1.5
power                         10.06 mW    workload, typical corner
utilisation                   60.9%       of the core
DRC                           pass        14,891 stock markers not judged
============================  ==========  ======================================

Equivalence with the synthesized netlist and the RTL, crossings, the bench,
gate-level simulation from random starts, coverage, mutants (two
survivors, noted by the check), power, IR drop, LVS and DRC passed. The
deck ran on 36 of the die's 49 windows.

Shift-mode setup
----------------

Every shift-mode failure starts at a reset port:

.. code-block:: text

   fail setup/shift/SS: -2.9613 ns (at least 0), lane_rst_n to u_adapt.h1_triple[7]$_DFF_P_/D;
        552 of 5385 endpoints miss, by 1539 ns in all

     3.0000    3.0959 ^ input external delay
     3.0976 ^ lane_rst_n (in)
     3.7652   data arrival time
     0.8000    0.8000   max_delay

The constraints give both resets 3 ns of input delay in the shift mode, as
for any tester input, and keep the 800 ps bound from them in every mode.
The bound counts the input delay, so no layout can meet it. This needs a
change of the constraints, which this run does not make. Two changes were
tried on this layout with scratch copies of the constraints and the
configuration (``--only slack,sdc,constrained,crossings,exceptions,clocks``):

===================================================  ===========================================================
Change                                               Result
===================================================  ===========================================================
input delay 0 on the resets in shift mode too,       slack passes, ``sdc`` fails:
and the resets' port entry for both modes            ``input_delay/shift: lane_rst_n: [0, 0] ns ... (max above 0)``
bound and hold false path only in the                sdc, constrained and crossings pass; shift hold fails by
functional mode                                      74 ps, ``core_rst_n`` into ``u_core_reset_at_lane.u_sync.stage1``
===================================================  ===========================================================

The second change leaves only a hold miss on the resets that the tester
drives straight into the other domain's synchronizer. The constraints now
take that change: the bound and the hold false path of the resets apply in
the functional mode alone. On the old layout it gave the expected hold miss
(``hold/shift/SS: -0.073322 ns ... core_rst_n to
u_core_reset_at_lane.u_sync.stage1$_DFF_P_/D``), and the pending row for the
shift setup, under which nothing failed any more, was removed.

The flow now has a shift-mode hold repair after global routing
(``flow/eye_lane_shift_hold.tcl``). On the rebuilt lane it added 30 buffers:

=======  ==================  ==================
Corner   Shift hold before   Shift hold after
=======  ==================  ==================
SS       -86.2 ps            +25.1 ps
FF       -53.6 ps            +12.0 ps
=======  ==================  ==================

The timing and layout groups then passed on the rebuilt lane (placement,
structure, grid, routing, parasitics, corners, slack, electrical, clocks,
constrained, exceptions, sdc, crossings, equiv, rtl, lvs, drc and ir), with
setup +49.0 ps at SS and hold +10.6 ps at FF in the functional mode, and
shift-mode hold +10.6 ps at FF.

Record
------

``record`` fails because ``runs/signoff.csv`` has no row for the lane yet.
Its figures are to be recorded by the next whole run, with ``--record``.

What was not checked
--------------------

The whole run judged the layout before the constraints changed and before
the shift-mode hold stage. The rebuilt layout was judged by the timing and
layout groups alone, so the bench, gate-level simulation, coverage, mutants
and the power check were not run on it. Case analysis holds ``scan_en`` in
both modes, so sign-off does not time its tree. With the case analysis
taken off in a session of our own, its worst slew is 179 ps at SS (an INVx1
driving ten SE pins), inside the library's 320 ps. No scan shift simulation
has been run.
