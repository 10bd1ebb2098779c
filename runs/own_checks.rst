Own sign-off scripts on the routed levels
=========================================

These are the project's checks of the targets that the sign-off command does
not measure, run once on the routed lane partition (`eye_lane_route_1
<eye_lane_route_1.rst>`_, layout of commit 9520a87) and on the routed top
(`travertine_eye_route_1 <travertine_eye_route_1.rst>`_), rebuilt on the
partition's views with the shift-mode constraints of commit 46d2d97. ``make
own-checks`` runs them all, and each prints a PASS or FAIL line as its last.
Both levels' final files were first copied to one folder (``make own-checks
BUILD=build/checks/snapshot``), so that every check read the same layout
while the top was still being rebuilt. Timing scripts read each level's
final netlist and its extracted parasitics in OpenSTA, one corner a session.
At the top the four partitions come from the lane's own netlist and
parasitics (``read_spef -path u_laneN``), so no timing model stands in.

==========================  ==================================  ===============================================  =======
Script                      Level                               Result                                           Verdict
==========================  ==================================  ===============================================  =======
``gray_bus_report.tcl``     both, SS and FF                     worst 132.4 ps, spread 17.9 ps, window 2.5 ps    PASS
``clock_report.tcl``        both, SS and FF                     see below, core skew 88.1 ps of 100 at SS        PASS
``flat_timing.tcl``         top, func and shift, SS and FF      two reset crossings miss, see below              FAIL
``utilization.tcl``         both, start and final               top 53.8% at the start against 52%               FAIL
``slvt_share.py``           both                                8.6% lane, 6.7% top                              PASS
``scan_shift.sh``           both, 2 and 10 chains               every chain returns its pattern                  PASS
four-state reset check      top RTL, top final netlist          no control output unknown                        PASS
==========================  ==================================  ===============================================  =======

Gray pointer buses
------------------

The delay counts from the launch flop's clock pin to the first synchronizer
flop's D. The spread counts the bits' arrivals from the clock source, so the
skew of the launch flops is in it, and it is taken at the late and at the
early derate in turn, never late against early. The four partitions are
the same layout, so their buses agree to 0.1 ps. Excerpt of
``build/checks/gray_bus_report.txt``, top at SS:

::

    instance  bus      bits   delay ps  slack 400  spread ps     limits  verdict
    u_lane0   wr_gray     4      132.4      232.4       17.9    800/150  pass
    u_lane0   rd_gray     4      128.0      237.7       14.3    800/150  pass
    ...
    u_lane3   rd_gray     4      128.0      237.7       14.3    800/150  pass

    instance    delay ps    arrival ^    arrival v  slack 800
    u_lane0        415.7        797.0        787.6      353.6
    u_lane1        416.5        797.8        788.5      352.8
    u_lane2        414.1        795.3        786.3      355.3
    u_lane3        414.0        795.3        786.3      355.3
    window_open arrival spread: rise 2.5 ps, fall 2.2 ps, limit 30 ps, pass

At FF the buses take 60.2 ps at most with a spread of 6.4 ps, and the
``window_open`` branches arrive within 1.6 ps.

Clock trees
-----------

Insertion is the latest late arrival at a sink, and skew is taken between
the sinks' arrivals midway between early and late, because the 5% OCV is a
margin of the timing checks and not of the tree. Sinks are the rising-edge
registers and, on ``core_clk``, the memories' two clock pins. Clock gates
are not sinks. Lane insertion from the partition pin is the lane's own run,
where the pin is the level's clock port.

==============================================  ==========  ==========  =======
Target                                          SS (ps)     FF (ps)     Limit
==============================================  ==========  ==========  =======
``lane_clk`` insertion from the partition pin   185.5       99.3        350
``lane_clk`` insertion to the phase-code flops  180.4       95.6        250 (SS)
``lane_clk`` skew, every lane register          10.2        9.3         80
lane clocks' skew in the flat top               10.2        9.3         80
``core_clk`` insertion from the top pin         428.2       238.5       600
``core_clk`` skew across both levels            88.1        51.4        100
``cfg_clk`` insertion from the top pin          392.8       210.0       600
skew over ``core_clk`` and ``cfg_clk`` sinks    88.1        51.4        100
==============================================  ==========  ==========  =======

The core clock's skew over both levels is the tightest figure. At SS the
top's registers span 313.7 to 391.5 ps and the partitions' ``core_clk``
registers 309.1 to 330.7 ps, while the memories reach 397.2 ps.

Flat timing
-----------

