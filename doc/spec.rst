#######################
Tulear-RX specification
#######################

Tulear-RX is a 32-channel Wireless M-Bus receiver. It takes a 12-bit real IF from an
external ADC at 51.2 Msps, splits 3.2 MHz of the 868 MHz band into 32 channels of
100 kHz, finds mode S, T and C frames on every channel, checks their CRC and holds
them for a host that reads them over SPI. The chip is one flat level, ``tulear_rx``,
with its pad ring and the core module ``rx_core``. The ports and registers that a
host sees are specified in the interface manual. This document gives the
units, their interfaces, their arithmetic and their schedules.

.. contents::
   :local:

Data path
=========

============================  =================================================  ==========================================================  ===================
unit                          clock                                              function                                                    memories
============================  =================================================  ==========================================================  ===================
``adc_frontend``              clk_adc                                            pad capture, 32-bit NCO, two mixers, order-4 CIC by 16      none
``channelizer``               clk_core                                           sample capture, delay line, polyphase MAC, 32-point FFT     dline, coef, fftbuf
``discriminator``             clk_core                                           CORDIC, phase difference, offset removal, RSSI, soft chips  chstate
``sync_correlator``           clk_core                                           history update, four correlation trees, sync flag           hist_lo, hist_hi
``decoder_pool``              clk_core                                           ``NUM_DECODERS`` frame decoders, block CRC, allocation      none
``frame_store``               clk_core                                           15 frame slots in four banks, decoder and host ports        fstore0 to fstore3
``spi_slave``                 clk_spi                                            SPI mode 0 shifter and command decode                       none
``host_regs``                 clk_core                                           registers, interrupt, crossings to SPI and ADC domains      none
``mbist``                     clk_core                                           clear sequence and March C- on all ten macros               none
============================  =================================================  ==========================================================  ===================

The memories are wrapped single-port macros, instantiated in ``rx_core`` under the
instance names of the table in `Memories`_, so that ``mbist`` reaches all of them
and each unit sees only its functional port.

Sample rates
------------

=====================  ==============  ========================================================
point                  rate            note
=====================  ==============  ========================================================
ADC samples            51.2 Msps       12-bit two's complement, real
down-converter output  3.2 Msps        complex, 16-bit I and Q, one every 16 ADC cycles
channelizer blocks     400 k/s         8 new samples a block, 32 channels, 350 core cycles mean
channel samples        400 ksps        per channel, four samples per T or C chip
T and C chips          100 kchip/s     four timing phases, one per channel sample
S chips                32.768 kchip/s  12.207 channel samples per chip
=====================  ==============  ========================================================

Block grid and time base
------------------------

The front end numbers its output samples with a 35-bit count that only ``rst_n``
resets. Block ``m`` holds samples ``8m`` to ``8m+7``: the channelizer starts block
``m`` when it captures sample ``8m+7``. The block index is the timestamp and sets
the timing phases, so every figure downstream depends only on the ADC samples and
not on the phase between the clocks. The T/C phase of a channel sample is ``m mod
4``. The S quarter-chip index of block ``m`` is ``Q(m) = floor(1024 * m / 3125)``
(0.32768 quarter chips a block); block ``m`` is an S step when ``Q(m) != Q(m-1)``,
and the step's S phase is ``Q(m) mod 4``.

Frequency plan
--------------

The NCO word ``f`` mixes the IF down by ``f / 2^32 * 51.2 MHz``; its reset value is
``0x35800000`` (10.7 MHz exactly). Mixing multiplies by ``exp(-j*phase)``, so
``I = x*cos``, ``Q = -x*sin``, and a tone above the NCO frequency has a positive
baseband frequency. Channel ``c`` (0 to 31) is centred at baseband
``(c - 16) * 100 kHz``; it is FFT bin ``(c + 16) mod 32``. Channels leave the
channelizer in channel order, 0 first.

Clocks and resets
=================

========  ============  =========  ============  =======================================
clock     pad           period     shift period  domain
========  ============  =========  ============  =======================================
clk_core  ``clk_core``  7.142 ns   40 ns         everything but the two below
clk_adc   ``adc_clk``   19.531 ns  40 ns         ``adc_frontend`` and its crossing flops
clk_spi   ``spi_sclk``  80 ns      40 ns         ``spi_slave``
========  ============  =========  ============  =======================================

