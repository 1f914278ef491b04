handoff-10: the views of 2.0 with the core ring's nets 5 um apart
=================================================================

``make handoff HANDOFF_THREADS=2`` built the 18 views of 2.0 on signoff-18's
build, in its clone at ``c220c2a``, and read them back in 181 s.

.. code-block:: text

   handoff: func setup slack, slow_1p08V_125C: 0.9655 ns read back, 0.9655 ns at sign-off (build/signoff/tulear_rx_low_power/report.json), 0.00% apart, limit 1%: PASS
   handoff: func hold slack, fast_1p32V_m40C: 0.0695 ns read back, 0.0695 ns at sign-off (build/signoff/tulear_rx_low_power/report.json), 0.06% apart, limit 1%: PASS
   handoff: gds: top tulear_rx, 2310.00 by 2310.00 um, 57 layers, 120 cells placed, 0 without layout
   handoff: model slow_1p08V_125C: 16 ports against flat timing with the derates, at most 0.0001 ns apart, limit 0.01 ns
   handoff: model fast_1p32V_m40C: 16 ports against flat timing with the derates, at most 0.0000 ns apart, limit 0.01 ns
   handoff: spares: 304 listed, 0 used, 304 in the netlist view on 114 nets, 0 differences
   handoff: PASS, 18 views built and read back; see build/handoff/readback.txt

The abstract holds 34 pins, 4 supply pins and 16,140 obstruction shapes at
each corner; it was not compared shape by shape with handoff-09's. The spare
list holds the 304 spares of the 38 clusters (288 of 36 in handoff-09).

``make test-handoff`` on the same build then passed (67 s): the hand-off check
refused a wrong slack, a report without its setup figure, an empty view, the
slow delays in the fast model, a model without the derates and a changed spare
list.
