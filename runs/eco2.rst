ECO 2: ECO 1's flops on scan chain 0
====================================

ECO 1 added 32 flops, ``count_refused`` and ``saturated`` of each of the
sixteen banks, as scan twins on the core clock's leaves and scan enable, but
with SI looped to their own QN, so they were on no chain and ATPG saw them
as non-scan flops. ECO 2 puts them on chain 0, the core clock's chain at the
top, as a metal-only change on ECO 1's routed database. It changes no
function.

How it is made
--------------

``make eco2-route`` runs ``flow/travertine_eye_eco2.tcl`` on a copy of ECO
1's final database; release 1.0.1's and ECO 1's scripts, patches and
databases stay as they are, so make still rebuilds both. The script:

* traces chain 0 from ``scan_in[0]`` through each SI pin and its flop's QN,
  through the port and hold buffers on the way, to ``scan_out[0]``
  (6,006 flops), and checks that each of the 32 flops has SI on its own QN
  (through a repair buffer for the 16 ``count_refused`` flops);
* puts each flop, in name order, between two consecutive chain flops P and
  N near it: the candidates are the hops with the least detour
  ``|P-F| + |F-N| - |P-N|`` (cell origins, Manhattan), never between a
  synchronizer's two stages. The new flop's SI takes the net on N's SI and
  N's SI takes the new flop's QN. A candidate is kept only if the
  shift-mode hold slack at both changed SI pins, at the fast corner on
  placement estimates, is at least 20 ps; otherwise it is undone and the
  next tried (eight at most). 40 placements were tried for 32 flops;
* traces chain 0 again from the netlist as it stands and checks that it
  holds 6,038 flops in the planned order;
* destroys the wires of the 58 touched nets only, closes incremental global
  routing, runs detailed routing, extracts, and writes the final database,
  DEF, netlist, SPEF and its reports (``build/eco2/reports``); GDS is
  merged as for the release.

Every chain stays in one clock domain: the 32 flops are on ``core_clk`` and
join chain 0. The cells beside them are the bank, bin, read-out and arm-unit
flops of the same part of the north arm; the longest new hop is 30.7 um,
where the flop went into a hop that was already 27 um long, and no hop
crosses the arm.

Stitch order
------------