``rst_n`` asserts every domain at once, asynchronously. The core and ADC domains
leave reset through their own two-flop reset synchronizers (``reset_sync``); in
test mode (``test_mode`` high) the synchronizers are bypassed and ``rst_n`` drives
the resets directly. The SPI domain has no synchronizer: its shifter, bit counter
and command state are cleared asynchronously while ``rst_n`` is low or
``spi_cs_n`` is high.

==============  =======================================================================================================
reset           asserted by
==============  =======================================================================================================
``core_rst_n``  ``rst_n``
``adc_rst_n``   ``rst_n`` or ``CONTROL.soft_reset_adc``; configuration copies and their synchronizer use ``rst_n`` only
``dsp_rst_n``   ``core_rst_n``, ``CONTROL.soft_reset_dsp`` or ``mbist`` holding the memories (clear sequence, BIST)
``spi`` clear   ``rst_n`` low or ``spi_cs_n`` high
==============  =======================================================================================================

``dsp_rst_n`` resets ``channelizer``, ``discriminator``, ``sync_correlator``,
``decoder_pool`` and ``frame_store`` through a reset synchronizer in clk_core.
``host_regs`` and ``mbist`` run on ``core_rst_n``.

Crossings
---------

====================================  ========================================================================================================
crossing                              scheme
====================================  ========================================================================================================
down-converter output to channelizer  32-bit hold register and toggle in clk_adc; toggle through ``sync_2ff`` in clk_core; capture on its edge
configuration to ADC domain           hold register (NCO word, ADC_CONFIG) and toggle in clk_core; ``sync_2ff`` and load in clk_adc
``adc_ovr`` and ADC-running status    level from a clk_adc flop through ``sync_2ff``
SPI request to ``host_regs``          command, address, write data in clk_spi hold registers and a toggle; ``sync_2ff`` in clk_core
read data to SPI                      16-bit hold register and toggle in clk_core; ``sync_2ff`` in clk_spi, loaded by the dummy byte
``CONTROL.soft_reset_adc``            ``sync_2ff`` in clk_adc, cleared by ``cfg_rst_n``, whose output joins ``rst_n`` to assert ``adc_rst_n``
``bist_en``                           ``sync_2ff`` in clk_core
====================================  ========================================================================================================

Library wrappers
================

All kit cells in the RTL sit behind these modules.

===============  ================================================================================================================================
module           contents
===============  ================================================================================================================================
``sync_2ff``     two flops, parameter ``WIDTH``; ``clk``, ``rst_n``, ``d``, ``q``
``reset_sync``   two flops, asynchronous assert, and a ``sg13g2_mux2_1`` bypass in test mode; ``clk``, ``rst_in_n``, ``test_mode``, ``rst_out_n``
``clock_gate``   ``sg13g2_slgcp_1``; ``clk``, ``enable``, ``test_mode``, ``gclk``
``sram_256x32``  and ``sram_256x16``, ``sram_64x64``, ``sram_256x64``; see `Memories`_
===============  ================================================================================================================================

Memories
========

Every macro is an ``RM_IHPSG13_1P_*_c2_bm_bist`` behind a wrapper. The wrapper
ties ``A_DLY`` high, the bit mask to all ones and the macro's own BIST port off,
and selects between the functional port and the ``mbist`` port with ``bist_sel``.
Read data is registered in the wrapper.

============  ===========  ===============  ============================================================
instance      wrapper      user             organization
============  ===========  ===============  ============================================================
u_dline       sram_256x32  channelizer      256 complex samples, I in [31:16], Q in [15:0]
u_coef        sram_256x16  channelizer      256 taps of the prototype filter
u_fftbuf      sram_64x64   channelizer      two halves of 32 complex values, I in [63:32]
u_chstate     sram_64x64   discriminator    two words for each channel
u_hist_lo     sram_256x64  sync_correlator  soft chips 0 to 15 of a history word
u_hist_hi     sram_256x64  sync_correlator  soft chips 16 to 31 of a history word
u_fstore0..3  sram_256x32  frame_store      word ``w`` of the store is bank ``w mod 4``, row ``w div 4``
============  ===========  ===============  ============================================================

Wrapper port, for every size (``AW`` address bits, ``DW`` data bits):

========================================  ===  ======================================================================
signal                                    dir  meaning
========================================  ===  ======================================================================
clk                                       in   clk_core
req                                       in   access in this cycle (macro ``A_MEN``)
we                                        in   write when ``req`` (else read)
addr[AW-1:0]                              in   address
wdata[DW-1:0]                             in   write data
rdata[DW-1:0]                             out  read data, valid two cycles after ``req`` and held until the next read
bist_sel                                  in   ``mbist`` owns the macro
bist_req, bist_we, bist_addr, bist_wdata  in   ``mbist`` access, as above
========================================  ===  ======================================================================

