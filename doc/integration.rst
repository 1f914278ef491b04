###########################
Tulear-RX integration notes
###########################

Tulear-RX is a 32-channel Wireless M-Bus receiver in IHP SG13G2. It takes
12-bit samples from an external ADC at 51.2 Msps and holds the frames that it
finds for a host, which reads them over an SPI slave. The die is 2,310 um
square with seal ring and fill, for a QFN-64 package. It carries 60 pads, 15 on
each edge at a pitch of 111.3 um, each with a 70 um bond pad outside its pad
cell. Of these, 34 are signal pads, 8 are core supply pairs and 5 are I/O
supply pairs. The ports, the SPI protocol and the registers are specified in
the interface manual.

Clocks
======

The three clocks are mutually asynchronous. Each enters at its own pad and
drives its own tree.

.. list-table::
   :header-rows: 1
   :widths: 12 14 24 22 18 10

   * - clock
     - pad
     - edge and place
     - source
     - frequency
     - setup uncertainty
   * - clk_core
     - ``clk_core``
     - south, 8th of 15
     - board oscillator
     - 140 MHz (7.142 ns)
     - 0.214 ns
   * - clk_adc
     - ``adc_clk``
     - west, 8th of 15, middle of the ADC group
     - forwarded by the ADC
     - 51.2 MHz (19.531 ns)
     - 0.586 ns
   * - clk_spi
     - ``spi_sclk``
     - east, 6th of 15
     - host, only inside a transaction
     - 12.5 MHz at most (80 ns)
     - 2.4 ns

The setup uncertainty is 3% of each period, and the hold uncertainty is 50 ps
for all three. ``spi_sclk`` idles low, and its high and low times must each be
at least 40 ns, since ``spi_miso`` is launched on the falling edge. Memory BIST
runs on clk_core at 140 MHz. In scan shift one tester clock of 25 MHz drives
all three clock pads.

Each clock has its own tree from its pad. The hand-off clock reports give, for
each domain in every mode in which it is clocked, the skew over all sinks with
the SRAM clock pins, the insertion delay from the pad, the tree and the hold
buffers. Each report reads the final layout of its release, with its metal
fill, and sign-off's extraction of it, the capacitance scaled by 1.12 at the
slow corner and 0.88 at the fast one. The figures below are those of release
1.0.1 in signoff-10. The ``func``, ``bist`` and ``shift`` modes give the same
tree figures, since no multiplexer sits in a clock path.

==========  =====  ===========  ==============  ==============  ===================  ======================
domain      sinks  skew, slow   insertion,      insertion,      tree                 hold buffers
                   and fast     slow            fast
==========  =====  ===========  ==============  ==============  ===================  ======================
clk_core    4,920  0.177 ns,    1.748 to        0.743 to        774 buffers,         977 cells, 1.79% of
                   0.093 ns     1.925 ns        0.836 ns        4 gates, 7 levels    the cell area
clk_adc     1,016  0.097 ns,    1.317 to        0.543 to        176 buffers,         19 cells, 0.04%
                   0.041 ns     1.414 ns        0.584 ns        6 levels
clk_spi     78     0.161 ns,    1.282 to        0.540 to        31 buffers and       none
                   0.062 ns     1.443 ns        0.602 ns        inverters, 6 levels
==========  =====  ===========  ==============  ==============  ===================  ======================

In release 1.1 and later clk_core has 4,921 sinks, and its skew is 0.286 ns at
the slow corner and 0.140 ns at the fast one, with insertion from 1.639 ns and
0.696 ns. The new flop of the overrange interrupt takes its clock one buffer
above the leaves, because every leaf near it drives the fanout limit of 8.
Until signoff-10 the report of 1.0.1 read the route stage's extraction before
metal fill, unscaled, and gave 0.163 ns, which cannot be set beside the 0.267 ns
that 1.1's read from its filled layout. The other domains are unchanged.

