release-1.0.1: the release bars on the build of signoff-08
==========================================================

``signoff run signoff/tulear_rx.toml -j 10 --release`` judged the build that
``make signoff`` had made from the clean clone of commit 56fc84b (signoff-08),
in that clone beside the usual checkout, so that the lock check had its locked
folder to compare, after ``make handoff``, ``make test-handoff`` and
``make correlation`` on the same build. The run wrote to a folder of its own and
took 40 minutes (2,384 s).

.. code-block:: text

   SIGNOFF FAIL tulear_rx (not signed off): 30 passed; failed: routing;
   not applicable: frozen, rebuilt, levels

   PASS  lock         2 of 2 items passed, 0 s
   PASS  sdc          31 of 31 items passed, 891 s
   FAIL  routing      5 of 6 items passed, 984 s
           fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 105.000 1155.000 um, ...
   PASS  mutants      2 of 2 items passed, 1910 s
   PASS  drc          3 of 3 items passed, 2363 s
   PASS  faults       2 of 2 items passed, 12 s
   PASS  record       20 of 20 items passed, 0 s

At a release nothing may stay open, so the routing row, which the pending list
holds as a fault of the check, fails the run, as it did for release 1.0. Every
other check passed: the lock compared, the sdc check with the constraints of
1.0.1, both planted faults caught, and the record within 2% of
``runs/signoff.csv`` on all 20 items. The figures equal signoff-08's. The bench
check noted again that the eight runs took 56 s in all, over the 40 s that it
asks for.

Release 1.0.1 is therefore cut from commit 56fc84b, whose build signoff-08,
handoff-03 and this run judged, and is not signed off.

=============================  =======================  ======
run                            verdict                  time
=============================  =======================  ======
``make signoff`` (signoff-08)  SIGNOFF OPEN, exit 0     81 min
``make handoff`` (handoff-03)  PASS, 17 views           4 min
``make test-handoff``          five bad inputs refused  2 min
``signoff run --release``      SIGNOFF FAIL (routing)   40 min
=============================  =======================  ======
