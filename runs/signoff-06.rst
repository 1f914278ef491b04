signoff-06: whole sign-off of the closure
=========================================

A clean clone of commit 5bf1d71 was built and judged with
``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record PNR_THREADS=8
SYNTH_THREADS=8``: synthesis and layout to the filled GDS, the whole sign-off
with ``--record``, and then the project's checks. The command was at version
1.6d. From the clean clone to the end of the project checks it
took 82 minutes, DRC ending last among the sign-off checks at 4,453 s.

.. code-block:: text

   SIGNOFF OPEN tulear_rx (not signed off): 27 passed; open: routing;
   not applicable: lock, frozen, rebuilt, levels, faults, record

Since signoff-05 the bench counts ``bist_done`` exactly from the rise of
``rst_n`` and from ``bist_en``, which catches the bypassed core reset
synchronizer, and the route stage turns the router's decap refill into plain
fillers (antenna-01). The mutants row has left the pending list. The routing
row stays, as a fault of the check. The clone lies outside the project's usual
checkout, so the lock check had no locked folder beside it and gave N/A; the
release run, judged from the usual checkout on the same build, compares the
lock (release-1.0).

Results
-------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2050 s
           all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
           control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 4453 s
           note: not counted: 829 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  lvs          26 of 26 items passed, 2040 s
   PASS  slack        60 of 60 items passed, 264 s
   PASS  coverage     lines 99.072 % (1921 of 1939), branches 98.607 % (991 of 1005)
   PASS  ir           drop/VDD 0.46667 % (at most 3), drop/VSS 0.32467 %
   PASS  goals        6 of 6 items passed
   OPEN  routing      5 of 6 items passed, 1042 s
           fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 105.000 1155.000 um, ...
   N/A   record       18 figures were written to runs/signoff.csv, not compared

   figures: bench_block_cycles=350.12 bench_sync_latency_cycles=18
   bench_sync_latency_spread_cycles=0 synth_cells=41053 die_area_um2=5.3361e+06
   core_area_um2=2.5557e+06 cell_area_um2=7.7082e+05 wire_length_um=2.5913e+06
   power_mw=66.499 period_ns=7.142 setup_slack_ns=0.44928 hold_slack_ns=0.051916

The recorded figures equal those of signoff-03 to signoff-05, so
``runs/signoff.csv`` is unchanged. The four mutants that survive over all
modules (0, 15, 16 and 28) and the one in control logic (97) change nothing that
the pads can show; the testbench reference gives the reading of each. The bench
check noted that the eight runs took 59 s in all, over the 40 s it asks for;
each run passes.

The layout is that of signoff-05 but for three fillers, so its timing, power,
IR drop and area figures equal signoff-05's. The routed picture, written by
``make pictures`` on the same layout, is byte for byte ``pnr-10.png``.

Worst paths
-----------

``scripts/timing_summary.py`` reads the worst path of each check from the
timing facts of the run. The ``bist`` mode gives the same paths as ``func``.

=====  ======  =====  ========  ===============================================  ================================================
mode   corner  check  slack     startpoint                                       endpoint
=====  ======  =====  ========  ===============================================  ================================================
func   slow    setup  0.449 ns  ``u_channelizer.u_output.active``                ``u_channelizer.u_pass.value_im[5][20]/D``
func   slow    hold   0.147 ns  ``u_sync_correlator.hist_wdata[61]``             ``u_hist_lo.u_sram/A_DIN[61]``
func   fast    setup  4.439 ns  ``u_channelizer.u_output.partial_first_low[9]``  ``u_channelizer.u_output.product_first[39]/D``
func   fast    hold   0.052 ns  ``u_sync_correlator.hist_wdata[119]``            ``u_hist_hi.u_sram/A_DIN[55]``
shift  slow    setup  2.788 ns  ``scan_in[1]``                                   ``u_spi_slave.miso_shift[13]/SCD``
shift  slow    hold   0.147 ns  ``u_sync_correlator.hist_wdata[61]``             ``u_hist_lo.u_sram/A_DIN[61]``
shift  fast    setup  2.829 ns  ``scan_in[1]``                                   ``u_spi_slave.miso_shift[13]/SCD``
shift  fast    hold   0.052 ns  ``u_sync_correlator.hist_wdata[119]``            ``u_hist_hi.u_sram/A_DIN[55]``
=====  ======  =====  ========  ===============================================  ================================================

