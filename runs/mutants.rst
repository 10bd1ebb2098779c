Mutant survivors
================

The sign-off command's mutant check passed at both levels in the whole runs
of the frozen RTL (lane in `eye_lane_signoff_2 <eye_lane_signoff_2.rst>`_,
top in `travertine_eye_signoff_2 <travertine_eye_signoff_2.rst>`_), but six
mutants survived it. A decode mutant of ``axi_regs`` that survived the first
draw is caught since commit 368d97a by writes to unmapped addresses. None of
the survivors is answered by a change of the design or of the draw. Two new
testbench runs answer five of them, written from the specification and the
interface specification, and no run reaches the last two.

Cause and fix
-------------

No run drove an equalized value near its limits. ``saturation`` now holds
every DFE candidate of every sample between -511 and -505 after the symbol
that selects it, using ten repeated ADC words with chosen taps and ``h1``. The
label and the slice cannot see such values, but the timing detector can, and
each word leaves the detector's sum at or near 0, so a clamp at -504 moves
the phase code away from the model's. The same run drives the inner level
into its 16-bit saturation (two back-to-back words at the level, with
``mu`` = 7, both raise it because the second word's errors are taken before
the first word's update) and then counts it down by one a word to 0x7F00,
where a limit of 0x7FFE leaves ``LEVEL_INNER`` at 126.

No run timed a reset against its clock, raised ``test_mode``, or bounded the
register port's latency. The specification now says that a reset pin acts at
the third edge of its domain in the functional mode and at the first in test
mode, and the interface specification bounds a lane register access at
5 ``cfg_clk`` cycles from its address handshake, also as the first access
after a reset. ``reset_timing`` checks the phase code of each lane and
``done`` at those edges, in both modes, and cuts a lane register write with
a lane, core and minimum cfg reset in each core cycle of the write, on every
lane. Every run now holds each lane register answer to the bound.

=====================================================  ==============  ==================  ===========================
Survivor                                               Number          Now                 Run
=====================================================  ==============  ==================  ===========================
``lane_dfe.sv:45``, bit 3 of the -512 clamp constant   lane 12         caught              ``saturation``
``lane_adapt.sv:134``, bit 0 of 0x7FFF                 top 28          caught              ``saturation``
``eye_lane.sv:76``, core reset off the core side of    lane 13,        caught              ``reset_timing``
the register link                                      top 20
``reset_sync.sv:25``, ``test_mode`` stuck at 1         top 19          caught              ``reset_timing``
``reset_sync.sv:25``, ``test_mode`` inverted           top 109         caught              ``reset_timing``
``lane_settings.sv:153``, ``owned`` cleared to 1       lane 30         not drawn, would    none
                                                                       survive
``lane_window.sv:61``, ``window_last[27]`` stuck at 0  lane 2          survives            none
=====================================================  ==============  ==================  ===========================

Lines from the mutant check's own runs of each former survivor:

::

    lane 12   MISMATCH at 1035.561 ns: lane 0 cycle 1100 phase_code 254, model 255
    top 28    MISMATCH at 7269.442 ns: inner level below saturation: lane 3 register 12 read 0x0000007e, model 0x0000007f
    lane 13   MISMATCH at 1793.880 ns: lane register access to 0x1000 answered 0 after 7 cfg cycles, limit 5
    top 20    MISMATCH at 16547.676 ns: lane register access to 0x1300 answered 0 after 7 cfg cycles, limit 5
    top 19    MISMATCH at 1232.479 ns: lane 3 phase code 0 at edge 1 after its reset pin fell, model 9 (running)
    top 109   MISMATCH at 1232.479 ns: lane 3 phase code 0 at edge 1 after its reset pin fell, model 9 (running)

Without a mutant the slowest first access after each kind of reset takes
5 ``cfg_clk`` cycles, and the register link without its core reset takes 6
to 8. The test-mode part of ``reset_timing`` also catches lane mutant 9
(``~rst_n_in`` inverted in the lane reset's synchronizer on ``core_clk``),
which earlier runs set aside as visible only in scan mode. The draw then no
longer needs lane mutant 30 as its replacement, so that mutant is not drawn
any more.

Results
-------

The last runs were ``signoff run signoff/NAME.toml -j 4 --only bench,mutants``
at both levels, on the ten bench runs.

==================  ============  ===========  ================  ===============
Level               All, before   All, after   Control, before   Control, after
==================  ============  ===========  ================  ===============
``eye_lane``        26 of 30      29 of 30     20 of 20          20 of 20
``travertine_eye``  27 of 30      30 of 30     19 of 20          20 of 20
==================  ============  ===========  ================  ===============

The bars are 85% of all and 70% of control. The ten runs take 16.3 s of
simulation at the top (``saturation`` 8.0 us and ``reset_timing`` 21.1 us
of simulated time), against about 15 s for the eight runs before. The mutant check
took 286 s at the lane and 372 s at the top.

Open
----

Two mutants remain unexercised, and both are listed in the specification's
verification section:

* ``window_last[27]`` needs 2^27 valid words in one lane, 0.126 s of lane
  time. No run makes 2^17 words, so bits 17 to 31 of ``WORD_INDEX``,
  ``WINDOW_FIRST`` and ``WINDOW_LAST`` stay 0, and a stuck upper bit of any
  of them survives.
* ``owned`` decides whether a finished handshake answers the request that is
  waiting. It matters only when a new request meets the acknowledge of an
  access whose requester withdrew. Only a cfg reset withdraws an access.
  While the lane's clock runs, the withdrawn handshake ends within 3 lane
  and 3 core cycles (5.5 ns), before even a cfg reset of its minimum length
  (14.22 ns) has ended. If the lane's clock stops during the access, the
  withdrawn handshake waits for it, and the next access to that lane meets
  it at legal timing. No testbench run stops a lane clock, so with ``owned``
  wrong the ``reset_timing`` run still passes, as the earlier draw's mutant
  30 showed.

Release timing after a reset is not checked at the ports by the testbench,
which waits eight lane cycles after a lane reset before it sends valid
words. The directed test ``lane_reset_release`` checks it since release
1.5 (below).

At commit 5ef8911 the sign-off command's lock, design, bench, coverage and
mutant checks passed again at both levels (``--only`` runs, 4 threads). The
lane's draw left only ``window_last[27]`` surviving, and the top's none.

After the four mended faults
----------------------------

The mends of release 1.5 added a register to the lane's CTLE stage and
changed the text of the lane's buffer and settings, which moved the lane's
draw. In the whole lane runs of the working build at commit c7f6cb8 (17G and
18G, ``runs/faults_1.rst``) the check caught 28 of 30 and 19 of 20 control
mutants, against bars of 85% and 70%:

=====================================================  ==============  ===================================
Survivor                                               Number          Caught by
=====================================================  ==============  ===================================
``lane_window.sv:61``, ``window_last[27]`` stuck at 0  lane 2          none, as above
``lane_settings.sv:153``, ``owned`` cleared to 1       lane 29         directed test ``withdrawn_access``
``lane_ctle.sv:42``, ``rst_tail`` stuck at 0           lane 100        directed test ``lane_reset_release``
=====================================================  ==============  ===================================

The locked testbench stops no lane clock and sends no word in the first
edges after a lane reset, so the sign-off check, which runs only that
testbench, cannot catch the last two. The directed tests under ``tests/``
do: ``withdrawn_access`` withdraws a lane register access by a cfg reset
while the lane's clock stands and checks that the next access gets its own
answer, and ``lane_reset_release`` checks that a word at the second lane
edge after a lane reset's release is dropped. ``make unit-directed`` runs
each of them once more on a copy of the RTL with that mutant written in,
and passes only if the test then fails (``runs/directed_tests_1.rst``)::

    mutant owned_kept: FAIL withdrawn_access: read after read: the read of ADAPT returned 0x00000a05, expected 0x0000003f (and 2 more)
    mutant rst_tail_low: FAIL lane_reset_release: words at E2 and E8 after the lane reset gave WORD_INDEX 2, expected 1

