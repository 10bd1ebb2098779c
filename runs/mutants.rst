Mutant survivors
================

The sign-off command's mutant check passed at both levels in the whole runs
of the frozen RTL (lane in `eye_lane_signoff_2 <eye_lane_signoff_2.rst>`_,
top in `travertine_eye_signoff_2 <travertine_eye_signoff_2.rst>`_). The
survivors below are still open: each needs a better test, and none is
answered by changing the design. A decode mutant of ``axi_regs`` that
survived the first draw is caught since commit 368d97a by writes to unmapped
addresses.

=====================================================  ==============================================================
Survivor                                               Why no run sees it yet
=====================================================  ==============================================================
``lane_window.sv:61``, ``window_last[27]`` stuck at 0  no run makes 2^27 words, so the upper bits of a word index
                                                       are never 1
``lane_dfe.sv:45``, bit 3 of the -512 clamp constant   no run drives an equalized value near the lower saturation of
                                                       a candidate
``lane_adapt.sv:134``, bit 0 of 0x7FFF                 the inner level cannot reach its upper saturation, because an
                                                       inner decision lies below the threshold, at most 127
``lane_settings.sv:153``, ``owned`` cleared to 1       the withdrawn-access case needs a cfg reset in the few cycles
                                                       before a lane answers, which the sweep does not hit in every
                                                       draw
``eye_lane.sv:76``, core reset off the core side of    an interrupted write then lands after the reset, which the
the register link                                      interface allows (old or new value); only the latency of the
                                                       next access shows it
``reset_sync.sv:25``, ``test_mode`` stuck at 1 or      the benches never raise ``test_mode``, and with it stuck the
inverted in the bypass                                 reset asserts two cycles early, which no run times
=====================================================  ==============================================================

The next tests to write are a check of the two-cycle delay between a reset
pin falling and the domain's outputs resetting, a bound on the register
port's latency after a reset, and a run that drives equalized values into
saturation.