From ``build/eco2/reports/eco2_stitch.rpt`` (names without their ``$_DFF``
suffixes; position 1 is at ``scan_in[0]``; hops in um between cell origins;
hold is the shift-mode slack in ps at the fast corner on the extracted
wires, at the new flop's SI and at the SI of the flop after it):

.. code-block:: text

   new flop                          pos  flop before                    flop after                     hop in  out  hold SI  next
   u_bank_lane0_pos0.count_refused   896  u_readout.bank_preset_data[18] u_readout.bank_preset_data[3]     5.3  2.2   23.2  32.4
   u_bank_lane0_pos0.saturated       190  u_bank_lane0_pos2.saturated    u_bank_lane1_pos2.count_refused   1.2  3.2   34.8  34.7
   u_bank_lane0_pos1.count_refused   886  u_readout.bank_rd_addr[7]      u_readout.bank_preset_data[7]     5.5  1.6   22.9  27.5
   u_bank_lane0_pos1.saturated       158  u_bank_lane0_pos3.saturated    u_bank_lane2_pos3.s1_addr[6]      1.5  4.5   26.7  37.7
   u_bank_lane0_pos2.count_refused   892  u_readout.bank_preset_data[20] u_readout.bank_preset_data[2]     4.0  1.7   24.6  27.3
   u_bank_lane0_pos2.saturated       189  u_core_reset_sync.u_sync.q     u_bank_lane0_pos0.saturated       3.8  1.2   88.4  34.8
   u_bank_lane0_pos3.count_refused   894  u_readout.bank_preset_data[2]  u_readout.bank_preset_data[18]    1.0  2.4   21.9  28.8
   u_bank_lane0_pos3.saturated       157  u_bank_lane2_pos0.count_refused u_bank_lane0_pos1.saturated      0.4  1.5   36.7  26.7
   u_bank_lane1_pos0.count_refused   192  u_bank_lane1_pos2.count_refused u_bin_lane1_pos3.sample[0]       8.2 30.7   32.2  31.6
   u_bank_lane1_pos0.saturated       155  u_bin_lane2_pos3.sample[10]    u_bank_lane2_pos0.count_refused   4.2  1.9   29.1  37.3
   u_bank_lane1_pos1.count_refused   171  u_readout.bank_preset_valid[9] u_bin_lane2_pos0.sample[0]        2.8  2.6   45.4  33.3
   u_bank_lane1_pos1.saturated      1185  u_bank_lane2_pos3.saturated    u_bank_lane2_pos1.saturated       0.7  0.5   35.4  35.2
   u_bank_lane1_pos2.count_refused   191  u_bank_lane0_pos0.saturated    u_bank_lane1_pos0.count_refused   3.2  8.2   34.7  32.2
   u_bank_lane1_pos2.saturated      1182  u_arm_unit.done                u_bank_lane1_pos3.saturated       1.9  0.9   33.0  27.2
   u_bank_lane1_pos3.count_refused   174  u_bin_lane2_pos0.sample[8]     u_bank_lane2_pos0.s1_addr[4]      3.0  6.8   24.0  33.0
   u_bank_lane1_pos3.saturated      1183  u_bank_lane1_pos2.saturated    u_bank_lane2_pos3.saturated       0.9  1.5   27.2  34.9
   u_bank_lane2_pos0.count_refused   156  u_bank_lane1_pos0.saturated    u_bank_lane0_pos3.saturated       1.9  0.4   37.3  36.7
   u_bank_lane2_pos0.saturated       145  u_arm_unit.remaining[6]        u_arm_unit.remaining[7]           0.9  1.8   38.2  35.2
   u_bank_lane2_pos1.count_refused  1648  u_readout.bank_preset_data[0]  u_readout.bank_preset_data[13]    1.4  1.7   23.5  27.6
   u_bank_lane2_pos1.saturated      1186  u_bank_lane1_pos1.saturated    u_bank_lane2_pos2.count_refused   0.5  0.8   35.2  36.0
   u_bank_lane2_pos2.count_refused  1187  u_bank_lane2_pos1.saturated    u_readout.state[1]                0.8  0.9   36.0  26.4
   u_bank_lane2_pos2.saturated      1195  u_arm_unit.clear_active        u_arm_unit.drain_active           1.0  2.1   26.3  36.4
   u_bank_lane2_pos3.count_refused  1174  u_bin_lane2_pos2.sample[7]     u_readout.bank_rd_req[10]         6.9  1.1   29.0  34.7
   u_bank_lane2_pos3.saturated      1184  u_bank_lane1_pos3.saturated    u_bank_lane1_pos1.saturated       1.5  0.7   34.9  35.4
   u_bank_lane3_pos0.count_refused  1212  u_bank_lane3_pos3.saturated    u_readout.bank_preset_valid[15]   2.2  1.1   31.1  35.7
   u_bank_lane3_pos0.saturated      1198  u_readout.bank_rd_req[12]      u_arm_unit.window_active          2.3  1.0   35.7  34.8
   u_bank_lane3_pos1.count_refused  1223  u_arm_unit.clear_index[1]      u_arm_unit.clear_index[2]         3.6  5.8   27.9  33.3
   u_bank_lane3_pos1.saturated      1192  u_arm_unit.reset_pass          u_readout.ack                     2.2  1.5   41.2  42.0
   u_bank_lane3_pos2.count_refused  1216  u_readout.bank_preset_valid[14] u_arm_unit.clear_index[5]        5.0  4.0   29.7  28.6
   u_bank_lane3_pos2.saturated      1208  u_readout.bank_rd_req[13]      u_readout.bank_rd_req[14]         5.7  1.5   26.2  35.1
   u_bank_lane3_pos3.count_refused  1635  u_bank_lane3_pos0.preset_value[14] u_bank_lane3_pos0.preset_value[1] 10.0 3.2 29.4 29.2
   u_bank_lane3_pos3.saturated      1211  u_readout.bank_rd_req[15]      u_bank_lane3_pos0.count_refused   2.8  2.2   36.2  31.1

The flops went in where ECO 1 placed them. ECO 1 placed the new flops by
their nets, which join the read-out and the ``STATUS`` read path near the
middle of the arm, so a flop's neighbours are not always of its own lane's
banks (``runs/eco1.rst`` lists that placement).

Results
-------

From ``make eco2-route`` (4 threads) with ``flow/travertine_eye_eco2.tcl``
as committed in 5a1e833, on a working build whose partition, release top and
ECO 1 databases are those of release 1.1's run at 4dd9809 (the same final
DEFs):

.. code-block:: text

   ECO 2 changes against ECO 1's final database (fillers included)
   cells at the start 725431, at the end 725431
   cells added 0, removed 0, moved 0, resized 0
   nets rerouted 58
   chain 0: 6006 flops before, 6038 after
   detour added by the stitch (cell origins, Manhattan): 31.5 um
   worst shift-mode hold at the changed SI pins, fast: 21.9 ps

