release-1.3: the release bars on the metal-only build of signoff-11
====================================================================

``signoff run signoff/tulear_rx_irq_polarity.toml -j 6 --release --out
build/signoff/release_1.3`` judged the layout of release 1.3 that ``make
signoff`` had made in the clean clone of signoff-11, in that clone, with
``runs/signoff.csv`` holding the figures that signoff-11 had recorded. It
started on commit 2fce117, the commit of signoff-11. While it ran, the clone
was pulled to commit 68258ac, whose two commits change the tools' notes and
the hand-off check's reading of the spare list, neither of which a sign-off
check reads. The run took 34 minutes.

.. code-block:: text

   SIGNOFF FAIL tulear_rx_irq_polarity (not signed off): 29 passed; failed: routing, exceptions;
   not applicable: rebuilt, levels, faults

   PASS  frozen       12 of 12 items passed, 198 s
   PASS  slack        60 of 60 items passed, 451 s
   FAIL  routing      5 of 6 items passed, 513 s
           fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 105.000 1155.000 um, ...
   FAIL  exceptions   2 of 3 items passed, 869 s
           fail paths: 1 of 29 exceptions match no path in any mode: set_max_delay at .../func.sdc:10
   PASS  lvs          26 of 26 items passed, 1253 s
   PASS  drc          3 of 3 items passed, 1419 s
   PASS  gatesim      20 of 20 items passed, 1750 s
   PASS  rtl          7 of 7 items passed, 1805 s
   PASS  mutants      2 of 2 items passed, 2063 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s

At a release nothing may stay open, so the two rows that the pending list
holds as tool rows, the routing check's top layer and the bound from ``rst_n``
to ``host_irq`` that the timer cannot match, fail the run. Every other check
passed, the frozen check with the base layers and the goals among them, and
the record was within its bounds of signoff-11's figures on all 20 items.

handoff-06
----------

``make handoff`` on the same build, at commit 68258ac, wrote the 19 views of
release 1.3 from the database of the metal-only stage, the spare list with
its used spares marked and the mask list among them, and read each back in
154 s. Its first try, at 2fce117, failed on the read-back of the spare list,
whose line now counts the used spares, which the check's pattern did not
allow for; commit 68258ac reads it. ``make test-handoff`` then saw the
read-back refuse a missing view, a fast model with slow delays, a model
without derates and a spare list with a missing spare and a wrong tie net.

.. code-block:: text

   handoff: func setup slack, slow_1p08V_125C: 0.4493 ns read back, 0.4493 ns at sign-off (build/signoff/tulear_rx_irq_polarity/report.json), 0.00% apart, limit 1%: PASS
   handoff: func hold slack, fast_1p32V_m40C: 0.0520 ns read back, 0.0520 ns at sign-off (build/signoff/tulear_rx_irq_polarity/report.json), 0.07% apart, limit 1%: PASS
   handoff: netlist with supplies: 144225 instances, 288580 supply pins connected, 0 open; final netlist: 144225 instances
   handoff: model slow_1p08V_125C: 16 ports against flat timing with the derates, at most 0.0038 ns apart, limit 0.01 ns
   handoff: model fast_1p32V_m40C: 16 ports against flat timing with the derates, at most 0.0032 ns apart, limit 0.01 ns
   handoff: spares: 280 listed, 5 used, 280 in the netlist view on 116 nets, 0 differences
   handoff: PASS, 19 views built and read back; see build/handoff/readback.txt

The functional constraints of the hand-off carry the bound of 14.284 ns from
``rst_n`` to ``host_irq``. ``mask_layers.txt`` is the comparison of
signoff-11, which the hand-off takes only from a passed run.