A read issued in cycle ``t`` (``req`` high, ``we`` low, sampled at the edge that
ends cycle ``t``) returns ``rdata`` in cycle ``t+2``. A write and a read to the same
address in consecutive cycles return the written value. Units must drive ``req``,
``we``, ``addr`` and ``wdata`` straight from flops, because the macro's input hold
is repaired on those pins.

Macro contents have no reset. ``mbist`` runs a clear sequence after
``core_rst_n`` is released, after ``soft_reset_dsp`` is cleared and at the end of
BIST: it writes zeros to every word of ``u_dline``, ``u_fftbuf``, ``u_chstate``,
``u_hist_lo`` and ``u_hist_hi`` (256 cycles, all five at once) while holding
``dsp_rst_n`` low. ``u_coef`` is loaded by the host (see `Filter coefficients`_),
and ``u_fstore0`` to ``u_fstore3`` are never read before they are written, because
the frame-store pointers are reset with ``dsp_rst_n``.

Filter coefficients
-------------------

The host writes the 256 taps through ``COEF_ADDR`` and ``COEF_DATA``. Each write
reaches the channelizer as a request (``coef_wr``, ``coef_addr``, ``coef_data``)
that the channelizer serves in a cycle in which the MAC does not read ``u_coef``,
at most 100 cycles later; a new request is not sent before the previous one was
served (``coef_ack``). Sync flags are masked until the host sets
``CONTROL.coef_valid``. ``core_rst_n`` and the start of BIST clear
``coef_valid``, so the host must load the taps again after BIST. The top-level
testbench loads them over SPI and never preloads a memory model.

Unit interfaces
===============

Names are those of the ``rx_core`` wiring. Every unit has ``clk`` and ``rst_n``, and ``decoder_pool`` also ``test_mode``, which opens the clock gates of its decoders.

adc_frontend (clk_adc)
----------------------

==================  ===  =============================================================================================================
signal              dir  meaning
==================  ===  =============================================================================================================
adc_data[11:0]      in   from the pads, two's complement, captured in the first flop
adc_ovr             in   from the pad
cfg_rst_n           in   ``rst_n`` only, synchronized in clk_adc, for the configuration copies
cfg_data[36:0]      in   clk_core hold register: NCO word [31:0], ``ADC_CONFIG`` [4:0]
cfg_toggle          in   clk_core toggle; the frontend synchronizes it and loads ``cfg_data``
sample_data[31:0]   out  hold register, I [31:16], Q [15:0]
sample_count[34:0]  out  hold register, index of this sample; the counter is reset by ``rst_n`` only and steps every 16 clk_adc cycles
sample_toggle       out  flips when ``sample_data`` and ``sample_count`` are loaded, once every 16 clk_adc cycles
ovr_level           out  registered ``adc_ovr`` for the core's synchronizer
running             out  high while the front end is out of reset, registered
==================  ===  =============================================================================================================

channelizer (clk_core)
----------------------

========================================  ===  =================================================================================================================================
signal                                    dir  meaning
========================================  ===  =================================================================================================================================
sample_data, sample_count, sample_toggle  in   from ``adc_frontend`` (crossing)
adc_running                               in   synchronized ``running``; no sample is taken while it is low
taps_valid                                in   ``CONTROL.coef_valid``; while it is low the MAC multiplies by zero taps, so no unknown or stale tap reaches the channel samples
coef_wr, coef_addr[7:0], coef_data[15:0]  in   tap write request from ``host_regs``
coef_ack                                  out  one-cycle pulse when the tap is written
dline, coef, fftbuf                       ---  wrapper ports (``*_req``, ``*_we``, ``*_addr``, ``*_wdata``, ``*_rdata``)
ch_valid                                  out  one channel sample, at most one every 8 cycles
ch_index[4:0]                             out  channel, 0 to 31 in order within a block
ch_i[15:0], ch_q[15:0]                    out  channel sample
ch_tag[7:0]                               out  low 8 bits of a free-running core cycle counter at ``ch_valid``
block_count[31:0]                         out  index of the block whose channels are being output, ``sample_count[34:3]`` of its newest sample; it changes when channel 0 leaves
block_strobe                              out  one-cycle pulse when a block starts its MAC (for the throughput figure)
========================================  ===  =================================================================================================================================

discriminator (clk_core)
------------------------