The router left no violation and ``drt::check_drc`` found none. No cell was
added, removed, moved or resized, fill included, so the ECO is metal only,
and no hold buffer was needed.

====================================  =============  =============
Scan chains                           ECO 1          ECO 2
====================================  =============  =============
Chain 0 (top, ``core_clk``)           6,006          6,038
Longest chain (chain 0)               6,006          6,038
Chain 1 (top, ``cfg_clk``)            243            243
Chains 2 + 2N and 3 + 2N (lane N)     2,567 and 129  2,567 and 129
Top flops on no chain                 32             0
Routed wire, as sign-off measures it  393,332 um     393,459 um
====================================  =============  =============

The stitch adds 127 um of routed wire.

=======================================================  ==============  ==============
Slack (ps)                                               ECO 1           ECO 2
=======================================================  ==============  ==============
Sign-off, func: setup SS, hold FF                        +44.4, +13.3    +43.2, +13.3
Sign-off, shift: setup WC, hold BC                       +219.2, +13.3   +219.3, +13.3
Own flat timing, shift, ``core_clk``: setup SS, hold FF  +237.4, +11.7   +237.4, +11.7
Own flat timing, shift, ``cfg_clk``: setup SS, hold FF   +5462.8, +15.8  +5462.6, +16.0
Own flat timing, func, ``core_clk``: setup SS, hold FF   +46.0, +11.7    +45.1, +11.7
Own flat timing, func, ``cfg_clk``: setup SS, hold FF    +70.9, +15.0    +70.7, +14.9
Changed SI pins, shift, hold FF (layout's report)        off chain       +21.9 at worst
=======================================================  ==============  ==============

ECO 1's column is from the release 1.1 run (``runs/make_signoff_4.rst``),
ECO 2's from the runs below. The worst shift-mode paths of the block are
elsewhere and did not move. The functional setup at SS lost 0.9 ps on the
core clock and 0.2 ps on the configuration clock: the QN nets of ECO 1's
``saturated`` flops, which feed the ``STATUS`` read terms, now also carry
the next flop's SI and were rerouted.

Sign-off
--------

``signoff/travertine_eye_eco2.toml`` includes the same locked limits. Its
design, patched sources and synthesized netlist are ECO 1's, since the
function does not change, and its layout is ECO 2's. Its ``[frozen]`` table
holds ECO 1's final DEF and keeps the netlist, logic, placement, base
layers (cells and fill in the same places), pins, pin order, outline, ports
and clock tree; ``except`` names only ECO 1's 32 flops and the 20 chain flops
of the release that now follow one of them, each as a register and as a
cell. Its goals hold cells added, removed, moved and resized at 0 and nets
rerouted at 96 (three nets a flop at most).

``signoff run signoff/travertine_eye_eco2.toml --record`` ran once on that
build at 7ccafd1 (4 threads, 14:12 to 15:03 UTC) and wrote ECO 2's row of
``runs/signoff.csv`` (committed in 4cc797f). Shortened:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0, test_mode = 0
   PASS  frozen       10 of 10 items passed
           note: netlist: frozen.except allows 52 changes
           note: logic: frozen.except allows 52 changes
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 132 of the die's 660 windows; --seed draws others
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS travertine_eye_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

A recording run doesn't judge the record. With the row committed,
``signoff run signoff/travertine_eye_eco2.toml --release`` ran once more on
the same build at b978793 (4 threads, its own output folder, 15:04 to 15:56
UTC), with the release bars:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS travertine_eye_eco2: 31 passed; not applicable: antenna, rebuilt, faults

``equiv`` proves the ECO 2 netlist equal, register by register, to ECO 1's
synthesized netlist, and ``rtl`` to ECO 1's patched RTL, both in the
functional mode (``scan_en`` and ``test_mode`` at 0, scan outputs not
compared). Goals: cells added, removed, moved and resized 0; nets rerouted
76 as sign-off counts them, against the 58 whose wires the script
destroyed. ``scripts/def_net_diff.py build/eco1/final.def
build/eco2/final.def`` on the working build (ECO 2 DEF md5 ``d95fa62e``)
traces the difference: 76 nets changed, 58 in their pins (the script's
nets) and 18 in their wires only, with the same pins. The detailed router
moved segments of these neighbours (1 to 27 routing statements each) while
it routed the changed nets. One of them is a clock leaf net,
``clknet_leaf_3__07618_``, whose M4 segment was shortened; its pins and
the tree's buffers are unchanged, and sign-off's ``[frozen]`` clock tree
and timing passed with it. The other 17 are signal nets:

.. code-block:: text

   _06411_ _09355_ _09403_ _09433_ _09555_ _09556_ _09708_ _21726_ _22186_
   net43216 net43229 net43392 net43403 net45019 net45168 net46213 net52247

Chains as handed off
--------------------

The scan shift check (``scripts/scan_shift.sh``) now takes each chain's
order and length from the netlist that it simulates
(``scripts/scan_chains.py``), no longer from the stitching log, which ECO 2
does not rewrite. At the top it traces each chain through the partitions'
chains, counted in the partition's own netlist. With ``SCAN_PROBE``
(``make eco2-own-checks`` names ECO 1's 32 flops) the bench also reads each
named flop's QN during the shift and requires it to hold the bit shifted
into its traced position, every cycle.

On ECO 2's netlist (``make eco2-own-checks`` on that build): all 10
chains shift with the traced lengths (6,038, 243, and 2,567 and 129 for
each lane), and each of the 32 flops holds its shifted bits, 0 wrong of
4,454 to 5,957 bits each. The check was seen to fail on bad inputs:

* chain 0's old length against ECO 2's netlist (the compiled bench run by
  hand with ``+length0=6006``):

  .. code-block:: text

     chain 0: length 6006, observed -1, 32 of 64 bits wrong, 3070 ones seen
     SCAN FAIL: 1 of 10 chains

* the 32 probes on ECO 1's netlist, where they are on no chain:

  .. code-block:: text

     FAIL scan_chains: 32 of 32 probe flops on no chain: u_bank_lane0_pos0.count_refused$_DFF_P_, ...

``make eco2-views`` writes ECO 2's hand-off views and
``travertine_eye_scan_chains.txt``, the chain order of ECO 2's netlist, one
line a flop with its chain and position and each partition's chain as one
line, for ATPG.

Own checks on ECO 2's database
------------------------------

``make eco2-own-checks`` on that build at a8728e0: Gray buses, clock trees
and flat timing in both modes at SS and FF, utilization, SLVT share, scan
shift through every chain with the 32 probes, and the four-state reset
check on ECO 1's patched RTL and ECO 2's netlist all passed. The scan shift
check ran there with the probe pattern of a8728e0 and again on its own with
that of b978793; both found the 32 flops.

What failed on the way
----------------------

* The first run stopped at the loop check: 16 of the flops have SI behind a
  repair buffer on their QN, which the check now follows.
* Choosing by detour alone left a hop with +5.7 ps of shift-mode hold at FF
  after routing (``u_bank_lane3_pos3.saturated`` after
  ``u_readout.bank_rd_req[13]``). Choosing with a hold floor of 15 ps on
  placement estimates left +10.3 ps at another hop; with 20 ps the worst
  changed SI pin has +21.9 ps, and no buffer was added.
* The first ``--only frozen,goals`` run of the configuration, with no
  ``except``, failed ``netlist`` and ``logic`` with the expected 52
  changes, and the first goal on rerouted nets (64, taken as two nets a
  flop) failed at 76; it is now 96, three nets a flop.

Open
----

* The figures above come from runs on a working build whose release and
  ECO 1 databases are those of release 1.1's run (the same final DEFs).
  Run 5 of ``make signoff`` (``make_signoff_5.rst``), from a clean clone
  of 59294e8, rebuilt ECO 2's top to the same final DEF (md5
  ``d95fa62e``), signed it off with the release bars with the same figures
  and passed every own check on it: release 1.1.1.
* drc: the record and release runs (seed 1) judged the same 132 windows,
  and ``signoff run signoff/travertine_eye_eco2.toml --only drc --seed 2``
  on the same build (16:00 to 16:29 UTC) passed on 132 more, 56 of them
  new: 185 of the ECO 2 top's 660 windows with vias judged
  (``scripts/drc_windows.py --die 290.682 210.870 --grid 30 22``). Seeds 3
  to 8 (``--only drc --seed N -j 4``, each in its own output folder, on the
  same build, ECO 2 DEF md5 ``d95fa62e``, 16:54 to 19:56 UTC on 2026-12-24)
  passed too and added 33, 23, 20, 12, 11 and 13 new windows: 297 of the
  660 judged over eight seeds, all clean. Each seed draws 132 windows, but
  the draws overlap more than uniform draws would, so further seeds add
  little. The other 363 were not judged on ECO 2's layout.
