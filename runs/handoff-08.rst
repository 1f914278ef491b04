handoff-08: the views of 2.0 with the mends
============================================

``make handoff`` ran in the clean clone of signoff-15 (commit ``e12c8cc``) on
its build and built the 18 views of release 2.0 into ``build/handoff/`` in
299 s. Every view was built, and the read-back netlist gives sign-off's slack:

.. code-block:: text

   func setup slack, slow_1p08V_125C: 0.9775 ns read back, 0.9775 ns at sign-off, 0.00% apart, limit 1%: PASS
   func hold slack, fast_1p32V_m40C: 0.0701 ns read back, 0.0701 ns at sign-off, 0.04% apart, limit 1%: PASS
   handoff: spares: 264 listed, 0 used, 264 in the netlist view on 99 nets, 0 differences
   handoff: FAIL, 3 failed; see build/handoff/readback.txt

The check fails on the timing models of the SPI pins, whose hold-side slack
in the models is larger than flat timing's by more than the 10 ps allowed:

.. code-block:: text

   FAIL: the slow_1p08V_125C model gives spi_cs_n slack 7.2483 and 11.1303 ns, flat timing with the derates 7.2483 and 11.0880 ns
   FAIL: the slow_1p08V_125C model gives spi_miso slack 2.7139 and 4.7629 ns, flat timing with the derates 2.7139 and 4.7500 ns
   FAIL: the fast_1p32V_m40C model gives spi_cs_n slack 8.7303 and 10.3531 ns, flat timing with the derates 8.7303 and 10.3425 ns

The setup side of every port and the hold side of the ADC pins agree within
0.1 ps; ``spi_mosi`` is 7.7 ps apart. The models are optimistic by 42 ps at
most on paths with more than 4.7 ns of slack, so no margin that an integrator
relies on is lost, but the views do not meet the project's own bar and are not
released. handoff-07 (``b4ada4d``) read these ports within 3.8 ps; the cause of
the difference on the layout of the mends was not found here. ``make
test-handoff`` was stopped before it ended and did not run.