=========================================================  ===  =========================================================================================================================================
signal                                                     dir  meaning
=========================================================  ===  =========================================================================================================================================
ch_valid, ch_index, ch_i, ch_q, ch_tag, block_count[31:0]  in   from the channelizer
hold_offset[31:0]                                          in   channels on which a decoder receives (``rx_channels``), latched at channel 0 of each block; the offset estimate of a held channel is kept
chstate                                                    ---  wrapper port
sc_valid                                                   out  one soft-chip record per channel sample, at a fixed latency
sc_channel[4:0]                                            out
sc_phase[1:0]                                              out  T/C timing phase of this sample (``block_count`` mod 4)
sc_tc[3:0]                                                 out  T/C soft chip for that phase, signed
sc_s_step                                                  out  this sample completes an S step (fractional accumulator)
sc_s_phase[1:0]                                            out  S phase of that step
sc_s[3:0]                                                  out  S soft chip for that phase, signed, valid with ``sc_s_step``
sc_rssi[7:0]                                               out  RSSI of this sample
sc_tag[7:0]                                                out  ``ch_tag`` delayed
=========================================================  ===  =========================================================================================================================================

A soft chip is positive for a frequency above the channel centre (chip 1).

sync_correlator (clk_core)
--------------------------

=============================================================================================  ===  =================================================================================
signal                                                                                         dir  meaning
=============================================================================================  ===  =================================================================================
sc_*                                                                                           in   from the discriminator
block_count[31:0]                                                                              in   timestamp source
flag_enable                                                                                    in   ``CONTROL.coef_valid`` and not in the clear sequence
thresh_s, thresh_t, thresh_c [9:0]                                                             in   from ``host_regs``
hist_lo, hist_hi                                                                               ---  wrapper ports, one address for both
chip_valid                                                                                     out  the soft-chip record, passed on to the decoders
chip_channel[4:0], chip_phase[1:0], chip_tc[3:0], chip_s_step, chip_s_phase[1:0], chip_s[3:0]  out
flag_valid                                                                                     out  sync flag, at most one per channel sample
flag_channel[4:0], flag_phase[1:0]                                                             out
flag_mode[1:0]                                                                                 out  0 S, 1 T, 2 C format A, 3 C format B
flag_score[9:0]                                                                                out  correlation score
flag_rssi[7:0], flag_time[31:0]                                                                out  RSSI and ``block_count`` at the flag
lat_min[4:0], lat_max[4:0]                                                                     out  smallest and largest ``core cycle count - sc_tag`` at a flag, since ``lat_clear``
lat_clear                                                                                      in   from ``host_regs``
=============================================================================================  ===  =================================================================================

The chip record and the flag for a sample leave in the same cycle, so a decoder
that takes a flag takes its first data chip from a later record.

decoder_pool and frame_store (clk_core)
---------------------------------------

``decoder_pool`` takes ``chip_*`` and ``flag_*``; ``frame_store`` owns the four bank
ports. Between them the interface is the owner's (``doc/spec/decoder.rst``). To
``host_regs``:

=======================  ===  ==================================================================================
signal                   dir  meaning
=======================  ===  ==================================================================================
busy[NUM_DECODERS-1:0]   out  decoders holding a frame (``decoder_pool``)
rx_channels[31:0]        out  channels on which a busy decoder receives, to the discriminator (``decoder_pool``)
flag_drops[15:0]         out  flags dropped with every decoder busy, saturating
store_drops[15:0]        out  flags dropped with no free slot, saturating
crc_errors[15:0]         out  frames removed after a failed block CRC or a bad code
counters_clear           in   one-cycle pulse, clears the three counters
frame_count[3:0]         out  committed frames in the queue (``frame_store``)
rd_req                   in   one-cycle pulse: read the next 16 bits of the head frame
rd_data[15:0], rd_valid  out  the halfword, a few cycles later; zero when no frame
pop                      in   one-cycle pulse: release the head frame, reset the read pointer
=======================  ===  ==================================================================================

host_regs and spi_slave
-----------------------

``spi_slave`` (clk_spi) shifts bytes, decodes the command and hands each register
access to ``host_regs`` through the SPI request crossing; ``host_regs`` returns
read data through the read-data crossing. The protocol and the register map are in
the interface manual.

mbist (clk_core)
----------------

