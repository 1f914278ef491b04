Channelizer
===========

The channelizer (``channelizer``, clk_core) splits the 3.2 Msps complex stream into
32 channels of 100 kHz, each at 400 ksps. It is a polyphase filter bank with 32
branches, a 256-tap prototype filter and a decimation of 8, so every channel is
oversampled four times. Each block of 8 new samples gives one sample of every
channel. The polyphase sums are formed by one complex-by-real multiplier-accumulator
on the delay line and the coefficient memory, and the 32-point transform is split
into a radix-8 pass in the FFT buffer and a radix-4 output pass that also applies
the twiddles. The arithmetic is exact, and the reference model
(``model/channelizer.py``) reproduces every output bit.

The unit contains ``channelizer`` (capture, delay line, MAC, port arbitration),
``fft_pass`` (radix-8 pass), ``fft_output`` (output pass and channel output) and
``fft_twiddle_rom``.

Ports
-----

=========================  ===  ==========================================================
signal                     dir  function
=========================  ===  ==========================================================
clk, rst_n                 in   clk_core and ``dsp_rst_n``
sample_data[31:0]          in   front-end hold register, I in [31:16], Q in [15:0]
sample_count[34:0]         in   front-end sample index
sample_toggle              in   front-end toggle, synchronized here by ``sync_2ff``
adc_running                in   synchronized ``running``; no sample is taken while it is low
coef_wr                    in   one-cycle pulse, a tap write request
coef_addr[7:0]             in   tap index, held with ``coef_wr``
coef_data[15:0]            in   tap value, two's complement
coef_ack                   out  one-cycle pulse in the cycle the tap write is presented to ``u_coef``
dline_req, dline_we        out  ``u_dline`` port, from flops
dline_addr[7:0]            out
dline_wdata[31:0]          out
dline_rdata[31:0]          in
coefmem_req, coefmem_we    out  ``u_coef`` port, from flops
coefmem_addr[7:0]          out
coefmem_wdata[15:0]        out
coefmem_rdata[15:0]        in
fftbuf_req, fftbuf_we      out  ``u_fftbuf`` port, from flops
fftbuf_addr[5:0]           out
fftbuf_wdata[63:0]         out
fftbuf_rdata[63:0]         in
ch_valid                   out  one channel sample, exactly every 8 cycles within a block
ch_index[4:0]              out  channel, 0 to 31 in order
ch_i[15:0], ch_q[15:0]     out  channel sample, two's complement
ch_tag[7:0]                out  low 8 bits of a free-running cycle counter, at ``ch_valid``
block_count[31:0]          out  block index ``m``; changes with channel 0
block_strobe               out  one-cycle pulse when a block's MAC starts
=========================  ===  ==========================================================

A host request must not be sent before the previous one was acknowledged. The
memory ports follow the wrapper timing of the specification's Memories section:
a read presented in cycle ``t`` returns data in cycle ``t + 2``.

Arithmetic
----------

Block ``m`` has the newest sample ``n = 8m + 7``, and ``x(k)`` is the complex
sample with count ``k``. With prototype taps ``h(j)``, ``j = 0 .. 255``, channel
``c`` is bin ``b = (c + 16) mod 32`` and its output is

``y_c(m) = 2^-18 * sum over j of h(j) * x(n - j) * exp(-i * 2 * pi * b * (n - j) / 32)``

that is, the sample mixed down from the channel centre ``(c - 16) * 100 kHz`` and
then filtered. The phase term is tied to the sample count, so no channel carries a
spinning phase from block to block. The hardware computes it in four exact steps.

Branch sums
~~~~~~~~~~~

For branch ``r = 0 .. 31`` and tap ``l = 0 .. 7`` the tap index is
``j = 32l + r``. The 35-bit accumulators give

``v(r) = floor((sum over l of h(32l + r) * x(n - 32l - r) + 2^13) / 2^14)``

for I and Q separately. ``|v| <= 2^19`` for any taps and samples.

Circular shift
~~~~~~~~~~~~~~

