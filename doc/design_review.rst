Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second reading of the plan added the cases
numbered C1 to C5. Each finding below gives the failing case, its severity, the
change made and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A two-flop reset synchronizer on SCLK, which only runs inside a
       transaction, framed the first command after ``rst_n`` two bits late, so a
       write could land on another register. An ``rst_n`` pulse with
       ``spi_cs_n`` low restarted framing mid-byte.
     - serious
     - The SPI domain has no reset synchronizer. Its shifter and command state
       are cleared while ``rst_n`` is low or ``spi_cs_n`` is high, and a
       transaction counts only after ``spi_cs_n`` was seen high.
     - bench run ``reset_core``; sign-off recovery check on ``spi_cs_n``
   * - R2
     - A strong T or C frame passes on two or three neighbouring phases and a
       meter 50 kHz off centre also passes on the next channel, so one frame
       took up to three decoders and was stored more than once.
     - serious
     - A decoder owns its channel, both neighbours and the mode group for one
       chip period. A later flag there is dropped, or moves the owner if its
       score is higher.
     - bench run ``phases``
   * - R3
     - A shift-mode budget on every port gave ``spi_miso`` 16 ns at 40 ns with
       a falling-edge launch and a 10 pF load, which no pad meets.
     - serious
     - Only the ``scan_`` pins carry the shift budget. The shift constraints
       exclude the functional outputs, which the tester does not strobe.
     - sign-off ``sdc`` and ``constrained`` in mode ``shift``
   * - R4
     - ``soft_reset_adc`` cleared the front end's configuration copies and
       their toggle synchronizer, so after an even number of writes the front
       end kept the reset NCO word while the registers read back the new one.
     - serious
     - The configuration copies and their synchronizer are reset by ``rst_n``
       only.
     - bench run ``reset_adc``
   * - R5
     - Macro contents have no reset, so the first channel-state read after
       ``rst_n`` is unknown, half a stale preamble can raise a flag after
       ``soft_reset_dsp``, and the macros hold March data after BIST.
     - serious
     - ``mbist`` clears the delay line, FFT buffer, channel state and history
       after each of these, with the datapath held in reset, and the
       frame-store pointers reset with it.
     - bench runs ``reset_dsp`` and ``bist``; every bench run in four states
   * - R6
     - A 160 um channel between the history macros left room for about 60% of
       the correlator, and history reads at the start of a slot had to be held
       for ten cycles in about 380 extra flops.
     - serious
     - The channel is about 300 um. History reads are issued 9 and 10 cycles in,
       so the word arrives with its soft chip.
     - placement density and congestion in the channel; ``FIGURE
       sync_latency_cycles``
   * - R7
     - With the MAC in natural branch order, the samples arriving during a
       block overwrote delay-line slots before branches 27 to 31 read them.
     - moderate
     - The MAC reads the oldest samples first. The schedule is given cycle by
       cycle in the specification.
     - channelizer unit bench against the model; bit-exact frames in the
       ``workload`` run
   * - R8
     - An 80 um channel between facing frame-store macros left no rows, so read
       flops sat up to 380 um from ``A_DOUT``, beyond its 64 fF limit.
     - moderate
     - Facing pin edges keep 140 um or more, with the read flops along the pin
       edge.
     - sign-off ``electrical``; floorplan check of macro channels
   * - R9
     - Setup uncertainty was rounded down below 3% of the clk_adc and clk_core
       periods.
     - moderate
     - Rounded up to 0.586 ns and 0.2143 ns.
     - sign-off ``sdc``
   * - R10
     - The hold budget on SRAM inputs assumed 0.85 ns, but write data needs up
       to 1.05 ns at the slow corner.
     - moderate
     - The budget is 1.05 ns on write data, about one delay cell a pin.
     - clock report (hold-buffer area); sign-off ``slack`` hold
   * - R11
     - The size limit of 62,000 cells passes up to 93,000 cells.
     - moderate
     - No change. The limit is a ceiling, and ``NUM_DECODERS`` is set from the
       first synthesis to come nearest 31,000.
     - synthesis cell count in the run records and the README
   * - C1
     - Nothing loaded the coefficient memory, so a design with a preloaded
       memory model passed simulation and received nothing in silicon, and BIST
       destroyed the taps.
     - serious
     - The host loads the taps through ``COEF_ADDR`` and ``COEF_DATA`` in the
       MAC's free cycles. Flags are masked until ``CONTROL.coef_valid``, which
       reset and BIST clear. No simulation preloads a memory.
     - every bench run loads the taps over SPI; bench run ``bist``
   * - C2
     - Mode S history was updated at the T and C chip rate, so its 32 entries
       spanned 10.5 S chips and the 18-chip S sync word could never match.
     - serious
     - The S phases step by a fractional rule of 0.32768 quarter chips per
       block, computed from the block index, and the same strobe reaches the
       decoders.
     - bench run ``workload`` (mode S frame)
   * - C3
     - With one write pointer, frames overlapping in time were interleaved in
       the store, and the plan did not say when a frame becomes visible or what
       a full store drops.
     - serious
     - 15 slots of 68 words. A slot is reserved at the flag, queued after the
       last good CRC and freed on failure. With no free slot the new frame is
       dropped and counted.
     - bench runs ``workload`` and ``limits``
   * - C4
     - A decoder kept the phase of its flag, so a maximum-length T frame at
       100 ppm drifted by about half a chip and failed its last CRCs.
     - serious
     - Each decoder tracks timing across the four phases, with slips over a
       chip boundary in both directions.
     - decoder unit bench, longest T frames at +-100 ppm and all modes at +-1%
   * - C5
     - Every mode C frame first passes the T tree on its first sync half and
       takes a decoder, so with seven decoders busy the C flag 16 chips later
       was dropped, and in format B the two trees matched together.
     - serious
     - A T decoder that meets an invalid code holds for up to 20 chips, and a C
       flag on its channel or a neighbour takes it over. When T and C pass
       together, C is taken.
     - bench runs ``workload`` and ``limits`` (mode C frames); decoder unit
       bench case ``takeover``
