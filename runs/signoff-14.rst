signoff-14: the first whole sign-off of the mends
==================================================

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record PNR_THREADS=8`` ran in a
clean clone at commit ``dd6ed6d`` (the mends of mends-01, with the ``neighbour``
case in the extra bench), from synthesis to the project checks, in 83 minutes.
The clone was not pulled while it ran. Its ``--record`` rows are not committed,
since signoff-15 replaces them.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3913 s
           fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 2 set aside)
   SIGNOFF FAIL tulear_rx_low_power (not signed off): 26 passed; failed: mutants; open: routing, exceptions

Every other check passed, ``routing`` and ``exceptions`` stayed open on their
tool rows, and the timing of the mends held: setup +0.503 ns (``scan_en`` into
the falling-edge SPI flops, shift, slow), +0.985 ns in the functional and BIST
modes, hold +0.053 ns, power 43.56 mW, coverage 99.21% of lines and 98.28% of
branches, the sync latency 18 cycles with no spread.

Two mutants survived that signoff-13 had not drawn or had caught: bit 29 of
``decoder_pool``'s receiving mask inverted, which leaves channel 29's offset
estimate running through a frame, and bit 0 of the Q mixer's sine-table
address stuck at 1. The locked cases hold the estimate on channels 5 and 20
alone, and none looks for a strong meter's image. The extra bench's ``mirror``
case (commit ``7ed001e``) catches both in the model and on RTL copies with the
two changes.

Three project checks failed on the layout, each a limit of the check or the
flow that the timed ``scan_en`` and the new synchronizer brought out (commit
``e12c8cc``):

===============  ===================================================  ===========================================
check            failure                                              cause and mend
===============  ===================================================  ===========================================
check-chains     chain 0 follows ``u_sync_soft_reset_adc.stage1``     the stitch took the synchronizers from the
                 with ``u_rst_cfg.stage1``                            hierarchy of ``rtl/``; ``FLOW_RTL_DIR`` names
                                                                      the release's own RTL
check-chains     ``scan_en`` reaches 0 of 6,023 scan flops            a hold delay cell at the root of the tree;
                                                                      the trace follows every repeater and fails
                                                                      an inverted enable
scan-shift       the last flop of chain 0 reaches no scan output      an inverter pair before the scan-out pad;
                                                                      the trace follows inverters, in pairs
power-units      ``rebuffer8032`` (before the ``bist_fail`` pad)      its driver counted for scan alone; fan-in
                 reaches no unit                                      votes go back through repeaters
===============  ===================================================  ===========================================

The clock reports (clk_core skew 0.199 ns, insertion 2.135 to 2.334 ns, hold
buffers 2.70%), current density, utilization (52.0%), the pad list and pad
antennas, spare reach, the delay from ``rst_n`` to ``host_irq`` and the kit's
antenna deck and its stricter reading (0 markers) passed.
