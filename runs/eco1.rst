ECO 1: saturation flags on the routed top
=========================================

ECO 1 adds a sticky saturation flag for each of the sixteen histogram banks,
read in ``STATUS`` bits 31:16 (interface specification, section "Saturation
flags"). It is made as a block owner makes a late change: the frozen RTL and
the layout scripts stay as in the signed-off build, so make still rebuilds
that database, and the change is a patch on copies of the sources plus a
scripted stage on the routed top.

How it is made
--------------

``make eco-sources`` copies the RTL, the testbench and the design
description and applies ``eco/rtl.patch`` and ``eco/tb.patch`` with no fuzz.
Each bank gets a registered refusal (``count_refused``, a valid update whose
counter already holds 0xFFFFFFFF) and the flag itself (``saturated``), both
cleared by a run start and by core reset. The refusal is registered so that
nothing is added to the increment's own path. ``STATUS[31:16]`` reads the
flags and is masked while the core side is in reset.

``make eco-route`` synthesizes the patched top with the release's script and
settings, and ``scripts/eco_patch.py`` writes the edits. Synthesis
restructured 2,136 endpoints, so structure alone could not tell what
changed. The script takes an endpoint whose structure matches the
release's synthesis as unchanged, simulates the rest against the release's
final netlist on the same random patterns (registers, ports and memory
outputs matched by name), and proves with z3 each one that simulates equal.
That left no endpoint undecided and exactly 16 changed ones, the
read-data register bits ``u_axi_regs.s_axi_rdata[16..31]``, besides the 32
new flops. A gate of the new netlist reuses an existing net only where z3
proves them equal (204 reused, 50 candidates refuted). Each changed
read-data bit keeps its release logic and ORs in the new term, proved equal
for all 16, so no release cell is removed.

The layout script (``flow/travertine_eye_eco1.tcl``) reads the release's
final database, applies the edits, hangs each new flop on the nearest leaf of
its clock, and places and repairs only the new cells with every release cell
locked. It then destroys the touched nets' wires, closes incremental global
routing, and runs detailed routing, fill and the final reports.

Results
-------

These figures come from ``make signoff RELEASE=1`` at 4302d73, run from a
clean clone (``runs/make_signoff_3.rst``), whose ECO steps are ``make
eco-sources eco-route eco-bank-paths``. They equal those of the first ECO
run on the build of c823c32, since both started from the same release
database.

.. code-block:: text

   ECO 1 changes against the release's final database
   cells at the start 39040, at the end 39551 (fillers aside)
   cells added 511, removed 0, moved 0, resized 0
   nets added 272, dropped 0, rerouted 857

The 511 cells are 240 gates, 32 flops and 239 repair buffers, all new. The
router left no violation. The partitions, memories, bumps and grid are not
touched.

===============================================  ============  ============
Path (slack in ps)                               Release       ECO
===============================================  ============  ============
Worst setup, SS (flow's final report)            +47.8         +46.2
Worst hold, FF (flow's final report)             +12.8         +12.8
Increment loop ``s4_word`` to ``s4_word``, SS    +111.0        +103.1
Memory read, SS                                  +506.6        +506.6
Memory write, SS                                 +120.1        +120.1
===============================================  ============  ============

The increment loop is the bank's read-increment-write loop around the
memory, reported by ``make bank-paths BANK_STAGE=final`` and ``make
eco-bank-paths`` in the same session type. It lost 7.9 ps because the
refusal's AND trees load the forwarding nets, and it still meets with
103 ps to spare.

Sign-off
--------

The ECO's configuration (``signoff/travertine_eye_eco1.toml``) includes
the same locked limits and holds a ``[frozen]`` table against the release's
DEF (logic, placement, pins, pin order, outline, ports and clock tree kept,
with only the ECO's cells and flops and the 16 read-data bits excepted) and
its own goals (cells added at most 700, none moved, resized or removed).

A first whole run, on the build of c823c32, failed in two checks, both
mended before the run below:

* design: the bench reached inside the design (``dut.word_valid``,
  ``dut.word_window``) in the run ``late_words``, so it did not build at
  gate level either, and gatesim, power, ir and mutants could not run. The
  run now calibrates the late word's edge by reading the counters through
  the ports only (5d00eb7).
* crossings: 4,686 unlisted crossings between ``core_clk`` and ``cfg_clk``,
  because the configuration's ``[vars]`` table had swallowed
  ``related_clocks`` (d10416c).

In ``make signoff RELEASE=1`` at 4302d73 the whole ECO run, with the
release bars, passed 30 checks and failed one, ``record``: runs/signoff.csv
had no row for ``travertine_eye_eco1``, because no whole run of the ECO had
been recorded. Shortened:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
           note: logic: frozen.except allows 48 changes
           note: clock_tree: frozen.except allows 32 changes
   PASS  equiv        6 of 6 items passed
   PASS  bench        20 of 20 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 132 of the die's 660 windows; --seed draws others
   PASS  goals        7 of 7 items passed
           note: nets_rerouted = 1056, with no bound
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for travertine_eye_eco1: run once with --record, and commit it
   SIGNOFF FAIL travertine_eye_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Its figures: setup +44.4 ps (func, SS; release +44.9), hold +13.3 ps (func,
FF; release +13.3), shift mode setup +219.2 ps (WC) and hold +13.3 ps (BC),
191.5 mW (release 191.4), IR drop 1.73%, mutants 100% killed, lines 97.4%
and branches 95.9% on the patched sources, 21,629 cells at synthesis
(release 21,336), 1,056 nets rerouted as sign-off counts them (857 as the
layout script counts nets whose wires it destroyed).

After that run, ``signoff run signoff/travertine_eye_eco1.toml --record``
ran once on the same build in the same clone (4 threads, its own output
folder, 03:44 to 04:28 UTC). It passed every check that it judges and wrote
the ECO's row of ``runs/signoff.csv``, committed with this record:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS travertine_eye_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

A recording run doesn't judge the record. With the row in place,
``signoff run signoff/travertine_eye_eco1.toml --release`` ran once more
on the same build (its own output folder, 04:32 to 05:27 UTC):

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS travertine_eye_eco1: 31 passed; not applicable: antenna, rebuilt, faults

These runs signed the ECO off on that build with the release bars, but
after ``make signoff`` and not within it.

Release run
-----------

``make signoff RELEASE=1`` at 4dd9809, which holds the row, ran once from a
clean clone (``runs/make_signoff_4.rst``, 05:47 to 08:40 UTC). It rebuilt
both levels and the release's top, applied the ECO and gave **SIGNOFF
PASS** for ``travertine_eye_eco1`` with the release bars (31 checks,
``[frozen]`` and ``record`` included), beside SIGNOFF PASS for both levels
and every own check on both databases; status 0. The ECO's final DEF is
byte for byte that of run 3, so every figure above stands. This is release
1.1.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  slack        36 of 36 items passed, 476 s
   PASS  mutants      2 of 2 items passed, 2242 s
   PASS  drc          3 of 3 items passed, 2312 s
           note: the deck ran on 132 of the die's 660 windows; --seed draws others
   PASS  goals        7 of 7 items passed, 0 s
           note: nets_rerouted = 1056, with no bound
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS travertine_eye_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Left out or open
----------------

* The 32 new flops are on no scan chain: the chains of the release are
  kept as they are, and a stuck-at fault behind a new flop is not tested
  by scan.
* The detailed placer moved 182 of the new cells more than 12 rows from
  their global placement (up to 24.5 um, ``eco1_cell_304``), since no
  place was free nearer among the locked release cells (DPL-9537). The
  routed timing above includes them.
* Every filler of the release was taken out and the gaps filled again, so
  the fillers have new names; sign-off's [frozen] check counts no filler.
* drc judged 132 of the ECO top's 660 windows in the run of make signoff
  (seed 1). A run with ``--only drc --seed 2`` on the same build passed too
  (0 violations, 1,905 s), and so did seeds 3 and 4 (1,739 and 1,677 s)
  and, on the release run's build, seeds 5 and 6 (1,648 and 1,735 s). The
  six together judged 273 distinct windows with vias
  (``scripts/drc_windows.py --die 290.682 210.870 --grid 30 22``); each
  further seed added fewer (129, 56, 33, 23, 20, 12), so more seeds would
  not reach the rest soon. The other 387 were not judged on the ECO's
  layout.
