Tulear-RX interface manual
==========================

Tulear-RX receives Wireless M-Bus frames on 32 channels and holds them for a host,
which reads them and sets the receiver up over an SPI slave.

Ports
-----

===================  =====  =======  ==================================================
port                 dir    edge     function
===================  =====  =======  ==================================================
``adc_data[11:0]``   in     west     ADC samples, two's complement, 51.2 Msps
``adc_clk``          in     west     ADC forwarded clock, clk_adc
``adc_ovr``          in     north    ADC overrange, active high
``clk_core``         in     south    core clock, 140 MHz
``rst_n``            in     south    reset, active low, asynchronous
``bist_en``          in     south    memory BIST request, active high
``bist_done``        out    south    BIST finished
``bist_fail``        out    south    BIST found a fault
``spi_sclk``         in     east     SPI clock, up to 12.5 MHz
``spi_cs_n``         in     east     SPI chip select, active low
``spi_mosi``         in     east     SPI data in
``spi_miso``         out    east     SPI data out
``host_irq``         out    east     interrupt, active high, or active low with ``CONTROL.irq_active_low``
``test_mode``        in     north    test mode (clock gates open, reset synchronizers bypassed)
``scan_en``          in     north    scan shift enable
``scan_in[3:0]``     in     north    scan chain inputs
``scan_out[3:0]``    out    north    scan chain outputs
===================  =====  =======  ==================================================

``test_mode``, ``scan_en`` and ``scan_in`` must be low in functional operation.
Every output is driven at all times. From release 2.0 on, ``scan_out`` is low
while ``test_mode`` is low, and follows its chain while it is high; in
releases 1.0 to 1.3 it follows the last flop of its chain in every mode. ``spi_miso`` is low whenever the slave has no
read data to send, so it cannot share a line with another slave.

Pin timing
----------

The figures hold at the pads, with 10 pF on every output. The constraints of
each mode are derived from them, and the SPI figures are in the SPI timing
section below.

=====================================================================  ==========  ==========
parameter                                                              min         max
=====================================================================  ==========  ==========
``clk_core`` period                                                    7.142 ns
``clk_core`` high time, low time                                       3.571 ns
``adc_clk`` period                                                     19.531 ns
``adc_data``, ``adc_ovr`` setup before the rising edge of ``adc_clk``  6.831 ns
``adc_data``, ``adc_ovr`` hold after the rising edge of ``adc_clk``    1.0 ns
``rst_n``, ``bist_en`` from the pad to the first synchronizer stage                7.142 ns
status outputs after the rising edge of ``clk_core``                               10.642 ns
=====================================================================  ==========  ==========

``rst_n`` and ``bist_en`` are asynchronous to every clock. A change reaches the
first stage of its synchronizer within one core period, so it is taken at the
second or third rising edge of ``clk_core``. The status outputs ``host_irq``,
``bist_done`` and ``bist_fail`` change only after a rising edge of ``clk_core``
and are read without a clock. Their bound is one core period from the register
plus the 3.5 ns limit on the core clock's insertion delay.

In scan shift one tester clock of at most 25 MHz (40 ns) drives all three clock
pads, and ``test_mode`` is held high.

=====================================================  ==========  ==========
parameter (scan shift)                                 min         max
=====================================================  ==========  ==========
tester clock period                                    40 ns
``scan_en``, ``scan_in`` setup before the rising edge  24 ns
``scan_en``, ``scan_in`` hold after the rising edge    0 ns
``scan_out`` valid after the rising edge                           24 ns
``scan_out`` hold after the rising edge                0 ns
=====================================================  ==========  ==========

SPI protocol
------------

The slave works in SPI mode 0. ``spi_sclk`` idles low, ``spi_mosi`` is sampled on
the rising edge and ``spi_miso`` changes on the falling edge. Bytes are sent most
significant bit first. A transaction starts with the fall of ``spi_cs_n`` and ends
with its rise. ``spi_sclk`` may pause at any point of a transaction.

==========  =================================================================  ===========================
command     bytes on ``spi_mosi``                                              bytes on ``spi_miso``
==========  =================================================================  ===========================
``0x01``    write: command, address, then data halfwords, high byte first      zero
``0x02``    read: command, address, dummy byte, then any bytes                 zero until the dummy ends, then data halfwords, high byte first
==========  =================================================================  ===========================

