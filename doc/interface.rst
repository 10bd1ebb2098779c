Travertine-EYE interface
========================

This document defines what is seen at the ports and registers of the top level
``travertine_eye`` and of the lane partition ``eye_lane``. The arithmetic of the
lane receiver is defined here bit for bit, because the testbench's reference
model is written from it.

Conventions
-----------

All values are two's complement unless marked unsigned. ``>>>`` is an
arithmetic shift right, which rounds towards minus infinity. ``satN(v)`` clamps
``v`` to the range of an N-bit signed number. ``sgn(v)`` is -1 for a negative
``v`` and +1 otherwise. A PAM4 symbol is coded on two bits, and its value
``val(a)`` is given by the table below.

======  ==========  ==================
Code    ``val(a)``  Level
======  ==========  ==================
0       -3          ``-level_outer``
1       -1          ``-level_inner``
2       +1          ``+level_inner``
3       +3          ``+level_outer``
======  ==========  ==================

Top-level ports
---------------

``N`` is 0 to 3. Every clock has its own active-low reset.

=========================  =====  ======  ========================================================
Port                       Dir    Width   Function
=========================  =====  ======  ========================================================
``laneN_clk``              in     1       lane clock, recovered from the lane's ADC, 1.0625 GHz
``laneN_rst_n``            in     1       lane reset, active low, asynchronous
``laneN_adc_data``         in     32      four 8-bit samples, sample 0 in bits 7:0 and first in time
``laneN_adc_valid``        in     1       the word on ``laneN_adc_data`` is a valid ADC word
``laneN_phase_code``       out    8       interpolator phase code, 64 codes per UI
``core_clk``               in     1       core clock, 1.125 GHz
``core_rst_n``             in     1       core reset, active low, asynchronous
``cfg_clk``                in     1       configuration clock, half of ``core_clk``, rising edges aligned
``cfg_rst_n``              in     1       configuration reset, active low, asynchronous
``s_axi_awaddr``           in     16      AXI4-Lite write address (byte address)
``s_axi_awprot``           in     3       ignored
``s_axi_awvalid``          in     1
``s_axi_awready``          out    1
``s_axi_wdata``            in     32
``s_axi_wstrb``            in     4       ignored: every write writes the whole register
``s_axi_wvalid``           in     1
``s_axi_wready``           out    1
``s_axi_bresp``            out    2       OKAY (0) or SLVERR (2)
``s_axi_bvalid``           out    1
``s_axi_bready``           in     1
``s_axi_araddr``           in     16      AXI4-Lite read address (byte address)
``s_axi_arprot``           in     3       ignored
``s_axi_arvalid``          in     1
``s_axi_arready``          out    1
``s_axi_rdata``            out    32
``s_axi_rresp``            out    2       OKAY (0) or SLVERR (2)
``s_axi_rvalid``           out    1
``s_axi_rready``           in     1
``arm``                    in     1       starts a run on its rising edge, synchronous to ``core_clk``
``done``                   out    1       a run has ended and its counters can be read
``scan_en``                in     1       scan shift enable
``test_mode``              in     1       held high in every test mode
``scan_in``                in     10      scan chain inputs
``scan_out``               out    10      scan chain outputs
=========================  =====  ======  ========================================================

The AXI ports, ``arm`` and ``done`` are synchronous to ``cfg_clk`` and
``core_clk`` as listed. ``laneN_adc_data`` and ``laneN_adc_valid`` are captured
and ``laneN_phase_code`` is launched on the rising edge of ``laneN_clk``.

Scan chains: ``scan_in[0]`` and ``scan_out[0]`` carry the top's ``core_clk``
chain, index 1 the top's ``cfg_clk`` chain, index ``2+2N`` the ``lane_clk``
chain of lane N and index ``3+2N`` the ``core_clk`` chain of lane N. In the
RTL the chains are not stitched and ``scan_out`` is driven low.

Lane partition ports
--------------------