The top's constraints bound the partition pins, which are no endpoints in a
flat view, so the script adds each partition's own crossing bounds to its
instance (Gray pointers 400 ps, entries, overflow and handshake 800 ps, hold
not checked) and gives ``window_open`` the whole 800 ps from its flop to each
lane's first synchronizer flop.

=====  ======  ============================  ============================  =======
Mode   Corner  Worst setup (ps)              Worst hold (ps)               Verdict
=====  ======  ============================  ============================  =======
func   SS      -45.6 (``lane3_clk``)         +18.1 (``core_clk``)          FAIL
func   FF      +250.0 (``core_clk``)         +8.9 (``core_clk``)           PASS
shift  SS      +157.6 (lane clocks)          -8.8 (``core_clk``)           FAIL
shift  FF      +322.0 (``core_clk``)         +4.1 (``core_clk``)           PASS
=====  ======  ============================  ============================  =======

In ``func`` at SS the other clocks close with ``core_clk`` at +61.2 ps,
``cfg_clk`` at +73.3 ps and ``lane0_clk`` to ``lane2_clk`` at +37.2, +27.0
and -30.9 ps. Each failing clock has one failing endpoint.

Both misses are reset crossings into a synchronizer's first flop:

* In ``func`` at SS, ``core_rst_n`` reaches the core reset synchronizer of
  ``u_lane2`` and ``u_lane3`` (``u_core_reset_at_lane``) 439 and 454 ps
  after the pin. The reset pins' input delay counts from the core clock's
  mean arrival (368.5 ps), and the 800 ps bound counts that arrival in, so
  less than 431 ps remain for the wire. The partition's own run does not see it,
  because there the mean arrival is 88 ps.
* In ``shift`` at SS, ``core_rst_n`` to ``u_core_reset_sync`` misses hold by
  8.8 ps. The resets are tester inputs with hold in that mode, and the
  layout's shift-mode hold repair works at FF, where the same path holds.

Utilization
-----------

The starting figure is that of the floorplan with its flops swapped for
their scan twins, because the cores were sized from that area. It must be
within one point of the target. The top's core is the rows' bounding box
less the notch, which the script finds as the hard placement blockage in
the die's northeast corner. Macros and partitions count at their full area,
and fillers, decaps and tap cells are not counted.

==============  =========  ==========  ==========  ===============  =======  =======
Level           Database   Core um2    Cells um2   Macros, blocks   Util     Target
==============  =========  ==========  ==========  ===============  =======  =======
eye_lane        floorplan  4,333.1     2,308.6     0                53.3%
eye_lane        scan swap  4,333.1     2,505.2     0                57.8%    58%
eye_lane        final      4,333.1     2,618.2     0                60.4%
travertine_eye  floorplan  49,843.4    3,361.3     22,982.7         52.9%
travertine_eye  scan swap  49,843.4    3,816.9     22,982.7         53.8%    52%
travertine_eye  final      49,843.4    5,052.3     22,982.7         56.2%
==============  =========  ==========  ==========  ===============  =======  =======

The top starts 1.8 points high. Its die was sized for 52% over the whole L
(51,574 um2), but the core inside the 2 um margin is 49,843 um2, over which
the same cells give 53.8%.

Scan shift
----------

Every clock pin runs at 10 ns with ``scan_en`` and ``test_mode`` high, in a
gate-level simulation of the final netlists in Verilator with the cells
built from their Liberty functions. A random pattern goes into each chain,
and each output must follow it exactly the chain's length later, inverted
once for each flop because the scan flop has only QN. The lengths come from
the stitching's log.

==============  ======  ================  ========  =====================  =======
Level           Chain   Clock             Length    Observed               Verdict
==============  ======  ================  ========  =====================  =======
eye_lane        0       ``lane_clk``      2,567     2,567, 0 bits wrong    PASS
eye_lane        1       ``core_clk``      129       129, 0 bits wrong      PASS
travertine_eye  0       ``core_clk``      6,006     6,006, 0 bits wrong    PASS
travertine_eye  1       ``cfg_clk``       243       243, 0 bits wrong      PASS
travertine_eye  2+2N    ``laneN_clk``     2,567     2,567, 0 bits wrong    PASS
travertine_eye  3+2N    ``core_clk``      129       129, 0 bits wrong      PASS
==============  ======  ================  ========  =====================  =======

The eight partition chains at the top (N is 0 to 3) pass through the top's
port buffers into each ``u_laneN`` and out again. The top's build in
Verilator takes about five minutes on four threads and the shift itself a
few seconds.

Four-state reset check
----------------------

