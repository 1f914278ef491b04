Discriminator
=============

The discriminator turns each channel sample into a soft-chip record. It finds the
phase and magnitude of the sample with a CORDIC, takes the phase step since the
previous sample of the same channel, removes that channel's carrier offset and
integrates the result over one T/C chip and, at S steps, over one S chip. The
state of every channel lives in ``u_chstate``, so the logic holds no per-channel
registers. A record leaves exactly 10 cycles after its channel sample.

Ports
-----

========================  ======  ===============================================================
signal                    dir     meaning
========================  ======  ===============================================================
``ch_valid``              in      channel sample present, at least 8 cycles after the previous one
``ch_index[4:0]``         in      channel, 0 first in every block
``ch_i[15:0]``            in      in-phase part, two's complement
``ch_q[15:0]``            in      quadrature part, two's complement
``ch_tag[7:0]``           in      low bits of the channelizer's cycle counter
``block_count[31:0]``     in      block index ``m`` of the sample
``hold_offset[31:0]``     in      channels whose offset estimate is held, taken at channel 0
``chstate_req``           out     ``u_chstate`` access
``chstate_we``            out     write
``chstate_addr[5:0]``     out     channel in [5:1], word in [0]
``chstate_wdata[63:0]``   out     write data
``chstate_rdata[63:0]``   in      read data, two cycles after the read
``sc_valid``              out     one-cycle pulse, 10 cycles after ``ch_valid``
``sc_channel[4:0]``       out     channel
``sc_phase[1:0]``         out     T/C timing phase, ``m mod 4``
``sc_tc[3:0]``            out     T/C soft chip, two's complement, -7 to 7
``sc_s_step``             out     the sample completes an S quarter chip
``sc_s_phase[1:0]``       out     S phase of that step, zero without a step
``sc_s[3:0]``             out     S soft chip, -7 to 7, zero without a step
``sc_rssi[7:0]``          out     signal strength
``sc_tag[7:0]``           out     ``ch_tag`` of the sample
========================  ======  ===============================================================

The ``sc_*`` fields hold their values from the ``sc_valid`` cycle until the next
record. The control registers are reset by ``rst_n``, which is ``dsp_rst_n`` in
``rx_core``. The data registers have no reset and are unknown until the first
sample has passed through them. The clear sequence that precedes every release of
that reset leaves ``u_chstate`` all zero, which is the start state below.

Arithmetic
----------

All values are integers. ``wN(x)`` reduces ``x`` to an ``N``-bit two's complement
value, ``>>`` is an arithmetic shift (floor) and ``clamp7(x)`` limits ``x`` to
-7 to 7. Phase is counted in 1/4096 of a turn, so one unit of frequency is
400 kHz / 4096 = 97.66 Hz at the channel rate.

CORDIC
~~~~~~

The input is scaled by 4 to keep two guard bits. A sample in the left half-plane
is turned by half a turn with a ones' complement, which is 1/4 LSB short of a
negation:

.. code-block:: text

   if i < 0:  x = ~(4*i), y = ~(4*q), z = 2048
   else:      x = 4*i,    y = 4*q,    z = 0

Seven vectoring iterations follow, ``k`` = 0 to 6, with the angles ``A`` = 512,
302, 160, 81, 41, 20, 10:

.. code-block:: text

   if y >= 0:  x, y, z = x + (y >> k), y - (x >> k), z + A[k]
   else:       x, y, z = x - (y >> k), y + (x >> k), z - A[k]

``x`` stays below 2^19 and ``|y|`` at most 2^17. The phase is ``z mod 4096``,
within 12 units of the true angle. The magnitude ``x`` carries the CORDIC gain of
1.6467.

RSSI
~~~~

With ``a = x >> 2``, the RSSI is zero for ``a = 0`` and otherwise

.. code-block:: text

   rssi = 8*e + (((8*a) >> e) & 7)      e = index of the leading one of a

which is 8 log2(a) to within a piecewise-linear error, 0.753 dB a step. A
full-scale sample gives 125 to 129.

Channel state
~~~~~~~~~~~~~

=====  ========  =====  ====================================================
word   bits      name   contents
=====  ========  =====  ====================================================
0      [11:0]    p      phase of the previous sample
0      [29:12]   o      carrier offset, in 1/64 frequency units, two's complement
0      [43:30]   a      S quarter being summed, w14
0      [57:44]   q1     last completed S quarter, w14
0      [63:58]   v      level track, in steps of 4 RSSI units (3 dB)
1      [11:0]    g1     corrected frequency of the previous sample, w12
1      [23:12]   g2     the one before
1      [35:24]   g3     the one before that
1      [49:36]   q2     second-last S quarter, w14
1      [63:50]   q3     third-last S quarter, w14
=====  ========  =====  ====================================================

