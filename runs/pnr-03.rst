pnr-03 to pnr-05: front-end region and capture flops
====================================================

The three runs placed the same netlist (45,928 cells, 6,700 registers) with the
scan pads kept and the input delays of pnr-02 added. The core came out at
1,693.44 um from the synthesized area of 692,567 um\ :sup:`2`, and the die at
2,405 um. Every stage took under 10 s.

In pnr-03 the ``adc_frontend`` region had a fixed width of 230 um. The front end
holds 1,011 cells and 49,528 um\ :sup:`2`, so the placer left about two thirds of
the 230 by 1,430 um strip empty (picture ``pnr-03.png``, grey strip at the west
edge). The region is now sized from its own cells at the placement density
(75 um, ``pnr-04.png``), and the west strip is filled.

In pnr-05 the capture flops were left free for global placement, as before the
flow fixed them. The logic behind them pulled five of the twelve away from
their pads::

    fail: capture flop u_core.u_adc_frontend.adc_sample\[6\]$_DFF_PP0_ lies 608 um from its pad
    fail: capture flop u_core.u_adc_frontend.adc_sample\[7\]$_DFF_PP0_ lies 730 um from its pad
    adc capture: farthest flop 730 um from its pad

With each flop fixed in the row beside its pad (pnr-04) the farthest lies 74 um
away.

=========================  =======  =======  =======
figure                     pnr-03   pnr-04   pnr-05
=========================  =======  =======  =======
region width (um)          230      75       75
capture flops fixed        yes      yes      no
farthest capture (um)      74       74       730
utilization at placement   48.2%    48.1%    48.1%
clk_core setup slack (ns)  0.276    0.627    0.305
clk_adc setup slack (ns)   4.090    3.210    4.224
clk_core hold slack (ns)   -0.476   -0.459   -0.485
global-route overflow      0        0        0
scan chain wire (mm)       160.4    158.5    153.6
floorplan check            pass     pass     5 faults
=========================  =======  =======  =======

Setup slack moves by about 0.3 ns between placements of the same netlist, so the
table shows no timing effect of either change. Hold is read with ideal clocks
and is set by the SRAM write data (``A_DIN``), which the clock tree stage
repairs. Outside the clock groups one removal check fails by 26.8 ns in every
run: ``spi_cs_n`` clears the falling-edge MISO flops, and its minimum input delay
of -30 ns from the falling edge is checked against that same edge::

    u_core.u_spi_slave.miso_shift[5]$_DFF_NN0_/RESET_B (sg13g2_sdfrbpq_1)   39.86   13.09  -26.76 (VIOLATED)

That is for the constraints to settle. The chains were 1,675 flops each, with one lockup latch in each of the
two chains that change domain. Timing at the fast corner, the shift mode and
detailed routing were not run.
