Sync correlator
===============

The sync correlator keeps the last 32 soft chips of every channel, mode group and
timing phase in ``u_hist_lo`` and ``u_hist_hi``, shifts in the chips of each
record and correlates the updated words with the sync patterns of modes S, T and
C. A score at or above its threshold raises a sync flag. The record is passed on
to the decoders in the same cycle as its flag, 8 cycles after it arrived, which
puts the flag exactly 18 cycles after the channel sample.

Ports
-----

========================  ======  ============================================================
signal                    dir     meaning
========================  ======  ============================================================
``sc_*``                  in      soft-chip record (discriminator)
``block_count[31:0]``     in      block index, for the flag time
``flag_enable``           in      flags are raised only while this is high
``thresh_s[9:0]``         in      S threshold
``thresh_t[9:0]``         in      T threshold
``thresh_c[9:0]``         in      C threshold, formats A and B
``hist_req``              out     history access
``hist_we``               out     write
``hist_addr[7:0]``        out     group in [7] (0 T and C, 1 S), phase in [6:5], channel in [4:0]
``hist_wdata[127:0]``     out     write data, [63:0] to ``u_hist_lo``, [127:64] to ``u_hist_hi``
``hist_rdata[127:0]``     in      read data, two cycles after the read
``chip_valid``            out     the record, 8 cycles after ``sc_valid``
``chip_channel[4:0]``     out     as ``sc_channel``
``chip_phase[1:0]``       out     as ``sc_phase``
``chip_tc[3:0]``          out     as ``sc_tc``
``chip_s_step``           out     as ``sc_s_step``
``chip_s_phase[1:0]``     out     as ``sc_s_phase``
``chip_s[3:0]``           out     as ``sc_s``
``flag_valid``            out     sync flag, in the cycle of ``chip_valid``
``flag_channel[4:0]``     out     channel
``flag_phase[1:0]``       out     T/C phase, or S phase for mode S
``flag_mode[1:0]``        out     0 S, 1 T, 2 C format A, 3 C format B
``flag_score[9:0]``       out     score of the chosen pattern
``flag_rssi[7:0]``        out     RSSI of the sample
``flag_time[31:0]``       out     block index of the sample
``lat_min[4:0]``          out     smallest latency since ``lat_clear``, zero before a flag
``lat_max[4:0]``          out     largest latency since ``lat_clear``, zero before a flag
``lat_clear``             in      one-cycle pulse
========================  ======  ============================================================

The ``chip_*`` and ``flag_*`` fields hold their values until the next record or
flag. The control registers and the latency monitor are reset by ``rst_n``
(``dsp_rst_n``), and the data registers are not. A flag in the cycle of
``lat_clear`` is not counted.

History
-------

A history word holds 32 soft chips of 4 bits, chip ``n`` in bits ``[4n+3:4n]``,
chip 0 the newest. Every record shifts its ``tc`` into the T/C word of its channel
and phase (chip ``n`` moves to ``n+1`` and chip 31 is dropped). A record with
``sc_s_step`` also shifts ``s`` into the S word of its channel and S phase. Words
of one phase are updated once every 4 samples of the channel, so their chips are
one T/C chip apart, and S words are updated once every 4 S steps, one S chip
apart. The clear sequence leaves every word zero.

Scores
------

Pattern bit ``n`` (bit 0 the last chip sent) belongs to chip ``n``, and the
score is the sum of the chips, each negated where its pattern bit is 0:

=======  ==============  ==============
tree     pattern         threshold
=======  ==============  ==============
S        ``0x55547696``  ``thresh_s``
T        ``0x5555543D``  ``thresh_t``
C-A      ``0x543D54CD``  ``thresh_c``
C-B      ``0x543D543D``  ``thresh_c``
=======  ==============  ==============

A soft chip lies in -7 to 7, so a score lies in -224 to 224. A tree passes when
its score is at least its threshold. Each pattern is computed as the sum of two
16-chip halves, chips 16 to 31 from ``u_hist_hi`` and chips 0 to 15 from
``u_hist_lo``. C-A and C-B share the older half, and T and C-B share the newer
one.

With a flag enabled, one sample raises at most one flag, chosen in this order:

#. C-A or C-B passes: the one with the higher score, C-B on a tie or when C-A
   fails.
