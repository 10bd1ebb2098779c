travertine_eye: the 10,000 placement buffers
============================================

In `travertine_eye_place_1 <travertine_eye_place_1.rst>`_ and
`place_2 <place_2.rst>`_ timing-driven global placement grew the top's
movable cells by 37% and left about 11,000 buffers in the placed database.
This run traced them to their nets and to the step that added them, on the
placed database of ``place_2`` and on copies of its scan database.

Where the buffers stood
-----------------------

Every placement buffer (named ``rebuffer*``) was followed back to the first
cell before it that is not one, and counted under that driver:

=========================================================  ========  ======
Driver of the buffered net                                 Buffers   Nets
=========================================================  ========  ======
``scan_en`` port (6,249 SE pins and 4 partition pins)      595       1
nets with one to four buffers                              8,945     7,517
nets with five to 23 buffers                               1,601     245
all                                                        11,141    7,763
=========================================================  ========  ======

Of the nets with few buffers, 4,384 are the outputs of bank registers,
each with one buffer between the register's QN and all of its loads (the
forwarding gates and its own scan input).

The widest nets from the RTL are moderate. The half write masks
(``s4_mask_low`` and ``s4_mask_high``, 32 memory pins each) took 8 to 15
buffers a net, the forwarding choices ``s3_pick_low`` and ``s3_pick_high``
(about 64 loads) 7 or 8, the synchronized core reset (166 loads behind its
first gate) 23, and ``clear_active`` (88 loads) 8. Together these make a few
hundred buffers. No single net or module explains the count, so the cause
is not a fanout in the RTL.

Cause
-----

The placer's own repair passes do it. The first one runs at a density
overflow of 0.30, while the top's cells still lie far from the memories and
partitions that they serve. With the passes turned off, the timer read
the same netlist at that point as follows:

.. code-block:: text

   [INFO GPL-0101]    Iter: 80, overflow: 0.395, tns: -204788 ps
   [INFO GPL-0106] Timing-driven: worst slack -6.504164e-10

Repair at that moment put a buffer behind nearly every bank register and
split thousands of nets that end up short once the cells have spread.
Placement drops none of them afterwards:

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 627.494 um^2 (+36.86%)
   [INFO GPL-1013] Total timing-driven delta area: 658.13 (+38.66%)

A second, smaller cause lay in the floorplan. Synthesis keeps module
names only on registers and instantiated cells, so the bank fences held the
banks' registers but not the gates between them. Those gates were placed
beside the memory columns, and the longer wires took more buffers and later
overflowed global routing (see
`travertine_eye_route_1 <travertine_eye_route_1.rst>`_).

Fix
---

The top now has a placement script of its own,
``flow/travertine_eye_global_place.tcl``, which runs timing-driven global
placement with ``-keep_resize_below_overflow 0``. Port buffers,
``repair_design`` and ``repair_timing`` follow on the spread placement in
the stitch stage. The floorplan labels every unnamed gate whose labeled
neighbours all belong to one lane's banks and puts it in that lane's fence
(12,763 gates over four rounds), so each bank fence now holds about 855 um2
of logic instead of 529 um2.

The placement of both ``place_2`` and this run had ideal clocks, SS, the 5%
derates and placement parasitics:

==========================================  ================  ===========================
Figure                                      ``place_2``       this run (``stitch.odb``)
==========================================  ================  ===========================
buffers added by placement                  11,141            0
buffers added by repair after placement     4                 3,016, and 298 port buffers
movable cell area (um2)                     4,831             4,392
design area (um2)                           27,996            27,556
worst ``core_clk`` setup slack (ps)         +28.9             +92.4
worst hold slack (ps)                       +22.5             +21.9
==========================================  ================  ===========================

The 3,016 repair buffers include the scan enable tree and the port buffers
of the new stitch stage. The shared script ``flow/global_place.tcl`` is
unchanged, so ``make place-top`` still shows the old behaviour. The lane's
placement added only 2% and needs no change.
