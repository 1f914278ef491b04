Host interface and memory test
==============================

The host reaches the chip through ``spi_slave`` (clk_spi), which frames the SPI
bytes and passes each register access to ``host_regs`` (clk_core) through a hold
register and a toggle. ``host_regs`` holds the register map of the interface
manual, drives the datapath's control inputs and returns read data through a
second hold register and toggle. ``mbist`` (clk_core) owns the memories' test
ports. It clears the five datapath memories after every reset of the datapath and
runs March C- on all ten macros when ``bist_en`` is raised.

Ports
-----

spi_slave
~~~~~~~~~

==================  ===  ==============================================================
signal              dir  function
==================  ===  ==============================================================
clk                 in   ``spi_sclk``
rst_n               in   ``rst_n`` pad, not synchronized
test_mode           in   keeps ``spi_cs_n`` from clearing the shift logic
spi_cs_n            in   pad
spi_mosi            in   pad, sampled on the rising edge
spi_miso            out  pad, from a falling-edge flop
armed               in   ``host_regs.spi_armed``
req_toggle          out  flips once for every request
req_write           out  write request
req_first           out  first read of a transaction
req_addr[7:0]       out  register address
req_wdata[15:0]     out  write data
ret_toggle          in   ``host_regs.ret_toggle``
ret_data[15:0]      in   ``host_regs.ret_data``
==================  ===  ==============================================================

host_regs
~~~~~~~~~

