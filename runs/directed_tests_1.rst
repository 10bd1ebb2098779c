Directed tests 1: four faults of release 1.4
============================================

Release 1.4's RTL had four faults that the locked testbench does not reach:
a late word of a stopped lane lost in the bank when a counter read or preset
met it, the sticky overflow flag cleared by a core reset, the peak fill of
``LANE_STATUS`` raised past its range by a core reset, and an ADC word taken
at the second lane edge after a lane reset's release. Each has a directed
test under ``tests/`` (commit 9974565), which drives
``travertine_eye`` from its ports at the 17 Gsym/s clocks, checks only what
the registers and ports show against *Travertine-EYE interface* and
*Travertine-EYE specification*, and ends with one ``PASS`` or ``FAIL`` line.
``make unit-directed`` runs all four in the simulator (commit 1df91a5), and
``RTL_ROOT`` points it at another checkout's RTL.

Each test was run first on a worktree of release 1.4 (commit 8ebda12, whose
``rtl/`` equals the RTL before the mends) with
``make unit-directed RTL_ROOT=<worktree>``, and then on the mended RTL of
commit dd0340c, at main's commit 1dbcd78. All four take about 2 s together.

How each test finds its fault
-----------------------------

The late-word test stops lane 1's clock halfway through an 80-cycle window,
so three stamped words are still in the lane when ``done`` rises. It then
presents one access and restarts the clock, sweeping the restart from 4
core cycles before the access to 8 after, one core cycle a step. The read's
own value shows that the sweep crossed all three late words: it returns the
count at ``done`` for offsets 2 to 8 and the final count for -4 to -2. On
the old RTL the read met the first late word at offset 1, the second at 0
and the third at -1, and each time the bank dropped that word. A monitor of
the bank's inputs (outside the test) showed the collision at offset -1:
updates at 4304.445, 4305.334 and 4306.223 ns, and the read request at
4306.223 ns. A read of counter 161 and a preset of counter 160 lost a word
at the same offsets. The preset's expected count is its value plus the late
words that the read at the same offset had not yet seen, because both reach
the bank in the same cycle.

The overflow test stops ``core_clk`` and ``cfg_clk`` for 40 lane cycles, so
every buffer refuses words, then makes a core reset of 14.22 ns. The peak
fill test makes eight core resets of 14.22 ns with the lanes running, each
two lane cycles later after the previous release than the one before, so
the buffers' pointers meet them at eight values. One reset alone read 7 and
8 on the old RTL, which is within the interface's range, so the test needs
the sweep. The lane reset test releases lane 0's reset between two lane
edges and presents one word at the first, second or third edge after it and
one at the eighth.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Test
     - Drives
     - Release 1.4 RTL (8ebda12)
     - Mended RTL (dd0340c)
   * - ``late_count``
     - lane 1 stopped in the window, a read of counter 160 or 161 or a
       preset of counter 160 as the clock restarts
     - ``FAIL late_count: offset -1, read of counter 160: counter 160 ends
       at 39, expected 40 (and 8 more)``
     - ``PASS late_count``
   * - ``overflow_core_reset``
     - core and cfg clocks stopped for 40 lane cycles, a core reset, then
       each lane's reset
     - ``FAIL overflow_core_reset: after the core reset and its clear,
       STATUS.overflow read 0x0, expected 0xf (and 13 more)``
     - ``PASS overflow_core_reset``
   * - ``peak_fill_core_reset``
     - eight core resets with every lane running
     - ``FAIL peak_fill_core_reset: after the core resets and the clear,
       lane 0 peak fill read 15 (LANE_STATUS 0x00000f00), at most 7 allowed
       (and 3 more)``
     - ``PASS peak_fill_core_reset``
   * - ``lane_reset_release``
     - a lane reset released between edges, words at E1, E2 or E3 and E8
     - ``FAIL lane_reset_release: words at E2 and E8 after the lane reset
       gave WORD_INDEX 2, expected 1``
     - ``PASS lane_reset_release``

Some lines from the logs, before and after the mends:

