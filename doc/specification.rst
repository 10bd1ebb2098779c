Travertine-EYE specification
============================

Travertine-EYE is the eye accumulator of a four-lane PAM4 serial-data
analyzer. It sits on the acquisition ASIC beside the four ADCs. Each lane runs
a reference receiver on the clock recovered from its ADC and labels each
symbol with its equalized value, its decision and the decision before it. The
labeled samples cross into the core clock, where sixteen histogram banks count
them by symbol pair and error bin. Software arms a run, waits for ``done`` and
reads the counters over AXI4-Lite.

Ports, registers and the bit-exact lane arithmetic are defined in
*Travertine-EYE interface* and are not repeated here.

Data flow
---------

A lane takes a word of four 8-bit samples at each ``lane_clk`` edge at which
``adc_valid`` is high. The word passes the CTLE, the FFE, the DFE and the
timing detector, and nine edges after capture it is written, labeled, into
the lane's elastic buffer. The phase code that timing recovery computes from
it goes back to the ADC's interpolator and moves the lane clock.

On the core side the buffer presents one word a ``core_clk`` cycle whenever it
is not empty. The word's four slots go to the lane's four banks, slot q to
bank q, and while the window is open each bank adds one to the counter that
the slot's symbol, previous symbol and error bin select. A bank owns one
128x64 memory holding 256 saturating 32-bit counters, two to a word.

The design has two levels. The top ``travertine_eye`` holds the banks, run
control, readout and the AXI4-Lite slave. It places the hardened lane
partition ``eye_lane`` four times, as ``u_lane0`` to ``u_lane3``, and all four
are the same layout.

Lane partition
--------------

=========================  ===========================================================
Unit                       Work
=========================  ===========================================================
``lane_adc_capture``       registers the ADC word and its valid bit
``lane_ctle``              peaking filter per sample, 10-bit result
``lane_ffe``               ``FFE_TAPS``-tap FIR per sample in three stages
``lane_dfe``               one-tap loop-unrolled DFE: candidates, then decision chain
``lane_ted``               Mueller-Muller detector, slicer errors
``lane_loop``              loop filter, phase accumulator and ``phase_code``
``lane_adapt``             sign-sign LMS of FFE taps, ``h1`` and the two levels
``lane_label``             labeled word with its slots rotated by the main cursor
``lane_window``            window synchronizer and stamp, word index, first and last
                           windowed words
``lane_elastic_buffer``    8-entry buffer from ``lane_clk`` to ``core_clk``
``lane_settings``          lane registers and the register port's handshake
=========================  ===========================================================

``FFE_TAPS`` was 5 in the plan and may be 3 to 7 without any change of
throughput. It is fixed after the first synthesis at the value that comes
nearest the estimate of 24,000 cells a lane. That value is 7: the first
synthesis gave 12,175, 14,726 and 17,676 cells at 3, 5 and 7 taps, so even
seven taps leave the lane well under the plan's estimate, and the lane's size
in the floorplan follows the measured count (see Sizes).

Lane cycle table
~~~~~~~~~~~~~~~~

The lane pipeline moves every word one stage at each rising edge of
``lane_clk``, valid or not. S\ *n* is the register that holds a word after
stage *n*. A register of state (history, accumulator, loop) is written at an
edge only when the word that the table names is valid, and is read by the
word that is being computed in the same cycle, before that edge's update.

=====  ========================  ===========================================================================
Edge   Into                      Work and state
=====  ========================  ===========================================================================
0      S0 ``lane_adc_capture``   ``adc_data`` and ``adc_valid`` are registered.
1      S1 ``lane_ctle``          ``y`` of the S0 word, with ``g`` and ``ctle_last`` (the last sample of the
                                 previous valid word). ``ctle_last`` takes sample 3 of a valid S0 word.
2      S2 ``lane_ffe``           products ``c[k] * y[j-k]`` of the S1 word, with the taps as they stand in
                                 this cycle and the FFE history (the last ``T``-1 samples of valid S1 words
                                 before this one). The history then takes the valid S1 word.
3      S3 ``lane_ffe``           partial sums, full precision.
4      S4 ``lane_ffe``           ``f``, rounded and saturated.
5      S5 ``lane_dfe``           for each sample the four candidates ``f - h1 * val(a)`` and their slices,
                                 with ``h1`` and ``thr`` as they stand in this cycle.
6      S6 ``lane_dfe``           decision chain. Sample 0 selects by ``dfe_last``, sample i by sample i-1.
                                 ``dfe_last`` takes symbol 3 of a valid word.
7      S7 ``lane_ted``           ``U``, the errors ``e`` (with the levels as they stand in this cycle),
                                 the sign sums of the adaptation and the labeled word (slots rotated by
                                 ``m``). ``ted_last`` (z and a of sample 3) takes a valid word.
8      S8 ``lane_loop``          ``pd`` of the S7 word. ``integ`` and every adaptation accumulator that is
                                 not frozen are updated from a valid S7 word, with ``mu``, the freeze
                                 bits and ``m`` as they stand in this cycle. ``lane_window`` stamps the
                                 window bit, from the synchronized ``window_open``, on the labeled word and
                                 counts it in the word index.
9      S9 ``lane_loop``          ``phase_acc`` is updated from a valid S8 word, and ``phase_code`` moves
                                 one step towards the new ``phase_acc[23:16]`` at every edge. The valid
                                 labeled word of S8 is written to the elastic buffer.
=====  ========================  ===========================================================================

The timing-recovery loop therefore spans nine edges from the ADC register to
the phase-code register, against a limit of 14.

Settings (``g``, ``m``, gains, freeze bits) are read directly from the lane's
setting registers in every cycle. A register write takes effect at the
``lane_clk`` edge at which the lane side performs it. A preset of an
accumulator at the same edge as an adaptation update wins over the update.

Receiver rules
~~~~~~~~~~~~~~

The DFE decision chain is the lane's hardest path. Sample 0 selects among its
four candidates by the previous word's last symbol and each later sample by
the one before it, so four 2-bit 4:1 selections must settle in one lane
cycle. The candidates are computed a stage earlier for that reason, and the
FFE keeps its three stages because the five spare stages of the timing loop
are the only room left for retiming.

The FIR is indexed causally. ``f[j]`` estimates the symbol sent at sample
``j - m``, where ``m`` is the main cursor. The labeled word's slots are
rotated by ``m`` mod 4, so bank q always counts ADC position q whatever the
cursor setting. For example, with ``m`` = 1 slot 0 carries the sample with
index ``4n + 1``, whose FFE output belongs to ADC position 0 of word ``n``.

The main tap ``c[m]`` and the first pre-cursor tap ``c[m-1]`` never adapt.
The Mueller-Muller detector locks where the ISI on both sides of the main
cursor balances, and an adapting pre-cursor tap would trade sampling phase for
tap weight and let the lock point drift. Holding ``c[m]`` keeps the equalized
levels on one scale, which the fixed bin centers need. Adaptation lives in
wider accumulators whose top bits feed the datapath, so it adds latency only
inside its own loop and not in the DFE loop.

Elastic buffer
~~~~~~~~~~~~~~

The buffer is an asynchronous FIFO of eight entries with Gray-coded pointers
and two-flop synchronizers. Each valid labeled word is written with its
window bit. The core side reads one word at each ``core_clk`` edge at which
the buffer is not empty, loading it into the partition's output register
(``word_valid``, ``word_data``, ``word_window``), and there is no backpressure.
Full and empty are decoded straight from the second synchronizer stage with
no further register, because one more cycle in the pointer round trip would
let the buffer fill (see `Elastic buffer fill`_). Both halves of the buffer
are placed together at the partition's north edge.

