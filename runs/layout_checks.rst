Layout checks: seen to fail
===========================

CI takes the lane partition through floorplan, scan swap and global
placement (``make layout-check``, or ``ci-place-lane``) and then runs two
checks on the placed database. The placement checks fail on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply. The floorplan check holds the layout to the floorplan and
scan targets: utilization, the notch's keep-outs, pin sides, macro
orientation, routing layers and scan flops. Each condition was tried once on
a bad copy made for the purpose, outside the repository.

=========================================  ===============================  ===========================================================
Bad input                                  Check                            What it printed
=========================================  ===============================  ===========================================================
lane constraints of an earlier run         unconstrained endpoint           ``There are 5 unconstrained endpoints``
lane constraints, false path to no cell    unmatched constraint             ``instance 'u_buffer.no_such_register*' not found``
lane database, one VDD pin cut             supplies                         ``supply: _13377_/VDD is not connected``
top database, memory turned R90            macros                           ``is in R90``, ``overlaps u_bank_lane1_pos2...``
top database, memory in the notch          macros                           ``reaches into a placement blockage``
the same top database                      floorplan: notch, orientation    ``lies in it``, ``is in R90``
lane database, pin moved south             floorplan: pin sides             ``word_valid is on the south edge, not north``
lane floorplan before the scan swap        floorplan: utilization, scan     ``53.3%, outside 57.0 to 63.0%``, ``is a plain DFFHQNx1``
=========================================  ===============================  ===========================================================

Every bad input ended with exit code 1. The two bad memories also left
their supply grids open (PSM-0069), which the supply check reported too.
The good databases of `eye_lane_place_1 <eye_lane_place_1.rst>`_ and
`travertine_eye_place_1 <travertine_eye_place_1.rst>`_ pass the floorplan
check:

.. code-block:: text

   eye_lane: utilization 59.2% (target 58%), 2322 scan flops, 0 plain
   travertine_eye: utilization 54.0% (target 52%), 6249 scan flops, 0 plain

With the present lane constraints ``make layout-check`` passes. The top's
constraints still leave 8 unconstrained endpoints (``scan_out[2]`` to
``scan_out[9]``), which the same placement check reports there. The
unmatched-constraint and macro checks pass on the good inputs. Scan chains
are not stitched yet, so the check does not trace them.