The specification allows 0.6 ns of skew in each domain, 3.5 ns of insertion for
clk_core and hold buffers under 8% of the standard-cell area (1.82% for the
three domains together).

Supplies
========

The core runs from ``VDD`` and ``VSS``, the pad ring from ``IOVDD`` and
``IOVSS``. Sign-off times the core at 1.08, 1.20 and 1.32 V and the I/O supply
at 3.0, 3.3 and 3.6 V, at the slow, typical and fast corners of the kit.

.. list-table::
   :header-rows: 1
   :widths: 20 36 8 9 9 9 9

   * - supply
     - pad cells
     - pairs
     - west
     - north
     - east
     - south
   * - ``VDD``, ``VSS``
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - 8
     - 1
     - 1
     - 3
     - 3
   * - ``IOVDD``, ``IOVSS``
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - 5
     - 0
     - 1
     - 2
     - 2

A supply pad instance is named after its net in lower case, its edge and an
index (``u_pad_vdd_w0``, ``u_pad_iovss_s1``). The order of every pad along its
edge is given in the bonding list below. No two supply pads abut. The eight
core pairs feed a core ring on TopMetal1 and TopMetal2, and the power mesh is
fed only through that ring. The west edge carries one core pair and no I/O
pair, so its 13 signal pads take ``IOVDD`` and ``IOVSS`` from the pad ring,
whose cells join by abutment.

=================================  =========================  =================================  ==========
figure                             limit                      measured                           run
=================================  =========================  =================================  ==========
power on the workload              none set                   66.5 mW                            signoff-06
static IR drop, worst rail         3% per rail                0.47%                              signoff-06
DC current density, worst segment  the technology LEF         0.378 of the limit, a ``VDD``      signoff-06
                                                              rail on Metal1
=================================  =========================  =================================  ==========

The power is that of the final netlist with its extracted parasitics, over the
traffic of the workload run of the testbench, without the idle start while the
taps are loaded.

Reset and start-up
==================

``rst_n`` resets every domain at once, asynchronously, and must be held low
until both supplies are stable. While it is low, ``spi_miso``, ``host_irq``,
``bist_done`` and ``bist_fail`` are driven low. When it rises, the core domain
leaves reset through its two-flop reset synchronizer after 2 clk_core cycles
and starts clearing the datapath memories. The ADC domain leaves reset through
its own synchronizers after 2 ``adc_clk`` cycles, so a front end whose clock
starts late stays in reset until that clock runs. The SPI domain has no
synchronizer. Its shift logic is cleared while ``rst_n`` is low or ``spi_cs_n``
is high, and the first transaction is accepted only if ``spi_cs_n`` was high for
the 200 ns after ``rst_n`` rose.

About 262 clk_core cycles after ``rst_n`` rises the memories are cleared, the
datapath leaves reset and ``STATUS.dsp_ready`` rises. The host then writes
``COEF_ADDR`` and the 256 filter taps to ``COEF_DATA``, which take about
0.33 ms in one burst at 12.5 MHz, and sets ``CONTROL.coef_valid``. Sync flags
stay masked, and the channel samples stay zero, until that bit is set. Taps
written before ``dsp_ready`` are discarded, so the host polls it first.

Each soft reset acts on one part alone. ``CONTROL.soft_reset_adc`` stops the
front end, so no samples reach the channelizer and the block count, which is
the frame timestamp, stops. The front end keeps its copy of the NCO word and
``ADC_CONFIG`` and runs on with it when the bit is cleared.
``CONTROL.soft_reset_dsp`` empties the frame queue, clears the three counters
and lowers ``dsp_ready``. When it is cleared the memories are cleared again and
``dsp_ready`` rises about 262 clk_core cycles later. The taps and ``coef_valid``
survive it, because the clear sequence does not touch the coefficient memory,
but a tap still in the write buffer is discarded and ``COEF_ADDR`` does not step
for it. Raising ``spi_cs_n`` resets the SPI shift logic alone, and a request
already passed to the registers completes. The Resets section of the interface
manual gives the outcome of each access made while a part is in reset.