Every halfword of a write burst is written to the same address, in order. A write
halfword takes effect once its sixteenth bit has been clocked in. A halfword that
is cut short by ``spi_cs_n`` is discarded.

Every halfword of a read burst is a new read of the same address, so a burst on
``FRAME_DATA`` reads a frame. The value is fetched while the byte before it is
shifted in, and the halfword counts as read when the host clocks its first bit. A
halfword that was fetched but not started, because ``spi_cs_n`` rose first, is not
lost, and on ``FRAME_DATA`` the next read returns it. A zero fetched while no
frame was queued is not kept. A read halfword cut short after its first bit is
lost.

Any command other than ``0x01`` and ``0x02`` is ignored until ``spi_cs_n`` rises.
Raising ``spi_cs_n`` inside a transaction ends it at once and leaves no request
behind.

SPI timing
~~~~~~~~~~

The figures hold at the pads, with 10 pF on ``spi_miso``.

==============================================================  ========  ========
parameter                                                       min       max
==============================================================  ========  ========
``spi_sclk`` period                                             80 ns
``spi_sclk`` high time, low time                                40 ns
``spi_mosi`` setup before the rising edge of ``spi_sclk``       12 ns
``spi_mosi``, ``spi_cs_n`` hold after the rising edge           10 ns
``spi_miso`` valid after the falling edge of ``spi_sclk``                 12 ns
``spi_miso`` hold after the falling edge of ``spi_sclk``        1 ns
fall of ``spi_cs_n`` to the first rising edge of ``spi_sclk``   12 ns
last falling edge of ``spi_sclk`` to the rise of ``spi_cs_n``   40 ns
``spi_cs_n`` high time between transactions                     200 ns
rise of ``rst_n`` to the fall of ``spi_cs_n``                   200 ns
==============================================================  ========  ========

``spi_sclk`` must be low while ``spi_cs_n`` changes. The time from the fall of
``spi_cs_n`` to the first rising edge is a recovery time, because the fall of
``spi_cs_n`` releases the slave's shift logic. The last three rows are rules of
the protocol rather than timing at the pads, and no timing constraint checks
them. The 200 ns after ``rst_n`` and between transactions let the core see
``spi_cs_n`` high.

Registers
---------

Registers are 16 bits wide. Bits not listed read as zero and ignore writes, and
the host must write them as zero, because a later release may give them a
meaning. Addresses not listed read as zero and ignore writes. Write-only
registers read as zero.

=========  ================  ======  ===========  ===============================================
address    name              access  reset        contents
=========  ================  ======  ===========  ===============================================
``0x00``   ``ID``            R       ``0x7152``   design identifier
``0x01``   ``CONTROL``       RW      ``0x0000``   [0] ``irq_enable``, [1] ``soft_reset_adc``, [2] ``soft_reset_dsp``, [3] ``coef_valid``, [4] ``ovr_irq_enable``, [5] ``irq_active_low``
``0x02``   ``STATUS``        R/W1C   ``0x0060``   [0] ``frame_ready``, [1] ``store_full``, [2] ``adc_ovr`` (sticky, W1C), [3] ``bist_done``, [4] ``bist_fail``, [5] ``dsp_ready``, [6] ``adc_running``
``0x03``   ``FRAME_COUNT``   R       0            queued frames, 0 to 15
``0x04``   ``FLAG_DROPS``    R/W     0            flags dropped with every decoder busy; any write clears the three counters
``0x05``   ``STORE_DROPS``   R/W     0            flags dropped with no free frame slot; any write clears the three counters
``0x06``   ``CRC_ERRORS``    R/W     0            frames removed after a failed CRC or an invalid code; any write clears the three counters
``0x07``   ``BUSY``          R       0            decoders holding a frame, one bit each
``0x08``   ``NCO_LO``        RW      ``0x0000``   NCO word [15:0]
``0x09``   ``NCO_HI``        RW      ``0x3580``   NCO word [31:16]; a write sends the NCO word and ``ADC_CONFIG`` to the front end
``0x0A``   ``ADC_CONFIG``    RW      ``0x001E``   [3:0] ``cic_shift``, [4] ``adc_enable``; a write sends the NCO word and both fields to the front end
``0x0B``   ``THRESH_S``      RW      ``0x00C0``   S correlation threshold [9:0]
``0x0C``   ``THRESH_T``      RW      ``0x00C0``   T correlation threshold [9:0]
``0x0D``   ``THRESH_C``      RW      ``0x00C0``   C correlation threshold [9:0]
``0x0E``   ``COEF_ADDR``     RW      0            next tap index [7:0]; steps when a tap has been written
``0x0F``   ``COEF_DATA``     W       none         tap value, written to the coefficient memory at ``COEF_ADDR``
``0x10``   ``TIME_HI``       R       0            ``block_count`` [31:16]; reading it latches [15:0] for ``TIME_LO``
``0x11``   ``TIME_LO``       R       0            latched ``block_count`` [15:0]
``0x12``   ``SYNC_LATENCY``  R/W     0            [12:8] largest, [4:0] smallest core cycles from channel sample to sync flag since the last write; any write clears
``0x20``   ``FRAME_DATA``    R       0            next halfword of the oldest queued frame, zero when there is none
``0x21``   ``FRAME_POP``     W       none         writing 1 to bit 0 releases the oldest frame
=========  ================  ======  ===========  ===============================================