The top starts from unknown state in the four-state simulator with every
reset low and all clocks running, and each reset is released after exactly
its minimum length (7.6 ns for the lanes, 14.3 ns for core and cfg). Each
reset is then pulsed alone at that length. From four cycles of its clock
after each release, ``done``, the AXI4-Lite ready, valid and response
outputs, each ``laneN_phase_code`` and the partitions' ``word_valid``,
``reg_ack``, ``reg_error``, ``lane_in_reset`` and ``overflow`` must be 0 or
1 at every falling edge, ``word_window`` whenever ``word_valid`` is high, and
in the RTL ``scan_out`` must be 0. The RTL ran with three seeds and the
final netlist (the top's with the partitions' netlists) with one.

=================  ======  =======  ========  =======
Design             Seed    Samples  Unknown   Verdict
=================  ======  =======  ========  =======
top RTL            1       1,519    0         PASS
top RTL            2       1,519    0         PASS
top RTL            3       1,519    0         PASS
top final netlist  1       1,519    0         PASS
=================  ======  =======  ========  =======

In the RTL, ``word_window`` was seen unknown in the first three core cycles
of the check while ``word_valid`` was low, so it is checked only with
``word_valid``. In the netlist ``scan_out`` carries each chain's last flop,
which need not be reset, so it is not checked there.

Each check seen to fail
-----------------------

=======================  ==========================================================  ==============================================
Script                   Bad input                                                   Result
=======================  ==========================================================  ==============================================
Gray bus report          lane SPEF with ``wr_gray[1]``'s net 60 times its R and C    FAIL: 654.9 ps, spread 562.9 ps, slack -300.8
clock report             lane SPEF with one ``lane_clk`` leaf net 40 times its R, C  FAIL: insertion 804.2 ps, skew 596.0 ps
flat timing              the same lane SPEF, lane level                              FAIL: ``core_clk`` setup -300.8 ps
utilization              a build folder without the floorplan DEF                    FAIL: missing file; the top's real miss above
SLVT share               lane netlist with every RVT cell renamed to SLVT            FAIL: 78.6%
SLVT share               lane netlist with an unparsed statement                     FAIL: unparsed statement
scan shift               lane netlist with one flop of chain 0 bypassed              FAIL: chain 0 observed 2,566 against 2,567
four-state reset check   ``arm_unit`` without the reset of ``done``                  FAIL: 283 unknown samples of ``done``
=======================  ==========================================================  ==============================================

What was not checked
--------------------

* Both corners read the one SPEF that each level's final stage extracts, so
  the FF figures do not rest on minimum-RC parasitics.
* Timing through the memories rests on their typical-only Liberty with the
  constraints' 10% derate, so the top's ``core_clk`` slacks are estimates.
* The utilization script does not measure the 12 um channel limit.
* The four-state netlist run uses cell models built from Liberty, not the
  kit's own, and the simulation is without delays.

Second run, on the frozen RTL
-----------------------------

``make own-checks`` ran again on the lane partition rebuilt at 7d40ac8 and
the top rebuilt at e840ca7, whose functional reset delays count from the
port. The Gray report first stopped on the ``window_open`` branches, whose
hold check the top's constraints now cut through the partition pins, so
they have no early arrival; the script now reads only late arrivals there.

===========================  =========================================================================  ========
Script                       Result                                                                     Verdict
===========================  =========================================================================  ========
Gray bus report              buses at most 135.9 ps (SS), bit spread at most 18.6 ps;                   PASS
                             ``window_open`` spread 11.8 ps rise, 10.1 ps fall
clock report                 lane 186.8 ps from the pin, 184.6 ps to the phase-code flops,              PASS
                             7.7 ps skew; ``core_clk`` 407.8 ps, ``cfg_clk`` 409.6 ps, skew
                             69.1 ps across both levels and 70.1 ps between the two
flat timing                  func SS: ``core_clk`` +36.0, ``cfg_clk`` +142.0, lanes +27.7 ps;           PASS
                             func FF hold: +11.7, +19.8, +11.8 ps; shift passes at both corners
utilization                  lane 57.8% at the start; top 52.9% before and 53.8% after the              FAIL
                             scan swap over the L's core of 49,234 um2
SLVT share                   lane 9.3%, top 6.7%                                                        PASS
scan shift                   all ten chains return their patterns at their lengths                      PASS
four-state reset check       0 unknown samples in three RTL seeds and one netlist seed                  PASS
===========================  =========================================================================  ========

The earlier flat-timing miss (``core_rst_n`` to the partitions' reset
synchronizers, -45.6 ps) came from the reset input delay referring to the
core clock's mean arrival, which took 368.5 ps of the 800 ps bound before the
wire began. With the delay counted from the clock's source, the same wires
pass.
