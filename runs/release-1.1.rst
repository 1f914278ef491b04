release-1.1: the release bars on the ECO's build of signoff-09
==============================================================

``signoff run signoff/tulear_rx_ovr_irq.toml -j 10 --release`` judged the
ECO's layout that ``make signoff`` had made from the clean clone of commit
3b97212 (signoff-09), in that clone beside the usual checkout, so that the
lock check had its locked folder to compare, while ``make handoff`` and
``make test-handoff`` ran on the same build (handoff-04). The run wrote to a
folder of its own and took 43 minutes (2,567 s to the end of DRC).

.. code-block:: text

   SIGNOFF FAIL tulear_rx_ovr_irq (not signed off): 30 passed; failed: routing;
   not applicable: rebuilt, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  sdc          31 of 31 items passed, 864 s
   FAIL  routing      5 of 6 items passed, 995 s
           fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 105.000 1155.000 um, ...
   PASS  gatesim      18 of 18 items passed, 1276 s
   PASS  rtl          7 of 7 items passed, 1640 s
   PASS  lvs          26 of 26 items passed, 1928 s
   PASS  mutants      2 of 2 items passed, 2003 s
   PASS  drc          3 of 3 items passed, 2567 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s

At a release nothing may stay open, so the routing row, which the pending list
holds as a fault of the check, fails the run, as it did for releases 1.0 and
1.0.1. Every other check passed, the frozen check and the goals on the ECO's
figures among them, and the record was within its bounds of the figures that
signoff-09 wrote to ``runs/signoff.csv`` on all 20 items.

handoff-04
----------

``make handoff`` on the same build wrote the 17 views of release 1.1 from the
ECO's database and read each back in 270 s; ``make test-handoff`` then saw the
read-back refuse a missing view (the LEF), a fast model with slow delays and a model
without derates.

.. code-block:: text

   handoff: func setup slack, slow_1p08V_125C: 0.4493 ns read back, 0.4493 ns at sign-off (build/signoff/tulear_rx_ovr_irq/report.json), 0.01% apart, limit 1%: PASS
   handoff: func hold slack, fast_1p32V_m40C: 0.0520 ns read back, 0.0520 ns at sign-off (build/signoff/tulear_rx_ovr_irq/report.json), 0.09% apart, limit 1%: PASS
   handoff: netlist with supplies: 144278 instances, 288686 supply pins connected, 0 open; final netlist: 144278 instances
   handoff: model slow_1p08V_125C: 16 ports against flat timing with the derates, at most 0.0038 ns apart, limit 0.01 ns
   handoff: model fast_1p32V_m40C: 16 ports against flat timing with the derates, at most 0.0033 ns apart, limit 0.01 ns
   handoff: PASS, 17 views built and read back; see build/handoff/readback.txt
