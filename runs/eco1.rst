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

Both runs were made on the build of ``make signoff`` at c823c32, with the
ECO's commits pulled into the same clone (``make eco-sources eco-route
eco-bank-paths``).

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

The first whole run of that configuration failed:

* design: the bench reached inside the design (``dut.word_valid``,
  ``dut.word_window``) in the run ``late_words``, to time the arm pin from
  the cycle in which a late word leaves a partition. For the same reason
  the bench did not build at gate level, so gatesim, power, ir and mutants
  could not run.
* crossings: 4,686 unlisted crossings between ``core_clk`` and ``cfg_clk``,
  because the configuration's ``[vars]`` table had swallowed
  ``related_clocks``. Moved back in d10416c.

Everything else that it reached passed: lock, frozen (8 items, 511 cells
added, 0 moved), equiv (the routed netlist against the patched RTL's
synthesis), placement, routing, lvs, electrical, parasitics, slack over the
six corners, corners, clocks, constrained, exceptions, sdc, bench (20 items,
the ECO's runs included) and coverage. It was stopped in drc once the bench
was known to need a change.