=====================  =====  ======  ==========================================================
Port                   Dir    Width   Function
=====================  =====  ======  ==========================================================
``lane_clk``           in     1       lane clock
``lane_rst_n``         in     1       lane reset, active low, asynchronous
``adc_data``           in     32      as ``laneN_adc_data``
``adc_valid``          in     1       as ``laneN_adc_valid``
``phase_code``         out    8       as ``laneN_phase_code``
``core_clk``           in     1       core clock
``core_rst_n``         in     1       core reset, active low, asynchronous
``window_open``        in     1       acquisition window, ``core_clk`` level
``word_valid``         out    1       a labeled word is presented this ``core_clk`` cycle
``word_data``          out    48      four labeled samples, slot q in bits 12q+11:12q
``word_window``        out    1       the word was stamped inside the window
``reg_req``            in     1       register access request, level
``reg_write``          in     1       1 for a write, 0 for a read, stable while ``reg_req`` is high
``reg_addr``           in     6       register word index, stable while ``reg_req`` is high
``reg_wdata``          in     32      write data, stable while ``reg_req`` is high
``reg_ack``            out    1       access done, level
``reg_error``          out    1       access refused, level
``reg_rdata``          out    32      read data, valid while ``reg_ack`` is high
``lane_in_reset``      out    1       the lane side is in reset, ``core_clk`` level
``overflow``           out    1       the elastic buffer has refused a valid word since the lane reset (words met while the write side is in reset do not count)
``scan_en``            in     1       scan shift enable
``test_mode``          in     1       test mode
``scan_in``            in     2       index 0 the ``lane_clk`` chain, index 1 the ``core_clk`` chain
``scan_out``           out    2       as ``scan_in``
=====================  =====  ======  ==========================================================

Every north-edge port is synchronous to ``core_clk``.

Labeled word
~~~~~~~~~~~~

Each 12-bit slot of ``word_data`` holds one labeled sample.

========  ===============================================
Bits      Field
========  ===============================================
7:0       equalized value, ``sat8(z)``
9:8       symbol ``a``
11:10     previous symbol, the symbol decided just before this one in time
========  ===============================================

Slot q always carries the sample taken at ADC position q (bits 8q+7:8q of the
ADC word), whatever the main-cursor setting, so histogram bank q of a lane
counts ADC position q. How the slots are rotated is given under the lane
receiver below.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake on ``core_clk``. The requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
and holds all four until ``reg_ack`` or ``reg_error`` is high. It then lowers
``reg_req``, and the partition lowers ``reg_ack`` or ``reg_error`` in a later
cycle. ``reg_rdata`` is valid while ``reg_ack`` is high after a read.

* While ``lane_in_reset`` is high, a request is answered with ``reg_error`` in
  the next cycle and nothing is changed.
* A register write with a value out of its range (see the lane registers) is
  answered with ``reg_error`` and changes nothing.
* The partition carries an accepted access into ``lane_clk`` with its address,
  data and write flag held stable. These held registers are not reset, and
  they do not change until the lane side has returned to idle. A reset of
  either side during an access therefore leaves the addressed register with
  its complete old or its complete new value, never a mixture.
* A new access is not started until the previous handshake has returned to
  idle on both sides, also after a reset of either side. The requester sees
  this as a later ``reg_ack``.

An access that finds the handshake idle is answered within three
``lane_clk`` cycles and three ``core_clk`` cycles of the ``core_clk`` edge at
which the partition takes ``reg_req``. The request passes two synchronizer
flops and is performed at the next lane edge, and the acknowledge passes two
flops back and raises ``reg_ack`` at the next core edge. A core or lane reset
returns both sides of the handshake to idle, so the first access after it
gets the same bound. Only an access whose requester withdrew ``reg_req``
before the answer keeps the handshake busy, and for no longer than that
bound.

Top registers
-------------

The AXI4-Lite slave answers one transaction at a time. When a write (address
and data) and a read are both presented in the same cycle, the write is
served first, so the read returns the written value. Every address is a byte
address, and the two low bits are ignored. An address that no row below names
reads 0 and ignores writes, with OKAY.

