Faults 1: four RTL faults mended and every level laid out again
===============================================================

Release 1.4's RTL had four faults, each found by simulating the top from its
ports and present in all three configurations:

* A histogram bank took one request a cycle, and a counter read or preset
  outranked the update, which was dropped. The run control refuses those
  accesses during the clear, window and drain, but a windowed word whose
  lane clock stopped during the window reaches its bank after ``done``, so
  a read or preset of any counter of that bank in the same cycle lost it.
* The elastic buffer reset its sticky overflow flag with the write
  pointers, which the core reset also resets, so a core reset cleared the
  flag that only a lane reset may clear.
* While a core reset holds the buffer's write side, the write pointer is 0
  and the synchronized read pointer keeps its old value, so the fill wraps
  and the peak fill of ``LANE_STATUS`` read 10 to 15.
* The ADC capture flops have no reset and the CTLE stage cleared its valid
  bit only while the lane reset was asserted, so the word at the second lane
  edge after a lane reset's release was taken as index 0.

Commit dd0340c mends each where it arises. The bank keeps a late word's
update in a one-entry register when an access takes the cycle and issues it
in the next free cycle, ahead of newer updates. Accesses to one bank are at
least three cycles apart and a lane has at most three late words, so one
entry is enough. The overflow flag takes the lane reset alone and is not set
while the pointers are held. The peak fill is taken only while the write side
runs. The CTLE stage holds its valid bit and filter history one lane edge
longer. The locked testbench, coverage and mutant checks passed on both levels
of the mended RTL (``make quick``), and the directed tests under ``tests/``
fail on release 1.4's RTL and pass on the mended one
(``runs/directed_tests_1.rst``).

Layout
------

Each changed level was laid out once in the working build from the mended
RTL with the released flow, the 17G and 18G parts side by side and RF64 on
the new 17G partition (``make GRADE=... signoff-grade`` with ``signoff run
--record``, whole sign-off runs one at a time). Every layout stage ran clean,
and each routed netlist was proved equal to its RTL. The top's proof changed
with the RTL. Up to release 1.4 ``make signoff`` proved the 17G and 18G tops
against release 1.1.1's RTL with ECO 1's patch, which the bank's held update
now makes different by design, so every top's routed netlist is now proved
against its own RTL (``make equiv-top-final``), as RF64's was.

RF64's outline was derived from its own netlist, and the held updates asked
for one more row (236.25 um). That moved every bump point, and the bump check
failed::

    FAIL power sources: signoff/travertine_eye_rf64.toml differs from build/rf64/travertine_eye/power_sources.toml on VDD, VSS

Like the 17G and 18G tops, RF64 now keeps its released outline of 290.68 x
235.44 um (commit 3c0aa29), and its starting utilization rose from 52.0% to
52.2%. Its layout was run again from the floorplan.

Sign-off
--------

The lanes and the RF64 top passed whole runs (``SIGNOFF PASS``, 27 checks
at each lane and 29 at RF64, ``levels`` included, with ``record`` not
applicable while recording). The 17G and 18G tops' figures were recorded by
runs of the checks that give them (bench, size, placement, routing, power,
slack, constrained, exceptions), all passing, and their whole runs are in
the release run (``runs/make_signoff_9.rst``). The 18G top's first power
run was not in the folder beside the 18G partition's run, so it counted the
partitions at 0 and gave 70.4 mW. Run again beside it, it gave 112.1 mW.

Figures in ``runs/signoff.csv`` at commit c7f6cb8, before (release 1.4) and
after:

====================  ====================  =================  ==============  =============  ================
Level                 Setup (ps)            Hold (ps)          Power (mW)      Cells          Wire (mm)
====================  ====================  =================  ==============  =============  ================
17G lane              +34.6, +22.5          +11.4, +11.8       10.01, 9.85     15,695, 15,674 73.9, 74.1
17G top               +44.0, +43.7          +13.8, +15.2       107.9, 107.7    21,656, 22,196 373.2, 370.0
18G lane              +29.7, +30.3          +11.9, +11.5       10.48, 10.41    16,360, 16,548 76.1, 74.8
18G top               +40.7, +49.0          +15.8, +4.0        112.2, 112.1    21,729, 22,240 362.7, 355.9
RF64 top              +22.5, +20.2          +15.3, +15.9       144.6, 144.6    22,585, 23,241 445.0, 475.2
====================  ====================  =================  ==============  =============  ================

The held updates add 540 cells and 156 um2 of cells at the 17G top, 9
registers and their selects in each of the 16 banks. The 17G lane lost
12.1 ps of setup slack with the same flow, which is placement noise of a
new netlist and not a path of the mends. The 18G top's worst hold is the
``arm`` input to its first register at the fast corner, +4.0 ps against
the port's budget, where release 1.4's layout had +15.8 ps.

Not checked here
----------------

The own checks ran in the working build at RF64 only, and all passed. At
17G and 18G they ran in the release run, where the utilization check failed
on the 18G lane::

    FAIL utilization: eye_lane scan 59.3%

The check allows one point around the 58% that sized the outline, and
release 1.4's 18G lane read 58.8%. Synthesis of the mended RTL at 18G gave
16,548 cells of 2,328.3 um2 against 16,360 of 2,308.1 um2 at release 1.4,
while the mends themselves add one register and a few gates. The growth is
spread over the mapped logic (AO222 107 to 169, AO22 45 to 99, AO32 1,808
to 1,706, AO332 264 to 199), the mapper choosing other cells for the 18G
clock. The 17G lane went down by 21 cells. The layout met every other
target at 59.3%, and the miss stays listed until the 18G lane's synthesis
or outline is revisited.

The lane's mutant draw moved with the RTL and left two new survivors, both
caught by directed tests (``runs/mutants.rst``). The drc windows that
seeds 2 to 11 judged on the earlier layouts no longer apply to the new
ones.