The reset values of ``ADC_CONFIG`` and of the three thresholds are parameters of
``rx_core``. They follow the front end's and the correlator's sections of the
specification.

Interrupt
~~~~~~~~~

``host_irq`` is a level with two sources. The interrupt is requested while
``CONTROL.irq_enable`` and ``STATUS.frame_ready`` are both set, or while
``CONTROL.ovr_irq_enable`` and ``STATUS.adc_ovr`` are both set. With
``CONTROL.irq_active_low`` clear, ``host_irq`` is high while the interrupt is
requested and low otherwise. With the bit set, the level is inverted, so the
pad is low while the interrupt is requested and high otherwise, for a host
whose interrupt input is active low. ``host_irq`` is a register that takes
this level at every rising edge of ``clk_core``, so it follows a change of any
of the five bits within two core cycles, and the pad follows that edge within
the status output delay of the pin timing. A change of ``irq_active_low``
while a source is set moves the pad to the other level in the same way, with
no glitch. The host must sense the line as a level. Its handler reads
``STATUS`` to tell the sources apart, serves them, and reads ``STATUS`` again
after its writes, until no enabled source is set. The host reads ``STATUS``
or samples ``host_irq`` no earlier than 100 ns after ``spi_cs_n`` has risen at
the end of the transaction that wrote, by which time the write and
``host_irq`` have followed.

An overrange at the ``adc_ovr`` pad that is captured at a rising edge of
``adc_clk`` sets ``STATUS.adc_ovr`` at the third or fourth rising edge of
``clk_core`` after that edge, and ``host_irq`` follows at the next one. A high
level at a single ``adc_clk`` edge always sets the bit, because one ``adc_clk``
period is longer than two core periods. Overranges are taken while the front end
is out of reset, whether ``ADC_CONFIG.adc_enable`` is set or not.

The overrange source is released by a W1C write of ``STATUS.adc_ovr`` or by
clearing ``CONTROL.ovr_irq_enable``. A W1C write that reaches the register in a
core cycle in which the synchronized overrange level is high leaves the bit set,
so the interrupt stays requested without a break. While the ADC holds
``adc_ovr`` high the bit cannot be cleared. The host then clears
``ovr_irq_enable``, writes 1 to ``STATUS.adc_ovr`` and reads ``STATUS``,
repeating both until ``adc_ovr`` reads zero, and sets ``ovr_irq_enable`` again.

=========================  ==========================================  ===================================================================
event                      ``ovr_irq_enable``, ``irq_active_low``      ``host_irq``
=========================  ==========================================  ===================================================================
``rst_n`` low              cleared                                     low while ``rst_n`` is low, and after it until the host sets ``irq_active_low`` or an enable, since ``rst_n`` also clears ``irq_enable`` and ``adc_ovr``
``soft_reset_adc`` set     kept                                        kept, since ``STATUS.adc_ovr`` is kept and no new overrange arrives from the front end in reset
``soft_reset_dsp`` set     kept                                        frame source falls within two core cycles, as ``frame_ready`` reads zero, and the pad takes the level of the remaining request with the kept polarity
``bist_en`` high           kept                                        as for ``soft_reset_dsp``, since the test holds the datapath in reset
=========================  ==========================================  ===================================================================