A lane register access raises ``bvalid`` or ``rvalid`` at most 5 ``cfg_clk``
cycles after the edge that raised ``awready`` or ``arready``, also when it is
the first access after a reset of at least its minimum length. The slave
raises ``reg_req`` one ``cfg_clk`` cycle after the address handshake, the
partition takes it at the next core edge and answers within the bound of its
register port, and the slave sees ``reg_ack`` at the next ``cfg_clk`` edge.
That adds up to 8 core cycles and 3 lane cycles, 9.95 ns with the slowest
lane, while 6 ``cfg_clk`` cycles take 10.67 ns. A refused access is answered
sooner. A cfg reset can withdraw an access. While the lane's clock runs,
even a cfg reset of its minimum length (14.22 ns) outlasts the withdrawn
handshake, so the next access finds the port idle. If the lane's clock
stands, the next access to that lane waits until the withdrawn one has
finished.

Bits outside a register's fields read 0 and are ignored on write, and a
range check applies to the field alone. For example, ``FFE_CURSOR`` written
with 0x9 is set to 1, and ``BIN_SHIFT`` bits 31:3 read 0.

Global registers, in ``cfg_clk`` flops:

=========  ===================  ======  =======================================================
Address    Name                 Access  Contents
=========  ===================  ======  =======================================================
0x0000     ``ID``               RO      0x54455945
0x0004     ``CONTROL``          RW      bit 0 ``arm`` (write 1 to arm, reads 0); bit 1 ``keep_counts``
0x0008     ``STATUS``           RO      see below
0x000C     ``WINDOW_LENGTH``    RW      window length in ``core_clk`` cycles, 24 bits, reset 16
0x0010     ``BIN_SHIFT``        RW      bits 2:0 ``width_shift``, reset 2
0x0014     ``BIN_CENTER``       RW      byte s (bits 8s+7:8s) is ``center[s]`` for symbol code s; reset 0x6020E0A0
=========  ===================  ======  =======================================================

``STATUS`` bits:

======  ====================  ==========================================================
Bit     Name                  Meaning
======  ====================  ==========================================================
0       ``busy``              a clear, window or drain is running
1       ``done``              the last run has ended (as the ``done`` port)
2       ``clearing``          the clear pass is running
3       ``window``            the window is open
4       ``draining``          the drain is running
5       ``core_in_reset``     the core side is in reset
11:8    ``lane_in_reset``     one bit a lane, set by that lane's own reset only; a core
                              reset leaves it 0
15:12   ``overflow``          one bit a lane: its elastic buffer has refused a word since
                              the lane reset
31:16   ``saturated``         from release 1.1, one bit a bank (see below); 0 before it
======  ====================  ==========================================================

Responses:

* A write to ``ID`` or ``STATUS`` answers OKAY and changes nothing.
* ``WINDOW_LENGTH`` written with a value under 2: SLVERR, the register keeps
  its value.
* ``CONTROL`` with ``arm`` set while a run is active (clear after an arm,
  window or drain): SLVERR, and ``keep_counts`` is not changed either.
* While the core side is in reset, every access to ``CONTROL``, to a lane
  register or to a counter answers SLVERR at once.
* While ``keep_counts`` is 1, an accepted arm skips the clear pass, so the
  counters keep their values (presets included) and the window opens at once.
  The clear after a core reset is never skipped.

Lane registers, at 0x1000 + 0x100 N + 4 r (r is ``reg_addr``):

=====  ====================  ======  ===========  =============================================
r      Name                  Access  Reset        Contents
=====  ====================  ======  ===========  =============================================
0      ``CTLE_GAIN``         RW      0            bits 2:0 ``g``
1      ``FFE_CURSOR``        RW      1            bits 2:0 main cursor ``m``, at most ``FFE_TAPS`` - 1
2      ``ADAPT``             RW      0x1F         bit 0 FFE freeze, bit 1 h1 freeze, bit 2 level freeze,
                                                  bit 3 loop freeze; bits 7:4 ``mu`` (0 to 7)