#. T passes.
#. S passes, only at an S step.

``flag_time`` is the block index of the flagged sample. It is formed as
``block_count - ((block_count - sc_phase) mod 4)``, which is exact as long as
``block_count`` has moved on by less than 4 blocks since the sample, and so
does not depend on when the next block starts.

Thresholds
----------

The reset value of each threshold is 192 (``0x0C0``). The best scores of clean
frames below are the model's as the chip runs with the reset thresholds (run
record scores-02): one meter at a time at 1000 LSB, no noise, its first chip at a
random point of the sample grid, 40 meters of each mode.

========================  ==========  ==========  ==========  ==========
best score, no noise      S           T           C-A         C-B
========================  ==========  ==========  ==========  ==========
on the channel centre     219 to 223  222 to 224  213 to 218  214 to 219
50 kHz above the centre   218 to 222  210 to 223  208 to 218  208 to 218
50 kHz below the centre   215 to 221  210 to 221  195 to 211  198 to 208
========================  ==========  ==========  ==========  ==========

The best score is that of the meter's own tree on its own channel. The first
half of a C sync word is the T sync word, so the T tree passes about 16 chips
before the C trees peak, a decoder takes the T flag, and the channel's offset
estimate is held while it does (Offset hold, in the discriminator section); the
C trees score the rest of the sync word with the estimate held. With
``THRESH_T`` above 224 the T trees raise no flag, and the C-A and C-B trees score
217 to 223 and 215 to 222 on the channel centre, 208 to 215 and 208 to 212 at
50 kHz above it, and 202 to 215 and 201 to 212 at 50 kHz below it. With an
offset of 50 kHz the meter lies halfway to the next channel, and the better of
the two channels gives at least 208 in every mode. Only some T frames reach the
full 224. A preamble alone, alternating chips at 100 kchip/s, reaches at most
169 on the T tree (run record scores-01).

On noise alone, 4 LSB rms at the ADC (the noise of most test cases), about one
score in 10^5 is above 128 and one in 300,000 above 135; the highest of 20.4
million scores is 153 (run record scores-01). A threshold of 192 thus lies 39
above the highest score of noise, 21 below the lowest best score of a clean
frame on its channel centre and 3 below the lowest with an offset of 50 kHz.
Every clean frame of the run was received at the reset thresholds, and every
one on its channel centre also with all three thresholds at the lowest centre
figure of its mode in the table. A threshold above 224 turns its trees off.

Latency monitor
---------------

The unit counts core cycles in an 8-bit counter from the release of ``rst_n``,
like the channelizer's counter behind ``ch_tag``. At every flag it takes ``count
- sc_tag`` modulo 256 in the flag cycle, limited to 31, and keeps the smallest
and the largest value since ``lat_clear``. With both counters released by the
same reset the value is always 18.

Pipeline
--------

Cycle 0 is the ``ch_valid`` cycle at the discriminator, so ``sc_valid`` is high
in cycle 10. All history accesses of a sample fall in cycles 11 to 15, so
samples at least 8 cycles apart never meet on the port. In the steady state the
reads fall in slots 3 and 4 of the channel's 8 cycles and the writes in slots 6
and 7.

=====  ==============================================================================
cycle  action
=====  ==============================================================================
10     record registered
11     read T/C word
12     read S word, at an S step
13     T/C word arrives: ``tc`` shifted in, the new word registered for the write, trees to sums of 4 chips
14     write T/C word; S word arrives, shifted and registered; T/C trees to half sums; S tree to sums of 4
15     write S word, at an S step; T/C scores; S half sums
16     T/C threshold tests and the C-A against C-B comparison; S score
17     S threshold test, flag choice, flag time and latency
18     ``flag_valid`` and ``chip_valid``
=====  ==============================================================================

Reference model
---------------

``model/correlator.py`` holds ``Correlator(thresholds)``, with the thresholds as
a dictionary with the keys ``S``, ``T`` and ``C``. ``record(rec, m)`` takes one
record of the discriminator model and its block index and returns the flag as a
dictionary (``channel``, ``phase``, ``mode``, ``score``, ``rssi``, ``time``) or
``None``. The chip record that the unit passes on is the record itself. Setting
``enable`` to false stands for a low ``flag_enable``; the history is updated
either way.