``rst_n`` clears ``irq_active_low``, so the pad is low while ``rst_n`` is low
and after it, whichever polarity the host had chosen. A host whose interrupt
input is active low sees that level as a requested interrupt. It must keep its
interrupt input masked from power-up and from every ``rst_n`` pulse until it
has written ``CONTROL`` with ``irq_active_low`` set and waited the 100 ns
above, and only then unmask it. Its handler never finds a source to serve in
that time, so an unmasked input would call it again and again. The soft
resets and the BIST keep the bit.

``rst_n`` clears the core's reset synchronizer, whose output clears the
``host_irq`` register asynchronously, without a clock edge. ``host_irq`` falls
at its pad within 14.284 ns, two core periods, after ``rst_n`` falls at its
pad, and stays low while ``rst_n`` is low. A host sees every other change of
the line within two core cycles, so a reset is held to the same bound. The
host must not rely on ``host_irq`` until that time has passed. The limit
assumes 10 pF on ``host_irq`` and ``test_mode`` low. The functional
constraints of release 1.3 state it as a maximum delay from ``rst_n`` to
``host_irq``. The timer that checks the constraints does not follow the clear
arc of a register, so ``make irq-delay`` times the path at each corner with
those arcs enabled and fails above the limit. The figures below come from the
final layout of release 1.3 (run ``irq-delay-02``). Releases 1.1 and 1.2 had
no limit on this path, and their figures were within 5 ps of these.

===================================  ==========  ==========
corner                               min         max
===================================  ==========  ==========
slow (1.08 V, pads 3.0 V, 125 C)     8.330 ns    9.268 ns
typical (1.20 V, pads 3.3 V, 25 C)   4.941 ns    5.501 ns
fast (1.32 V, pads 3.6 V, -40 C)     3.243 ns    3.614 ns
===================================  ==========  ==========

``CONTROL.ovr_irq_enable`` is new in release 1.1, and ``CONTROL.irq_active_low``
in release 1.3. In release 1.0.1 both bits read zero and ignore writes, and in
releases 1.1 and 1.2 bit 5 does. A host written for an earlier release works
unchanged with a later one as long as it writes the bits it does not know as
zero, as the rule for bits not listed asks. ``ID`` is the same in every
release. A host tells them apart with its interrupt input masked: it reads
``CONTROL``, writes the value back with bits 4 and 5 set, reads ``CONTROL``
again and writes the first value back. Bit 5 reads back set only in release
1.3 and later, and bit 4 in release 1.1 and later. While bit 5 is set, the
line of a board with an active-high input shows a requested interrupt, which
is why the input stays masked until the first value is back and 100 ns have
passed.

Status bits
~~~~~~~~~~~

``frame_ready`` is set while ``FRAME_COUNT`` is not zero, and ``store_full``
while it is 15. ``adc_ovr`` is set by an overrange of the ADC and stays set until
the host writes 1 to it. ``bist_done`` and ``bist_fail`` are copies of the pads.
``dsp_ready`` is set when the datapath is out of reset and its memories have been
cleared. ``adc_running`` is set while the front end is out of reset and
``ADC_CONFIG.adc_enable`` is set. Every bit but ``adc_ovr`` follows the hardware
and ignores writes. The reset value of ``STATUS`` is the one read once the
memories have been cleared and the front end runs, with ``adc_ovr`` low at the
pad. Before that ``dsp_ready`` and
``adc_running`` read zero.

The three counters saturate at ``0xFFFF``. They are held at zero while the
datapath is in reset.

Register timing
~~~~~~~~~~~~~~~

A write takes effect about 5 core cycles (40 ns) after the last rising edge of its
halfword. A write to ``NCO_HI`` or ``ADC_CONFIG`` reaches the front end about four
ADC clock cycles later. The first halfword of a read burst returns the value at
the end of the address byte. Each later halfword returns the value at the first
bit of the halfword before it.