====================================================  ====================  ====================
Observation                                           Release 1.4 RTL       Mended RTL
====================================================  ====================  ====================
offset 0, read of counter 160: returned, ends at      39, 40 of 41          39, 41 of 41
offset 1, preset to 5000: counter 160 ends at         5002 (5003 expected)  5003
``STATUS.overflow`` after the core reset              0x0                   0xF
``STATUS.overflow`` after lane 0's reset              0x0                   0xE
peak fill of lanes 0 to 3 after the core resets       15, 15, 15, 14        4, 4, 4, 4
``WORD_INDEX`` for words at E2 and E8                 2                     1
====================================================  ====================  ====================

Before the core resets every lane's peak fill read 4. The mended RTL also
passes all four tests with the RF64 memory wrapper (``make unit-directed
GRADE=rf64``).

Not checked
-----------

The tests run only at the 17 Gsym/s clocks, not at 18G. The late-word test
watches lane 1's bank 0 alone. Its sweep uses one restart phase (0.2 ns
after a core edge), so the lane's edges fall at one point in the core cycle.
The preset's expectation rests on a read and a preset at the same offset
reaching the bank in the same cycle, which the monitor showed on the old
RTL but the test itself does not check.

Fifth test and the mutant runs
------------------------------

Sign-off's mutant check left two mutants of the lane partition alive. The
first keeps the register port's ``owned`` flag set when the requester
withdraws (``owned <= 1'b1`` where ``reg_req`` falls), which matters only
when a lane clock stops, and the locked testbench never stops one. The
second holds the CTLE stage's ``rst_tail`` at 0.

``withdrawn_access`` (commit 0313b5e) covers the first. It stops lane 2's
clock, presents a lane register access, which reaches the partition but
cannot be performed, and withdraws it by a cfg reset of 14.22 ns. A second
access to the lane is presented as the reset ends. It must wait while the
clock stands (40 ``cfg_clk`` cycles are watched), and once the clock runs
it must get its own answer. The withdrawn access is then finished without
an answer, as *Travertine-EYE interface*, section Top registers, requires.
With the mutant the port hands the withdrawn access's acknowledge, and for
a read its data, to the second access, which is never performed. The test
runs three cases with registers of distinct values: a read of ``ADAPT``
(0x3F) after a withdrawn read of ``LOOP_GAIN`` (0xA05), a write of
``CTLE_GAIN`` after the same withdrawn read, and a read of ``LOOP_GAIN``
after a withdrawn write of ``CTLE_GAIN``, which must complete with its held
value.

``make unit-directed`` (commit a6e7514) now also runs each mutant. It writes
a copy of the file with the one change applied by sed into
``checks/directed`` of the build folder, fails if the copy equals the file,
and runs the test with the copy in place of the original. The mutants are
always made from this checkout's RTL, and ``RTL_ROOT`` moves only the five
runs of the real RTL. The target passes only if all five tests pass and each
mutant run prints its test's ``FAIL`` line. At commit a6e7514:

.. code-block:: text

   withdrawn_access: PASS withdrawn_access
   mutant owned_kept: FAIL withdrawn_access: read after read: the read of ADAPT returned 0x00000a05, expected 0x0000003f (and 2 more)
   mutant rst_tail_low: FAIL lane_reset_release: words at E2 and E8 after the lane reset gave WORD_INDEX 2, expected 1
   PASS unit-directed

The two further failures of the first mutant are the write of ``CTLE_GAIN``
that is answered OKAY but not performed (``CTLE_GAIN`` still reads 5, not 3),
and the read of ``LOOP_GAIN`` after the withdrawn write, which returns the
previous read's value (5, not 0xA05). The second mutant fails exactly as
release 1.4's RTL did, because it removes the mend of that fault.

==============================  ===================  ===================  =================
Run                             Release 1.4 RTL      Mended RTL           Mutant
==============================  ===================  ===================  =================
``withdrawn_access``            PASS                 PASS                 FAIL (owned kept)
``lane_reset_release``          FAIL                 PASS                 FAIL (tail low)
==============================  ===================  ===================  =================

Release 1.4's RTL already had the ``owned`` flag, so ``withdrawn_access``
passes there, and with ``RTL_ROOT`` on its worktree the other four still
fail. The five tests and both mutant runs take about 2.5 s together, and
they give the same lines with the RF64 memory wrapper (``make unit-directed
GRADE=rf64``). The fifth test, like the others, runs only at the 17 Gsym/s
clocks and on one lane, and it restarts the lane clock at one phase.