A word that meets a full buffer is dropped and sets the sticky overflow flag,
which only a lane reset clears. In normal operation the buffer never fills,
but ``core_clk`` and ``cfg_clk`` may stop while the lanes run. Words that then
meet a full buffer are dropped and set the flag. While the write side is held
in reset (during a lane or a core reset) words are discarded without setting
the flag.

Register port
~~~~~~~~~~~~~

The top reaches the lane registers over a register port synchronous to
``core_clk``. ``lane_settings`` captures an accepted access, carries it into
``lane_clk`` by a request/acknowledge handshake and answers on ``core_clk``.
The captured address, data and write flag are not reset and do not change
until the lane side has returned to idle. A reset of either side during an
access therefore leaves the addressed register with its complete old or its
complete new value and not a mixture.

Top level
---------

======================  =======  ===================================================================
Unit                    Clock    Work
======================  =======  ===================================================================
``hist_bin`` (x16)      core     error bin and counter address of one slot, registered
``hist_bank`` (x16)     core     read-increment-write of one memory with forwarding, and clear,
                                 counter read and counter preset through the same pipeline
``sram_1r1w_128x64``    core     wrapper of the kit's ``fakeregfile_128x64``, both clocks on
                                 ``core_clk``
``arm_unit``            core     clear, window, drain and ``done``, armed from the pin or a register
``readout``             core     counter reads and presets from ``axi_regs`` while no run is active
``axi_regs``            cfg      AXI4-Lite slave, global registers, path to the lane register ports
                                 and to ``readout``
======================  =======  ===================================================================

Word path and bank pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A word read from lane N's buffer at core edge K follows the table below. Lane
3's partition lies under the notch while its memories sit at the east end of
the north arm, so its words gain one band register. H is the edge at which
``hist_bin`` registers the update (K+1, or K+2 for lane 3).

==========  ===========================  ===================================================================
Edge        Into                         Work
==========  ===========================  ===================================================================
K           partition output register    the buffer's oldest word is read and the read pointer advances
K+1         band register                lane 3 only
H           ``hist_bin`` register        the slot as it arrives from the partition row, valid only for a
                                         valid, windowed word
H+1         bank address register        bin and counter address, computed behind the ``hist_bin``
                                         register; one request a cycle (update, clear, read or preset)
H+2         memory read                  the macro takes the read address, and data follows 218 ps later
H+3         read-data register           memory word, and the choice of the youngest write in flight to
                                         the same word
H+4         write register               saturating increment of the selected counter (or the preset
                                         value, or zero for a clear), with the other counter carried
H+5         memory write                 the macro writes the word, masked to the changed half
==========  ===========================  ===================================================================

Updates to one counter can follow back to back, because a clean eye puts most
samples in a few bins. When a read is taken at H+2, three older writes may be
missing from its data: the one in the write register, the one written at the
previous edge and the one written at the read's own edge. The write register
and two history registers keep these whole words, and the increment takes the
youngest of them that matches the memory word in place of the memory's data.
A write carries both counters of its word, which keeps the other half current
too. The macro's read-during-write result is not used.

The loop that must close in one core cycle (888.89 ps) runs from the write
register through the forwarding multiplexer and the saturating increment back
to the write register. The read-data register stays, because the macro's
218 ps clock-to-output with the 10% derate of its typical-only view leaves no
room for an increment in the read cycle. A counter read takes the forwarded
value at H+4 without the increment, so a read right behind a preset returns
the preset value.

Run control
~~~~~~~~~~~

A run is armed by a rising edge of the ``arm`` pin or by a write to
``CONTROL.arm``. ``arm_unit`` then clears all sixteen banks (128 cycles, one
word of each bank a cycle), opens ``window_open`` for ``WINDOW_LENGTH``
cycles, closes it, drains for ``DRAIN_CYCLES`` = 40 cycles and raises
``done``. The window must be at least 2 cycles long, because a single
888.9 ps pulse can fall between two lane edges and reach no lane. The drain
has a fixed length and does not wait for a word from each lane, so a lane in
reset or without valid words cannot hold ``done`` back. Its length is derived
in `Drain length`_.

These rules settle the cases where arms meet other activity:

* The pin acts on its rising edge, so a pin held high starts one run.
* An arm is taken only while no clear, window or drain is running. Otherwise
  it is ignored, ``STATUS.busy`` shows why, and a register arm answers SLVERR.
* An arm during the clear that follows a core reset is held, and the run
  starts when that clear ends. A counter access that arrives in the cycle in
  which the held arm would start is served first, and the run starts when it
  ends.
* An arm that meets a counter read or preset in progress waits until the
  access ends.
* With ``CONTROL.keep_counts`` set, an arm skips the clear, so a counter
  preset before the arm reaches the window. The saturation test needs this,
  because counting to 2^32 - 1 at one count a cycle takes 3.8 s. The clear
  after a core reset always runs.

Throughput
----------

A lane delivers 4 symbols a lane cycle, 4.25 Gsym/s at 1.0625 GHz and
17 Gsym/s over the four lanes, and none is dropped. A lane writes at most one
word a lane cycle. The core side reads one a core cycle, and ``core_clk`` is
5.9% faster than the fastest lane (1.125 GHz against 1.0625 GHz + 300 ppm),
so the buffer drains faster than it fills. Each bank takes one update a
cycle and cannot hold the buffer back. The only remaining risk is
the pointer round trip, which makes the writer see reads late. Its worst case
is 7 of 8 entries (see `Elastic buffer fill`_).

Clocks and modes
----------------

===============  =========  ==========  ===================================================
Clock            Level      Period      Relation
===============  =========  ==========  ===================================================
``laneN_clk``    top        941.18 ps   recovered by lane N's ADC, asynchronous to all other
                                        clocks, edges move with the phase code
``core_clk``     both       888.89 ps   from the synthesizer in the notch, asynchronous to
                                        the lanes
``cfg_clk``      top        1777.78 ps  same synthesizer, half of ``core_clk`` with rising
                                        edges aligned, paths between the two are timed
===============  =========  ==========  ===================================================

Inside the partition the lane clock is ``lane_clk``. The lane clocks are
within ±300 ppm of nominal. Their edges also move with
the phase code by 3.68 ps a step and at most one step a lane cycle.

There are two modes. ``func`` uses the periods above. ``shift`` runs every
clock pin at 10 ns with ``scan_en`` and ``test_mode`` high. In both modes the
setup uncertainty is 3% of the period (28.2 ps on the lane clocks, 26.7 ps on
``core_clk``, 53.3 ps on ``cfg_clk`` and 300 ps in shift) and the hold
uncertainty is 8 ps. Setup and hold are checked at the slow corner (SS,
0.63 V, 100 C, maximum RC) and the fast corner (FF, 0.77 V, 0 C, minimum RC),
with 5% OCV early and late on cells and nets. The memories have only a
typical view and are derated by 10%. Power and IR drop are taken at the
typical corner (TT, 0.7 V, 25 C).

Clock trees are held to these targets:

==================================  ==========================================================
Clock                               Target
==================================  ==========================================================
each lane clock                     insertion at most 350 ps from the partition pin, aimed at
                                    250 ps at SS to the phase-code flops, skew 80 ps