Soft chips
~~~~~~~~~~

For a sample of phase ``z`` the frequency corrected for the carrier offset and
the T/C soft chip are

.. code-block:: text

   g  = w12(z - p - (o >> 6))
   u  = g + g1 + g2 + g3 + 128
   tc = clamp7((u + (u >> 2)) >> 8)

so ``tc`` is the sum over the last four samples, one T/C chip, with a gain of 5/4
that puts the full scale of 7 at a deviation of 35 kHz. Mode C sends 45 kHz (461
units a sample). When the chip edges fall half a sample off the sample grid, a
chip between two opposite chips keeps three of its four samples, 1,383 units,
which reads 7 with the gain and 5 without it. The gain is there so that a clean
frame of every mode passes the reset threshold at any timing (see Thresholds, in
the correlator section): without it, the best score of a clean C meter on its
channel centre falls to 184, below the reset threshold of 192, and 10 of 40
clean C-A meters on their channel centre are not received (run record
scores-02). ``tc`` is zero or positive exactly when ``u`` is, as it would be
without the gain, so the gain does not change the decoders' chip decisions.

The S soft chip sums the last four S quarters, which is one S chip of 12 or 13
samples:

.. code-block:: text

   s = clamp7((g + a + q1 + q2 + q3 + 256) >> 9)     at an S step, else 0

A positive soft chip is a frequency above the channel centre.

The state written back is

.. code-block:: text

   l = rssi >> 2,  onset = (l >= v + 5)
   p' = z,  g1' = g, g2' = g1, g3' = g2
   o' = o on a held channel, else 0 at an onset, else min(max(o + 2g, -32768), 32767)
   v' = v + 1 if l > v,  v - 1 if l < v,  else v
   at an S step:  a' = 0,  q1' = w14(a + g),  q2' = q1,  q3' = q2
   otherwise:     a' = w14(a + g), q1, q2, q3 unchanged

The offset estimate is a first-order average of the frequency with a time
constant of 32 samples (8 T/C chips). A meter 50 kHz off its channel centre is
seen at +512 units on one channel and at -512 on the next. The correlation
patterns hold as many ones as zeros, so a small residual offset biases the soft
chips but not the correlation scores. A large one saturates them at -7 or 7 and
lowers the scores.

The estimate runs on every channel, so an idle channel follows whatever its
samples hold: a meter on a neighbour channel, which is about 20 dB down at
200 kHz, or the slope of the noise near the edge of the band. Next to a T meter
200 kHz away it would sit near -1,180 units (-115 kHz). The estimate is
therefore bounded to 512 units (50 kHz) either side of the channel centre,
which is as far as a meter can lie from the centre of its nearest channel. From
the bound, the estimate comes within 5% of a meter anywhere in the channel in three time
constants (24 chips), which is shorter than the 19 chip pairs of the shortest
T preamble. This holds whether the neighbour has stopped or is still sending,
since the start never lies outside the bound.

The level track ``v`` follows the channel's level by one step of 3 dB a
sample. A sample 15 dB or more above it is an onset, the start of a signal far
stronger than what the channel held, and the estimate restarts from zero there,
as after a reset. A meter's ramp raises several samples in a row to an onset,
so the estimate restarts near the top of the ramp and settles on the meter
alone. For Gaussian noise the chance that a sample lies 15 dB above the median
level is about 3 x 10^-10. A held channel keeps its estimate through an onset.

Offset hold
~~~~~~~~~~~

Mode C carries its data as NRZ chips, so a frame can hold a run of 16 or more
equal chips (an A field such as ``04 00 00 10``, or two zero bytes). An estimate
that kept tracking would follow such a run until the soft chips fell to zero and
the frame failed its CRC. The estimate of a channel is therefore held while a
decoder receives a frame on it. ``hold_offset`` is ``rx_channels`` of
``decoder_pool``, whose bit ``c`` is high while a busy decoder has channel ``c``
as its own. The unit registers the mask when channel 0 of a block arrives and
uses that copy for all 32 samples of the block. A held sample is processed and
written back as usual, except that ``o`` keeps its value.

Taking the mask at channel 0 makes the rule exact and independent of latency.
The mask of block ``m`` holds every decoder event caused by block ``m - 1`` and
none caused by block ``m``, which is how the model applies it:

