scan-01: scan shift on the placed netlist
=========================================

The scan shift simulation (``make scan-shift``) ran on the placed netlist of a
clean clone of commit 68b92a3, built with ``make synth place`` (41,163 cells,
6,002 flops). The chains derived from the chain order and the netlist are:

=====  =====  ===================  ==============  ===============
chain  flops  falling-edge flops   lockup latches  latency
=====  =====  ===================  ==============  ===============
0      1,501  0                    1               1,501 cycles
1      1,501  16                   1               1,500 cycles
2      1,500  0                    0               1,500 cycles
3      1,500  0                    0               1,500 cycles
=====  =====  ===================  ==============  ===============

Chain 0 runs from the ADC domain into clk_core, and chain 1 from the SPI domain
into clk_core, each through one latch. Chain 1 opens with the 16 falling-edge
flops of the SPI domain, so it is one cycle shorter than its flop count.

Every chain failed as soon as the first ones reached the middle of chain 1::

    chain 1: cycle 3001 gives 0, expected 1 (bit 1501)
    chain 0: latency 1501 cycles, 6004 bits checked, 2999 wrong
    chain 0: the random stream comes out at no lag within 8 cycles of 1501
    chain 2: latency 1500 cycles, 6005 bits checked, 2996 wrong

The zeros passed on all four chains, and no chain delivered a single one.

Cause and fix
-------------

In test mode each ``reset_sync`` hands its reset request straight to its
domain. For the ADC domain that request is ``rst_n & ~soft_reset_adc``, and for
the datapath ``core_rst_n & ~dsp_hold``. Both ``soft_reset_adc`` (in
``host_regs``) and ``dsp_hold`` (in ``rx_core``) are scan flops, in chain 1 at
places 476 and 1,015. A one shifted into either resets the ADC domain or the
whole datapath in the middle of the shift, and the chains that pass through it
are cleared. ``dsp_hold`` also resets to 1, so the datapath is held in reset
after ``rst_n`` in test mode.

The requests must come from the pin alone in test mode, which is the usual rule
for resets under scan. In a copy of the RTL, ``rx_core`` was changed to::

    assign adc_rst_request_n = rst_n & (~soft_reset_adc | test_mode);
    assign dsp_rst_request_n = core_rst_n & (~dsp_hold | test_mode);

With that change, synthesized and placed in the same way, every chain passed:

=================================  ==========  ================
figure                             as is       test-mode reset
=================================  ==========  ================
chains passing                     0 of 4      4 of 4
wrong bits (of 24,019 checked)     12,002      0
seeds passing                      none        1, 2 and 3
run time of the simulation         2 s         2 s
=================================  ==========  ================

The change has not been made in ``rtl/``. The crossings check treats the reset
bypass by mode and must be run again once it is.

Failure test
------------

``make test-scan-shift`` passed on the changed netlist. With the flop at place
750 of chain 2 shifting from the one at place 748, the simulation failed on
chain 2 alone::

    chain 2: latency 1500 cycles, 6005 bits checked, 1516 wrong
    chain 2: the random stream comes out after 1499 cycles (offset -1)

Not checked
-----------

The simulation runs without delays beyond the 100 ps on flop and latch
outputs, so the shift timing and the hold margin that the lockup latches give
are left to sign-off. ``scan_en`` is held at 1 throughout, so the simulation
shows that every flop sees it asserted, not that it also deasserts. Capture is
not simulated. The netlist has no clock tree yet, and the routed netlist has not
been run.
