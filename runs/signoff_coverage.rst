What sign-off judged: DRC windows and the lane's equivalence
============================================================

A whole sign-off run samples the DRC deck's windows, and it proves the
lane's RTL equivalence at all but 38 compare points. We ran the drc check
again with other seeds, and the equivalence tool on the lane's routed
netlist, to see how much of each the runs leave out.

DRC windows
-----------

Each run is ``signoff run CONFIG --only drc --seed N`` with an out folder
of its own, on the layouts of release 1.0. The DEFs that ``make signoff``
built at commit c823c32 are byte for byte the same, so the GDS differs only
in its dates. Seed 1 is the drc check of the whole run at f579c98.
``scripts/drc_windows.py`` reads each window's GDS, places it on the grid
of the die by the centre of its upper via layers, and counts the distinct
windows. A window with no via (a few at the top, in or beside the notch)
has no place and is left out of the count.

=====  ============  ==================  ===========  ===============  ==================
Level  Seed          Violations judged   Time (s)     New windows      Distinct so far
=====  ============  ==================  ===========  ===============  ==================
lane   1             0                   891          36               36 of 49
lane   2             0                   426          12               48
lane   3             0                   718          1                49
lane   4             0                   686          0                49
top    1             0                   2166         129              129 of 660
top    2             0                   1656         57               186
top    3             0                   1640         32               218
top    4             0                   1636         23               241
top    5             0                   1935         20               261
=====  ============  ==================  ===========  ===============  ==================

.. code-block:: text

   PASS drc_windows: 49 of 49 distinct windows with vias judged in 4 runs (windows without vias have no place and are left out: at most 0 in one run)
   PASS drc_windows: 261 of 660 distinct windows with vias judged in 5 runs (windows without vias have no place and are left out: at most 4 in one run)

Every window of the lane has been judged, with no violation. The top's draw
is not uniform: each new seed added fewer windows (57, 32, 23, 20), so
about 400 of the top's windows were never judged. Which of them the
command's draw favours was not looked into.
The markers in the rules that stock blocks break (137,000 to 142,000 at the
top, 14,800 to 15,000 in the lane) are not judged by the command. The count
script fails when a run's window count disagrees with the command's note
(for example with the top's grid given for the lane).

Equivalence of the routed lane
------------------------------

``make equiv-lane-final`` proves the lane's routed netlist
(``build/eye_lane/final.v``, with its clock tree, buffers, scan flops and
17,999 physical cells) equal to the RTL, as CI proves the placed netlist, in
the functional mode (``scan_en`` and ``test_mode`` held at 0, ``scan_out``
left out on both sides). At c823c32's build:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one),
   assuming inputs held at constants: scan_en=0, test_mode=0 ...

All 94 outputs and 97 of 97 compare points were proved, in 7.5 s. Because
registers are free in this mode, the 38 ``u_ctle.out_sample`` bits that the
sign-off command's RTL check leaves to random cycles are covered only
through what they drive to the outputs, not one by one. A run with registers
paired one to one ended undecided (602 points, those bits among them, with
"registers that no name pairs"), on the synthesized netlist as well as on
the routed one, so the cause lies before the layout and was not found. A
copy of the routed netlist with one XNOR2 turned into an XOR2 gave
NOT-EQUIVALENT.
