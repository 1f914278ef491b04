Decoder pool and frame store
============================

``decoder_pool`` holds ``NUM_DECODERS`` frame decoders (4 to 12; the design sets 4, the count that comes nearest the planned 31,000 cells). A
decoder is started by a sync flag, follows the chip timing of its frame on one
channel, decodes the chips into bytes, checks every block CRC and writes the
frame bytes into a slot of ``frame_store`` while they arrive. A frame whose last
block passes is queued for the host. A frame that fails is removed and its slot
is freed. ``frame_store`` keeps the 15 slots in the four bank memories
``u_fstore0`` to ``u_fstore3``, the free list, the queue in commit order and the
host read port. Both units run on clk_core and are reset by ``dsp_rst_n``,
which ends every frame in progress and empties the queue.

The reference model is ``model/decoder.py``. ``DecoderPool(num_decoders)``
takes one channel sample at a time with ``step(record, flag)`` and returns the
frames queued on it, as the host reads them. Its ``read`` and ``pop`` act as
the host's reads of ``FRAME_DATA`` and writes of ``FRAME_POP``.

Decoder
-------

Chip timing
~~~~~~~~~~~

Every channel sample brings one chip record. For modes T and C the record holds
the soft chip of the window that ends at that sample (``chip_tc``), and its
timing phase is ``chip_phase``. For mode S only the records with
``chip_s_step`` count, and their phase is ``chip_s_phase``. A decoder in mode S
therefore works on S steps exactly as a T or C decoder works on channel
samples, and the description below uses "sample" for both.

A decoder at phase ``p`` takes its on-time chip from the sample of phase ``p``.
The sample after it (phase ``p+1``) is the late sample of that chip, and the
sample before the next on-time chip is that chip's early sample. The chip is 1
when the soft value is zero or positive.

Timing is tracked with an early-late detector that acts at chip transitions.
When on-time chip ``k+1`` differs from chip ``k``, the error is the sum of the
late sample of chip ``k`` and the early sample of chip ``k+1``, negated when chip
``k`` is 0. With ideal chips that straddle the windows by a fraction ``d`` of a
sample, the error is ``4 a d`` for a sample amplitude ``a``, and zero when the
windows are centred. The error is added to a signed accumulator. When the sum
reaches +32 the decoder moves to phase ``p+1``, at -32 to phase ``p-1``, and
the accumulator restarts at zero. The next on-time chip is then 3, 4 or 5
samples after the last one. Phase 3 to 0 and 0 to 3 are ordinary moves, so a
frame can slip over a chip boundary in either direction any number of times.

The longest T frame (L of 255) is 290 bytes on the air, 3,480 chips, so a
chip-rate error of 100 ppm moves it by 0.35 chip (1.4 samples) over the frame.
The limit of 32 follows a chip-rate error of 1%, and the unit testbench runs
every mode at +1% and -1%. A smaller limit follows faster drift but lets noise
on the soft chips move the phase, and every move away from the best phase costs
chip errors. With a limit of 8, frames were lost in noise that a limit of 32
survives.

Start
~~~~~

A decoder that takes a flag starts at the flag's phase. The flag comes with the
record of the last sync chip, so that record's chip is chip ``k`` of the first
transition test and the next sample of the channel is its late sample. The first
data chip is the on-time chip one chip period after the flag.

Codes
~~~~~

====  ===================================================================
mode  decoding
====  ===================================================================
S     chip pairs, ``10`` for 1 and ``01`` for 0, and ``00`` or ``11`` ends the frame as an error
T     six chips give a nibble, high nibble first, and an invalid code ends the frame as an error, except in the first 20 chips (see `Ownership`_)
C     one chip is one bit
====  ===================================================================

Bits form bytes most significant first. Modes S and T carry format A, mode C
carries format A or B by its flag (``flag_mode`` 2 or 3).

Blocks
~~~~~~

The first byte is L. Format A needs L of 9 or more. Format B needs L of 11 or
more and has no frame with L of 128 or 129, because its third block would be
shorter than its CRC. A frame with another L ends as an error at once.

