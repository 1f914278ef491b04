release-1.2: the release bars on the spares' build of signoff-10
================================================================

``signoff run signoff/tulear_rx_spares.toml -j 8 --release`` judged the
spares' layout that ``make signoff`` had made in the clean clone of signoff-10,
in that clone beside the usual checkout, so that the lock check had its locked
folder to compare. The clone stood at commit a96dc1b, whose changes after
signoff-10's build touch only the hand-off and documents, and whose
``runs/signoff.csv`` held the figures that signoff-10 had recorded. ``make
handoff`` and ``make test-handoff`` ran on the same build (handoff-05). The
run wrote to a folder of its own and took 26 minutes (1,579 s to the end of
the mutants).

.. code-block:: text

   SIGNOFF FAIL tulear_rx_spares (not signed off): 30 passed; failed: routing;
   not applicable: rebuilt, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  sdc          31 of 31 items passed, 201 s
   PASS  frozen       8 of 8 items passed, 229 s
   FAIL  routing      5 of 6 items passed, 522 s
           fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 105.000 1155.000 um, ...
   PASS  lvs          26 of 26 items passed, 1021 s
   PASS  gatesim      18 of 18 items passed, 1277 s
   PASS  drc          3 of 3 items passed, 1318 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rtl          7 of 7 items passed, 1476 s
   PASS  mutants      2 of 2 items passed, 1579 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s

At a release nothing may stay open, so the routing row, which the pending list
holds as a fault of the check, fails the run, as it did for releases 1.0,
1.0.1 and 1.1. Every other check passed, the frozen check and the goals on the
spares' figures among them, and the record was within its bounds of the
figures that signoff-10 wrote to ``runs/signoff.csv`` on all 20 items.

handoff-05
----------

``make handoff`` on the same build wrote the 18 views of release 1.2 from the
spares' database, the spare list among them, and read each back in 166 s.
``make test-handoff`` then saw the read-back refuse a missing view (the LEF),
a fast model with slow delays, a model without derates and a spare list with
a spare that the netlist lacks and a wrong tie net.

.. code-block:: text

   view spare_list.txt                           27130 bytes
   handoff: func setup slack, slow_1p08V_125C: 0.4493 ns read back, 0.4493 ns at sign-off (build/signoff/tulear_rx_spares/report.json), 0.00% apart, limit 1%: PASS
   handoff: func hold slack, fast_1p32V_m40C: 0.0520 ns read back, 0.0520 ns at sign-off (build/signoff/tulear_rx_spares/report.json), 0.07% apart, limit 1%: PASS
   handoff: netlist with supplies: 144225 instances, 288580 supply pins connected, 0 open; final netlist: 144225 instances
   handoff: model slow_1p08V_125C: 16 ports against flat timing with the derates, at most 0.0038 ns apart, limit 0.01 ns
   handoff: model fast_1p32V_m40C: 16 ports against flat timing with the derates, at most 0.0033 ns apart, limit 0.01 ns
   handoff: spares: 280 listed, 280 in the netlist view on 105 tie nets, 0 differences
   handoff: PASS, 18 views built and read back; see build/handoff/readback.txt

The parasitic read-back leaves 316 drivers without parasitics: the 36 port
nets, as in every release, and the open outputs of the 280 spares, which have
no wire and which the check allows for since this release.
