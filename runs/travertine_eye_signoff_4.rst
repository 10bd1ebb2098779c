travertine_eye: fourth whole sign-off, SIGNOFF FAIL
===================================================

The first whole run on the new outline, fences and bump plan (working tree
equal to commit 1e9dd33 with the utilization row still pending), by one
``signoff run signoff/travertine_eye.toml -j 4`` of 35 minutes.

.. code-block:: text

   SIGNOFF FAIL travertine_eye (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
   PASS  ir           2 of 2 items passed, 784 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail eye_lane: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       17 of 20 items passed, 0 s
           fail core_area_um2: 59148, recorded as 57138 (within 1.14e+03)
           fail die_area_um2: 61296, recorded as 59256 (within 1.19e+03)
           fail power_mw: 151.34, recorded as 191.26 (within 3.83)

Every design, timing, grid, routing, DRC, LVS and IR check passed. The
static drop is 1.55% on VDD and 1.72% on VSS against the top's 2.2% share
(`travertine_eye_outline <travertine_eye_outline.rst>`_). Setup slack was
+44.9 ps and hold +13.3 ps.

Both failures come from the build, not the layout. A trial top layout, run
in a folder that linked to the lane's build, remade the lane partition from
the same inputs by file dates and merged its GDS again. The layout is the
same, but the GDS is a new file that no lane run had judged, so ``levels``
failed, and without the lane's own run the top counted no power for the
four partitions (151.34 mW in place of about 191 mW). The outline's new
areas were not yet recorded. The areas were recorded from this layout with
``--only placement --record``, and the next whole runs of both levels come
from one clean build (``make signoff``).