=================  ========================================  ======================================
block              format A data bytes                       format B data bytes
=================  ========================================  ======================================
first              L and 9 more                              L and ``min(L, 127) - 2`` more
each next          ``min(rest, 16)``                         the rest, ``L - 129``, if L is over 127
=================  ========================================  ======================================

``rest`` starts at ``L - 9`` in format A and is decreased by each block. Every
block is followed by its two CRC bytes. The CRC of each block starts at zero and
runs over its data bytes, L included in the first. The two bytes received after
the block must equal the complemented CRC, high byte first, or the frame ends as
an error when the second of them arrives. The frame is complete when the CRC of
the block that leaves no rest has passed. The stored frame is every data byte
(``L + 1`` bytes in format A), so the slot never holds a CRC.

The CRC is updated one bit a cycle in the eight cycles after a data byte, which
leaves more than 700 cycles before the next byte of the same decoder.

Writes to the slot
~~~~~~~~~~~~~~~~~~

Data bytes are packed four to a word, first byte in [31:24], and data word ``j``
of the frame goes to word ``2 + j`` of the slot. A word is written when its
fourth byte arrives or when the last data byte of the frame arrives, with the
unused bytes zero. When the frame is complete, the decoder writes header word 0
(``h0`` and ``h1``, with the mode, channel and RSSI of the flag it last took and
the stored byte count) and queues the slot with that same write. Header word 1,
the timestamp, is written when a flag is taken (see `Allocation`_).

A decoder has one write request at a time. Because it completes at most one byte
per chip record of its own channel, the request is always served before the
next.

Ownership
---------

The pool follows the specification's decoder ownership rule, with two
refinements given below. A busy decoder claims a flag when all of these hold
after the flag's own record has been processed:

* the flag's mode group (S, or T and C) is the decoder's,
* the flag's channel is the decoder's channel or the channel of the flag that
  started it (its home), or a neighbour of either (channels 0 and 31 are not
  neighbours),
* either fewer than 4 samples of the decoder's channel (13 channel samples, not
  S steps, in mode S) have passed since it took its last flag, the flag's own
  record counted, or the flag is C and the decoder is a T decoder that holds
  (see below).

When several decoders claim a flag, one of them decides it: the lowest-numbered
of those that claim it within their ownership period (the first case of the last
item), or, when there is none, the lowest-numbered T decoder that holds. A flag
within a decoder's ownership period is a copy of that decoder's frame, so it goes
to that decoder whatever the numbers, and a T decoder that holds never takes over
a copy of a frame that another decoder receives. The claim that decides has this
outcome:

================================================  ==========================================
claim                                              outcome
================================================  ==========================================
C flag, T decoder that holds                       takeover: the decoder restarts in mode C at the flag
T flag, decoder in mode C                          the flag is dropped
any other, flag score higher than the decoder's   move: the decoder restarts at the flag
any other                                          the flag is dropped
================================================  ==========================================

A restart takes the flag's phase, channel, mode, score, RSSI and timestamp,
keeps the slot, rewrites header word 1, begins a new ownership period and
starts its timing, chip count and frame again as at a new flag (see `Start`_). A
move keeps the home channel and a takeover sets it to the flag's channel. A dropped
claimed flag is a copy of a frame that is already being received, so it is not
counted.

A mode C frame starts with the preamble and ``0x543D``, which is exactly the T
pattern, so the T tree normally passes 16 chips before the C tree. The T decoder
that takes that flag meets an invalid three-out-of-six code at its sixth chip
(``010101`` in both sync words). A T decoder that meets an invalid code within
its first 20 data chips therefore holds. It stops decoding but stays busy,
keeps its slot and counts chips, and it ends as an error at its 21st chip unless
a C flag takes it over first.

The first refinement is that only a T decoder that holds can be taken over. The
specification allows any T decoder that started at most 20 chips earlier, but
then a C frame that starts on a neighbour channel within 20 chips of a real T
frame takes that T decoder away and the T frame is lost. A T decoder on a C
frame always holds by its 12th chip, so the narrower rule loses no C frame. The
second refinement is the home channel. A move to a neighbour channel would
otherwise release the channel on the far side, and a flag there would start a
second decoder on the same frame.

