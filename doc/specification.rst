Travertine-EYE specification
============================

.. The sections below the lane cycle table are completed around it. The cycle
   table itself is the contract between the lane RTL and the reference model.

Lane cycle table
----------------

The lane pipeline moves every word one stage at each rising edge of
``lane_clk``, valid or not. S\ *n* is the register that holds a word after
stage *n*. A register of state (history, accumulator, loop) is written at an
edge only when the word that the table names is valid, and is read by the
word that is being computed in the same cycle, before that edge's update.

=====  ======================  ===========================================================================
Edge   Into                    Work and state
=====  ======================  ===========================================================================
0      S0 ``lane_adc_capture``  ``adc_data`` and ``adc_valid`` are registered.
1      S1 ``lane_ctle``         ``y`` of the S0 word, with ``g`` and ``ctle_last`` (the last sample of the
                                previous valid word). ``ctle_last`` takes sample 3 of a valid S0 word.
2      S2 ``lane_ffe``          products ``c[k] * y[j-k]`` of the S1 word, with the taps as they stand in
                                this cycle and the FFE history (the last ``T``-1 samples of valid S1 words
                                before this one). The history then takes the valid S1 word.
3      S3 ``lane_ffe``          partial sums, full precision.
4      S4 ``lane_ffe``          ``f``, rounded and saturated.
5      S5 ``lane_dfe``          for each sample the four candidates ``f - h1 * val(a)`` and their slices,
                                with ``h1`` and ``thr`` as they stand in this cycle.
6      S6 ``lane_dfe``          decision chain. Sample 0 selects by ``dfe_last``, sample i by sample i-1.
                                ``dfe_last`` takes symbol 3 of a valid word.
7      S7 ``lane_ted``          ``U``, the errors ``e`` (with the levels as they stand in this cycle),
                                the sign sums of the adaptation and the labeled word (slots rotated by
                                ``m``). ``ted_last`` (z and a of sample 3) takes a valid word.
8      S8 ``lane_loop``         ``pd`` of the S7 word. ``integ`` and every adaptation accumulator that is
                                not frozen are updated from a valid S7 word. ``lane_window`` stamps the
                                window bit, from the synchronized ``window_open``, on the labeled word and
                                counts it in the word index.
9      S9 ``lane_loop``         ``phase_acc`` is updated from a valid S8 word, and ``phase_code`` moves
                                one step towards the new ``phase_acc[23:16]`` at every edge. The valid
                                labeled word of S8 is written to the elastic buffer.
=====  ======================  ===========================================================================

The timing-recovery loop therefore spans nine edges from the ADC register to
the phase-code register, against a limit of 14.

Settings (``g``, ``m``, gains, freeze bits) are read directly from the lane's
setting registers in every cycle. A register write takes effect at the
``lane_clk`` edge at which the lane side performs it. A preset of an
accumulator at the same edge as an adaptation update wins over the update.
