handoff-09: the views of 2.0 with the five mends
================================================

``make handoff HANDOFF_THREADS=2`` built the 18 views of 2.0 on signoff-17's
build, in its clone at ``bd19e51``, and read them back in 225 s. The timing
models are written as commit ``1833bad`` writes them: hold and removal checks
with their minimum value, and the early clock-to-output arcs from the minimum
delays.

.. code-block:: text

   handoff: func setup slack, slow_1p08V_125C: 0.9610 ns read back, 0.9610 ns at sign-off, 0.00% apart, limit 1%: PASS
   handoff: func hold slack, fast_1p32V_m40C: 0.0734 ns read back, 0.0734 ns at sign-off, 0.06% apart, limit 1%: PASS
   handoff: model slow_1p08V_125C: 16 ports against flat timing with the derates, at most 0.0001 ns apart, limit 0.01 ns
   handoff: model fast_1p32V_m40C: 16 ports against flat timing with the derates, at most 0.0001 ns apart, limit 0.01 ns
   handoff: PASS, 18 views built and read back

==========================  ==================  ==================
worst model against flat    handoff-08          handoff-09
==========================  ==================  ==================
slow corner                 42.3 ps             0.1 ps
fast corner                 10.6 ps             0.1 ps
==========================  ==================  ==================

handoff-08's models of ``spi_cs_n`` and ``spi_miso`` had taken the removal
margin of the SPI registers' reset at the setup analysis's slew, and the early
clock-to-output arcs from the maximum delays.