Scores of the T and C trees are not compared, since the T tree can also pass on
the second ``0x543D`` of a format B sync word with four chips wrong. The choice
between trees that pass on one sample, C over T and the higher score between
C-A and C-B, is made in ``sync_correlator``, which sends one flag per sample.

Allocation
----------

A flag that no decoder claims is served in this order:

#. With every decoder busy, it is dropped and ``flag_drops`` counts it.
#. With no free slot, it is dropped and ``store_drops`` counts it. The frames
   already queued are kept.
#. Otherwise the lowest-numbered free decoder takes it with the lowest-numbered
   free slot, and header word 1 of that slot is written with ``flag_time``.

Flags come one per channel sample, at least 8 cycles apart, and a flag is
decided before the next record arrives. When two flags compete for the last
free decoder, the first takes it and the second is counted in ``flag_drops``,
unless the first decoder claims it. A decoder or slot that is freed by a frame
ending on a record serves the flag of that same record.

Counters
--------

``flag_drops``, ``store_drops`` and ``crc_errors`` are 16 bits and stop at
``0xFFFF``. ``crc_errors`` counts every frame that ends as an error (block CRC,
invalid code, invalid L or a T start that no C flag took over), by as many as
end on one record. ``counters_clear`` clears all three and wins over an
increment in the same cycle. ``busy`` has one bit for each decoder between
taking a flag and the end of its frame.

Receiving channels
------------------

``rx_channels[31:0]`` tells the discriminator which channels are being received,
so that it holds their carrier offset estimates. Bit ``c`` is high while a busy
decoder has ``c`` as its channel, a T decoder that holds included. A move or a
takeover carries the bit to the flag's channel, and the bit falls when the frame
is complete or fails. The output is registered from the decoder state, so it
shows every effect of a record 8 cycles after the record arrives, one cycle
after the decoders.

Timing of a record
------------------

Records and flags are registered on entry. The decoders process a record in
three stages (chip, symbol and byte, framing). The flag is matched against the
decoders in the fourth cycle after it arrives, decided in the fifth and taken
in the sixth, so every effect of a record is complete before the next one is
registered.

Clock gating
------------

Each decoder runs on its own clock, gated by a ``clock_gate`` in
``decoder_pool``. The gate is enabled in a cycle in which the pool takes a flag
for that decoder (its ``take`` bit) or the decoder's ``active`` output is high.
``active`` is high while the decoder is busy, while its ``fail`` pulse or a
write request is pending, while its CRC is still being updated (``crc_count``
above zero) and while a byte, invalid code or expiry pulse passes from the
symbol stage to the framing stage. A pulse of the chip stage needs no term of
its own, because it follows a busy cycle, and a decoder that stops being busy
at that edge raises ``fail`` or a write request. In every other cycle no
register of the decoder can change, so the gating is invisible at the ports of
the pool in every cycle. The enable
is formed from flops alone, and the gate latches it while the clock is low. A
register added to ``frame_decoder`` must be covered by ``active``, or it can
miss the edge that should load it.