``v(r)`` is written to FFT-buffer word ``u((r - n) mod 32)`` of the block's half.
This is the rotation that turns the bank of band-pass outputs into baseband
samples: ``y`` then becomes a plain inverse DFT of ``u``. With ``n mod 32 = 8 (m mod 4) + 7``
the rotation repeats every four blocks.

Radix-8 pass
~~~~~~~~~~~~

For each group ``g = 0 .. 3`` the eight words ``X(i) = u(4i + g)`` are replaced in
place by ``A(k) = sum over i of X(i) * exp(+i * 2 * pi * k * i / 8)``, word
``4k + g`` receiving ``A(k)``. The order of operations fixes the rounding:

#. ``a(i) = X(i) + X(i+4)`` and ``d(i) = X(i) - X(i+4)`` for ``i = 0 .. 3``.
#. With ``R(v) = floor((v * 11585 + 2^13) / 2^14)``,
   ``s = R(re d(1) + im d(1))``, ``t = R(re d(1) - im d(1))``, ``b(1) = t + i s``;
   ``s' = R(re d(3) + im d(3))``, ``t' = R(re d(3) - im d(3))``, ``b(3) = -s' + i t'``;
   ``b(0) = d(0)``, ``b(2) = i d(2)``.
#. ``a'(0) = a(0) + a(2)``, ``a'(2) = a(0) - a(2)``, ``a'(1) = a(1) + a(3)``,
   ``a'(3) = i (a(1) - a(3))``, and the same on ``b``.
#. ``A(0) = a'(0) + a'(1)``, ``A(4) = a'(0) - a'(1)``, ``A(2) = a'(2) + a'(3)``,
   ``A(6) = a'(2) - a'(3)``; ``A(1)``, ``A(5)``, ``A(3)``, ``A(7)`` the same from ``b'``.

Every value of the pass lies within ``2^22.5``, so 24-bit registers never overflow.
A word stores a 24-bit value sign-extended to 32 bits, I in [63:32].

Output pass
~~~~~~~~~~~

Bin ``b = k + 8q`` (``k = b mod 8``) reads the four words ``4k + p``,
``p = 0 .. 3``, and forms with the twiddles
``W(e) = (floor(16384 cos(2 pi e / 32) + 0.5), floor(16384 sin(2 pi e / 32) + 0.5))``

``Y(b) = sum over p of A(4k + p) * W(b * p mod 32)``

as an exact complex sum in 42-bit accumulators. The channel sample is
``min(32767, max(-32768, floor((Y + 2^17) / 2^18)))`` for I and Q. This is the only
saturation in the channelizer, and no internal value can overflow for any taps.

Prototype filter
~~~~~~~~~~~~~~~~

``prototype_taps()`` is a Kaiser-windowed sinc (beta 8) of 256 taps with its 6 dB
point at 115 kHz, centred between taps 127 and 128 and scaled so that the taps sum
to ``2^18`` before rounding to 16 bits. The channel gain is then 1, the largest tap
is 18,800 and the taps sum to 262,132 (absolute sum 438,528).

============  ======  ======  ======  ======  ======  ======
offset (kHz)  0       50      80      100     115     150
============  ======  ======  ======  ======  ======  ======
gain (dB)     0.00    0.00    0.00    -0.81   -6.04   -82.1
============  ======  ======  ======  ======  ======  ======

The response stays below -81 dB from 150 kHz to the edge of the band. A tone 50 kHz
off a channel centre therefore passes in full, as FSK with 50 kHz deviation needs,
and also appears in the neighbouring channel 50 kHz from its centre.

Capture and blocks
------------------

``sample_toggle`` passes ``sync_2ff``; a change of its output while
``adc_running`` is high captures ``sample_data`` and ``sample_count`` in the
following cycle (the capture cycle). The sample is written to delay-line word
``sample_count mod 256`` in the next port cycle. When the count is ``8m + 7``,
block ``m`` starts in that capture cycle if three conditions hold: the MAC has
finished issuing, its pipeline is empty, and the FFT-buffer half that alternates
to this block is free. A block that finds them unmet is skipped. In operation they
always hold (see `Slack`_). Just after ``rst_n`` the first synchronized toggle
value may differ from the reset value, which captures the current hold register
once; that sample is a valid one.

