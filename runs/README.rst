Runs
====

Each row is one run of the layout flow on the netlists of its day. Timing is
at the slow corner (SS, 0.63 V, 100 C) with the 5% derates and the setup
uncertainty of the constraints, and placed rows with ideal clocks and
placement parasitics. The top is timed against the partition's own timing
view, written from its placed database, so its figures are estimates. For a
placed row, overflow is the density overflow at the end of global placement,
and there is no DRC count.

===========================  ================  ===============  ==========  ==========  ===========  ==========  =====  ============
Run                          Level             Stage reached    WNS (ps)    TNS (ps)    Hold (ps)    Overflow    DRC    Area (um2)
===========================  ================  ===============  ==========  ==========  ===========  ==========  =====  ============
`eye_lane_place_1`_          eye_lane          placed           +3.6        0           +13.9        0.097       n/a    2,145
`travertine_eye_place_1`_    travertine_eye    placed           +17.4       0           +22.4        0.096       n/a    24,880
`place_2`_                   eye_lane          placed           +11.6       0           +20.0        0.095       n/a    2,574
`place_2`_                   travertine_eye    placed           +28.9       0           +22.5        0.096       n/a    27,996
`layout_checks`_             both              checks only      n/a         n/a         n/a          n/a         n/a    n/a
`eye_lane_route_1`_          eye_lane          routed, GDS      +44.3       0           +11.0        0           0      2,640
`travertine_eye_buffers`_    travertine_eye    placed           +92.4       0           +21.9        0.097       n/a    27,556
`travertine_eye_route_1`_    travertine_eye    routed, GDS      +17.4       0           +15.0        0           0      27,948
`eye_lane_signoff_2`_        eye_lane          signed off       +34.6       0           +11.4        0           0      2,572
`travertine_eye_signoff_2`_  travertine_eye    routed, GDS      +31.2       0           +13.7        0           0      28,036
`travertine_eye_signoff_3`_  travertine_eye    sign-off open    +31.2       0           +13.7        0           0      28,036
`travertine_eye_outline`_    travertine_eye    routed, trial    +32.1       0           +11.9        0           0      28,030
`travertine_eye_outline`_    travertine_eye    routed, GDS      +47.8       0           +12.8        0           0      27,984
`travertine_eye_signoff_4`_  travertine_eye    sign-off fail    +44.9       0           +13.3        0           0      27,984
`make_signoff_1`_            eye_lane          signed off       +34.6       0           +11.4        0           0      2,572
`make_signoff_1`_            travertine_eye    signed off       +44.9       0           +13.3        0           0      27,984
`make_signoff_2`_            eye_lane          signed off       +34.6       0           +11.4        0           0      2,572
`make_signoff_2`_            travertine_eye    signed off       +44.9       0           +13.3        0           0      27,984
`make_signoff_3`_            eye_lane          released         +34.6       0           +11.4        0           0      2,572
`make_signoff_3`_            travertine_eye    released         +44.9       0           +13.3        0           0      27,984
`make_signoff_3`_            ECO 1 top         sign-off fail    +44.4       0           +13.3        0           0      28,036
`make_signoff_4`_            eye_lane          released         +34.6       0           +11.4        0           0      2,572
`make_signoff_4`_            travertine_eye    released         +44.9       0           +13.3        0           0      27,984
`make_signoff_4`_            ECO 1 top         released         +44.4       0           +13.3        0           0      28,036
`eco2`_                      ECO 2 top         signed off       +43.2       0           +13.3        0           0      28,036
`make_signoff_5`_            eye_lane          released         +34.6       0           +11.4        0           0      2,572
`make_signoff_5`_            travertine_eye    released         +44.9       0           +13.3        0           0      27,984
`make_signoff_5`_            ECO 1 top         released         +44.4       0           +13.3        0           0      28,036
`make_signoff_5`_            ECO 2 top         released         +43.2       0           +13.3        0           0      28,036
`power_2`_                   travertine_eye    sign-off fail    +35.0       0           +11.5        0           0      28,074
`power_2`_                   travertine_eye    signed off       +44.0       0           +13.8        0           0      27,961
`make_signoff_6`_            eye_lane          released         +34.6       0           +11.4        0           0      2,572
`make_signoff_6`_            travertine_eye    released         +44.0       0           +13.8        0           0      27,961
`grade_18g_1`_               eye_lane 18G      routed, GDS      +29.2       0           +11.2        0           n/a    2,630
`grade_18g_1`_               top 18G           routed, GDS      +3.4        0           +8.6         0           n/a    28,079
`grade_18g_2`_               eye_lane 18G      signed off       +34.9       0           +10.9        0           0      2,630
`grade_18g_2`_               top 18G           sign-off fail    -3.1        -3.1        +7.7         0           0      28,079
`grade_18g_2`_               eye_lane 18G      recorded         +29.7       0           +11.9        0           n/a    2,617
`grade_18g_2`_               top 18G           recorded         +40.7       0           +15.8        0           n/a    28,112
`make_signoff_7`_            eye_lane          released         +34.6       0           +11.4        0           0      2,572
`make_signoff_7`_            travertine_eye    released         +44.0       0           +13.8        0           0      27,961
`make_signoff_7`_            eye_lane 18G      released         +29.7       0           +11.9        0           0      2,617
`make_signoff_7`_            top 18G           released         +40.7       0           +15.8        0           0      28,112
`rf64_1`_                    top RF64          routed, GDS      +25.8       0           +12.9        0           0      31,322
`rf64_1`_                    top RF64          sign-off fail    +22.5       0           +15.3        0           0      31,619
`rf64_1`_                    top RF64          recorded         +22.5       0           +15.3        0           0      31,619
`make_signoff_8`_            eye_lane          released         +34.6       0           +11.4        0           0      2,572
`make_signoff_8`_            travertine_eye    released         +44.0       0           +13.8        0           0      27,961
`make_signoff_8`_            eye_lane 18G      released         +29.7       0           +11.9        0           0      2,617
`make_signoff_8`_            top 18G           released         +40.7       0           +15.8        0           0      28,112
`make_signoff_8`_            top RF64          released         +22.5       0           +15.3        0           0      31,619
`faults_1`_                  eye_lane          signed off       +22.5       0           +11.8        0           0      2,563
`faults_1`_                  travertine_eye    recorded         +43.7       0           +15.2        0           n/a    28,117
`faults_1`_                  eye_lane 18G      signed off       +30.3       0           +11.5        0           0      2,630
`faults_1`_                  top 18G           recorded         +49.0       0           +4.0         0           n/a    28,138
`faults_1`_                  top RF64          signed off       +20.2       0           +15.9        0           0      31,719
`make_signoff_9`_            eye_lane          released         +22.5       0           +11.8        0           0      2,563
`make_signoff_9`_            travertine_eye    released         +43.7       0           +15.2        0           0      28,117
`make_signoff_9`_            eye_lane 18G      released         +30.3       0           +11.5        0           0      2,630
`make_signoff_9`_            top 18G           released         +49.0       0           +4.0         0           0      28,138
`make_signoff_9`_            top RF64          released         +20.2       0           +15.9        0           0      31,719
`grade_18g_3`_               eye_lane 18G      recorded         +29.4       0           +10.9        0           0      2,614
`grade_18g_3`_               top 18G           recorded         +41.1       0           +15.6        0           0      28,228
`make_signoff_10`_           eye_lane          released         +22.5       0           +11.8        0           0      2,563
`make_signoff_10`_           travertine_eye    released         +43.7       0           +15.2        0           0      28,117
`make_signoff_10`_           eye_lane 18G      released         +29.4       0           +10.9        0           0      2,614
`make_signoff_10`_           top 18G           released         +41.1       0           +15.6        0           0      28,228
`make_signoff_10`_           top RF64          released         +20.2       0           +15.9        0           0      31,719
===========================  ================  ===============  ==========  ==========  ===========  ==========  =====  ============