The decoder reset is asynchronous and needs no clock edge. After reset every
decoder is idle and its gate is closed. ``test_mode`` high opens every gate
(the cell's ``SCE`` input), so that scan shift clocks every decoder register.
The rest of the pool (input registers, claims and decision, timestamp request,
arbiter, counters and ``rx_channels``) runs on the free clock.

In synthesis of the whole design at 4 decoders, ``decoder_pool`` has 5,670
cells with the gates and 5,668 with every decoder on the free clock, so the
four gate cells and their enables are lost in the spread of synthesis. The 187
registers of each decoder are all behind its own gate.

Frame store
-----------

Slots and banks
~~~~~~~~~~~~~~~

Slot ``s`` holds words ``68 s`` to ``68 s + 67``. Word ``w`` of the store is in
bank ``w mod 4`` at row ``w div 4``, so word ``o`` of slot ``s`` is in bank ``o
mod 4`` at row ``17 s + o div 4``. Words 0 and 1 are the header, words 2 to 65
hold up to 256 frame bytes and words 66 and 67 are not used.

A slot is free, reserved by a decoder, or queued. Reservation takes the
lowest-numbered free slot at a flag. The slot returns to the free list when its
frame fails, or when it is the head of the queue and the host pops it. The
queue holds up to 15 slots in commit order, and ``frame_count`` is its length.

Write requests
~~~~~~~~~~~~~~

Writes reach the store through one request channel from ``decoder_pool``, one
word a cycle. The requests are the timestamp word of a taken flag and the data
and header words of the decoders. The pool serves the requests of an earlier
record before those of a later one, and among requests of one record the
timestamp first and then the decoders from the lowest number up. So two
decoders that complete on one record are queued lowest-numbered first, and
frames that complete on different records are queued in record order, which
keeps frames that overlap in time on two channels apart. A decoder makes at
most one request per record and the pool one, so two consecutive records make
at most ``NUM_DECODERS + 2`` requests (14). They are served before the record
after them arrives at least 16 cycles later, and one bit of record parity is
enough to order the requests that wait.

Host reads
~~~~~~~~~~

``rd_req`` reads the next halfword of the head frame. The store reads the word
that holds it and returns ``rd_data`` with a one-cycle ``rd_valid`` 5 cycles
after ``rd_req``, later when writes to the same bank go first, and 2 cycles
after it when the read needs no memory access. The host must wait for
``rd_valid`` before the next ``rd_req``. The halfword pointer starts at ``h0``
after reset and after every pop. Halfwords after the last one of the frame,
``h(3 + ceil(count / 2))``, read as zero without a memory access, and so does
every read with no frame queued. ``pop`` frees the head slot and removes it from
the queue. A ``pop`` that arrives while
a read is in progress is held until ``rd_valid``, and a ``pop`` with no frame
queued is ignored.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=====================================================  ==============================================================
case                                                    outcome
=====================================================  ==============================================================
host read and decoder write on one bank in one cycle    the write goes first, the read is issued in a later cycle
host read and write on different banks                  both in the same cycle
two decoders complete on one record                     both are queued, the lower-numbered first
a frame fails while others are queued                   its slot is freed, the queue is unchanged
flag with every slot reserved or queued                 the new frame is dropped and counted in ``store_drops``
``pop`` and a commit in one cycle                       with a frame queued, both are done and ``frame_count`` is unchanged; with the queue empty the pop is ignored and the frame is queued
``pop`` with the queue empty                            ignored
``rd_req`` with the queue empty                         ``rd_data`` zero
=====================================================  ==============================================================

Interface between the units
---------------------------

``decoder_pool`` ports (parameter ``NUM_DECODERS``):

========================  ===  ======================================================================
signal                    dir  meaning
========================  ===  ======================================================================
clk                       in   clk_core
rst_n                     in   ``dsp_rst_n``, asynchronous
test_mode                 in   opens every decoder clock gate
chip_valid                in   chip record from ``sync_correlator``, one per channel sample
chip_channel[4:0]         in   channel of the record
chip_phase[1:0]           in   T/C timing phase
chip_tc[3:0]              in   T/C soft chip, signed
chip_s_step               in   the record completes an S step
chip_s_phase[1:0]         in   S phase of that step
chip_s[3:0]               in   S soft chip, signed
flag_valid                in   sync flag, read only with ``chip_valid``
flag_channel[4:0]         in   channel of the flag
flag_phase[1:0]           in   timing phase of the flag
flag_mode[1:0]            in   0 S, 1 T, 2 C format A, 3 C format B
flag_score[9:0]           in   correlation score
flag_rssi[7:0]            in   RSSI for header word 0
flag_time[31:0]           in   ``block_count`` at the flag, for header word 1
counters_clear            in   one-cycle pulse, clears the three counters
busy[NUM_DECODERS-1:0]    out  one bit for each decoder that holds a frame
rx_channels[31:0]         out  channels being received (see `Receiving channels`_)
flag_drops[15:0]          out  flags dropped with every decoder busy (see `Counters`_)
store_drops[15:0]         out  flags dropped with no free slot
crc_errors[15:0]          out  frames that ended as an error
slot_free_any             in   at least one slot is free
slot_free_index[3:0]      in   the lowest-numbered free slot
slot_reserve              out  one-cycle pulse, reserve ``slot_reserve_index``
slot_reserve_index[3:0]   out  slot taken by a flag
slot_release[14:0]        out  one bit for each slot freed by a failed frame in this cycle
store_valid               out  write request
store_commit              out  queue the slot after this write (header word 0)
store_slot[3:0]           out  slot of the write
store_offset[6:0]         out  word within the slot, 0 to 65
store_data[31:0]          out  write data
========================  ===  ======================================================================

The ``slot_*`` and ``store_*`` signals run between ``decoder_pool`` and
``frame_store``.

frame_store to the bank wrappers, for ``n`` from 0 to 3: ``fstoren_req``,
``fstoren_we``, ``fstoren_addr[7:0]``, ``fstoren_wdata[31:0]`` (all from flops)
and ``fstoren_rdata[31:0]``. The host ports of ``frame_store`` are listed in
the specification's unit interfaces.

Verification
------------

The unit testbench (``tests/unit/decoder/run.py``) builds soft chips from
encoded frames, with fractional timing, chip-rate error and optional noise,
places the flags, runs the model and the RTL in Verilator over the same records
and compares every frame that the host reads, the halfword after its end
included, the counters at set points and ``rx_channels`` after every record
against the model's ``receiving`` mask. The harness aims some host reads at
the bank of the next write, so that the write-first rule is exercised. A second
pool with ``test_mode`` high, and so with every clock gate open, runs beside the
gated one on the same inputs, and a case fails if any output of the two pools
differs in any cycle. It runs with ``NUM_DECODERS`` of 4, 8 and 12.

Before the cases, ``tests/unit/decoder/gate_hold.py`` proves the gate enable
with Yosys. It builds a copy of ``frame_decoder`` whose register blocks load only
while the enable of ``decoder_pool`` is high and proves it equal to the decoder
as written, register by register. The proof covers every state, including
states that the cases never reach, and it fails when any term of ``active`` or
the ``take`` term is left out.

============  ===============================================================================
case          contents
============  ===============================================================================
modes         one frame of each mode on separate channels, overlapping, at chip-rate errors of -1% to +1%
duplicates    flags on neighbouring phases and channels with rising and falling scores, and a flag one chip period late
takeover      C-A and C-B frames first flagged by the T tree, one taken over on a neighbour channel, one T start with no C flag
errors        failed block CRCs in modes S, T, C-A and C-B, L too short, L of 128 in format B, counters cleared
full          twenty short frames with no host reads, so that the store fills, then pops and more frames
busy          twelve frames at once
long          T frames of 256 bytes at +100 and -100 ppm, C frames of the longest length at +1% and -1%
long_s        S frames of 100 bytes and T frames of 256 bytes at +1% and -1%
same_record   a T and an S frame on one channel that complete on the same record
reset         reset in mid-frame with a frame queued, a flag in the first cycle after it, a host read in the first cycle after a second one
random        24 frames of random mode, channel, start, length and rate, with noise, copies of flags and pops
double_c      a C-B frame taken over from a holding T decoder, its copy on the neighbour channel and a second flag, with a holding T decoder numbered lower on the far side
============  ===============================================================================

Besides the comparison with the model, every case fails when the host reads a
frame more often than it was sent, and ``double_c`` when its C-B frame is not
read exactly once.

Cells
-----

Synthesis at the slow corner with a 7.142 ns clock gives:

===========================  ======  =========  ===================================================
block                        cells   registers  latest path
===========================  ======  =========  ===================================================
``frame_decoder``            986     186        flag take to the block counters
``decoder_pool``, 4          5,552   1,013      flag take to a decoder's write request
``decoder_pool``, 8          10,480  1,773      flag take to a decoder's data word
``decoder_pool``, 12         15,394  2,533      record parity through the write arbiter to ``store_data``
``frame_store``              1,359   301        write request to a bank address
===========================  ======  =========  ===================================================

Each meets the clock by the estimate before placement. The pool at 8 is about
2,500 cells over the plan's 8,000. Those cells are the pool's own logic (2,545
cells with the decoders left out, 285 of them registers): the record and flag
registers, the claim comparators of every decoder, the write arbiter with its
request multiplexer, the timestamp request and the three counters, and
``rx_channels`` with 32 registers and about 400 cells.
