Layout stages keyed on content
==============================

The layout and view stages of both levels now rerun when the content of
their inputs changes, as synthesis already did, and no longer on file dates.
Each stage has a stamp in ``stamps/`` beside its outputs (``eye_lane/stamps``,
``travertine_eye/stamps`` and ``views/stamps`` in the build folder). A stamp
holds the md5 sums of the stage's scripts, its netlist or the database before
it, its constraints and the macro views it reads, followed by the words that
change its result: the variables other than paths, the kit's folder, the
thread count and the tool's version. The stage depends on its stamp alone,
and make rewrites a stamp only when that content differs. The sums are kept
without file names, so the same files reached through another build folder or
a link give the same stamp. A trial folder linked to the lane's build once
remade the lane by file dates (run record *travertine_eye: fourth whole
sign-off*).

We ran the lane only, in a build folder of its own, on the working tree of
commit 95d2ed9 with the new rules not yet committed, at ``THREADS=4
PNR_THREADS=4`` and starting from a copy of the lane's netlist. The first
``make route-lane abstract-lane`` synthesized the lane again, because the
stamp format had changed, and the netlist came out byte for byte as before.
The whole run, synthesis included, took 59 s. The top takes about 40 minutes, so its rules
were read and its make database printed for an empty folder, but not run.

Results
-------

In the output below, ``$BUILD`` is the build folder. Session lines are shown
from the script name on.

.. code-block:: text

   $ touch flow/*.tcl flow/*.py $BUILD/eye_lane/synth/eye_lane.v
   $ make route-lane abstract-lane BUILD=$BUILD THREADS=4 PNR_THREADS=4
   exit 0

   $ echo "# stamp test" >> flow/eye_lane_final.tcl
   $ make route-lane abstract-lane BUILD=$BUILD THREADS=4 PNR_THREADS=4
   $BUILD/eye_lane/stamps/final.sum: inputs changed
   eye_lane_final.tcl -> $BUILD/eye_lane/logs/final.log
   exit 0

   (the appended line removed, the script compared equal to a saved copy)
   $ make route-lane abstract-lane BUILD=$BUILD THREADS=4 PNR_THREADS=4
   $BUILD/eye_lane/stamps/final.sum: inputs changed
   eye_lane_final.tcl -> $BUILD/eye_lane/logs/final.log
   exit 0
   $ make route-lane abstract-lane BUILD=$BUILD THREADS=4 PNR_THREADS=4
   exit 0

   $ echo "// stamp test" >> $BUILD/eye_lane/final.spef
   $ make route-lane abstract-lane BUILD=$BUILD THREADS=4 PNR_THREADS=4
   $BUILD/eye_lane/stamps/abstract_slow.sum: inputs changed
   abstract.tcl -> $BUILD/eye_lane/logs/abstract_slow.log
   $BUILD/eye_lane/stamps/abstract_fast.sum: inputs changed
   abstract.tcl -> $BUILD/eye_lane/logs/abstract_fast.log
   $BUILD/eye_lane/stamps/abstract_typical.sum: inputs changed
   abstract.tcl -> $BUILD/eye_lane/logs/abstract_typical.log
   exit 0

   (copy of the working tree with new file dates, $BUILD/linked/eye_lane a link to $BUILD/eye_lane)
   $ make route-lane abstract-lane BUILD=$BUILD/linked THREADS=4 PNR_THREADS=4
   exit 0

The comment in the final script reran the final stage only. Its four outputs
(``final.odb``, ``.def``, ``.v``, ``.spef``) had the same md5 sums as before,
so the GDS merge, the scan check and the three timing models saw unchanged
inputs and stayed. Removing the comment reran the final stage once more, as
expected, because the script's content changed back. A line added to the
lane's SPEF reran the three models, which read it, and not the GDS or the
scan check. With the SPEF restored the models ran once more and then the
lane was quiet again. The lane's views (``make views-lane``) behave the same
way. They were built once, a second run did nothing, and touching the flow
scripts and the lane's final files did nothing either.

==================================================  ==========================================  ======================================
Change                                              Date rules                                  Content stamps
==================================================  ==========================================  ======================================
flow scripts and netlist touched                    all stages from the floorplan               nothing
copy of the tree, partition through a link          all: 13 sessions, scan check, GDS merge     nothing
comment appended to the lane's final script         final, GDS, scan check, three models        final
comment removed again                               final, GDS, scan check, three models        final
line appended to the lane's SPEF                    three models                                three models
==================================================  ==========================================  ======================================

The date-rule column for the copied tree comes from ``make -n`` with the
previous make includes in the copy, and the other rows of that column from
the rules themselves. A missing input still stops the build, for example
``No rule to make target 'flow/missing.tcl', needed by
'$BUILD/eye_lane/stamps/tree.sum'``.

Not checked, and known limits
-----------------------------

* The top's layout stages and its views were not run. Their stamps follow
  the lane's pattern. The top's stages also sum the memory's LEF and
  Liberty and the partition's abstract and models. The clock and final
  stages sum the partition's final report as well, which the top's clock
  report reads.
* The first build after this change reruns all layout stages of both levels
  once, because no stamps exist yet, and synthesis once, because the stamp
  no longer carries file names.
* The GDS merge writes the time into the GDS, so a merge that reruns gives a
  new file, and the top's merge and the GDS views follow it.
* The kit's own files (cell LEFs, Liberty, GDS, RC and extraction rules) are
  covered only by the kit's folder in the words. A change of a make include's
  recipe does not rerun a stage, as before.
* ``make -n`` now lists every stage, because a stamp's recipe has to run
  before make knows whether its stage is up to date.
* The phony targets (``layout-check``, ``check-floorplan``, ``bank-paths``,
  ``views-check``) run each time, as before. The equivalence job still
  follows the date of the placed netlist.
