Tulear-RX interface manual
==========================

Tulear-RX receives Wireless M-Bus frames on 32 channels and holds them for a host,
which reads them and sets the receiver up over an SPI slave. This manual gives
every port, the SPI protocol and every register.

Ports
-----

=================  =====  =======  ==================================================
port               dir    edge     function
=================  =====  =======  ==================================================
``adc_data[11:0]`` in     west     ADC samples, two's complement, 51.2 Msps
``adc_clk``        in     west     ADC forwarded clock, clk_adc
``adc_ovr``        in     north    ADC overrange
``clk_core``       in     south    core clock, 140 MHz
``rst_n``          in     south    reset, active low, asynchronous
``bist_en``        in     south    memory BIST request, active high
``bist_done``      out    south    BIST finished
``bist_fail``      out    south    BIST found a fault
``spi_sclk``       in     east     SPI clock, up to 12.5 MHz
``spi_cs_n``       in     east     SPI chip select, active low
``spi_mosi``       in     east     SPI data in
``spi_miso``       out    east     SPI data out
``host_irq``       out    east     interrupt, active high
``test_mode``      in     north    test mode: clock gates open, reset synchronizers bypassed
``scan_en``        in     north    scan shift enable
``scan_in[3:0]``   in     north    scan chain inputs
``scan_out[3:0]``  out    north    scan chain outputs
=================  =====  =======  ==================================================

``test_mode``, ``scan_en`` and ``scan_in`` must be low in functional operation.

SPI protocol
------------

The slave works in SPI mode 0: ``spi_sclk`` idles low, ``spi_mosi`` is sampled on
the rising edge and ``spi_miso`` changes on the falling edge. Bytes are sent most
significant bit first. A transaction starts with the fall of ``spi_cs_n`` and ends
with its rise; ``spi_cs_n`` must be high for at least 200 ns between transactions.
After ``rst_n`` is released, the first transaction accepted is the one that starts
after ``spi_cs_n`` was seen high.

==========  =================================================================  ===========================
command     bytes on ``spi_mosi``                                              bytes on ``spi_miso``
==========  =================================================================  ===========================
``0x01``    write: command, address, then data halfwords, high byte first      zero
``0x02``    read: command, address, dummy byte, then any bytes                 zero until the dummy ends, then data halfwords, high byte first
==========  =================================================================  ===========================

Every halfword of a write burst is written to the same address, in order. Every
halfword of a read burst is a new read of the same address, so a burst on
``FRAME_DATA`` reads a frame. A write halfword that is cut short by ``spi_cs_n``
is discarded. Any other command is ignored until ``spi_cs_n`` rises, and
``spi_miso`` then stays low. Raising ``spi_cs_n`` inside a transaction ends it at
once and leaves no request behind.

Registers
---------

Registers are 16 bits wide. Bits not listed read as zero and ignore writes.

=========  ===============  ======  ===========  ===============================================
address    name             access  reset        contents
=========  ===============  ======  ===========  ===============================================
``0x00``   ``ID``           R       ``0x7152``   design identifier
``0x01``   ``CONTROL``      RW      ``0x0000``   [0] ``irq_enable``, [1] ``soft_reset_adc``, [2] ``soft_reset_dsp``, [3] ``coef_valid``
``0x02``   ``STATUS``       R/W1C   ``0x0000``   [0] ``frame_ready``, [1] ``store_full``, [2] ``adc_ovr`` (sticky, W1C), [3] ``bist_done``, [4] ``bist_fail``, [5] ``dsp_ready``, [6] ``adc_running``
``0x03``   ``FRAME_COUNT``  R       0            queued frames, 0 to 15
``0x04``   ``FLAG_DROPS``   R/W     0            flags dropped with every decoder busy; any write clears the three counters
``0x05``   ``STORE_DROPS``  R/W     0            flags dropped with no free frame slot
``0x06``   ``CRC_ERRORS``   R/W     0            frames removed after a failed CRC or an invalid code
``0x07``   ``BUSY``         R       0            decoders holding a frame, one bit each
``0x08``   ``NCO_LO``       RW      ``0x0000``   NCO word [15:0]
``0x09``   ``NCO_HI``       RW      ``0x3580``   NCO word [31:16]; a write sends the NCO word and ``ADC_CONFIG`` to the front end
``0x0A``   ``ADC_CONFIG``   RW      see unit     [3:0] ``cic_shift``, [4] ``adc_enable``; a write sends both to the front end
``0x0B``   ``THRESH_S``     RW      see unit     S correlation threshold [9:0]
``0x0C``   ``THRESH_T``     RW      see unit     T correlation threshold [9:0]
``0x0D``   ``THRESH_C``     RW      see unit     C correlation threshold [9:0]
``0x0E``   ``COEF_ADDR``    RW      0            next tap index [7:0]; steps after each ``COEF_DATA`` write
``0x0F``   ``COEF_DATA``    W       ---          tap value, written to the coefficient memory at ``COEF_ADDR``
``0x10``   ``TIME_HI``      R       0            ``block_count`` [31:16]; reading it latches [15:0] for ``TIME_LO``
``0x11``   ``TIME_LO``      R       0            latched ``block_count`` [15:0]
``0x12``   ``SYNC_LATENCY`` R/W     0            [12:8] largest, [4:0] smallest core cycles from channel sample to sync flag since the last write; any write clears
``0x20``   ``FRAME_DATA``   R       0            next halfword of the oldest queued frame, zero when there is none
``0x21``   ``FRAME_POP``    W       ---          writing 1 releases the oldest frame
=========  ===============  ======  ===========  ===============================================

``host_irq`` is high while ``CONTROL.irq_enable`` and ``STATUS.frame_ready`` are
both set.