The functional setup at slow is set by the select of the radix-8 pass's operand
registers, decoded from the output pass's ``active`` flag: its fanout is
carried by a chain of five single-strength inverters from repair, with slews up
to 0.59 ns, and the path arrives at 7.91 ns against 8.36 ns. The shift setup is
the scan input of the first SPI flop, launched 16 ns into the 40 ns period
against the falling edge that clocks it. Hold is set at the history macros'
data inputs, whose hold time at the fast corner is 0.386 ns; pnr-11 gives why
it stays near 0.05 ns (a wider margin in the repair bought 0.01 ns, and the
same pins have 2.5 ns of setup slack, so neither setup nor skew is what holds
it; a hold repair on the routed parasitics would be).

By clock, the worst setup and hold slack:

=========  ================  ================  ================  ================
clock      setup, slow       setup, fast       hold, slow        hold, fast
=========  ================  ================  ================  ================
clk_core   0.449 ns          4.439 ns          0.147 ns          0.052 ns
clk_adc    4.835 ns          5.880 ns          0.404 ns          0.132 ns
clk_spi    2.037 ns          6.472 ns          0.487 ns          0.169 ns
=========  ================  ================  ================  ================

Pin budgets
-----------

=============================  =====  ===================  ===================  =====================================
pins                           check  slow                 fast                 set by
=============================  =====  ===================  ===================  =====================================
``adc_data``, ``adc_ovr``      setup  5.316 ns             5.880 ns             ``adc_data[2]`` into its capture flop
``adc_data``, ``adc_ovr``      hold   0.664 ns             0.840 ns             ``adc_data[3]`` into its capture flop
``spi_mosi``, ``spi_cs_n``     setup  6.948 ns             8.555 ns             ``spi_cs_n`` at the reset of ``state[1]``
``spi_mosi``, ``spi_cs_n``     hold   9.358 ns             9.711 ns             ``spi_mosi`` into ``shift_in[0]``
``spi_miso``                   setup  2.037 ns             6.472 ns             ``miso_shift[15]``, falling edge
``spi_miso``                   hold   46.439 ns            42.408 ns            ``miso_shift[15]``
``scan_in``, ``scan_en``       setup  2.788 ns             2.829 ns             ``scan_in[1]``
``scan_in``, ``scan_en``       hold   0.226 ns             0.064 ns             ``scan_in[3]``
``scan_out``                   setup  15.320 ns            19.594 ns            ``scan_out[2]``
=============================  =====  ===================  ===================  =====================================

The ADC capture flops sit beside their pads, and their clock arrives 1.28 ns
after the edge at ``adc_clk`` at the slow corner (0.53 ns at fast), which the
setup margin pays and the hold margin gains. The ``spi_miso`` setup is what is
left of the 40 ns half period after the 28 ns budget, the 2.4 ns uncertainty, the
6.84 ns from the ``spi_sclk`` pad through the falling-edge flop and the output
pad into 10 pF (the slow hand-off model's clock-to-output) and the 5% derates.

Project checks
--------------

.. code-block:: text

   xcheck: pass
   scan shift: pass after 4 s
   clk_core func slow: skew 0.163 ns over 4920 sinks (10 SRAM clock pins), limit 0.600 ns: PASS
   clk_core func slow: insertion 1.657 to 1.820 ns from the pad, limit 3.500 ns: PASS
   clk_adc func slow: skew 0.100 ns over 1016 sinks (0 SRAM clock pins), limit 0.600 ns: PASS
   clk_spi func slow: skew 0.152 ns over 78 sinks (0 SRAM clock pins), limit 0.600 ns: PASS
   all: hold buffers 14062 um2 of 770815 um2, 1.82%, limit 8.0%: PASS
   em_check: PASS
   utilization: 52.18% of a core of 2555746 um2 (cells 770788 um2, macros 562909 um2), target 52%
   pad_list: 60 of 64 package pins bonded, build/pads/bonding_list.csv and bonding_list.rst
   pad_antenna: PASS, 8 pad inputs
   chain 0: 1502 flops, 1 domain changes, 1 lockup latches, 8 repeaters (0 inverting), 2 runs in placement order with 0 steps back
   chain 1: 1500 flops, 1 domain changes, 1 lockup latches, 10 repeaters (0 inverting), 3 runs in placement order with 0 steps back
   chain 2: 1500 flops, 0 domain changes, 0 lockup latches, 24 repeaters (0 inverting), 1 runs in placement order with 0 steps back
   chain 3: 1500 flops, 0 domain changes, 0 lockup latches, 24 repeaters (0 inverting), 1 runs in placement order with 0 steps back
   scan order: every chain as the stitch wrote it

``make signoff`` ended with exit status 0. The clock report gives the same
figures in the ``bist`` and ``shift`` modes, and at the fast corner 0.087,
0.043 and 0.064 ns of skew; the reports of each domain are among the hand-off
views (handoff-01).

Not run here: the antenna decks, which ran on the same GDS in antenna-01, and
``make test-checks``, which ran on the same layout in the working checkout and
refused every bad input.