====================  ===  =============================================================================================
signal                dir  meaning
====================  ===  =============================================================================================
bist_en               in   synchronized ``bist_en`` pad
soft_reset_dsp        in   ``CONTROL.soft_reset_dsp``
hold_dsp              out  high from reset until the clear sequence ends, during BIST and until the following clear ends
bist_active           out  March C- in progress (clears ``coef_valid`` at its start)
bist_done, bist_fail  out  to the pads and ``STATUS``; held until ``bist_en`` falls
per macro             ---  ``bist_sel``, ``bist_req``, ``bist_we``, ``bist_addr``, ``bist_wdata`` out; ``rdata`` in
====================  ===  =============================================================================================

Wireless M-Bus framing
======================

Chips are sent most significant first. A chip of 1 is the higher frequency.

====  ==============  ===========================================================================  ============================================
mode  chip rate       chips before data (last 32 correlated)                                       data coding
====  ==============  ===========================================================================  ============================================
S     32.768 kchip/s  preamble ``01`` repeated, sync ``000111011010010110``                        Manchester: bit 0 is ``01``, bit 1 is ``10``
T     100 kchip/s     preamble ``01`` repeated, sync ``0000111101``                                three-out-of-six, high nibble first
C     100 kchip/s     preamble ``01`` x 16, sync ``0x543D`` then ``0x54CD`` (A) or ``0x543D`` (B)  NRZ
====  ==============  ===========================================================================  ============================================

Correlation patterns (32 chips, last chip at the right):

====  ==============
tree  pattern
====  ==============
S     ``0x55547696``
T     ``0x5555543D``
C-A   ``0x543D54CD``
C-B   ``0x543D543D``
====  ==============

The S pattern is 14 preamble chips ``01010101010101`` and the 18-chip sync. The T
pattern is 22 preamble chips and the 10-chip sync.

Three-out-of-six code, nibble to chips: 0 ``010110``, 1 ``001101``, 2 ``001110``,
3 ``001011``, 4 ``011100``, 5 ``011001``, 6 ``011010``, 7 ``010011``, 8 ``101100``,
9 ``100101``, A ``100110``, B ``100011``, C ``110100``, D ``110001``, E ``110010``,
F ``101001``.

Block CRC: polynomial ``0x3D65`` (x^16 + x^13 + x^12 + x^11 + x^10 + x^8 + x^6 + x^5
+ x^2 + 1), initial value 0, no reflection, result complemented, sent high byte
first.

Format A: the L field counts the bytes after it, CRCs excluded. Block 1 is L, C,
M (2), A (6) and its CRC; then blocks of 16 bytes and a last block of
``(L - 9) mod 16`` bytes, each followed by its CRC. L is at least 9.

Format B: the L field counts the bytes after it, CRCs included. Block 1 (10 bytes)
and block 2 (up to 118 bytes, its last two being the CRC over blocks 1 and 2) end
at ``min(L, 127)``; for L over 127 block 3 holds the rest with its own CRC. L is at
least 11.

A frame is stored without its CRCs: ``L + 1`` bytes in format A, ``L + 1 - 2 *
(number of CRCs)`` in format B, so at most 256 bytes.

Frame store
===========

1,020 of the 1,024 words hold 15 slots of 68 words; slot ``s`` starts at word
``68 * s``. A slot holds a header of two words and up to 64 words of frame bytes,
four to a word, first byte in bits [31:24]. The host reads a frame as halfwords
``h0``, ``h1``, ... (word ``w`` is ``h(2w)`` in [31:16] and ``h(2w+1)`` in [15:0]):

========  ===================================================================================
halfword  contents
========  ===================================================================================
h0        mode [15:14] (0 S, 1 T, 2 C-A, 3 C-B), 0 [13], channel [12:8], RSSI [7:0]
h1        number of frame bytes that follow, 1 to 256
h2, h3    timestamp [31:16], [15:0]: ``block_count`` at the sync flag
h4 ...    frame bytes, two to a halfword, first in [15:8]; an odd last byte leaves [7:0] zero
========  ===================================================================================

A decoder reserves a free slot when it takes a flag, writes the frame bytes as
they are decoded, writes the header once the last block's CRC has passed and then
queues the slot. A failed CRC or an invalid code frees the slot. With no free
slot the flag is dropped and counted in ``store_drops``. The host reads the oldest
queued frame and releases it with ``FRAME_POP``.

Decoder ownership
=================

A decoder that takes a flag owns the flag's channel, both neighbours and its mode
group (S, or T and C) for one chip period (4 channel samples of that channel for T
and C, 13 for S); the neighbours of the channel where it started stay owned while
it moves. A later flag on an owned channel and group within that period is
dropped, unless its score is higher, in which case it moves the owner to its
phase, channel and mode. A T flag never moves a decoder in mode C, because the T
tree can pass on the second half of a format B sync word.