Pin timing
==========

The budgets below are those of the constraints, at the pads, with 10 pF on
each output, and each is derived from a figure of the interface manual's Pin
timing or SPI timing section. The rules of the SPI protocol that no constraint
checks (the chip-select lag and the time between transactions) are given there
too.

.. list-table::
   :header-rows: 1
   :widths: 24 22 10 10 34

   * - pins
     - reference edge
     - max delay
     - min delay
     - at the pin
   * - ``adc_data[11:0]``, ``adc_ovr``
     - ``adc_clk`` rising, at its pad
     - 12.7 ns
     - 1.0 ns
     - valid 6.8 ns before the capturing edge and held 1.0 ns after it
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sclk`` falling
     - 28 ns
     - -30 ns
     - set up 12 ns before the rising edge and held 10 ns after it; for
       ``spi_cs_n`` the setup is the recovery of the SPI clear
   * - ``spi_miso``
     - ``spi_sclk`` rising (max), falling (min)
     - 28 ns
     - -1 ns
     - launched on the falling edge, valid within 12 ns of it and held 1 ns
       after it
   * - ``scan_en``, ``scan_in[3:0]`` (shift)
     - ``clk_core`` rising, at its pad
     - 16 ns
     - 0 ns
     - 40% of the 40 ns shift period
   * - ``scan_out[3:0]`` (shift)
     - ``clk_core`` rising, at its pad
     - 16 ns
     - 0 ns
     - valid 24 ns after the rising edge
   * - ``rst_n``, ``bist_en``
     - none
     - 7.142 ns
     -
     - asynchronous, at most one core period from the pad to the first
       synchronizer stage
   * - ``host_irq``, ``bist_done``, ``bist_fail``
     - none
     - 7.142 ns
     -
     - status, at most one core period from the clock pin of their flops, so
       10.642 ns from the ``clk_core`` edge at its pad with 3.5 ns of insertion

The ADC budget is 65% of the ``adc_clk`` period, taken by the ADC's output skew
and the board. Each ``adc_data`` bit is captured in a flop beside its pad, with
the hold delay between pad and flop. For ``spi_miso`` the falling-edge launch
leaves 80/2 - 28 - 2.4 = 9.6 ns for clock insertion, clock to output and the pad
into 10 pF.

Measured margins
----------------

The margins below are the worst slack of the paths through each group of pins,
from the timing reports of the whole sign-off run signoff-08, with extracted
parasitics and the 5% derates, at the slow (1.08 V, 125 C, maximum RC) and the
fast (1.32 V, -40 C, minimum RC) corner. They equal those of signoff-06 on the
same layout, except the ``spi_miso`` hold, which signoff-08 times against the
falling edge that launches the next bit.

================================  ===========  ==========  ==========  ==========
pins                              check        slow        fast        mode
================================  ===========  ==========  ==========  ==========
``adc_data[11:0]``, ``adc_ovr``   setup        5.316 ns    5.880 ns    func
``adc_data[11:0]``, ``adc_ovr``   hold         0.664 ns    0.840 ns    func
``spi_mosi``, ``spi_cs_n``        setup        6.948 ns    8.555 ns    func
``spi_mosi``, ``spi_cs_n``        hold         9.358 ns    9.711 ns    func
``spi_miso``                      setup        2.037 ns    6.472 ns    func
``spi_miso``                      hold         5.439 ns    1.408 ns    func
``scan_in[3:0]``                  setup        2.788 ns    2.829 ns    shift
``scan_in[3:0]``                  hold         0.226 ns    0.064 ns    shift
``scan_out[3:0]``                 setup        15.320 ns   19.594 ns   shift
``scan_out[3:0]``                 hold         6.045 ns    2.346 ns    shift
================================  ===========  ==========  ==========  ==========

