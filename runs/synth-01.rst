synth-01 and synth-02: first synthesis of the whole design
==========================================================

Both runs synthesized ``tulear_rx`` with ``NUM_DECODERS`` at 8 against
``constraints/func.sdc`` at the slow corner, clk_core at 7.142 ns from the start.

synth-01 took the first complete wiring of ``rx_core``. Synthesis reported the
clock missed by 22.73 ns and relaxed the whole of clk_core to suit one path,
from ``spi_cs_n`` to ``u_core.u_host_regs.u_sync_cs_n.stage1`` (the log lines
are kept in ``tools/logs``). ``spi_cs_n`` is timed against the falling edge of
``spi_sclk`` with its 28 ns budget, so its arrival is 68 ns, and the bound of
one core period on crossings from clk_spi to clk_core then covers the pin as
well. The constraints now bound that path by the arrival plus one core period
(75.142 ns). The same run dropped the unread scan pads, which synthesis now
keeps by ``set_dont_touch``.

synth-02 ran at commit d445a66 with both fixes. Its timing, by synthesis's own
report with longer wires and less repair than the router applies:

=========  ==========  =========================================================
clock      worst (ns)  path
=========  ==========  =========================================================
clk_adc    -1.427      ``adc_frontend`` divider to ``comb_value[38]``, 84 gates
clk_core   -1.007      ``channelizer`` output products (``partial_first_high``)
clk_spi    +4.59       ``spi_miso`` through its pad, with ideal clocks
=========  ==========  =========================================================

TNS is -87.4 ns. Synthesis's estimate of the layout misses clk_core by 0.26 ns
with ideal clocks. Placement of this netlist, with its timing repair, met
clk_core with 0.438 ns to spare (pnr-06).

Cells by unit
-------------

The counts come from ``make synth-units``, a second build that keeps each cell
under its module. Buffers and tie cells are left out, as are pads and macros.

======================  ========  ==========  ========
unit                       cells   registers      plan
======================  ========  ==========  ========
adc_frontend               7,034       1,011     5,000
channelizer               15,862       1,836     8,000
discriminator              3,150         408     3,500
sync_correlator            2,620         538     4,000
decoder_pool              10,161       1,753     8,000
frame_store                1,483         301     1,500
spi_slave, host_regs       1,255         319     1,500
mbist                        577          87       800
memory wrappers            1,248         432
rx_core                      160          15
total                     43,550       6,700    31,000
======================  ========  ==========  ========

Builds with 4 and 12 decoders gave a pool of 5,398 and 14,862 cells, so one
frame decoder takes 1,183 cells and the pool about 666 more. The design comes
nearest to 31,000 cells at ``NUM_DECODERS`` = 4, with 38,622 cells. The
channelizer (twice its estimate) and the front end (1.4 times) account for most
of the excess. Registers are kept by name for the equivalence check, which costs
about 5% of cells.

Not checked here: hold, which needs the clock trees, and the other two modes.