3      ``LOOP_GAIN``         RW      0x0408       bits 3:0 ``kp``, bits 11:8 ``ki``
4+k    ``FFE_TAP[k]``        RW      see below    bits 7:0 tap k, ``k`` below ``FFE_TAPS``
11     ``DFE_H1``            RW      0            bits 7:0 ``h1``
12     ``LEVEL_INNER``       RW      32           bits 7:0 ``level_inner``, 1 to 127
13     ``LEVEL_OUTER``       RW      96           bits 7:0 ``level_outer``, 1 to 127
14     ``PHASE``             RO                   bits 7:0 ``phase_code``
15     ``WORD_INDEX``        RO                   valid words since the lane reset, low 32 bits (the first
                                                  valid word after a lane reset has index 0)
16     ``WINDOW_FIRST``      RO                   word index of the first windowed word since the lane
                                                  last saw ``window_open`` low or was reset
17     ``WINDOW_LAST``       RO                   word index of the latest windowed word
18     ``LANE_STATUS``       RO                   bit 0 the lane has seen ``window_open`` high at one of its
                                                  edges since the lane reset, with or without a valid word;
                                                  bits 11:8 peak write-side fill of the elastic buffer since
                                                  the lane reset (write pointer less the synchronized read
                                                  pointer, 0 to 8); bit 16 the buffer has refused a valid
                                                  word since the lane reset
=====  ====================  ======  ===========  =============================================

``WINDOW_FIRST`` and ``WINDOW_LAST`` are 0 after a lane reset. A window
without a valid word leaves both unchanged. Read during a window that has
had a windowed word, they give that window's first and latest words. A lane
whose clock stands through the gap between two windows takes them as one.

``ADAPT`` bit 4 is the low bit of ``mu``, so the reset value 0x1F means all
adaptation frozen and ``mu`` = 1. The tap registers reset to 64 for tap ``m``
(1.0) and 0 for the others. A read of an adaptive value returns its current
value (the top eight bits of its accumulator). A write presets it: the
accumulator is set to the value times 256. Writes to ``FFE_CURSOR`` above
``FFE_TAPS`` - 1, to a tap ``k`` of ``FFE_TAPS`` or more, to a level outside 1
to 127, to ``mu`` above 7, and to a read-only register,
are refused with ``reg_error``. Register indices above 18 read 0 and ignore
writes. A refused or out-of-map access never changes a register.

Counters, at 0x4000 + 0x1000 N + 0x400 q + 4 c, for lane N, bank q (ADC
position q) and counter c (0 to 255):

* A read returns the 32-bit counter.
* A write presets the counter to the written value.
* While a clear, window or drain is running, or the core side is in reset,
  both answer SLVERR and change nothing.

Counter c of a bank counts samples whose address (below) equals c.