The ADC bus margins are set by the capture flops beside the pads
(``adc_sample[2]`` for setup and ``adc_sample[3]`` for hold), whose clock comes
1.3 ns (slow) after the edge at ``adc_clk``. The SPI input margin is set by the
reset of the slave's state by ``spi_cs_n``, and the ``spi_miso`` margin by the
falling-edge flop ``miso_shift[15]`` through the output pad into 10 pF. The
``bist`` mode gives the same figures as ``func``. The shift mode of 1.x holds
``scan_en`` at 1, so no path from it is timed; release 2.0 times it (below).

Board
=====

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The
outputs are timed into a board load of 10 pF, and the inputs with the edge of a
``sg13g2_buf_4`` of the kit at the pad. The 10 pF is more than the capacitance
limit in the Liberty of the output pad, though inside its delay tables, and the
sign-off configuration records this as a written exception for the output
pads. Each output is driven at all times. ``spi_miso`` is low whenever the
slave has nothing to send, so it cannot share a line with another slave.

In functional operation ``test_mode``, ``scan_en`` and ``scan_in[3:0]`` must be
held low, and ``bist_en`` is low except for a memory test. ``host_irq`` is
active high and follows ``CONTROL.irq_enable`` and ``STATUS.frame_ready``
within two clk_core cycles.

Test access
===========

Scan
----

With ``test_mode`` high every clock gate is open, the reset synchronizers are
bypassed so that ``rst_n`` drives every reset directly, the soft resets no
longer reach a reset, and ``spi_cs_n`` no longer clears the SPI shift logic.
``scan_en`` high selects the scan inputs. During shift and capture ``rst_n``
and ``spi_cs_n`` are held high and the other functional inputs are held still.

Four chains in placement order run from ``scan_in[n]`` to ``scan_out[n]`` on
the north edge. Each smaller domain opens a chain of its own, and clk_core
fills every chain to its length. A ``sg13g2_dllrq_1`` lockup latch, clocked
by the domain before it, stands at each change of domain.

=====  =====================================  ======  =====================
chain  domains, in shift order                flops   lockup latches
=====  =====================================  ======  =====================
0      clk_adc (1,015), then clk_core (487)   1,502   1
1      clk_spi (77), then clk_core (1,423)    1,500   1
2      clk_core                               1,500   0
3      clk_core                               1,500   0
=====  =====================================  ======  =====================

The chain lengths are those that the chain trace of signoff-06 read on the
final layout, through the delay cells that hold repair put on the scan path,
in the order that the stitch recorded. Chain 1 opens with
the falling-edge flops of the SPI domain, so its latency is one cycle less than
its flop count. The shift runs at 25 MHz, with all three clock pads on one
tester clock, ``scan_in`` changed 16 ns after each rising edge and ``scan_out``
strobed 24 ns after it. The scan shift simulation shifts the project's patterns
through all four chains of the final netlist in this way, and passed in
signoff-06. Capture is not simulated.

Memory BIST
-----------

BIST is started by raising ``bist_en`` with ``test_mode`` low and runs while it
stays high. It runs March C- twice on all ten memories in parallel, with an
all-zeros and then a checkerboard background, in 5,125 clk_core cycles
(36.6 us) from the synchronized ``bist_en``.

===============  ==================================================================
pad              meaning
===============  ==================================================================
``bist_done``    the test has ended and ``bist_fail`` is final
``bist_fail``    a read mismatched, on any of the ten memories
===============  ==================================================================