==================================================  ==================================
event                                               cycle
==================================================  ==================================
``ch_valid`` of channel 31, block ``m - 1``         0
a record of channel 31 reaches the decoders         18
its last change of ``rx_channels``                  26
``ch_valid`` of channel 0, block ``m``, mask taken  98 to 107
first change of ``rx_channels`` from block ``m``    121 or later
==================================================  ==================================

Channel 0 follows channel 31 of the previous block by 98 to 107 cycles, because
channel ``c`` leaves the channelizer at cycle ``O + 8c + 15`` of its block with
``O`` from 369 to 373, and blocks start 350 or 351 cycles apart. A record changes
``rx_channels`` 23 cycles after its ``ch_valid`` when a frame ends, and 26 cycles
after it when a decoder takes a flag. The mask has therefore been steady for at
least 72 cycles when it is taken, and stays so for 23 cycles after. In the eight
runs of the top-level testbench channel 0 followed channel 31 by 99 to 104
cycles, and the mask was steady from 92 cycles before channel 0 to 31 cycles
after it. An assertion checks that ``hold_offset`` equals the registered mask in
the 8 cycles after channel 0 arrives.

S steps
~~~~~~~

Block ``m`` is an S step when ``r(m) < 1024``, with ``r(m) = 1024 m mod 3125``,
and its S phase is ``(-r(m)) mod 4``. This is the rule ``Q(m) != Q(m-1)`` of the
block grid, because ``Q(m) = (1024 m - r(m)) / 3125`` and 3125 is 1 modulo 4.

The unit keeps the index that it expects for the next block, ``e`` (reset 0), and
``r(e)`` (reset 0). When channel 0 of block ``m`` arrives, the block is an S step
if ``m = e`` and ``r(e) < 1024``. Then ``e`` becomes ``m + 1``, one 16-bit
half a cycle, and ``r(e)`` is found again by 42 steps of a serial reduction, one
a cycle, over the 32 bits of ``e`` and 10 zero bits (``r = 2r + bit``, less 3125
when that is 3125 or more). The 32 channels of a block take at least 256 cycles,
so the result is always ready for the next block. A block whose index is not the expected one, which can
only be the first block after a reset or a jump in ``block_count``, has no S step
on any channel.

Pipeline
--------

Cycle 0 is the cycle in which ``ch_valid`` is high. Channel samples are at least
8 cycles apart, and every access of a sample to ``u_chstate`` falls in cycles 5
to 11, so the accesses of consecutive samples never meet whatever their
spacing. In the steady state of one sample every 8 cycles the reads fall in slots
5 and 6 and the writes in slots 2 and 3.

=====  ==============================================================================
cycle  action
=====  ==============================================================================
0      input register, channel and tag; at channel 0 the block's S step is decided and ``hold_offset`` is registered
1      half-plane fold and iteration 0; the channel's hold bit is taken from the mask
2-7    iterations 1 to 6, one a cycle, in one iterative stage
5      read word 0
6      read word 1
7      word 0 arrives: ``p + (o >> 6)``, ``a + q1 + 256`` and ``o``, ``a``, ``q1``, ``v`` are registered
8      CORDIC result and word 1: ``g``, RSSI, ``g1 + g2 + g3 + 128`` and the S sum less ``g``
9      ``tc``, ``s``, the onset test and new word 0
10     ``sc_valid``, write word 0; new word 1
11     write word 1
=====  ==============================================================================

Word 1 is taken from ``chstate_rdata`` in cycle 10, which relies on the wrapper
holding its read data until the next read. The CORDIC result is held in its
stage until the next sample.

Reference model
---------------

``model/discriminator.py`` holds ``Discriminator``, whose ``block(m, channels,
hold)`` takes the 32 ``(i, q)`` pairs of block ``m`` in channel order and the
block's hold mask, and returns the 32 records as dictionaries with the keys
``channel``, ``phase``, ``tc``, ``s_step``, ``s_phase``, ``s`` and ``rssi``. The
model starts from the cleared state and computes every field as above, so that
it matches the unit bit for bit. ``model/top.py`` passes as ``hold`` the decoder
pool's ``receiving`` mask taken after the last record of the previous block.

Verification
------------

The unit testbench (``tests/unit/sync/run.py``) runs the discriminator and the
correlator with their memories against the model. It gives every block a hold
mask (the channels of its meters, random bits, none or all) at channel 0 and
other values from channel 2 on, so that a unit that took the mask at any other
sample fails. A third run moves the mask 3 cycles after channel 0 and passes only
when the assertion stops the simulation.