Saturation flags (as of release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counter stops at 0xFFFFFFFF (it saturates instead of wrapping). At the
full symbol rate one counter can get there in about four seconds, so a long
run can lose counts. From release 1.1 the block tells the software which
banks lost counts in a run, so that it can discard or rescale those
histograms.

``STATUS`` bits 31:16 are ``saturated``, one bit a bank. Bit 16 + 4N + q
belongs to lane N, bank q (ADC position q), so bit 16 is lane 0 bank 0 and
bit 31 is lane 3 bank 3. Bits 15:0 keep their meaning.

======  ====================  ==========================================================
Bit     Name                  Meaning
======  ====================  ==========================================================
31:16   ``saturated``         one bit a bank (16 + 4N + q): a count for that bank was
                              refused because its counter already held 0xFFFFFFFF
======  ====================  ==========================================================

A bank's flag is set when the bank refuses a count because the counter
already holds 0xFFFFFFFF, whether that value came from the memory or from a
write still held in the bank's forwarding registers. A count that takes a
counter from 0xFFFFFFFE to 0xFFFFFFFF is accepted and sets nothing.

The flag is cleared in the cycle in which an accepted arm starts a run,
with or without ``keep_counts``, and by a core reset. It stays clear while
the core side is in reset. It is cleared by nothing else: done, the end of
the window or drain, a counter read and a counter preset leave it as it is.

A preset never sets the flag, not even a preset to 0xFFFFFFFF, and a
counter read never sets it. Only a refused count does, so a counter preset
to 0xFFFFFFFF sets the flag at the first count that the run sends to it.

The flags are read-only, and ``STATUS`` can be read at any time, during a
run too. The flags are kept on ``core_clk`` and read on ``cfg_clk``, which
is synchronous to it, so they need no synchronizer, and a read returns them
as they stood a few ``core_clk`` cycles before its response.

Set and clear in one cycle. When a refused count and the start of a run meet
in the same ``core_clk`` cycle, the clear wins and the flag is clear after
that edge, because the refused count belongs to the run that has ended. A
count refused in the next cycle sets the flag again. A core reset wins over
both. In normal operation no count reaches a bank while a run starts,
because the drain has emptied the pipelines, but a lane whose words arrive
late (for example after its clock stopped during the window) can meet it.

Run control
-----------

A run is started by a rising edge of the ``arm`` pin or by a write of 1 to
``CONTROL.arm``. An arm is accepted only while no clear, window or drain is
running. It clears every counter of all sixteen banks (128 ``core_clk``
cycles, unless ``keep_counts`` is set), opens the window for
``WINDOW_LENGTH`` cycles, closes it, drains for a fixed ``DRAIN_CYCLES``
cycles and then raises ``done``. ``done`` stays high until the next accepted
arm or a core reset.

* An ``arm`` pin held high starts one run only: the pin acts on its rising
  edge.
* An arm that arrives while a run is active is ignored (the register answers
  SLVERR).
* After every core reset the clear pass runs first. An arm during that clear
  is held, and a counter read during it answers SLVERR. Further arms during
  that clear join it, and the run takes ``keep_counts`` from the last of them
  (the bit written with a register arm, the register's value at a pin arm).
* A held arm starts one cycle after the clear ends, with its own clear pass
  unless ``keep_counts`` is set. A counter access that arrives in the cycle
  in which a held arm would start is served first, and the run starts when
  it ends.
* A pin arm and a register arm in the same cycle start one run, and the
  register write answers OKAY.
* A counter read or preset and a pin arm in the same cycle: the access is
  served first and the arm waits until it is done (a few cycles). Any other
  counter access that arrives after an arm was taken answers SLVERR.
* The window takes ``WINDOW_LENGTH`` as it stands when it opens, so a length
  written during the clear applies to that run. ``BIN_SHIFT`` and
  ``BIN_CENTER`` apply at once, also during a window, so software changes
  them only while idle.
* A lane in reset or without valid words during the window cannot hold the
  run back: the drain has a fixed length.
* A windowed word that reaches its bank after the drain, because its lane's
  clock stopped during the window, is counted when it arrives, also after
  ``done``. One that meets the next run's clear may be erased by it. A
  counter read or preset that meets a late word leaves it counted (the bank
  holds the update for a cycle and counts it after the access).

Histogram address
-----------------

For each labeled sample with value ``v``, symbol ``s`` and previous symbol
``p``, the bank computes

::

   d   = (v - center[s]) >>> width_shift
   bin = min(max(d, -8), 7)          (4-bit two's complement)
   c   = p * 64 + s * 16 + bin[3:0]

Only words presented with ``word_window`` high are counted. Each count adds 1
to counter c and saturates at 0xFFFFFFFF.

Lane receiver
-------------

The lane works on words of four samples. The arithmetic below is exact, and
the cycle at which each register is read or written is given in the
specification's cycle table. A word marked invalid (``adc_valid`` low) passes
the pipeline with its valid bit clear, changes no filter history, adaptation
accumulator, loop register or word index, and is not written to the elastic
buffer. Sample index j counts the samples of valid words in time order.

CTLE
~~~~

::

   y[j] = sat10( x[j] + ((g * (x[j] - x[j-1])) >>> 3) )

``x[j-1]`` of the first sample after a lane reset is 0.

FFE
~~~

With taps ``c[0]`` to ``c[T-1]`` (``T`` is ``FFE_TAPS``, each tap 8 bits
signed, 64 is 1.0):

::

   f[j] = sat10( (sum over k of c[k] * y[j-k]  +  32) >>> 6 )

``y`` before the first sample after a lane reset is 0. ``c[m]`` is the main
cursor, so ``f[j]`` estimates the symbol sent at sample ``j - m``. Taps
``k < m`` are pre-cursor taps, ``k > m`` post-cursor taps.

DFE and slicer
~~~~~~~~~~~~~~

::

   z[j]  = sat10( f[j] - h1 * val(a[j-1]) )
   thr   = (level_inner + level_outer) >>> 1
   a[j]  = 3 if z[j] >= thr,  2 if 0 <= z[j] < thr,  1 if -thr <= z[j] < 0,  0 if z[j] < -thr

``a[j-1]`` of the first sample after a lane reset is code 1 (-1).

Labels
~~~~~~

The sample with index j is labeled with ``sat8(z[j])``, ``a[j]`` and
``a[j-1]``. The four samples of FFE output word ``n`` (indices 4n to 4n+3)
form one labeled word. Its slot q carries the sample with index
``4n + ((q + m) mod 4)``. Because ``f[j]`` belongs to the ADC sample
``j - m``, slot q always holds ADC position q. The window bit is stamped on
the labeled word as a whole.

Adaptation
~~~~~~~~~~

Sign-sign LMS, applied once for each valid word and only where the group is
not frozen. With ``e[j] = z[j] - level(a[j])`` and ``mu`` from ``ADAPT``, each
accumulator is 16 bits, saturates, and feeds its value as its top eight bits
(accumulator ``>>> 8``).

::

   acc_c[k]     -= sum over the word of sgn(e[j]) * sgn(y[j-k])        << mu   (k not m, not m-1)
   acc_h1       += sum over the word of sgn(e[j]) * sgn(val(a[j-1]))   << mu
   acc_inner    += sum over samples with val(a) = +-1 of sgn(e[j]) * sgn(val(a[j]))  << mu
   acc_outer    += sum over samples with val(a) = +-3 of sgn(e[j]) * sgn(val(a[j]))  << mu

The main tap ``c[m]`` and the first pre-cursor tap ``c[m-1]`` (where ``m`` is 1
or more) never adapt: they hold their register values. This keeps one stable
phase for the timing loop and one amplitude scale for the histogram centers.
A level that an update would take below 1 is set to 1 (its accumulator to
256), and the 16-bit saturation holds it at 127 at most.

Timing recovery
~~~~~~~~~~~~~~~

Mueller-Muller detector over each valid word:

::

   U  = sum over the word of ( z[j] * val(a[j-1]) - z[j-1] * val(a[j]) )
   pd = +1 if U > 0, -1 if U < 0, 0 otherwise

``z[j-1]`` of the first sample after a lane reset is 0. Unless the loop is
frozen, each valid word updates

::

   integ     = sat20( integ + pd * 2^ki )
   phase_acc = ( phase_acc + pd * 2^kp + (integ >>> 6) ) mod 2^24

where ``integ`` in the second line is the value just updated. Every lane cycle,
valid word or not, the phase code moves one step towards
``target = phase_acc[23:16]``: up by one (mod 256) if
``(target - phase_code) mod 256`` is 1 to 127, down by one if it is 128 to 255,
and not at all if it is 0. The code therefore never changes by more than one
step a lane cycle. An increasing code delays the lane clock edge, and with it
every sampling instant, by 1/64 UI a step. After a lane reset ``integ``,
``phase_acc`` and ``phase_code`` are 0. That return to 0 is the one step of
more than one code, and the interpolator should take it the shorter way
round.