The model takes the captured samples in order, writes each to its delay-line word
(all words start at zero, as after the clear sequence) and computes a block on
every count ``8m + 7``.

Schedule
--------

Cycle 0 is the cycle of ``block_strobe``, in which the MAC makes its first read
decision. A decision in cycle ``t`` drives the port flops in cycle ``t + 1``, and
read data is in the wrapper registers in cycle ``t + 3``.

MAC timing
~~~~~~~~~~

The MAC reads the oldest samples first, branch 31 down to 0, and within a branch tap
7 down to 0, one tap a cycle: step ``s = 0 .. 255`` reads coefficient
``j = 32 (7 - s mod 8) + (31 - s div 8)`` and delay-line word ``(n - j) mod 256``.
Samples ``n + 1`` to ``n + 6``, which arrive during the block, overwrite the words
of samples ``n - 255`` to ``n - 250``. These words are read at steps 0, 8, ..., 40,
long before the samples that overwrite them arrive, the first about 43 cycles into
the block and the next ones 43 or 44 cycles apart. A sample write
takes the delay-line port first and the MAC waits one cycle, so the MAC issues for
256 plus 5 to 7 cycles. Each read is multiplied in two stages (split by the tap's
bytes), accumulated, and the branch sum is rounded in the following cycle.

======================================  ==========================================
event                                   cycle
======================================  ==========================================
read decisions                          0 to about 261
branch 31 sum rounded                   14
branch 31 sum written                   15
branch ``r`` sum rounded                ``8 (31 - r) + 14`` plus the waits so far
last branch written to the FFT buffer   264 to 269 (measured)
======================================  ==========================================

Radix-8 pass timing
~~~~~~~~~~~~~~~~~~~

The pass starts the cycle after the last branch sum is written and runs 24 steps a
group, four groups, one step a cycle unless a port access of the step is not
granted:

============  ======================================================================
step          action
============  ======================================================================
0 to 7        read ``X(i)`` in the order 0, 4, 1, 5, 2, 6, 3, 7
6, 7, 9, 11   first butterflies (0,4), (1,5), (2,6) with ``i``, (3,7)
8 to 10       rotation of ``d(1)``: sum and difference, multiply, write back
12 to 14      rotation of ``d(3)``
12 to 15      second butterflies (0,2), (1,3) with ``i``, (4,6), (5,7) with ``i``
16 to 23      write ``A(0), A(4), A(2), A(6), A(1), A(5), A(3), A(7)``
============  ======================================================================

Read data is used no earlier than four steps after its read, so a stall only adds
margin. The pass takes 96 cycles plus 2 to 5 cycles lost to the other users of the
port, and ends 367 to 371 cycles into the block (measured).

Output pass timing
~~~~~~~~~~~~~~~~~~

The output pass starts the cycle after the radix-8 pass ends and runs in frames of
8 cycles, one channel a frame. In frame cycles 0, 2, 4 and 6 it reads words
``4k + p``; each word is used in two consecutive multiplier cycles, for the real
and the imaginary products, by two 24-by-16-bit multipliers in two stages. The sum
is rounded 14 cycles after the frame starts and ``ch_valid`` rises in the
following cycle. Channel ``c`` therefore leaves at cycle ``O + 8c + 15``, where
``O`` is the first cycle of the pass (369 to 373), channel 0 at 384 to 388 and
channel 31 at 632 to 636. ``block_count`` changes with channel 0.

FFT-buffer port
~~~~~~~~~~~~~~~

The buffer has one port and three users. The output pass takes its four read cycles
of every frame. A branch sum waits in a holding register and takes the next cycle
the output pass leaves, at most one cycle later. The radix-8 pass takes what
remains and stalls otherwise. Branch sums come at least 8 cycles apart, so the
holding register is always free in time.