The top's area counts the four partitions and the sixteen memories. Routed
rows are timed with propagated clocks and extracted parasitics, setup at
the slow corner and hold at the fast one (FF, minimum RC), and their
overflow is that of global routing. The trial row of the outline record
has the bank fences at 60%, the row after it at 50%, as kept. The whole sign-off runs of the lane are
in `eye_lane_signoff_1`_, and those of the top in `travertine_eye_signoff_1`_.
The ECO row's area is the release's plus the 51.7 um2 of cells that ECO 1
added, as sign-off measures cell area; in run 3 its sign-off failed only on
the missing record of its figures, and in run 4 it passed: release 1.1
(`eco1`_). ECO 2 puts ECO 1's 32 flops on scan chain 0 by wiring only (no
cell added, moved, resized or removed), so its area is ECO 1's; its row is
its whole sign-off runs on a working build (`eco2`_). Run 5 of ``make
signoff`` rebuilt all four layouts to the same final DEFs and signed off
each with the release bars: release 1.1.1. The ``power_2`` rows are release
1.2's top with the memory port clock gates: the first whole sign-off failed
on the partition's stale run and the unrecorded power, and its die had grown
a row; the second, on the frozen outline and pins, passed and recorded its
figures (`power_2`_). Run 6 of ``make signoff`` rebuilt both levels to the
same final DEFs and signed them off with the release bars: release 1.2.
The ``grade_18g`` rows are the 18 Gsym/s grade: its first layouts with
release 1.2's flow, judged by the flow's own reports (`grade_18g_1`_); the
first whole sign-off runs, in which the top missed ``scan_out[8]`` by 3.1 ps;
and the final layouts after the partition's scan-output budget and the
test-mode buffers, whose figures were recorded by runs of the checks that
give them (`grade_18g_2`_). The top's area there is the flow's design area.
Run 7 of ``make signoff`` rebuilt both grades' four layouts from a clean
clone to the working build's final DEFs and signed them all off with the
release bars: release 1.3.
The ``rf64_1`` rows are the RF64 derivative's top on the 17G partition: its
first clean route, judged by the flow's report (the memory stacks on the
track grid, before the fences and the tree were reworked), and the final
layout's whole sign-off, which failed only ``levels`` for want of the
partition's own run, then passed it and recorded the power with the
partition's run beside it. Its area is the flow's design area.
Run 8 of ``make signoff`` rebuilt all five layouts from a clean clone to the
working builds' final DEFs and signed them all off with the release bars:
release 1.4.
The ``faults_1`` rows are every level laid out again from the RTL with the
four faults of release 1.4 mended: the lanes and the RF64 top signed off by
whole runs that recorded their figures, the 17G and 18G tops recorded by
runs of the checks that give them (`faults_1`_). Run 9 of ``make signoff``
rebuilt all five layouts from a clean clone to those DEFs and signed them
all off with the release bars, and the own utilization check failed on the
18G lane at 59.3%: release 1.5.
The ``grade_18g_3`` rows are the 18G lane built with the synthesis area
goal, which starts it at 58.7%, and the 18G top laid out on its views with
the routing ECO stage, each recorded by a whole sign-off run; the top's area
is the flow's design area (`grade_18g_3`_).
Run 10 of ``make signoff`` rebuilt all five layouts from a clean clone to
the working builds' final DEFs and signed them all off with the release
bars, every own check passing: release 1.5.1.