``core_clk``                        insertion at most 600 ps from the top pin, skew 100 ps across
                                    both levels
``cfg_clk``                         insertion at most 600 ps, skew to ``core_clk`` 100 ps
==================================  ==========================================================

Clock gating and power
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1.1 drew 191.5 mW at TT on the testbench's workload. Of that,
130.9 mW went to the sixteen memories: 98.9 mW from their Liberty and the
2.0 mW that sign-off adds for each copy. The Liberty charges 1.345 pJ on
every rising and every falling edge of ``rclk`` and of ``wclk``, with or
without an enable, and both pins ran on every ``core_clk`` cycle. A bank
reads and writes its memory in only 14.2% of the workload's cycles, about
as long as the window is open (14.7%), so almost all of that clock power
was spent on idle edges (``runs/power_1.rst``).

From release 1.2 each memory port has its own clock gate in
``sram_1r1w_128x64``, enabled by the port's enable: ``ren`` (the bank's
``s1_read_enable``) for ``rclk`` and ``wen`` (``s4_write``) for ``wclk``.
The gate latches its enable while the clock is low, so a port gets a rising
edge exactly in the cycles in which its enable is high at that edge, which
are the only edges on which the macro acts. The memory's contents and read
data are therefore the same as with a free-running clock, cycle for cycle.
Both enables come straight from registers of the same clock and have the
whole cycle to reach the gate.

Each gate's test enable is ``test_mode``. In shift mode the gates pass
every edge, so the memories are clocked as before during scan. The
memories hold no scan flops. Reset clears ``s1_read_enable`` and
``s4_write``, so both gates are closed from the first edge after reset.

In the layout the two gates of a memory sit beside the driver of the net
that feeds the bank's registers nearest to the memory's clock pins, behind a
buffer of their own, and are sized to drive the 25 fF pin and its wire. The
memory pins then arrive within the ``core_clk`` skew target above. Their
hold margin (50 ps at every corner) is repaired like any other.

We estimate the saving at 83 mW, to about 108 mW in all, against the goal
of 162.8 mW (15% below release 1.1.1). Both figures are averages over the
workload, whose window is open for 14.7% of its length. While the window is
open a bank reads and writes its memory in about 93% of the cycles, so the
gates save only about 6 mW then, and the block draws about 188 mW during
acquisition, as before. No measure below brings acquisition power under
the goal. Static IR drop is judged at the workload's average power too, so
release 1.1.1's figures (1.55% on VDD and 1.73% on VSS at the top) remain
the bound for acquisition, and the grid and bumps are unchanged.

Other measures were weighed and left out, because the gates alone reach
the goal and each would add closure work:

===================================  ================  =========================================
Measure                              Estimate          Decision
===================================  ================  =========================================
memory port clock gates              83 mW             taken
gates on the bank and bin registers  11 mW at most     not taken; the memory gates reach the
                                                       goal, and these would put gates on the
                                                       increment loop's clock
hold and repair buffers              3.3 mW at most    not taken; all are needed for timing
Vt swap by slack                     0.03 mW           not taken; leakage outside the memories
                                                       is 0.04 mW
===================================  ================  =========================================

The register gates' bound counts the flops' internal power (9.3 mW) and the
301 leaf buffers that clock only bank and bin flops (3.4 mW), both times the
share of cycles without a sample (85%).

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Each crossing goes through ``sync_2ff`` or a handshake built on it. Paths into
a first synchronizer flop are bounded by a maximum delay, not checked for hold,
and stay under the limit of 800 ps.

==================================  ======================  ===================================================
Crossing                            Direction               Method and bound
==================================  ======================  ===================================================
elastic buffer pointers             lane to core, core to   Gray code, 400 ps launch to first flop, bits within
                                    lane                    150 ps of each other
``window_open``                     core to the four lanes  one flop in the band, matched branches, 800 ps,
                                                            arrivals within 30 ps
register port                       core to lane and back   level request and acknowledge, address, data and
                                                            write flag held stable
``lane_in_reset``, ``overflow``     lane to core            ``sync_2ff``
reset pins                          to each domain          ``reset_sync``, 800 ps from each pin to every first
                                                            synchronizer flop, end to end
``core_clk`` and ``cfg_clk``        both ways               synchronous, timed paths
==================================  ======================  ===================================================

Floorplan
---------

The die is an L. The clock synthesizer owns the northeast notch, 35% of the
width by 40% of the height. The four partitions stand in a row on the south
edge in lane order from west to east, each under its own ADC. Lane 3 lies
under the notch.

The sixteen memories fill the north arm, grouped by lane in the same west to
east order. Each group is two facing pairs. A memory's signal pins are all on
its left edge in M4, so one memory of a pair is placed R0 and the other MY,
pin edge to pin edge, and the four banks of the lane sit in the channel
between them. This keeps each read-increment-write loop within a few microns.
Memories are placed R0 or MY only, so their M4 pins keep the layer's
direction. The memories' inputs need 50 ps of hold at every corner, and the
channel keeps room for the buffers that this takes. Lane 3's group takes the east end of
the arm, away from its partition, which is why lane 3 has a band register.

``core_clk`` and ``cfg_clk`` enter at the notch's inner corner. The far
partition (lane 0) is about 200 um from there, so ``core_clk`` gets a planned
trunk along the band between the partition row and the arm. ``window_open``
is launched from one flop in the band and reaches the four partitions through
matched branches. The AXI, ``arm``, ``done``, scan and the core and
configuration reset pins are on the west edge, next to ``axi_regs`` and
``arm_unit``. Each lane's pins, its reset included, are on the south edge
under its partition. Plain channels are at most 12 um wide.

Inside the partition the ADC capture flops and the phase-code flops sit at
the south edge next to their pins, while the elastic buffer and the register
port sit at the north edge. The north edge carries 135 signal pins and the
south edge 43. At four M5 tracks apart (0.192 um) the north pins need 26 um
of the 71 um edge.

Sizes
~~~~~

The first size comes from the cell estimates at about 0.12 um2 a cell. The
height follows from the arm, which must hold two memories stacked (67.2 um)
inside the notch's 40%, and the width from the partition row.

=====================  =================================================  ==================
Quantity               Derivation                                         Result
=====================  =================================================  ==================
partition cells        24,000 x 0.12 um2                                  2,880 um2
partition core         2,880 um2 at 58%                                   about 71 x 70 um
memories               16 x 8.36 x 33.6 um                                4,494 um2
top cells              18,000 x 0.12 um2                                  about 2,200 um2
width                  four partitions of 71 um and five channels of      about 342 um
                       11.6 um
height                 partition 70 um, band 38.6 um, arm 72.4 um         about 181 um
notch                  (0.35 x 342 um) by (0.40 x 181 um)                 8,666 um2
L                      342 x 181 um less the notch                        53,236 um2
placed area            4 x 4,970 + 4,494 + 2,200 um2                      26,574 um2
top utilization        over the L's core (about 51,100 um2 inside a       52%
                       2 um margin)
=====================  =================================================  ==================

A memory group is about 28 um wide (two memories and a channel of about
11 um for four banks), so the four groups take about 112 um of the arm's
222 um. ``axi_regs``, ``arm_unit`` and ``readout`` fill its west end.

These first sizes are replaced by the synthesis count. The synthesized cell
area sets each core, with every flop counted at the area of its scan twin.

=====================  ==============  ==================  =================  ========================
Level                  Estimate        Synthesis           Cell area          Core or die
=====================  ==============  ==================  =================  ========================
``eye_lane``           24,000 cells    16,190 cells        2,309 um2          core 65.77 x 65.88 um,
                                                                              die 67.93 x 68.04 um
