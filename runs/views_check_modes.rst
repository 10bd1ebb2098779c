Views check: models of each mode, and the same paths in both views
===================================================================

Release 1.0's views check failed in shift mode. The top timed on the
partition's models read the lane clocks up to 144 ps better on setup than
flat timing did (380.4 against 236.5 ps at SS, 602.3 against 524.7 ps at
FF), while the functional mode agreed within 10 ps. At the time the models
were written from the functional constraints only, and both the top's
sign-off and the views check read them in both modes.

What the old check compared
---------------------------

The old check took the worst slack of each capturing clock in each view.
Flat, it left out paths that start and end inside one partition and added a
search through the partition's data pins. So the two figures of a clock came
from different paths whenever the flat view's worst path had no counterpart
in the model. In shift mode the lane clocks run at 10 ns, so the worst
lane-clock path in both views was a crossing bound, not a clocked path, and
in the functional mode a clocked path hid it. We reran both views with the
worst path of every group printed, and found three kinds of difference:

* The bounds of the crossings into the partitions. ``window_open`` (both
  modes) and the reset pins ``lane_rst_n`` and ``core_rst_n`` (functional
  mode) have an 800 ps bound that ignores clock latency. Flat, the bound
  runs to the partition's first synchronizer flop. On the models it ends at
  the partition pin's setup arc, which write_timing_model computes against
  the clock at the partition's clock pin, so the partition's insertion to
  the synchronizer is folded into the arc (-83 ps at SS for
  ``window_open``). The bound can't take latency off an arc, so the models
  read these bounds better by the insertion: 144 ps at SS and 78 ps at FF.
* Paths between a top port and a partition under a port budget that counts
  from the mean clock arrival (the lane ports in shift mode, the scan ports
  in both modes). The flat view takes that arrival at the partition's
  registers, the model view at its clock pin, so setup and hold move in
  opposite directions by about the insertion (for example ``adc_data`` in
  shift mode at SS: setup 201 ps better and hold 171 ps worse on the model).
  These paths have no top register. The partition's own sign-off times them
  against its budgets, so the check reports them and does not compare them.
* An artefact of the old search: with ten paths per endpoint, a bus whose
  path was not among an endpoint's ten worst was missed or read from
  another path (``reg_error`` hold at FF read 61 ps apart). Timed
  alone, the same path reads 107.1 ps flat and 107.2 ps on the model.

The fix
-------

The partition's models are now written for each mode at each corner, from
that mode's constraints, each in a session of its own. The shift-mode models
add the scan arcs and the reset bypass arcs (``lane_rst_n`` to
``lane_in_reset``). Sign-off takes a macro's Liberty by corner and not by
mode, so the top's shift mode is signed off at the kit's WC, TC and BC
corners, the SS, TT and FF libraries under their other names, and those
corners carry the shift-mode models. The hand-off models and the views check
follow the same split (``LEVEL_MODE_CORNER.lib``).

The views check now compares the same paths in both views: the top's own
register and port paths by capturing clock, and the worst path through each
partition pin bus, found by one search for each bus in both views. A port
path under a port budget is listed but not compared, while a port path under
a bound is compared.

Results
-------

Views check at commit c823c32's scripts, on the layout of release 1.0
(identical DEF), with the models of each mode. Slack in ps, lane 0 unless
named; every group not listed agrees within 10 ps.

==========================  ======  ==============  ==============  ==========
Paths                       Mode    Model, SS       Flat, SS        At FF
==========================  ======  ==============  ==============  ==========
``window_open``             both    380.4           236.5           +77.6
``core_rst_n``, lane 3      func    267.4           124.1           +77.3
``lane_rst_n``              func    619.9           476.2           +77.1
``reg_error`` hold, lane 2  func    139.2           138.9           +0.3
top ``core_clk`` setup      func    42.3            46.9            -1.2
==========================  ======  ==============  ==============  ==========

The last column is how much better the model reads at FF. The check fails
on the crossings alone (24 groups over the four mode and corner pairs), so
the row stands in ``signoff/pending`` with its cause. Flat timing holds
every bound, and it is the flat check that signs these crossings off. With
``reg_error``'s clock-to-output arcs shortened by 50 ps in a copy of the fast
model, the check failed on that bus as well (setup 52.3 ps better on the
model), which shows it catches a wrong arc.

A top-level check run with the new corners (``--only timing,layout,project``)
passed every timing and layout check, with 36 slack items over the six
corners. Its levels, goals and record checks failed only because that run
had no bench and read a partial partition run.

Setup arcs without clock insertion at the asynchronous inputs
-------------------------------------------------------------

The crossings into the partition end at pins that carry only bounds that
ignore clock latency: ``window_open`` in both modes, and ``lane_rst_n`` and
``core_rst_n`` in the functional mode. Their setup arcs are now written with
the partition's clocks ideal, in the same session as the rest of the model
(``flow/datapath_arcs.tcl``, ``scripts/model_datapath_pins.py``): each arc
holds the data path to the first synchronizer flop and its setup time. The
hold arcs of these pins, which the bounds leave unchecked, and every other
pin keep the propagated arcs. The top's hand-off models treat its own reset
ports the same way in the functional mode.

At SS the setup arc of ``window_open`` to ``lane_clk`` went from -82.8 to
+67.3 ps (first table entry), and those of the reset pins to ``lane_clk``
and ``core_clk`` grew by 80 to 150 ps, the partition's insertion to the
synchronizers. The script fails on a pin that has no setup arc (tried with
``scan_en``).

The views check, run with these models on the layout that ``make signoff``
built at 5d00eb7 (its lane, top and flat runs at that build, the models
written by the new scripts), passed in both modes at SS and FF. Slack in
ps, model against flat:

==========================  ======  ==============  ==============
Paths                       Mode    SS              FF
==========================  ======  ==============  ==============
``window_open``, lane 0     both    226.3 / 236.5   520.9 / 524.7
``core_rst_n``, lane 3      func    111.2 / 124.1   468.5 / 472.7
``lane_rst_n``, lane 0      func    464.3 / 476.2   644.6 / 648.3
==========================  ======  ==============  ==============

The models now read these bounds 10 to 13 ps worse than flat at SS and
about 4 ps worse at FF, from the setup time at an ideal clock's zero slew.
