synth-03 and pnr-07: four decoders
==================================

``NUM_DECODERS`` went from 8 to 4 at commit fa7ed45, because the count of
synth-02 came nearest the planned 31,000 cells with 4 (``runs/synth-01.rst``).
The test cases were planned again for four decoders at commit b8f5900. The flow
ran from a clean clone of fa7ed45 with ``make synth place pictures`` and nothing
set by hand.

Synthesis (``make synth-units``, buffers and ties aside):

====================  ======  =========  ======
unit                  cells   registers  plan
====================  ======  =========  ======
adc_frontend          7,030   1,011      5,000
channelizer           15,700  1,836      8,000
discriminator         3,376   442        3,500
sync_correlator       2,635   538        4,000
decoder_pool          5,645   1,021      4,000
frame_store           1,376   301        1,500
spi_slave, host_regs  1,246   319        1,500
mbist                 573     87         800
memory wrappers       1,235   432        -
rx_core               151     15         -
total                 38,967  6,002      31,000
====================  ======  =========  ======

The plan's 8,000 for eight decoders is halved in the table. The channelizer and
the front end hold most of the 7,967 cells over the plan. The flat netlist has
41,163 cells with buffers.

Placement with scan replaced and stitched, at the slow corner with the 5%
derates and the specification's uncertainty, clocks ideal::

    macros: 10 legal
    supplies: every supply pin connected
    endpoints: every endpoint constrained
    Design area 1296088 um^2 49% utilization.
    slack clk_core: setup 0.546 ns, hold -0.473 ns
    slack clk_adc: setup 4.535 ns, hold 0.409 ns
    slack clk_spi: setup 4.361 ns, hold 0.483 ns
    overflow: 0

==========================  ======  ======
figure                      pnr-06  pnr-07
==========================  ======  ======
decoders                    8       4
cells (flat, with buffers)  45,808  41,163
utilization at placement    48.1%   49.3%
clk_core setup slack (ns)   0.438   0.546
clk_core hold slack (ns)    -0.468  -0.473
clk_adc setup slack (ns)    4.599   4.535
clk_spi setup slack (ns)    4.312   4.361
global-route overflow       0       0
==========================  ======  ======

The worst clk_core path now ends in the CORDIC (``u_cordic.x[19]``). Hold is
read with ideal clocks and is set by the SRAM write data (``A_DIN``), which the
clock-tree stage must repair. Two checks outside the clock groups still fail
and were left for the constraints: the removal of the SPI clear at the
falling-edge MISO flops (-26.7 ns, as in pnr-03) and hold into ``u_hist_hi``
write data. The core side was kept at 1,693.44 um, so the die stays 2,405 um.

Not run here: clock trees, routing, the fast corner and the shift and bist
modes.

.. image:: pnr-07.png
   :width: 400