``travertine_eye``     18,000 cells    21,269 cells        7,764 um2          die 292.25 x 205.20 um,
                                                                              L of 51,574 um2
=====================  ==============  ==================  =================  ========================

Both levels stay far from the plan's estimates with ``FFE_TAPS`` at its
largest accepted value, so the plan's sizes are corrected to the counts
above. The lane needs fewer cells than estimated because its datapath is
narrow (10-bit samples, 8-bit taps, sign-sign adaptation), and its largest
part, the FFE, has 28 products of 8 x 10 bits. The top needs more, because the
sixteen banks alone take about 18,500 cells. Each bank carries whole 64-bit
words through its write register and two history registers, since the
memory's read-during-write result is unusable for both halves of a word.
Nothing was added or removed to reach a size. The synthesis run that gave
these counts is recorded in the run table.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 7d40ac8. From then on an RTL change needs a
reason from a report, a review or a failing test. The outline follows from
the frozen netlists and the starting utilizations, with every flop counted at
the area of its scan twin.

=====================  ===========================================================  =======================
Quantity               Derivation                                                   Result
=====================  ===========================================================  =======================
partition cells        15,695 cells after the scan swap                             2,462.9 um2
partition core         2,462.9 um2 at 58%, rows and sites rounded                   65.18 x 65.34 um
partition die          core and one pin margin of 1.08 um a side                    67.34 x 67.50 um
top placed area        4 partitions of 4,545.3 um2, 16 memories of 280.9 um2,       26,493 um2
                       top cells at their scan twins' size
L's core               placed area at 52%                                           50,948 um2 or more
width                  partition row in lane order with 5.4 um channels, plus the   290.68 um
                       west pin margin
height                 solved for the L's core: the core inside a 2.16 um margin    210.87 um
                       less its overlap with the notch, then raised a row at a
                       time until the snapped notch leaves 52%
notch                  0.35 of the width by 0.40 of the height, northeast corner    from (188.95, 126.63) um
die                    bounding box of the L                                        61,296 um2
=====================  ===========================================================  =======================

The first derivation at freeze solved the height from the die's L and gave
290.68 x 203.85 um, so the L's core (49,234 um2) started at 53.8%. Solved on
the core, the top starts at 52.0% (50,975 um2), and the lane at 57.8%. Both
dies are inside their area goals (4,545 um2 against 4,560, 61,296 against
61,500).

Power grid
~~~~~~~~~~

A partition routes on M1 to M6 and carries its supply on M6. The top routes
signals up to M7 and carries power above the partitions on M7 and higher,
fed from bump points. We feed the top's grid at points rather than along all
its straps, because a grid fed everywhere hides the drop. The static IR limit
of 3% is shared between the levels, since their drops add, with 2.0 mW
counted for each memory. The first even split (1.5% each) was set before any
grid existed. At RTL freeze the partition measured 0.30% at sign-off and the
top 1.91% after four bump plans, so the shares were set from those figures:
0.8% in the partition and 2.2% at the top, still 3% in all.

The arm drew about three quarters of the power in release 1.1.1 (141 of
191 mW at TT in the memories, banks and bins) on a quarter of the L, so the
bumps are denser there. VDD and VSS bumps alternate in a checkerboard, and each is a 16 um
pad over the nearest M9 strap of its rail.

=====================  ==========================================================
Region                 Bumps
=====================  ==========================================================
arm                    eight columns, two over each memory group (23.2 um apart),
                       in rows 35 um apart from the north edge down
partition row          every other column (46.4 um apart), same rows
=====================  ==========================================================

Each rail's bumps stand about 42 um apart in the arm and 58 um over the
partitions. A first lattice of 50 um on each rail, with the two rails'
pads on top of each other, left its worst drop in the gaps between memory
groups and along the north edge, about 25 um from the nearest bump.

Budgets
-------

Elastic buffer fill
~~~~~~~~~~~~~~~~~~~

The writer decides at each lane edge from the fill that it sees, the write
pointer less the synchronized read pointer. A word counts in that fill until
the writer sees the read that removed it, one pointer round trip after it was
written. We take the fastest writer (lane at +300 ppm, 940.90 ps) and the
longest round trip.

=============================================================  ===========
Step                                                           Time
=============================================================  ===========
write-pointer register to the first ``core_clk`` synchronizer  400 ps
two synchronizer flops with one cycle of sampling uncertainty  3 x 888.89
empty flag falls, word read, read-pointer register             888.89
read pointer to the first ``lane_clk`` synchronizer            400 ps
two synchronizer flops with one cycle of sampling uncertainty  3 x 940.90
round trip                                                     7,178 ps
=============================================================  ===========

A word written at a lane edge therefore counts in the fill at no more than
the edges within the next 7,178 ps. Writes are at least one lane cycle apart,
and 7,178 ps is 7.63 lane cycles, so the writer sees at most 7 earlier words
when it writes, and the buffer does not refuse one. An eighth word would need
8 x 940.90 = 7,527 ps, so the margin is 349 ps. Phase steps can shorten each
lane cycle by 3.68 ps, which takes 18 ps of it, and the skew within the two
domains (80 and 100 ps) takes at most 180 ps more, which leaves about
150 ps. With both pointer buses at the 800 ps limit the round trip would
grow by 800 ps and the buffer could overflow. That is why the pointer buses
are bounded at 400 ps.

Drain length
~~~~~~~~~~~~

The drain must last until the last windowed word of each lane has been
written to its memory. We count from the core edge C0 at which the
``window_open`` flop falls, with the slowest lane (941.46 ps at -300 ppm,
945.14 ps with a phase step) and the largest count at each step.

==========================================================  ==================  ============
Step                                                        Adds                Reached by
==========================================================  ==================  ============
``window_open`` to the lane's first synchronizer flop       800 ps              800 ps
synchronizer, up to the last windowed stamp                 3 lane cycles
stamped at edge 8, written to the buffer at edge 9          1 lane cycle        4,581 ps
write pointer to the first ``core_clk`` synchronizer        400 ps              4,981 ps
first ``core_clk`` edge after that                                              C0 + 6
second flop, one more edge for sampling uncertainty         2 edges             C0 + 8
up to eight entries read, one an edge                       8 edges             C0 + 16
band register (lane 3)                                      1 edge              C0 + 17
``hist_bin`` register                                       1 edge              C0 + 18
bank address, memory read, read data, write register        4 edges             C0 + 22
memory write                                                1 edge              C0 + 23
==========================================================  ==================  ============

The last windowed update is in memory by edge C0 + 23. We set
``DRAIN_CYCLES`` to 40, so ``done`` rises at C0 + 40 and the margin is 17
cycles (15 ns). The margin covers the clock skews, a further pipeline
register anywhere on the path should placement need one, and the count of
eight entries, which is already pessimistic because the reader keeps the
buffer nearly empty.

Lane clock insertion and ADC hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The phase code is launched by the lane clock and must meet its 420 ps output
delay at the lane clock pin, so the lane tree's insertion counts against it.
At the 350 ps that the insertion limit allows it misses by 11 to 49 ps in the
partition and by about 100 ps in flat timing with the top's port buffers. We
therefore aim the lane tree at 250 ps at SS to the phase-code flops, with
every lane register within the 80 ps skew.

