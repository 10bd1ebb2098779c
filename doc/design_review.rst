Travertine-EYE design review
============================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it step by
step. Each row records a fault that they showed and the fix that went into
the plan. Rows R1 to R9 come from the first review. Rows S1 to S6 are cases
that a second review of the plan settled. Rows P1 to P3 come from the
review of release 1.2's power plan (memory port clock gates), rows G1 to
G6 from the review of the 18G speed grade's plan, which also had the grade's
first layout reports, and rows RF1 to RF6 from the review of the RF64
derivative's plan, which had its first floorplan, clock tree and repair. The runs are those of the
top-level testbench (``+test=NAME``) or of sign-off and our own scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the lane tree at the 350 ps insertion limit, the phase code misses
       its 420 ps output delay by 11 to 49 ps in the partition and by about
       100 ps in flat timing.
     - high
     - The lane tree aims at 250 ps at SS to the phase-code flops, with every
       lane register within 80 ps. The phase-code flops drive the pins from the
       south edge. The ADC input delay is planned from the lower fast-corner
       insertion.
     - Sign-off setup slack of ``laneN_phase_code`` at both levels, the skew
       and insertion script, flat timing.
   * - R2
     - Saturation cannot be reached in simulation, because 2^32 - 1 counts at
       one a cycle take 3.8 s. A counter that wraps instead of saturating would
       pass every run.
     - high
     - Counters can be preset over AXI4-Lite through ``readout`` and the
       bank's write path while no run is active (see also S6).
     - ``counters``: preset to 0xFFFFFFFD, then back-to-back updates to that
       counter and its neighbour through the forwarding path.
   * - R3
     - ``window_open`` sent from the west edge reaches lane 3 150 to 285 ps
       after lane 0. With the synchronizer's cycle of uncertainty the lanes'
       windows can open more than one lane cycle apart, and the word index
       alone cannot show it.
     - high
     - ``window_open`` is launched from one flop in the band through matched
       branches that arrive within 30 ps. Each lane records its first and last
       windowed words for the testbench.
     - ``ppm``, which times each lane's first and last windowed word. The Gray
       bus report includes the ``window_open`` branches.
   * - R4
     - The writer sees reads one pointer round trip late. With registered
       flags and pointer delays near the 800 ps limit, the 8-entry buffer
       refuses words at +300 ppm.
     - medium
     - The depth stays 8. Full and empty come straight from the second
       synchronizer stage, and the pointer buses are bounded at 400 ps. The
       worst write-side fill is then 7 of 8.
     - ``ppm``, which prints the peak write-side fill and fails on a refused
       word. The Gray bus report checks the 400 ps bound.
   * - R5
     - Nothing bounds the phase-code step. An 8-code step takes 29.4 ps off
       one lane cycle, more than the 28.2 ps setup uncertainty.
     - medium
     - The code moves at most one step a lane cycle, which still tracks
       3,900 ppm. The return to 0 at a lane reset happens while the lane is in
       reset.
     - An assertion in every run, and ``ppm`` for acquisition from
       random phase.
   * - R6
     - Forwarding by memory word without carrying the other counter loses a
       count when updates to the high, low and high halves of one word follow
       each other.
     - medium
     - Every write in flight carries both counters of its word, and the
       increment takes the youngest in-flight write to the same word. The
       write on the read's own edge counts as in flight, so the macro's
       read-during-write result is not used.
     - ``counters``, with back-to-back updates to one counter and
       alternating halves of one word, checked against the model.
   * - R7
     - The drain waits for a windowed word from each lane. A one-cycle window
       can fall between two lane edges, and a lane in reset or with
       ``adc_valid`` low sends none, so ``done`` never rises.
     - high
     - Windows under 2 cycles are refused with SLVERR. The drain has a fixed
       length, ``DRAIN_CYCLES`` = 40 against the 23 cycles derived.
     - ``window``: a 2-cycle window, a lane held in reset through the window,
       and ``adc_valid`` low at close, each reaching ``done`` with the model's
       counts.
   * - R8
     - During a core reset alone, ``axi_regs`` forwards a lane register read
       that nothing answers and that is performed after the reset. A short cfg
       reset in mid-handshake lets the next access take the old acknowledge.
     - medium
     - ``axi_regs`` sees the core reset and answers SLVERR at once for core
       and lane addresses. After any reset it issues no request until the
       previous handshake is idle.
     - ``reset_each``, with an access in the first cycle after each reset,
       ``reset_min``, with a minimum cfg reset in mid-handshake, and
       ``reset_timing``, which holds the first access after a lane, core or
       cfg reset in each cycle of a write to the port's latency bound.
   * - R9
     - After start-up or a core reset the memories hold random data, and a
       counter read returns it as a count. A core reset in mid-window leaves a
       partial histogram that reads as valid.
     - medium
     - Every core reset release starts the 128-cycle clear. Counter reads
       answer SLVERR and arms are held until it ends.
     - ``reset_each`` and ``control``, from a random start, reading in the first cycle
       after release and after the clear.
   * - S1
     - If LMS adapted the main tap or the first pre-cursor tap, the timing
       loop's lock point could drift and the levels would leave the scale of
       the fixed bin centers.
     - medium
     - ``c[m]`` and ``c[m-1]`` never adapt and hold their register values.
     - ``workload`` with adaptation on, checked bit for bit against the model.
   * - S2
     - A reset asserted asynchronously into the synchronous-reset logic of a
       running domain resets part of it at one edge, and unreset state takes a
       mixture.
     - high
     - Each reset is synchronized on assertion and release in each domain it
       reaches, directly from its pin. Minimum lengths are 7.53 ns for a lane
       and 14.22 ns for core and cfg.
     - ``reset_each``, ``reset_min``, ``reset_timing`` (the edge at which
       each reset acts, also through the test-mode bypass) and the
       four-state reset check.
   * - S3
     - A reset during a lane register write could leave a register with part
       of the old and part of the new value.
     - medium
     - The held address, data and write flag are not reset and stay stable
       until the lane side is idle, so the register ends with the complete old
       or new value.
     - ``reset_min``, with resets in each cycle of a register handshake.
   * - S4
     - With the main cursor away from 0, the FIR's indexing left open which
       ADC position a labeled slot belongs to, so a bank could count the wrong
       sample position.
     - medium
     - ``f[j]`` estimates the symbol at sample ``j - m``, and the slots are
       rotated by ``m`` mod 4 so that bank q counts ADC position q.
     - ``workload``, with a different main cursor in each lane.
   * - S5
     - An ``arm`` pin held high, an arm during a run and an arm during the
       clear after reset had no defined outcome.
     - medium
     - Arm acts on a rising edge and only while no clear, window or drain
       runs. Otherwise it is ignored and ``STATUS.busy`` is set. An arm during
       the post-reset clear is held.
     - ``control`` (arm while busy, arm pin held high, arm during the post-reset clear) and ``window``.
   * - S6
     - The clear at every arm wiped a preset counter before the window opened,
       so the saturation test of R2 could not be run.
     - high
     - ``CONTROL.keep_counts`` lets an arm skip the clear. The clear after a
       core reset always runs.
     - ``counters`` (the saturation case).
   * - P1
     - The 83 mW saving holds at the workload's window duty (14.7%). While the
       window is open a bank uses its memory in about 93% of the cycles, the
       gates save only about 6 mW, and the block draws about 188 mW, above
       the 162.8 mW goal.
     - medium
     - The specification and the README give the goal and the figure as
       workload averages, with the acquisition estimate beside them and the
       statement that no listed measure brings acquisition power under the
       goal.
     - Sign-off's ``power`` on the ``workload`` run and ``goals``
       (``power_mw`` at most 162.8); the acquisition estimate in
       ``runs/power_2.rst``.
   * - P2
     - Static IR drop is taken at the workload's average power, so release
       1.2's lower drop does not bound the drop during acquisition, when each
       memory draws about 7.8 mW rather than 3.0 mW.
     - low
     - Release 1.1.1's drop (1.55% VDD, 1.73% VSS at the top, within 2.2%)
       stays the bound for acquisition, and the grid and bumps are unchanged.
     - Sign-off's ``ir`` on both releases (``runs/make_signoff_5.rst`` and
       the release 1.2 run).
   * - P3
     - The bound for clock gates on the bank and bin registers (7.9 mW) left
       out the 301 leaf buffers that clock only those registers (3.4 mW), and
       the reason given against it ("idle registers hold their value") is the
       reason it would be safe.
     - low
     - The bound is about 11 mW, and the reason is that the memory gates
       reach the goal while register gates would put gates on the increment
       loop's clock.
     - ``runs/power_1.rst`` and the specification's measures table.
   * - G1
     - At 18G the plan left 58 ps of the phase-code budget for the top's clock
       input buffer, port buffer and wires, counted as about 50 ps. They
       measure about 80 ps at both grades, so with the tree at its 200 ps aim
       and LVT flops and RVT drivers the top misses by about 21 ps. The
       grade's first lane layout missed its 480 ps budget by 27.5 ps at the
       tree stage, and met only after repair swapped the flops and drivers
       to SLVT.
     - high
     - The plan makes SLVT phase-code flops and drivers part of the 18G
       budget beside the 200 ps tree (about 106 ps from the flop's clock pin
       to the partition's pin, which leaves 46 ps), and the clock report
       holds the tree to 200 ps at 18G.
     - Own flat timing's ``phase code`` row (slack at the 32
       ``laneN_phase_code`` pins, both modes and corners), the clock report
       at SS, and sign-off setup at both levels.
   * - G2
     - With 17G's 500 ps on the register-port inputs, the partition kept
       about 3 ps at global route at 18G, while the top used about 428 ps of
       the budget.
     - medium
     - The budget is re-derived to 480 ps (328 ps inside), which keeps 160 ps
       of margin outside.
     - Lane sign-off setup at SS, whose worst path is inside the partition,
       and own flat timing of ``core_clk`` across both levels.
   * - G3
     - ``scan_out[8]``, lane 3's lane-clock chain, crosses the die to the west
       edge, and the 30% scan budget is 35 ps shorter at 18G. The flow's own
       report after routing closed it by 3.4 ps.
     - medium
     - Sign-off, which times the top on the partition's timing view, missed it
       by 3.1 ps where flat timing read +158 ps. The partition's scan outputs
       are now budgeted from its clock pin, with 180 ps for the top's buffers
       and wire beside the tester's 30%, and the partition's repair made the
       chain's last flop and its driver SLVT (155 ps sooner).
     - Top sign-off setup at SS (``output_setup/func/SS``) and own flat
       timing's ``scan out`` row (``runs/grade_18g_2.rst``).
   * - G4
     - Power and IR drop at 18G: the grade's configuration had no power goal,
       and at the higher clock rate release 1.1.1's drop no longer bounds
       acquisition, when the top draws an estimated 197 mW or more.
     - medium
     - The 18G configuration holds the same power goal (162.8 mW). The
       specification and the README give the grade's power at the workload
       and with the window open, and the drop with the window open as an
       estimate scaled from the workload's drop.
     - Sign-off's ``power``, ``ir`` and ``goals`` at 18G on the ``workload``
       run, and the window-open estimate of ``scripts/power_breakdown.py``
       (``runs/grade_18g_2.rst``).
   * - G5
     - The plan said that the window spread stays within one lane cycle plus
       20 ps, while the testbench fails a spread above the slowest lane's
       period; a seed with two lanes about a whole cycle apart could fail it.
     - low
     - The specification states the bound that the testbench applies and the
       chance of a failing seed (about 0.3%), at both grades.
     - ``ppm`` (two seeds) at both grades.
   * - G6
     - The register port's bound and the cfg reset's minimum length were given
       only at 17G.
     - low
     - The 18G section gives them: 9.35 ns against 10.0 ns for 6
       ``cfg_clk`` cycles, and 13.33 ns.
     - ``reset_timing`` and ``reset_min`` at 18G.
   * - RF1
     - The RF64 channels between facing memories are 5.5 um wide. With the
       part's 1.08 um halo and 5 um least row they kept no rows, yet the
       bank fences counted them, so 891 um2 of bank logic a lane went under
       the group at 63% of the rows that existed (79% after repair), against
       the 50% that the part chose.
     - high
     - The channels keep rows (0.54 um halo beside the memories, 4 um least
       row), the pieces that this leaves in the gaps between partitions are
       removed, and the fences are sized at 50% over the rows that exist.
     - The floorplan log's row and fence figures, and the placed picture.
   * - RF2
     - After the first RF64 tree the memory clock pins arrived from 317.6 to
       466.8 ps at SS against 375.5 to 400.7 ps at the registers, 149 ps of
       skew against 100. The part's rule feeds a memory's gates two levels
       above the bank's nearest leaf, which in RF64's shallow trees is often
       a trunk cell ahead of the tap, and the gates stand 57 to 85 um below
       the clock pins.
     - high
     - Each column's memories get a chain of their own behind the tap, and
       each memory is fed from the point of that chain whose arrival best
       meets the column's registers less its own measured delay to the pins.
       The partitions also count in the taps' balance. Skew at the clock
       stage fell to 79.0 ps at SS and 51.2 ps at FF.
     - The clock report at every stage, the own clock report after routing,
       sign-off's ``clocks`` check, and flat hold at FF.
   * - RF3
     - The RF64 configuration held the part's bump points, with none over the
       top 25 um of the taller arm, so the drop check would have judged the
       32 memories' 64 mW on a plan that the layout does not have.
     - medium
     - The bump points are written from the RF64 grid
       (``scripts/power_sources.py --write``), and ``make signoff`` checks
       them against the build.
     - The ``power_sources`` step of ``make signoff`` and sign-off's ``ir``.
   * - RF4
     - A trial global route of the first RF64 repair found 1,761 gcell edges
       over the adjusted capacity, 1,322 of them vertical over the lower
       memory row, where each upper bank's read data, write data and clocks
       must cross to reach the fence.
     - medium
     - With rows in the channels, the read multiplexers stand between the
       halves, which halves the read-data nets that leave a bank's pair.
     - The route stage's congestion report and sign-off's ``routing`` and
       ``drc``.
   * - RF5
     - RF64 ran in no regular check: CI covered 17G and 18G, and the top's
       equivalence compares with release 1.1.1's RTL, whose memory is not
       RF64's. A select register loaded at every edge passed a bank-level
       comparison of 40,140 cycles and failed only the wrapper's unit test.
     - medium
     - CI runs the RF64 unit test, lock, design, bench and early checks;
       ``make signoff`` proves the RF64 routed netlist against its own RTL;
       the unit test runs in every RF64 ``make signoff``.
     - The CI log, ``make unit-rf64``, sign-off's ``mutants`` on the RF64
       configuration.
   * - RF6
     - Window-open power and drop were estimated for 16 memories only; with
       32 at 2.0 mW RF64 draws about 220 mW with the window open, and
       ``scripts/power_breakdown.py`` found only the part's memory.
     - low
     - The script reads both wrappers, and the specification and README give
       RF64's window-open power and drop as estimates.
     - ``scripts/power_breakdown.py`` on RF64's sign-off run.