.. _eye_lane_place_1: eye_lane_place_1.rst
.. _make_signoff_3: make_signoff_3.rst
.. _make_signoff_4: make_signoff_4.rst
.. _make_signoff_5: make_signoff_5.rst
.. _power_2: power_2.rst
.. _make_signoff_6: make_signoff_6.rst
.. _grade_18g_1: grade_18g_1.rst
.. _grade_18g_2: grade_18g_2.rst
.. _make_signoff_7: make_signoff_7.rst
.. _rf64_1: rf64_1.rst
.. _make_signoff_8: make_signoff_8.rst
.. _faults_1: faults_1.rst
.. _make_signoff_9: make_signoff_9.rst
.. _grade_18g_3: grade_18g_3.rst
.. _make_signoff_10: make_signoff_10.rst
.. _eco1: eco1.rst
.. _eco2: eco2.rst
.. _travertine_eye_place_1: travertine_eye_place_1.rst
.. _layout_checks: layout_checks.rst
.. _place_2: place_2.rst
.. _eye_lane_route_1: eye_lane_route_1.rst
.. _eye_lane_signoff_1: eye_lane_signoff_1.rst
.. _travertine_eye_buffers: travertine_eye_buffers.rst
.. _travertine_eye_route_1: travertine_eye_route_1.rst
.. _travertine_eye_signoff_1: travertine_eye_signoff_1.rst
.. _eye_lane_signoff_2: eye_lane_signoff_2.rst
.. _travertine_eye_signoff_2: travertine_eye_signoff_2.rst
.. _travertine_eye_signoff_3: travertine_eye_signoff_3.rst
.. _travertine_eye_outline: travertine_eye_outline.rst
.. _travertine_eye_signoff_4: travertine_eye_signoff_4.rst
.. _make_signoff_1: make_signoff_1.rst
.. _make_signoff_2: make_signoff_2.rst

Records that decided something without a layout run of their own:
`views_check_modes <views_check_modes.rst>`_ (timing models of each mode and
the views check), `layout_stamps <layout_stamps.rst>`_ (stages keyed on
content), `signoff_coverage <signoff_coverage.rst>`_ (DRC windows over
several seeds, equivalence of the routed lane), `power_1 <power_1.rst>`_
(power breakdown of release 1.1.1).