====================================================  ===================
Item, SS with 5% OCV                                  ps
====================================================  ===================
budget, 941.18 - 28.2 - 420                           492.9
lane tree to the phase-code flops, 250                262.5
clock to output, 97 to 103                            102 to 108
output drive to the partition pin, 33 to 63           35 to 66
left for the top's port buffers and wires             56 to 94
====================================================  ===================

The top's clock input buffer and phase-code port buffer take about 50 ps, so
only a few picoseconds remain at worst. The phase-code flops sit at the south
edge and drive the pins with nothing in between, and the flat timing run is
the check.

The ADC inputs count from the same pin, with a minimum input delay of 50 ps.
Data can therefore change 50 ps after the pin edge, while the capture flop's
clock arrives at the fast-corner insertion. Each ADC input path needs a delay
before its capture flop of about that insertion less 50 ps, plus the flop's
hold time, 8 ps of uncertainty and OCV. With a fast-corner insertion of
140 ps, for example, that is about 115 ps. The delay is planned in the input
stage from the built tree's fast-corner insertion, not left to hold repair.
At SS the same delay costs little, because the 430 ps maximum input delay
leaves several hundred picoseconds of setup slack.

Timing-recovery loop
~~~~~~~~~~~~~~~~~~~~

The loop from the ADC input register to the phase-code register is nine
lane edges (see the cycle table), against the limit of 14 lane cycles. The
five spare cycles are the only room for retiming, so the FFE trees are not
deepened beyond three stages.

Phase-code step
~~~~~~~~~~~~~~~

One code is 1/64 UI, 941.18 / 256 = 3.68 ps. The code moves at most one step a
lane cycle, which tracks up to 3.68 / 941.18 = 3,900 ppm, thirteen times the
300 ppm needed. A larger step would shorten one lane cycle by its whole size.
Eight codes (29.4 ps) already exceed the 28.2 ps setup uncertainty. The only
larger step is the return to code 0 at a lane reset, which happens while the
lane is in reset (see `Resets`_).

Window spread
~~~~~~~~~~~~~

``window_open`` reaches the four lanes within 30 ps of each other, and each
lane's synchronizer adds up to one lane cycle of uncertainty. The four lanes
therefore stamp their first windowed words within one lane cycle plus 30 ps
of each other, and likewise their last ones. In the testbench the arrivals
are simultaneous, and the spread is within one lane cycle plus at most
20 ps, which the ±300 ppm offsets and one phase step a cycle add over the
synchronizer's cycles. The testbench fails a spread above the slowest lane's
period, so a seed in which two lanes sample the window about a whole cycle
apart and their phase steps run the other way could fail it (about 0.3% of
seeds by our count). ``WINDOW_FIRST`` and ``WINDOW_LAST`` give the word
indices, and the testbench converts them to stamp times with its own record
of each lane's words.

Resets
------