Parameters: ``NUM_DECODERS``, ``ADC_CONFIG_RESET`` (``5'h1E``, from the front
end's section), ``THRESH_S_RESET``, ``THRESH_T_RESET`` and ``THRESH_C_RESET``
(192, from the correlator's section).

==========================================  ===  ==============================================================
signal                                      dir  function
==========================================  ===  ==============================================================
clk, rst_n                                  in   clk_core, ``core_rst_n``
spi_cs_n                                    in   pad, synchronized here
spi_armed                                   out  ``spi_cs_n`` was seen high since reset
req_*                                       in   from ``spi_slave``
ret_toggle, ret_data[15:0]                  out  read data and acknowledge to ``spi_slave``
soft_reset_adc, soft_reset_dsp              out  ``CONTROL`` bits
coef_valid                                  out  ``CONTROL.coef_valid``
host_irq                                    out  registered
dsp_in_reset                                in   the datapath reset is asserted
adc_ovr, adc_running                        in   synchronized in ``rx_core``
cfg_data[36:0], cfg_toggle                  out  configuration hold register and toggle to the front end
coef_wr, coef_addr[7:0], coef_data[15:0]    out  tap request, ``coef_wr`` a one-cycle pulse
coef_ack                                    in   the tap has been written
thresh_s, thresh_t, thresh_c [9:0]          out  thresholds
block_count[31:0]                           in   timestamp source
lat_min, lat_max [4:0]                      in   latency monitor
lat_clear                                   out  one-cycle pulse
busy, flag_drops, store_drops, crc_errors   in   decoder status and counters
counters_clear                              out  one-cycle pulse
frame_count[3:0], rd_data[15:0], rd_valid   in   frame store
rd_req, pop                                 out  one-cycle pulses
bist_active, bist_done, bist_fail           in   from ``mbist``
==========================================  ===  ==============================================================

mbist
~~~~~

==========================================  ===  ==============================================================
signal                                      dir  function
==========================================  ===  ==============================================================
clk, rst_n                                  in   clk_core, ``core_rst_n``
bist_en                                     in   synchronized ``bist_en`` pad
soft_reset_dsp                              in   ``CONTROL.soft_reset_dsp``
hold_dsp                                    out  holds the datapath in reset, registered
bist_active                                 out  March test running
bist_done, bist_fail                        out  registered, to the pads and ``STATUS``
bist_<macro>_sel, _req, _we, _addr, _wdata  out  one set for each macro, each bit from a flop
<macro>_rdata                               in   the wrapper's registered read data
==========================================  ===  ==============================================================

The macros are ``dline``, ``coef``, ``fftbuf``, ``chstate``, ``hist_lo``,
``hist_hi`` and ``fstore0`` to ``fstore3``.

SPI slave
---------

The shift register, the bit counter, the command state and the transmit register
are reset asynchronously by ``rst_n & (~spi_cs_n | test_mode)``. The slave has no
reset synchronizer, because ``spi_sclk`` runs only inside a transaction, and the
fall of ``spi_cs_n`` releases this reset. The recovery check on ``spi_cs_n``
against the first rising edge times that release. The request registers, the
request toggle and the read-data synchronizer are reset by ``rst_n`` alone, so
that the toggles of both sides stay in step across transactions.

A command is accepted only when ``armed`` is high at the eighth rising edge.
``host_regs`` sets ``spi_armed`` when it has seen ``spi_cs_n`` high through
``sync_2ff`` after ``core_rst_n``, and clears it only with ``core_rst_n``. A
transaction that was running when ``rst_n`` rose therefore finds ``armed`` low
and is ignored whatever its framing, and the next transaction finds it high. The
200 ns of ``spi_cs_n`` high that the interface manual asks for covers the reset
synchronizer (2 core cycles), ``sync_2ff`` (2 to 3) and the flop.

The receive side counts bits on the rising edge. A request is issued on the
rising edge at these points:

===================  ================================  ==============================================================
request              rising edge of ``spi_sclk``       captured
===================  ================================  ==============================================================
read                 16, the last bit of the           ``req_addr`` from the address byte as it completes,
                     address byte                      ``req_first`` set, ``req_write`` clear
burst continuation   25 + 16n, the first bit of each   ``req_addr`` from the held address, ``req_first`` and
                     read data halfword                ``req_write`` clear
write                32 + 16n, the last bit of each    ``req_addr`` from the held address, ``req_wdata`` from the
                     data halfword                     halfword as it completes, ``req_write`` set, ``req_first``
                                                       clear
===================  ================================  ==============================================================

Edges are counted from the fall of ``spi_cs_n``, the first rising edge being
edge 1, and ``n`` counts from 0. Every request flips ``req_toggle``, and
``req_wdata`` changes only with a write. A write burst therefore issues one
write for every complete halfword, and a halfword cut short by ``spi_cs_n``
issues none.

A continuation is issued at the first bit of a halfword and fetches the
halfword after it, so a read that stops at a halfword boundary has fetched one
halfword more than it shifted out. ``host_regs`` keeps such a halfword of
``FRAME_DATA`` and returns it at the next transaction's first frame read. The
transmit register loads ``ret_data`` on the falling edge after edge 24 and
after every sixteenth edge from then on (40, 56 and so on). It loads zero when
``ret_toggle`` has not yet come back level with ``req_toggle``.

host_regs
---------

The rule that the host sees is given in the interface manual's Interrupt
section. It is implemented by three registers in the control and status block.
Only ``core_rst_n`` resets them, and unlike ``coef_valid`` none of them is
cleared by the soft resets or by BIST. In the table ``adc_ovr`` is the input of
``host_regs``, the level after ``sync_2ff``, and ``write_status`` is high in the
execute cycle of a write to ``STATUS``.

====================  ========================================================================
register              next value at the rising edge of clk_core
====================  ========================================================================
``ovr_sticky``        ``adc_ovr | (ovr_sticky & ~(write_status & cmd_wdata[2]))``
``ovr_irq_enable``    ``cmd_wdata[4]`` in the execute cycle of a write to ``CONTROL``, else held
``host_irq``          ``(irq_enable & frame_ready) | (ovr_irq_enable & ovr_sticky)``
====================  ========================================================================

``ovr_sticky`` is read as ``STATUS.adc_ovr``. A new overrange wins over a W1C
in the same cycle, and the bit cannot be cleared while the level stays high.
``frame_ready`` is ``frame_count != 0`` with the datapath out of reset.
``ovr_irq_enable`` and the second term of ``host_irq`` are part of release 1.1.
In release 1.0.1, ``CONTROL[4]`` reads zero and ``host_irq`` is
``irq_enable & frame_ready`` alone.

An overrange reaches ``host_irq`` through these stages. The edges are the
rising edges of clk_core after ``ovr_level`` changes. When the first edge comes
too close to that change for the synchronizer to take it, every later stage
follows one edge later.

============================  ========  =================================================  =======
stage                         clock     reset                                              edge
============================  ========  =================================================  =======
``ovr_level``                 clk_adc   front end (``rst_n`` or ``soft_reset_adc``)        start
``sync_2ff`` (two flops)      clk_core  ``core_rst_n``                                     1 and 2
``ovr_sticky``                clk_core  ``core_rst_n``                                     3
``host_irq``                  clk_core  ``core_rst_n``                                     4
============================  ========  =================================================  =======

``ovr_level`` in ``adc_frontend`` samples the pad on every rising edge of
clk_adc and is not gated by ``adc_enable``. An overrange is therefore recorded
even while the ADC is disabled. A single overrange sample holds ``ovr_level``
for one ADC period (19.531 ns), which spans at least two rising edges of
clk_core, and the synchronizer always catches it. In ``soft_reset_adc``,
``ovr_level`` is held low and ``ovr_sticky`` keeps its value. A W1C clears
``ovr_sticky`` at the edge that ends the execute cycle, and ``host_irq`` falls
one edge later.

Verification
------------

The unit testbench (``tests/unit/host/run.sh``) runs ``spi_slave``,
``host_regs`` and ``mbist`` with the memory wrappers and the kit's SRAM models
in three cases:

.. list-table::
   :header-rows: 1
   :widths: 10 78 12

   * - run
     - contents
     - result
   * - regs
     - reset values, every register, write bursts, overrange W1C against a new overrange, configuration loads, 24 taps with random service times and one late tap, taps in reset, frames read in bursts split at every point, pops, reads in reset, unknown command, cut halfwords, ``rst_n`` in mid-transaction, reset ending with ``spi_cs_n`` low, first transaction after reset
     - pass
   * - bist
     - clear after reset, March test passing in 5,125 cycles, registers during the test, clear after the test, test stopped early
     - pass
   * - fault
     - March test on the stuck cell gives ``bist_fail`` with ``bist_done``
     - pass

The runs also pass in a four-state simulator, where the bench checks that no
output of the three units is unknown after reset. In simulation ``rst_n`` must
fall after time zero, because the slave sees no clock edge during reset and its
flops are reset only by the edge of ``rst_n``.

The netlists that synthesis makes of the three units pass the same runs at
gate level, with the kit's cell models, from an unknown start.

The bench was seen to fail on a wrong expected value of ``ID``, and the
``rst_n`` run was seen to fail with the ``armed`` check removed from the slave.

Size
----

Synthesis of each unit alone at the slow corner gives these figures. The
planned budget is 1,500 cells for the slave with the registers and 800 for
``mbist``.

=============  =====  =========  ===============================================
unit           cells  registers  note
=============  =====  =========  ===============================================
``spi_slave``  240    77         36 ns of slack at 80 ns
``host_regs``  1,051  242        1.9 ns of slack at 7.142 ns, read multiplexer
``mbist``      1,026  57         527 of the cells are buffers on its own output
                                 ports, which the flat design does not have
=============  =====  =========  ===============================================

Synthesis merges the per-macro select and request flops of ``mbist`` that
carry the same value, which is why it counts 57 registers. A merged flop drives
every macro from one place, so the layout may need them kept apart.