With ``bist_en`` held high through a reset, ``bist_done`` rises at the 5,129th
rising edge of ``clk_core`` after ``rst_n`` rises in the low phase of the clock,
which the testbench checks exactly. On a failing memory ``bist_fail`` rises at
the first mismatch and the test runs to its end, so ``bist_done`` still rises
with ``bist_fail`` high. A bit stuck at 1 is found at the first read of zeros
and one stuck at 0 at the first read of ones: with one planted in a memory model
(``make bist-fault``), ``bist_fail`` rose at edge 266 + 2 x word or
778 + 2 x word after ``rst_n``, on the RTL and on both netlists, and
``bist_done`` at the 5,129th. Neither pad
nor ``STATUS`` names the failing memory. Both pads hold their value until
``bist_en`` falls, and ``STATUS.bist_done`` and ``STATUS.bist_fail`` copy them.
Lowering ``bist_en`` before ``bist_done`` stops the test.

The datapath is held in reset from the start of BIST until the memories have
been cleared after ``bist_en`` falls (256 clk_core cycles). The test overwrites
the filter taps and clears ``CONTROL.coef_valid``, so the host must load the
taps again afterwards. The registers and SPI keep working during the test.

Hand-off views
==============

``make signoff`` rebuilds the layout from a clean checkout and runs the whole
sign-off and the project's own checks. ``make handoff`` then writes the views
below into ``build/handoff/``. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - file in ``build/handoff/``
   * - GDS of the die with seal ring and fill
     - ``tulear_rx.gds``
   * - final netlist, and a copy with supply pins for LVS
     - ``tulear_rx.v``, ``tulear_rx.pg.v``
   * - SDC of each mode, written by the timer from the committed constraints
     - ``tulear_rx_func.sdc``, ``tulear_rx_shift.sdc``, ``tulear_rx_bist.sdc``
   * - SPEF at maximum, nominal and minimum RC
     - ``tulear_rx_max.spef``, ``tulear_rx_nom.spef``, ``tulear_rx_min.spef``
   * - LEF abstract of the die, with the bond pads as pins
     - ``tulear_rx.lef``
   * - timing models at the slow and fast corners
     - ``tulear_rx_slow_1p08V_125C.lib``, ``tulear_rx_fast_1p32V_m40C.lib``
   * - pad and bonding list
     - ``bonding_list.csv``, ``pad_list.csv``
   * - clock reports
     - ``clock/clk_core.rpt``, ``clock/clk_adc.rpt``, ``clock/clk_spi.rpt``
   * - read-back results
     - ``readback.txt``

Every view is read back once. The final netlist with the maximum-RC SPEF and
the ``func`` constraints must give the worst setup slack of sign-off at the
slow corner within 1%, and the LEF abstract and both timing models are read by
the timer with the port arcs listed. The maximum and minimum SPEF are the
extraction with the kit's rules with the capacitance scaled by 1.12 and 0.88,
as sign-off scales it.

Timing models
-------------

Each timing model is written in a session with its own corner alone, since
with both corners loaded the fast model would take the slow clock-to-output
delays and hide hold misses at the chip level. Each carries the 5% derates of
sign-off. The model writer sets derates aside, so the model step writes the
die's delays without derate and without the board load, reads them back with
every cell and net delay scaled by 0.95 on early paths and 1.05 on late ones,
and writes the model from them. A setup arc then holds late data against an
early clock, and a hold arc the reverse. The timer that reads the delays back
takes the maximum value of every timing check under on-chip variation, so the
hold and removal checks are written with their minimum value alone (the setup
analysis's slew would otherwise lend the SPI registers' reset up to 42 ps of
removal margin). The writer takes clock-to-output arcs from late paths only,
so the early arcs come from a second model written from the minimum delays,
early, and stand beside the late ones in the same model, one timing group for
each output edge. A timer takes the later of the two arcs for setup
and the earlier for hold. The writer adds the output pad's change with load
from its Liberty, without derate, so each clock-to-output table is stretched by
the cell derate about its value at the pin's own load.

The board must read the models without a derate of its own on the die. The
models leave out the board's driving cell, the LEF gives the supply pins as
inputs, and the models have no supply pins.