Each clock domain has an active-low reset pin (``laneN_rst_n``,
``core_rst_n``, ``cfg_rst_n``). All flops use a synchronous reset, because
ASAP7 has no scan flop with an asynchronous reset. A reset pin is therefore
synchronized on assertion as well as on release, through ``reset_sync`` (two
plain flops) in each domain that it reaches. An asynchronous assertion into
synchronous-reset logic of a running domain can land inside a cycle so that
some flops take the reset value and others their next state at one edge, and
logic that is not reset (the register port's held values, the memories) then
takes a mixture. Each reset pin is synchronized directly in each domain that
it reaches, not through another domain's synchronized reset. In test mode
the pin also reaches the domain's reset directly, so the tester controls the
resets. That bypass is an OR of the synchronized reset with the pin gated by
``test_mode``, not a multiplexer: synthesis builds a multiplexer glitch-free,
with a consensus term that would keep the raw pin a live path in the
functional mode, where case analysis on ``test_mode`` must cut it.

In the functional mode a pin that falls between two edges of a domain's
clock is taken by the first synchronizer flop at the next edge and by the
second at the edge after, so the domain's flops take their reset values at
the third edge. Until then the domain runs normally. For example, a lane's
phase code still follows its loop at the first two lane edges after
``laneN_rst_n`` falls and is 0 after the third, and ``done`` falls at the
third core edge after ``core_rst_n``. In test mode the bypass resets the
domain at the first edge. Release goes through the synchronizer in both
modes. On release the domain's flops take their reset values at the first
two edges after the pin rises and run from the third. The first ADC word
taken after a lane reset is the one at the third lane edge after the pin
rises, and a word at the first or second edge is dropped.

A crossing that has state on both sides (the elastic buffer, the register
port's handshake) is reset when either of its two domains is reset, so that
its two sides cannot disagree. The register port's held address, data and
write flag are the exception, as described under `Register port`_. No port
accepts a transfer while the logic behind it is in reset.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====================================================================================
Reset               Effect
==================  =====================================================================================
``laneN_rst_n``     The lane's receiver, settings and word index return to their reset values, and its
                    phase code returns to 0 in one step. Its words stop. Its elastic buffer empties on both
                    sides, and words still in it are lost. Its register port answers ``reg_error`` to each
                    request (SLVERR on AXI), and ``lane_in_reset`` and ``STATUS.lane_in_reset`` are high.
                    The banks, run control and the other lanes go on, and a run in progress ends normally
                    because the drain has a fixed length.
``core_rst_n``      All banks, ``hist_bin``, the band register, ``arm_unit`` and ``readout`` are reset and
                    ``done`` falls. In each partition the core side of both crossings is reset, and by the
                    pair rule so is the lane side, which discards words while it lasts. The receivers keep
                    running, tracking and adapting, and the lane registers keep their values, the overflow
                    flag and peak fill of ``LANE_STATUS`` included. ``axi_regs`` answers SLVERR at once to
                    ``CONTROL``, lane registers and counters, and shows ``STATUS.core_in_reset``. After
                    release all banks are cleared (128 cycles). Counter reads answer SLVERR and an arm is
                    held until the clear ends.
``cfg_rst_n``       The AXI4-Lite slave and the global registers return to their reset values, and a
                    transaction in progress is lost. A write that the slave has taken may or may not be
                    performed, and it gets no response. A run whose window is open keeps its length. A run
                    still in its clear opens its window with the reset value. Bins use the reset values of
                    ``BIN_CENTER`` and ``BIN_SHIFT`` from then on. A lane register access that the
                    partition has already accepted completes with its held values. After the reset
                    ``axi_regs`` issues no new request until the previous handshake has returned to idle.
==================  =====================================================================================

Minimum lengths
~~~~~~~~~~~~~~~

A reset edge reaches a domain through its two-flop synchronizer within three
cycles of that clock from the pin, counting one cycle of sampling
uncertainty. A crossing's far side enters through a synchronizer of its own,
which adds up to three cycles of its clock if it runs after the near side.
Both sides must then be in reset together for at least two cycles of the
slower clock, so that every synchronizer between them is flushed. That gives
3 + 3 + 2 = 8 cycles of the slowest clock that the reset reaches.

=================  ===================================================  =================  ==========
Reset              Clocks reached                                       Slowest            Minimum
=================  ===================================================  =================  ==========
``laneN_rst_n``    ``laneN_clk``, ``core_clk``                          lane at -300 ppm,  7.53 ns
                                                                        941.46 ps
``core_rst_n``     ``core_clk``, the four lane clocks, and ``cfg_clk``  ``cfg_clk``,       14.22 ns
                   through ``axi_regs``' view of the core reset         1777.78 ps
``cfg_rst_n``      ``cfg_clk``                                          ``cfg_clk``        14.22 ns
=================  ===================================================  =================  ==========

The count leaves out two effects, and its margin covers both. The wire from
each reset pin to every first synchronizer flop is bounded at 800 ps end to
end, through the partition's pin where the flop lies in a partition, and the
constraints of both levels hold the layout to that bound. A lane reset also
moves the phase code to 0 in one step, which can stretch one lane cycle by
up to 128 codes (471 ps). Both edges of the pin pass the same synchronizer,
so at the minimum length the lane stays in reset for at least six lane
cycles (5.6 ns) after the code changes. The interpolator must apply each
code within five lane cycles of the edge that launches it (*Travertine-EYE
integration notes*, section Phase code), so the stretch falls while the lane
is in reset.

Because each pin is synchronized directly in each domain, the far side does
not wait for the near side, and the release is delayed by at least one cycle
as well. We take the whole 800 ps of wire on the side that enters reset last
and none on the release of the other, which is the worst case of the bound.
A lane reset then needs 3 lane cycles to assert, 800 ps of wire, 2 lane
cycles of overlap and the 471 ps stretch, less one core cycle of release.
That is 5.09 ns against the 7.53 ns given. On the same count the core reset
needs 4.62 ns for the lane clocks. The ``cfg_clk`` figures are generous,
because ``cfg_clk`` samples the core reset on a timed path rather than
through a synchronizer, and ``cfg_rst_n`` reaches no other clock. We keep
the one rule for all three resets. Each clock that a reset reaches must run
while it is asserted.

Speed grade 18G
---------------

The 18 Gsym/s grade is the same block at faster clocks: the same RTL,
outline, pins and floorplan, with its own constraints, layout and sign-off
beside the 17 Gsym/s part. Its configurations are ``signoff/eye_lane_18g.toml``
and ``signoff/travertine_eye_18g.toml``, and ``make GRADE=18g`` builds it in a
folder of its own. Everything above holds at 18G except the figures in this
section.

===============  =========  ==========  ===========================================
Clock            Level      Period      Setup uncertainty, 3%
===============  =========  ==========  ===========================================
``laneN_clk``    top        888.89 ps   26.7 ps (``lane_clk`` in the partition)
``core_clk``     both       833.33 ps   25.0 ps
``cfg_clk``      top        1666.66 ps  50.0 ps
===============  =========  ==========  ===========================================

``cfg_clk`` is constrained at exactly two ``core_clk`` periods. At the
rounded 1666.67 ps its edges would drift 0.01 ps from ``core_clk``'s, and the
timer would then see a 0.01 ps setup relation between the two. The hold
uncertainty, the corners, the derates, the port delays at the top (ADC
430/50 ps and phase code 420 ps from the lane clock pin, AXI4-Lite 800 ps,
``arm`` and ``done`` 400 ps), the bounds on the Gray pointer buses (800 ps,
150 ps of spread), skew, insertion, SLVT share, layers, IR drop, cell ceilings
and die area are those of the 17G part.

Throughput
~~~~~~~~~~

A lane delivers 4 symbols a lane cycle, 4.5 Gsym/s at 1.125 GHz and 18 Gsym/s
over the four lanes. ``core_clk`` is 6.6% faster than the fastest lane
(1.2 GHz against 1.125 GHz + 300 ppm), against 5.9% at 17G, so the buffer
still drains faster than it fills and each bank takes one sample a lane cycle.

Budgets at 18G
~~~~~~~~~~~~~~

Each budget of `Budgets`_ counted again at the grade's periods:

===============================  =========================================================  ================
Budget                           Count at 18G                                               Result
===============================  =========================================================  ================
elastic buffer round trip        400 + 3 x 833.33 + 833.33 + 400 + 3 x 888.62 (fastest      6,799 ps,
                                 writer, +300 ppm)                                          7.65 lane cycles
elastic buffer margin            8 x 888.62 - 6,799 = 310 ps; less 8 phase steps            102 ps, at most
                                 (27.8 ps) and 180 ps of skew                               7 words seen
drain                            800 ps, 4 slowest lane cycles (892.63 ps with a step)      C0 + 23, margin
                                 and 400 ps: 4,771 ps, 5.72 core cycles, then as at 17G     17 cycles (14.2 ns)
phase-code step                  888.89 / 256; tracks 3,906 ppm; 8 codes 27.8 ps against    3.47 ps
                                 26.7 ps of uncertainty
phase-code output                888.89 - 26.7 - 420 = 442.2 ps at the top's lane pin;      see below
                                 at the partition's pin 888.89 - 26.7 - 480 = 382.2 ps
timing-recovery loop             9 lane edges, unchanged, against the limit of 14           9 edges
window spread                    one lane cycle and 30 ps at the lanes; the testbench       889.16 ps in the
                                 fails a spread above the slowest lane's period             testbench
reset minimum lengths            8 cycles of the slowest clock: lane at -300 ppm            7.11 ns, 13.33 ns
                                 (889.16 ps), ``cfg_clk`` (1666.66 ps)                      and 13.33 ns
===============================  =========================================================  ================

The count keeps 17G's four core cycles on the read side. The RTL's read
pointer follows the second synchronizer stage a cycle sooner, so the real
margin is larger. The pointer buses keep their 400 ps bound, which the Gray
bus report holds at both grades. The reset count's margin holds as at 17G: a
lane reset needs 5 lane cycles, 800 ps of wire and the 128-code stretch
(444 ps), less one core cycle, 4.86 ns against the 7.11 ns given. At that
minimum the lane stays in reset for 5.3 ns after the code changes, six lane
cycles, so the interpolator's five lane cycles fall within it.

At 17G the lane tree was aimed at 250 ps to the phase-code flops. At 18G
that would leave 442.2 ps less 262.5 (250 ps with OCV), 108 (clock to
output) and 66 (drive to the pin), 5.7 ps, for the top's clock input buffer,
phase-code port buffer and wires. Those measure about 80 ps on both grades'
layouts (33 ps of clock buffer and 46 ps of port buffer at SS), not the
50 ps that the 17G count assumed. The 18G grade therefore aims the lane tree
at 200 ps at SS to the phase-code flops, and the phase-code flops and their
drivers must be SLVT. That brings the path from the flop's clock pin to the
partition's pin from about 207 ps (SDFHx1 and INVx2 in LVT, BUFx3 in RVT)
to about 106 ps, and leaves 442.2 - 210 - 106 - 80 = 46 ps. The flow's timing
repair makes the swap. The clock report holds the tree to 200 ps, and flat
timing gives the slack at the ``laneN_phase_code`` pins.

The register port's bound of `Register port` in *Travertine-EYE interface*
becomes 8 core cycles and 3 lane cycles, 9.35 ns with the slowest lane and a
phase step, against 10.0 ns for 6 ``cfg_clk`` cycles. While the lane's clock
runs, a cfg reset of its minimum length (13.33 ns) still outlasts the
withdrawn handshake.

Power at 18G
~~~~~~~~~~~~

The 18G grade keeps the power goal of 162.8 mW at TT on the testbench's
workload. The workload runs 6.1% shorter at the faster clocks with the same
window duty (14.7%), and the top with its partitions draws 112.8 mW there
(a partition 10.6 mW; release 1.5.1's run, ``runs/make_signoff_10.rst``).
With the window open it draws an estimated 197 mW, above the goal, as the
17G part does with 188 mW (`Clock gating and power`_). The static drop
with the window open is estimated from release 1.1.1's measured drop at
191.5 mW, whose memory clocks switched every cycle: about 1.6% on VDD and
1.8% on VSS against the top's 2.2%.

Outline at 18G
~~~~~~~~~~~~~~

The 18G grade keeps the 17G outline and pins. Its lane is synthesized for
area: the estimate misses the 833.33 ps core clock on flop-to-port paths
(``lane_in_reset``, ``reg_ack``, ``word_valid``) that the layout meets, and
the balanced build spends area on that miss. The area build has 16,277
cells and starts the shared core at 58.7% after the scan swap, inside the
58% target's one point, where the balanced one (16,548 cells) would start it
at 59.3%. The 18G top starts at 52.2%, as the 17G top does.

Partition port budgets at 18G
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's budgets come from the top's, as at 17G (see the partition's
constraints), at the 18G periods:

=====================  ===========  ===========  ==============================================================
Ports                  17G          18G          Derivation at 18G
=====================  ===========  ===========  ==============================================================
ADC data and valid     440 / 40 ps  440 / 40 ps  the top's 430/50 ps and up to 10 ps more data buffer than
                                                 clock buffer, absolute
phase code             480 ps       480 ps       the top's 420 ps and about 60 ps of the top's port buffers,
                                                 absolute; leaves 382 ps inside from the partition's pin
north inputs           500 ps       480 ps       launch 60, wire 160 and skew 100 ps as at 17G, 160 ps of
(register port)                                  margin (180 at 17G); leaves 328 ps inside (362 at 17G),
                                                 where the hold buffers and decode take about 310
north outputs          600 ps       600 ps       wire 110, bin logic 250, setup 30 and skew 100 ps as at 17G,
(words, answers)                                 110 ps of margin; leaves 208 ps inside (262 at 17G), where
                                                 clock to output and the drive take about 190
scan inputs            30%          30%          of each chain's clock period, as at 17G
scan outputs           30%          30% + 180    the tester's 30%, and 180 ps for the top's buffers and wire
                                    ps, from     from lane 3's north edge to the west edge (147 ps measured),
                                    the clock    counted from the partition's clock pin as the top's timing
                                    pin          view counts it (446.7 ps on the lane clock's chain, 430.0 ps
                                                 on the core clock's)
=====================  ===========  ===========  ==============================================================

The scan outputs' budget is the one that the grade's first sign-off found
short: with 17G's 30% counted from the mean arrival at the partition's
registers, the partition kept the last flop of its lane-clock chain in RVT
behind two BUFx2 (256 ps from its clock pin), and the top's ``scan_out[8]``
missed by 3.1 ps at SS (``runs/grade_18g_2.rst``).

Flat timing across both levels, in both modes and at both corners, is the
check of every budget.

RF64 derivative
---------------

RF64 is a second source of the 17 Gsym/s part for a kit that offers no
128x64 two-port memory. Each histogram bank keeps its 128 words of two 32-bit
counters in two of the kit's 64x64 two-port register files
(``fakeregfile_64x64``, 8.36 x 28.0 um), 32 memories in all. Everything that
a user sees stays as in the 17G part: the four lanes, the banks' 256
saturating counters with read-increment-write and forwarding, the
saturation flags, the register map, the clocks, the port budgets and the
targets of this document. The lane partition is the released 17G
``eye_lane``, used as a hard block with its pins and layout, and only the top
is laid out again. Its configuration is ``signoff/travertine_eye_rf64.toml``,
and ``make GRADE=rf64`` builds it in ``build/rf64`` on the 17G part's
partition in ``build/eye_lane``.

Memory wrapper
~~~~~~~~~~~~~~

The derivative's RTL is the part's RTL with one file swapped: the wrapper
``sram_1r1w_128x64`` keeps its ports and is built from two macros
(``rtl/top/rf64/sram_1r1w_128x64.sv``). Word address bit 6 picks the half,
so words 0 to 63 (counters 0 to 127) are in the low macro and words 64 to
127 in the high one. Both macros take address bits 5:0 and the whole word
with its mask.

=================  ==========================================  ===================================
Signal             Low macro                                   High macro
=================  ==========================================  ===================================
read enable and    ``ren`` and not ``raddr[6]``                ``ren`` and ``raddr[6]``
read clock gate
write enable and   ``wen`` and not ``waddr[6]``                ``wen`` and ``waddr[6]``
write clock gate
clock gates' test  ``test_mode``                               ``test_mode``
enable
=================  ==========================================  ===================================

Each port of each macro has its own clock gate, enabled only in the cycles
that the port acts on that half, because the macro's Liberty charges every
clock edge alike. In test mode ``test_mode`` opens all four gates, as it
opens the part's two. The enables are one AND gate behind the bank address
register, the same register that drives the part's gate enables.

The read data is selected by the half of the last read, a flop that takes
``raddr[6]`` at each read edge. Each macro holds its last read word, as the
128x64 macro does, so the wrapper's output holds the last word read while
``ren`` is low, exactly as the part's. The select sits between the macros'
outputs and the read-data register (H+2 to H+3 in the bank pipeline above).
It is not in the loop that closes in one cycle, which runs from the write
register through forwarding and the increment back to the write register.
At SS it adds one 2-input multiplexer and the wire to it to the memory read
path, which had over 500 ps of slack at route in the part. On the RF64
layout synthesis merged the select into an AO32 cell of 65 ps at SS with
its wire, and the memory read kept +432 ps at global routing
(``runs/rf64_1.rst``).

The forwarding stays correct without change, because it compares whole
word addresses. A read and a write of the same word fall into the same macro
at the same edge, so the read returns the unusable result that the bank never
uses, as in the part. A read and a write in different halves in one cycle
reach different macros, and the read returns the stored word. The last word
of the low half (63) and the first of the high half (64) are ordinary words
of their macros, and a counter saturates in either half as in the part.

The select flop has no reset, like the macros' contents. Every read writes
it, and the bank uses the memory's data only after a read, so its value
before the first read is never used. It is a scan flop like every other,
and in shift mode ``test_mode`` keeps every memory clock running.

Floorplan
~~~~~~~~~

The L keeps the part's proportions and rules: the width set by the
partition row, the notch 35% of the width by 40% of the height, the outline
derived from 52% starting utilization over the L's core with every flop
counted at its scan twin's size, and the height raised a row at a time until
the snapped notch leaves 52%. The partition row, the pins on the south and
west edges and the clock pins at the notch's inner corner are as in the
part.

=====================  ===========================================================  ======================
Quantity               Derivation                                                   Result
=====================  ===========================================================  ======================
partitions             4 x 67.34 x 67.50 um, as released                            18,181 um2
memories               32 x 8.36 x 28.0 um                                          7,491 um2
top cells              synthesized netlist, flops at their scan twins' size         3,977 um2
L's core               placed area at 52%                                           57,043 um2
width                  partition row, as in the part                                290.68 um
height                 solved on the L's core, then raised a row at a time          235.44 um
notch                  0.35 of the width by 0.40 of the height                      from (188.95, 141.48) um
die                    bounding box of the L, against the goal of 69,500 um2        68,438 um2
=====================  ===========================================================  ======================

The arm is 91.8 um high inside the margin and holds two memories stacked
(56 um). Each lane's eight memories form one group of four columns, two
memories high. A bank's two halves face each other across a channel, the low
half placed MY and the high half R0, so that a word's write data and both
halves' read data meet in that channel. The lane's two such pairs stand back
to back. Four memories side by side must fit in a quarter of the arm
(46.4 um), which leaves 5.5 um for each channel. With a halo of 0.54 um
beside the memories each channel keeps 4.4 um of rows, where the read
multiplexers and the memories' hold buffers stand, and the rest of the
banks' logic lies in a fence under the group, sized at 50% density over the
channels' and its own rows as in the part (about 27.5 um of rows). The groups stand in lane order from west to
east, and ``axi_regs``, ``arm_unit`` and ``readout`` lie in the band under
them. The memories block M1 to M4 only, so nets cross them on M5 to M7.

Budgets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

===================================  ===============================================================
Budget                               Plan
===================================  ===============================================================
memory read through the select       macro 218 ps with 10% derate, multiplexer and wire, within the
                                     part's 500 ps of slack on this path; the increment loop keeps
                                     its own budget (about +100 ps at SS in the part)
hold at FF                           50 ps at every memory input, with hold buffers in the channels
                                     and under the groups; 64 memory clock pins, each pair of gates
                                     beside the bank's nearest leaf, fed from a chain of the column's
                                     own at the point that meets the column's registers
``core_clk`` skew and insertion      100 ps across both levels and to ``cfg_clk``, insertion at most
                                     600 ps, with the 64 gated memory clock pins in the tree
static IR drop                       2.2% at the top with 32 memories at 2.0 mW, from the part's bump
                                     plan on the new outline (eight columns over the arm)
power                                the part's goal of 162.8 mW at TT on the workload; the memories
                                     add 32 mW against the part at the fixed 2.0 mW a macro
SLVT share, Gray buses,              as in the part: at most 35%, 800 ps and 150 ps of spread, matched
``window_open`` branches             branches
===================================  ===============================================================

Verification
------------

The specification and a bit-exact reference model come first. The top-level
testbench is written from this document and the interface specification,
checks the counters and lane registers against the model, and tests the
partitions where they stand. It has the runs below, under 40 s together.
Each run also asserts that consecutive phase codes of a lane out of
reset differ by at most one step, and that every lane register access is
answered within the 5 ``cfg_clk`` cycles that the interface allows.

=======================  ============================================================================
Run                      Checks
=======================  ============================================================================
``workload``             sustained traffic on all lanes with adaptation on and a different main cursor
                         in each lane, printing ``FIGURE symbols_per_lane_cycle`` (4) and
                         ``FIGURE dropped_symbols`` (0), and giving the activity for power
``ppm``                  lanes at ±300 ppm and random phase (two seeds), timing each lane's first and
                         last windowed word, printing the peak write-side fill (at most 7), and
                         acquisition from random phase in steps of one code
``reset_each``           each reset alone in mid-traffic, with an access in the first cycle after it,
                         including a counter read during the clear after a core reset (SLVERR) and
                         after it (zero)
``reset_min``            resets at their minimum length, alone and together, from a random start and in
                         each cycle of a transfer between clocks, with interrupted register writes
                         leaving the old or the new value
``counters``             alternating low and high updates to one memory word and back-to-back updates
                         to one counter (forwarding), preset to 0xFFFFFFFD with ``keep_counts`` and
                         back-to-back updates to that counter and its neighbour (saturation), and
                         counter accesses while busy
``window``               a 2-cycle window, length 1 and 0 refused, a lane held in reset through the
                         window, ``adc_valid`` low at close, and a lane without valid words
``control``              register map and reset values, a write and a read in one cycle, range
                         refusals, arms while a run is active, the arm pin held high, and arms held
                         during the clear after a core reset
``saturation``           every DFE candidate of every sample held between -511 and -505 after the
                         symbol that selects it, seen through the timing detector, and the inner
                         level driven into its 16-bit saturation and then counted down to 0x7F00
``reset_timing``         each reset pin timed against its domain's edges (the third edge in the
                         functional mode, the first in test mode), and the first lane register
                         access after a lane, core or cfg reset that cut a write, in each cycle of
                         the write, answered within 5 ``cfg_clk`` cycles
=======================  ============================================================================

Two parts of the state are not reached in these runs. ``WORD_INDEX``,
``WINDOW_FIRST`` and ``WINDOW_LAST`` count valid words since the lane reset,
and no run makes 2^17 words in a lane, so their bits 17 to 31 stay 0. Bit 27
alone would take 2^27 words, 0.126 s of lane time. No run stops a lane
clock or sends a word in the first edges after a lane reset, so the
directed tests below cover those cases. A new request meets a withdrawn
lane register access at legal timing when the lane's clock stops during the
access that a cfg reset withdraws (see Top registers in *Travertine-EYE
interface*).

The directed tests drive the top from its ports at the 17 Gsym/s clocks and
check what the registers show (``make unit-directed``):

==========================  ============================================================================
Test                        Checks
==========================  ============================================================================
``late_count``              a lane clock stopped in the window, then a counter read, a read of the other
                            counter of the word or a preset, with the clock's restart from 4 core
                            cycles before the access to 8 after it: every late word counted
``overflow_core_reset``     core and cfg clocks stopped until every buffer refuses words, then a core
                            reset: the overflow flags stay set until each lane's own reset
``peak_fill_core_reset``    eight core resets at different buffer pointers while the lanes run: the
                            peak fill stays at its value before them
``lane_reset_release``      a word at the first, second or third lane edge after a lane reset's release:
                            only the third edge's word is taken
``withdrawn_access``        a lane register access withdrawn by a cfg reset while the lane's clock
                            stands: the next access to that lane gets its own answer
==========================  ============================================================================

Each run of ``make unit-directed`` also writes two mutants into a copy of the
RTL, the withdrawn access's answer kept and the CTLE stage's reset tail
removed, and passes only if ``withdrawn_access`` and ``lane_reset_release``
then fail.

Sign-off runs the installed ``signoff`` command on each level's configuration
in modes ``func`` and ``shift``, with setup and hold at the slow and fast
corners. Short scripts of the project cover the rest:

==============================  ======================================================================
Script                          Holds the design to
==============================  ======================================================================
Gray bus report                 each pointer bus within 400 ps (limit 800 ps) and a bit spread under
                                150 ps, ``window_open`` branches within 30 ps
skew and insertion              lane skew 80 ps, lane insertion 350 ps and 250 ps to the phase-code
                                flops, ``core_clk`` and ``cfg_clk`` insertion 600 ps and skew 100 ps
utilization over the L          58% in the partitions and 52% at the top, channels at most 12 um
SLVT share                      at most 35% of cells at each level
flat timing                     setup and hold across both levels in both modes
scan shift                      a pattern through each of the ten chains in shift mode
four-state reset check          no control output unknown after the resets, in the simulator
RF64 wrapper unit test          the RF64 memory wrapper against the 128x64 macro model, cycle by cycle
                                (random reads and masked writes over both halves, words 63 and 64, a
                                read and a write to different halves and to one word in a cycle,
                                ``test_mode``), each macro clock pulsing exactly when its port acts
                                on its half; a copy with the read select inverted must fail
RF64 equivalence                the RF64 routed netlist against its own RTL, scan ports and test
                                mode held inactive
==============================  ======================================================================

At RF64 the equivalence check compares the gated memory clock pins as
built. It leaves to simulation the pulses that the RTL lacks, the gates with
``test_mode`` asserted, and what each register file does with the edges it
gets, since the macros are boxes. The unit test and the testbench cover
those.

The findings of the plan's review, and the run that covers each, are listed
in *Travertine-EYE design review*.