``TIME_HI`` latches ``block_count`` at the first ``TIME_HI`` read of a
transaction. Every halfword of that transaction returns the latched bits [31:16],
and later ``TIME_LO`` reads return the latched bits [15:0]. Reading ``TIME_HI`` in
a transaction of its own and then ``TIME_LO`` gives one consistent timestamp.

Frame reads
~~~~~~~~~~~

A frame is read from ``FRAME_DATA`` as halfwords in the order that the
specification gives (header ``h0`` to ``h3``, then the frame bytes). Each halfword
read steps the read position. ``h1`` gives the number of frame bytes, so the host
knows how many halfwords remain. It can read the frame in one burst or in several
transactions. Halfwords after the last one of the frame read as zero. A write of 1
to ``FRAME_POP`` releases the frame and moves the read position to the start of
the next one. ``FRAME_DATA`` reads zero, and ``FRAME_POP`` is ignored, while
``FRAME_COUNT`` is zero.

Filter taps
~~~~~~~~~~~

The host writes ``COEF_ADDR`` once and then the 256 taps to ``COEF_DATA``, in one
burst or in several. Each ``COEF_DATA`` write is taken into a one-tap buffer and
written to the coefficient memory within 100 core cycles, after which
``COEF_ADDR`` steps by one and wraps from 255 to 0. A write to ``COEF_DATA`` or
``COEF_ADDR`` that arrives while a tap is still in the buffer waits in the
slave's request register until the tap has been written, so no tap is lost. At
12.5 MHz a halfword takes 179 core cycles, so the wait never delays the host. The
host sets ``CONTROL.coef_valid`` when all 256 taps are loaded. Sync flags are
masked until then.

Memory BIST
-----------

BIST is started by raising ``bist_en`` and runs while it stays high. It runs
March C- twice on all ten memories in parallel, first with an all-zeros
background and then with a checkerboard one. The test takes 5,125 core cycles
(36.6 us) from the synchronized ``bist_en``: one cycle to start, 2,560 for each
background (256 for each of the two single-operation elements and 512 for each
of the four read-write ones), and four for the last read to be checked and the
outputs to be registered. ``bist_done`` rises when the test has ended and
``bist_fail`` is final. Both stay until ``bist_en`` falls. Lowering ``bist_en``
before ``bist_done`` stops the test.

A failing memory does not stop the test. ``bist_fail`` rises four core cycles
after the controller issues the read that finds the first mismatch and stays
high. ``bist_done`` rises at the same cycle as on good memories, so the pads then
show both high until ``bist_en`` falls, and ``STATUS.bist_done`` and
``STATUS.bist_fail`` read the same. Neither tells which memory, address or bit
failed. After ``bist_en`` falls, the memories are cleared and ``dsp_ready`` rises
as after a passing test.

The datapath is held in reset from the start of BIST until the memories have been
cleared after ``bist_en`` falls (256 core cycles). The start of BIST clears
``CONTROL.coef_valid``, and the test overwrites the filter taps, so the host must
load them again afterwards. The registers and SPI keep working during BIST.

Resets
------

``rst_n`` resets every domain at once. Each of ``soft_reset_adc``,
``soft_reset_dsp`` and ``spi_cs_n`` resets one part alone.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - reset
     - what it resets
     - what the rest of the chip sees
   * - ``rst_n`` low
     - everything, asynchronously
     - ``spi_miso``, ``host_irq``, ``bist_done`` and ``bist_fail`` low
   * - ``CONTROL.soft_reset_adc`` set
     - ADC front end, except its copy of the configuration
     - the channelizer takes no samples, ``STATUS.adc_running`` falls, the block count stops
   * - ``CONTROL.soft_reset_dsp`` set
     - channelizer, discriminator, correlator, decoders, frame store
     - the queue is emptied, the counters and ``SYNC_LATENCY`` read zero, ``block_count`` (``TIME_HI``) reads zero until the first block after the reset leaves the channelizer, ``STATUS.dsp_ready`` falls, registers and SPI keep their state
   * - ``spi_cs_n`` high
     - SPI shift register, bit counter and command state
     - a request already passed to the registers completes