Against flat timing with the derates, each model must give the setup and hold
slack of every ADC and SPI port, bit by bit, within 10 ps at its own corner. In
handoff-03 the 16 ports lie at most 3.8 ps apart at the slow corner and 3.2 ps
at the fast one. The clock to ``spi_miso`` is 7.183 ns late and 6.205 ns early
at the slow corner, and 2.946 ns and 2.317 ns at the fast one. The hand-off
check refuses a model written without the derates, which read up to 0.34 ns
optimistic at ``spi_miso``, and a fast model written with the slow corner's
delays.

The ports that the constraints bound by a maximum delay without clock latency
(``rst_n``, ``bist_en``, the scan pins in functional operation, the status
outputs, and the path from ``spi_cs_n`` into the core's synchronizer) have arcs
that include the die's clock latency, which the bound leaves out. On a board
such an arc reads about the latency of the core clock (1.4 to 1.8 ns at the
slow corner) more slack than flat timing at an input and less at an output.
None of these ports has a board budget.

Release 1.1
===========

Release 1.1 adds ``CONTROL.ovr_irq_enable`` and the overrange source of
``host_irq`` (the interface manual's Interrupt section) as an ECO on the routed
layout of release 1.0.1. Pads, pins, outline, clocks and constraints are those
of 1.0.1, and so is every number in this manual but those below.

The RTL in ``rtl/`` and the testbench in ``tb/`` stay those of 1.0.1, and the
flow still rebuilds that layout. The change is the pair of patches in ``eco/``,
which ``make eco-src`` applies to a copy under ``build/eco/src``. ``make eco``
synthesizes the copy with the project's synthesis script, finds the
registers whose next state changed, and copies their input cones into the
routed database of 1.0.1. Of the cones only what the layout does not already
compute is new: 13 gates and the register ``ovr_irq_enable``. Eight gates
that only the old cones of ``host_irq`` and ``ret_data[4]`` read are removed.
The new cells are placed with every other cell locked, the 49 nets whose pins
changed are routed again. Metal fill is taken out of their routing corridors
and from within 1 um of the new wires, and the GDS step fills Metal1 to Metal4
again wherever the rules allow. ``make eco-gds`` writes the GDS of release 1.1 and ``make handoff``
its views (``RELEASE=1.0.1`` builds those of 1.0.1).

The new register is a scan flop. It takes its clock from the clk_core tree one
buffer above the leaf of its chain neighbour, because every leaf near it
drives the fanout limit of 8, and joins chain 1 before
``u_host_regs.frame_spare_valid``, where the placement order of the stitch
holds. Chain 1 therefore holds 1,501 flops in release 1.1 (clk_spi 77, then
clk_core 1,424), and ``build/eco/scan_chains.txt`` gives the order that the
scan shift simulation and the chain trace of the ECO's layout use.

Release 1.2
===========

Release 1.2 adds spare cells for later metal-only ECOs to the routed layout of
release 1.1, and changes nothing else: function, pads, pins, outline, clocks,
constraints and the place of every cell of 1.1 stay as they were, so every
number in this manual holds for 1.2 as for 1.1. ``make spares`` places 35
clusters of two reset scan flops, a two-way select, ``nand2``, ``nor2``, an
AND-OR-invert, an inverter and a ``buf_8``, with every input tied low by three
tie cells of the cluster, and routes only their 105 tie nets. Every standard
cell lies within 250 um of a spare of each type (at most 243.0 um, run record
spares-01). The specification's Spare cells section gives the plan, and the
procedure of a metal-only ECO on the spares.

The spare flops draw leakage alone, since their clock and reset are held low,
and are in no scan chain: the chains, their lengths and their order are those
of 1.1. The hand-off views of 1.2 (``make handoff``) add ``spare_list.txt``,
one line for each spare with its instance, cell, location in um, orientation
and the tie net of each input, which the hand-off reads back against the
netlist view. ``make handoff RELEASE=1.1`` and ``RELEASE=1.0.1`` still build
the views of the earlier releases.

Release 1.3
===========

Release 1.3 adds ``CONTROL[5]`` (``irq_active_low``), with which ``host_irq``
is active low, for hosts whose interrupt input is. It is made from five
spares of release 1.2 in the metal and via layers alone: every cell, filler,
pad and base-layer shape of 1.2 stays where it was, and pads, pins, outline,
clocks and the chains are those of 1.2 (run record metal-eco-01). The
interface manual's Interrupt section gives both polarities, the pad's level
under each reset and the probe that tells the releases apart. A board with an
active-low interrupt input must hold it masked from power-up and after every
``rst_n`` pulse until the host has set the bit, since the pad is low until
then. ``make metal-eco`` runs the stage (``flow/metal_eco.tcl``) with the
plan in ``eco/irq_polarity_spares.tcl``, and ``make metal-eco-gds`` writes
the GDS.

The masks that a metal-only revision of 1.2 orders for 1.3 are those that the
mask comparison (``make mask-layers``) lists as changed: Via1, Metal2, Via2,
Metal3, Via3, Metal4, Via4 and Metal5, drawing and fill. Metal1 and every
layer below it, contacts included, and the two top metals are unchanged.

The new bit is a non-scan flop that ``rst_n`` clears, clocked from the core
tree one buffer above the leaves. A scan test program for 1.3 must be
generated on the netlist view of 1.3, because the bit can change what
``host_irq`` and ``ret_data[5]`` capture. The functional constraints of 1.3
add a maximum delay of 14.284 ns from ``rst_n`` to ``host_irq``, the
interface manual's limit. A timer that follows no clear arc finds no path
there, and ``make irq-delay`` times it with the arcs enabled. The hand-off
views of 1.3 (``make handoff``) add ``mask_layers.txt``, the comparison with
1.2 layer by layer, and mark each used spare in ``spare_list.txt`` with
``used=`` and the function that it takes, with its pins on their new nets.
``make handoff RELEASE=1.2``, ``1.1`` and ``1.0.1`` still build the views of
the earlier releases.

Release 2.0
===========

Release 2.0 is a new implementation of the function of 1.3 for lower power,
on the floorplan of 1.x: the pads, their order and bond pads, the pins, the
outline, the macro placement and the power grid are those of 1.x, but for the
core ring's two nets, which stand 5 um apart on TopMetal2 (3 um in 1.x) as the
kit's rule TM2.bR asks, so a board or package of 1.x takes it unchanged. What an integrator sees change:

==========================  ==============================================================
item                        in 2.0
==========================  ==============================================================
power on the workload       43.5 mW against 66.5 mW for 1.3 (signoff-18), typical
                            corner, functional mode
``scan_out[3:0]``           low while ``test_mode`` is low; in test mode they follow the
                            chains as before, with the same shift budget
scan chains                 restitched on the new placement, four chains with lockup
                            latches; the ``CONTROL`` bits of 1.1 and 1.3 are scan flops;
                            a scan test program must be generated on the netlist of 2.0
timing models               new Liberty views and netlist, written from the layout of 2.0;
                            the pin budgets of the interface manual are unchanged
clock gates                 79, each opened by ``test_mode``; ``test_mode`` must not change
                            while the clocks run
spare cells                 the clusters of 1.2 on the same lattice and 7 gap clusters,
                            38 in all (304 spares), in a new spare list
==========================  ==============================================================

Release 2.0 also mends five faults of 1.x, which change what a host sees in
three places. A T meter with the shortest preamble that follows a meter on a
nearby channel, or starts while a stronger one two channels away is still
sending, is received, a mode C frame is read once however many decoders
hold, and ``CONTROL.soft_reset_adc`` takes effect one or two ``adc_clk``
cycles later, so that the last sample before it crosses whole or not at all.
``scan_en`` is now timed in the shift mode against the interface manual's
budget.

The margins at the pins of 2.0, by ``make port-margins`` from the endpoint
tables of the whole sign-off run signoff-18, are the worst slack of the
endpoints whose worst path starts or ends at each group of pins, with the 5%
derates, at the slow, typical and fast corners:

================================  ===========  ==========  ==========  ==========  ==========
pins                              check        slow        typical     fast        mode
================================  ===========  ==========  ==========  ==========  ==========
``adc_data[11:0]``, ``adc_ovr``   setup        5.087 ns    5.529 ns    5.785 ns    func
``adc_data[11:0]``, ``adc_ovr``   hold         0.767 ns    0.833 ns    0.879 ns    func
``spi_mosi``, ``spi_cs_n``        setup        7.615 ns    8.395 ns    8.848 ns    func
``spi_mosi``, ``spi_cs_n``        hold         9.679 ns    9.728 ns    9.782 ns    func
``spi_miso``                      setup        2.336 ns    5.118 ns    6.524 ns    func
``spi_miso``                      hold         5.145 ns    2.595 ns    1.360 ns    func
``scan_en``                       setup        0.882 ns    1.604 ns    1.998 ns    shift
``scan_en``                       hold         0.855 ns    0.508 ns    0.339 ns    shift
``scan_in[3:0]``                  setup        2.900 ns    2.889 ns    2.880 ns    shift
``scan_in[3:0]``                  hold         0.385 ns    0.218 ns    0.152 ns    shift
``scan_out[3:0]``                 setup        13.015 ns   16.888 ns   18.884 ns   shift
``scan_out[3:0]``                 hold         6.662 ns    3.893 ns    2.553 ns    shift
================================  ===========  ==========  ==========  ==========  ==========

The worst ``scan_en`` setup is that of the falling-edge SPI flops at the head
of chain 1 (``miso_shift[15]``), whose edge comes 20 ns after the tester's,
4 ns after its latest change of ``scan_en``.

The hand-off of 2.0 is built by ``make handoff``; ``make handoff
RELEASE=1.3`` and earlier still build the views of 1.x. The views of 2.0 are
built on the build of signoff-18 (handoff-10) and read back, with timing
models within 0.1 ps of flat timing at every ADC and SPI port.

Pads and bonding
================

The pad and bonding list below is generated from the finished layout.

.. include:: bonding_list.rst

Open items
==========

The design is not signed off. The whole sign-off run signoff-11 ends SIGNOFF
OPEN for each of releases 1.0.1, 1.1, 1.2 and 1.3, with the items below open,
each listed with its figure in the sign-off pending list.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - item
     - figure
     - state
   * - routing, top layer (every release)
     - 34 nets above Metal5
     - A fault of the check. It counts the pin shapes of the 34 signal ports,
       which lie on the bond pads in TopMetal2, as routing. The routing-layer
       count of the floorplan check on the final layout finds no routed net
       with wires off Metal1 to Metal5.
   * - exceptions, paths (1.3)
     - 1 of 29 exceptions matches no path
     - The bound of 14.284 ns from ``rst_n`` to ``host_irq`` crosses two
       asynchronous clears, which the sign-off timer does not follow.
       ``make irq-delay`` times the path with the clear arcs enabled: 9.268 ns
       at worst, slow.

DRC notes 829 Pad.fR markers where the kit's bond pad meets its I/O cell,
which the sign-off command does not count. The kit's antenna deck and its
stricter reading find no marker on the final GDS of 1.0.1 (antenna-01), 1.1,
1.2 and 1.3 (signoff-11). The final netlist is proved equal to the synthesized
one, and against the RTL 246 of 20,125 points (241 of 20,131 in 1.3), all
bits of multiplier products, rest on 20,000 random cycles instead of a
proof. No fault can be put into a memory
from the pads, so BIST on a failing memory is simulated with a stuck bit
planted in the memory model (``make bist-fault``): on the RTL and on the
synthesized and final netlists, a stuck bit in any of the ten memories raised
``bist_fail`` before ``bist_done``, which rose at the same edge as on good
memories.
