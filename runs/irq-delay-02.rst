irq-delay-02: the delay from rst_n to host_irq at the pads of release 1.3, against its limit
==============================================================================================

Release 1.3 gives the delay from the fall of ``rst_n`` to the fall of
``host_irq`` at the pads a limit of 14.284 ns, two core periods, with 10 pF on
``host_irq`` (interface manual, Interrupt). Its functional constraints state
the figure as a maximum delay from ``rst_n`` to ``host_irq``, which the
sign-off timer cannot match, since the path crosses two asynchronous clears
(pending row ``tulear_rx_irq_polarity:exceptions:paths``). ``make
polarity-irq-delay`` ran among the project checks of 1.3 in signoff-11, on the
final DEF of the metal-only stage at commit 2fce117. It is ``make irq-delay``
of irq-delay-01 with the typical corner added, the constraints of 1.3, and the
limit read from those constraints.

.. code-block:: text

   irq_delay: slow rst_n to host_irq low max 9.268 ns min 8.330 ns
   irq_delay: slow max within the limit of 14.284 ns
   irq_delay: typ rst_n to host_irq low max 5.501 ns min 4.941 ns
   irq_delay: typ max within the limit of 14.284 ns
   irq_delay: fast rst_n to host_irq low max 3.614 ns min 3.243 ns
   irq_delay: fast max within the limit of 14.284 ns

The path is that of release 1.1, through the clears of the core's reset
synchronizer and of the ``host_irq`` register, since 1.3 put its exclusive OR
ahead of that register's ``D``:

.. code-block:: text

   Fanout       Cap      Slew     Delay      Time   Description
        2    0.2328    0.3080    0.2463    0.2463 v rst_n (in)
        1    0.0675    0.2862    0.8872    1.1335 v u_pad_rst_n/p2c (sg13g2_IOPadIn)
                       0.0420    0.0002    2.2419 v u_core.u_rst_core.stage2$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
        2    0.0083    0.0735    0.2087    2.4506 v u_core.u_rst_core.stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                       0.0842    0.0045    4.2767 v u_core.u_host_regs.host_irq$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_2)
        2    0.1203    0.3344    0.5047    4.7815 v u_core.u_host_regs.host_irq$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
        2   10.0000    3.5451    4.2682    9.5145 v u_pad_host_irq/pad (sg13g2_IOPadOut16mA)

The slow figures are 4 ps above those of 1.1 (9.264 and 8.326 ns). The
difference arises in the reset tree ahead of the ``host_irq`` register, whose
clear the reset now reaches at 4.2767 ns against 4.2720 ns, and was not traced
further. The longest path leaves 5.0 ns of the limit. ``make
test-irq-delay`` saw the check refuse the same layout with the limit set to
5 ns (slow max over it) and with constraints that state no limit.