After ``rst_n`` rises, the parts leave reset in this order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - time after the rise of ``rst_n``
     - event
   * - 2 core cycles
     - registers, interrupt and BIST controller leave reset at the second rising edge of ``clk_core``, and the clear of the memories starts
   * - 2 ADC cycles
     - the front end runs, and ``STATUS.adc_running`` rises two or three core cycles later
   * - 200 ns
     - the first SPI transaction may start
   * - about 262 core cycles
     - memories cleared (256 cycles), datapath out of reset, ``STATUS.dsp_ready`` rises

Core cycles here are counted in rising edges of ``clk_core`` after the rise of
``rst_n``, for a rise in the low phase of ``clk_core``, well away from a rising
edge. A rise close to a rising edge may be taken one cycle later by the reset
synchronizer. The release shows at the pads when ``bist_en`` is held high through
the reset. The test then cuts the clear of the memories short, and ``bist_done``
rises at the 5,129th rising edge: two edges for the core's reset synchronizer,
two for the ``bist_en`` synchronizer and the 5,125 cycles of the test.

After ``soft_reset_dsp`` is cleared, the memories are cleared in the same way and
``dsp_ready`` rises about 262 core cycles later. After ``soft_reset_adc`` is
cleared, the front end runs again with the last configuration that was written,
since its copy is kept. An ``rst_n`` pulse while ``spi_cs_n`` is low ends the
transaction, and the slave ignores all further bits until ``spi_cs_n`` has risen.
The first transaction after ``rst_n`` is accepted only if ``spi_cs_n`` was high
for the 200 ns after ``rst_n`` rose.

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - access while that part is in reset
     - outcome
   * - SPI bits with ``rst_n`` low
     - ignored until ``spi_cs_n`` has risen after ``rst_n``
   * - ``FRAME_DATA``, datapath in reset
     - reads zero, and the read position does not move
   * - ``FRAME_COUNT``, datapath in reset
     - reads zero, as do ``frame_ready`` and ``store_full``
   * - ``FRAME_POP``, datapath in reset
     - ignored
   * - ``COEF_DATA``, datapath in reset
     - discarded, and ``COEF_ADDR`` does not step
   * - tap in the buffer when the datapath enters reset
     - discarded, and ``COEF_ADDR`` does not step
   * - counter clear, datapath in reset
     - ignored (the counters are zero)
   * - ADC samples, front end in reset
     - none arrive, and the channelizer waits
   * - ``NCO_HI`` or ``ADC_CONFIG`` write, front end in ``soft_reset_adc``
     - accepted, because the front end's copy of the configuration is reset by ``rst_n`` only, and used when the front end runs again

The host can poll ``STATUS.dsp_ready`` before it loads taps or reads frames.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - host read and decoder write on one frame-store bank in one cycle
     - The write goes first and the read is issued in a later cycle. The host reads only queued frames and a decoder writes only its own reserved slot, so the halfword read is the same either way.
   * - W1C write of ``STATUS.adc_ovr`` in the cycle of a new overrange
     - The bit stays set, and so does the overrange source of ``host_irq``.
   * - counter clear in the cycle of a counted event
     - The counter reads zero and the event is not counted.
   * - ``SYNC_LATENCY`` write in the cycle of a sync flag
     - The register reads zero and the flag is not measured.
   * - ``CONTROL.coef_valid`` write of 1 while the March test runs
     - The bit stays clear.
   * - two sync flags for the last free decoder
     - Flags come at least 8 cycles apart and each is decided before the next. The first takes the decoder. The second is counted in ``FLAG_DROPS``, unless the first decoder claims it under the ownership rule, in which case it is not counted.
   * - two decoders finishing in one cycle
     - Both frames are queued, the lower-numbered decoder's first.
   * - sync flag while the frame store is full
     - With every slot reserved or queued, the flag is dropped and counted in ``STORE_DROPS``, no decoder is taken and the queued frames are kept.
   * - ``COEF_DATA`` write against a MAC read of the coefficient memory
     - The tap is written in a cycle in which the MAC does not read the memory, so the MAC reads either the old or the new tap. Which one a block in progress uses is free.