==========  =================  ===============================  =====================
macro       user               accesses a block                 of 350 cycles
==========  =================  ===============================  =====================
u_dline     capture, MAC       8 writes, 256 reads              264
u_coef      MAC, host          256 reads, host writes between   256 and the writes
u_fftbuf    MAC, both passes   32 + 64 + 128                    224
==========  =================  ===============================  =====================

The FFT buffer sees more accesses than a separate radix-4 pass would need (192),
because the output pass reads each word four times. In exchange there is no second
write pass, and the last channel leaves 250 cycles after the radix-8 pass.

Slack
~~~~~

The blocks use the two halves in turn. The last read of a half is decided in cycle
623 to 627 of its block, and the half is written again by the MAC of the block after
next, which starts two block periods later (350 or 351 cycles each, measured) and
writes its first branch sum 15 cycles after that. The measured slack from the last
read to the start of that block is 73 cycles, 88 to its first write. Every engine is
busy for less than a block period (the MAC about 263 cycles, the radix-8 pass about
100 and the output pass 256), so the channelizer never falls behind.

Coefficient writes
~~~~~~~~~~~~~~~~~~

A request is latched on ``coef_wr`` and written in the first cycle in which the MAC
does not read ``u_coef``: between blocks, or in any cycle in which a sample write
holds the MAC. Such a cycle comes at least every 44 cycles, so a request waits at
most 45 cycles (44 measured), within the 100 allowed. A tap written during a block
may or may not be used by that block.

While ``taps_valid`` (``CONTROL.coef_valid``) is low the MAC takes zero in place of
every tap, so the channel samples are exactly zero. The coefficient memory holds
unknown data from power-up until the host has written all 256 taps, and without
this the unknown taps would reach the discriminator's offset average, which never
forgets them.

Resets
------

``rst_n`` (``dsp_rst_n``) clears the capture, the MAC, both passes and the outputs.
While it is low no sample and no tap request is taken, and no ``coef_ack`` comes, so
a request must be sent again after the reset ends.
The delay line and the FFT buffer are cleared by the clear sequence while ``rst_n``
is held low. The coefficient memory is not, so the taps and ``taps_valid`` survive
a datapath soft reset. After a chip reset or BIST the host must load the taps
again, because ``CONTROL.coef_valid`` is cleared then and BIST overwrites the
memory. The free-running counter behind ``ch_tag`` restarts at 0.

Size
----

Synthesis for the slow corner (1.08 V, 125 C) gives 15,061 cells, 1,791 of them
flip-flops, against 8,000 in the plan, and meets the clk_core period with 0.12 ns to
spare before layout. The output pass is about 5,600 cells (two 24-by-16-bit
multipliers in two stages and the 42-bit accumulators), the radix-8 pass about
5,000 (eight complex 24-bit registers with their operand multiplexers, the
butterfly and the rotation), and the MAC with capture and ports the rest. The worst
path runs from the output pass's operand phase through the twiddle multiplexer into
the first multiplier stage.

Verification
------------

The unit testbench (``tests/unit/channelizer``) runs the front end and the
channelizer with the three memory wrappers and the kit's SRAM models, loads the
taps through ``coef_wr`` and rewrites them while blocks run, and compares every
front-end sample and every channel sample with the model. ``run.py`` in that folder
builds it with Verilator, writes its stimulus into ``build/chan/unit``, runs three
cases and prints PASS or FAIL:

====================================================  ======================
run                                                   result
====================================================  ======================
tones and noise through the front end, 303 blocks     2,430 samples and 303 blocks equal
full-scale random samples, capture gap of 21 samples   305 blocks equal
taps at 1.5 times the gain, full-scale tone           149 blocks equal, 399 samples saturated
sample writes during a MAC                            1,515 and 1,520
host tap writes during a MAC                          40 and 39
first toggle after reset                              edge 31
configuration words, disable and enable               taken, count kept its time base
====================================================  ======================