A mode C frame normally passes the T tree first, on its first ``0x543D``, 16
chips before the C tree passes (all 29 C frames of the test cases do). One that
does not, because its soft chips are still biased or it is weak, is started by
its C flag as a new flag. The T decoder that starts on the T flag meets an
invalid three-out-of-six code within 12 chips and then holds for up to 20 chips instead
of ending. A C flag on its channel or a neighbour in that time takes it over as a
C decoder, whatever the ownership period, unless the flag falls in another
decoder's ownership period, which makes it a copy of that decoder's frame. So a
mode C frame never needs a second decoder. When the T and C trees pass on one
sample, C is taken; when C-A and C-B both pass, the higher score wins, and C-B on
a tie. A flag with every decoder busy is dropped and counted in ``flag_drops``.
The decoder section below gives each rule with its case.

.. include:: spec/frontend.rst

.. include:: spec/channelizer.rst

.. include:: spec/discriminator.rst

.. include:: spec/correlator.rst

.. include:: spec/decoder.rst

.. include:: spec/host.rst

.. include:: spec/floorplan.rst

.. include:: spec/layout.rst

.. include:: spec/power.rst

Derived budgets
===============

Throughput follows from the ADC clock. A block takes 8 samples of 16 ADC cycles,
so it lasts 128 clk_adc periods (2.5 us), which is 350 clk_core periods on
average. The channelizer's work for a block must therefore end within 349
cycles, and its section shows 350 to 351 cycles between block starts with the
MAC taking 256 cycles plus one for each delay-line write that meets it.

The sync pipeline is fixed at 18 core cycles from ``ch_valid`` to the flag
(input register and channel-state slots 5, CORDIC and phase difference to the
record at 10, history read, trees and threshold to the flag at 18). The
requirement allows 20. A channel leaves every 8 cycles, so the four channel-state
accesses and the two history accesses of one channel fit in its slot, and
consecutive channels never meet on a port.

==============  ==============================================================================================================================================================================================================================
path            budget
==============  ==============================================================================================================================================================================================================================
SRAM read data  7.142 period, less 0.2143 uncertainty, 5.41 clock to ``A_DOUT`` (5.15 ns at the slow corner with 5% derate) and 0.15 setup, leaves 1.37 ns for the wire into the wrapper's read flop, so the flop is placed along the pin edge
SRAM inputs     hold up to 1.05 ns on write data and 0.85 ns on the address at the slow corner, which the wrapper's multiplexer covers in part and a delay cell a pin covers the rest
ADC bus         data 1.0 to 12.7 ns after ``adc_clk`` at its pad, captured in flops beside the pads, so setup has about 5 ns to spare and hold takes delay cells
SPI             MOSI and ``spi_cs_n`` 28 ns after the falling edge, 12 ns before the rising one; MISO launched on the falling edge, so clock insertion, clock to output and the pad into 10 pF share 80/2 - 28 - 2.4 = 9.6 ns, and held 1 ns after it
scan pins       16 ns (40% of the 40 ns shift period) against the clock at its pad, minimum 0
clock trees     skew within a domain, SRAM clock pins included, 0.6 ns; clk_core insertion from its pad 3.5 ns; hold buffers under 8% of standard-cell area
==============  ==============================================================================================================================================================================================================================

Reference model
===============

The model (``model/``, Python 3, integers only where the hardware computes) is
bit-accurate at every point that the testbench checks. Each unit's module gives
one function or class, so that the top-level model chains them:

==========================  ==========================================================================================
module                      entry
==========================  ==========================================================================================
``model/wmbus.py``          frame building, CRC, codes, chip sequences of modes S, T, C-A, C-B
``model/stimulus.py``       FSK modulation onto the IF, 12-bit quantization, case files
``model/frontend.py``       ``downconvert(adc, nco_word, cic_shift) -> [(count, i, q)]``
``model/channelizer.py``    ``prototype_taps() -> [int] * 256``; ``channelize(samples, taps) -> [(m, [(i, q)] * 32)]``
``model/discriminator.py``  ``Discriminator().block(m, channels) -> [record] * 32`` (the ``sc_*`` fields)
``model/correlator.py``     ``Correlator(thresholds).record(rec, m) -> flag or None``
``model/decoder.py``        ``DecoderPool(num_decoders).step(rec, flag) -> [frame]``; frame store queue
``model/top.py``            the chain, from ADC samples to frames as the host reads them
==========================  ==========================================================================================
