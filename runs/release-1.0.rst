release-1.0: the release bars on the build of signoff-06
========================================================

``signoff run signoff/tulear_rx.toml -j 10 --release`` judged the build that
``make signoff`` had made from the clean clone of commit 5bf1d71 (signoff-06),
from a checkout of the same commit in the project's usual place, so that the
lock check had its locked folder beside it. The run wrote to a folder of its
own and took 38 minutes.

.. code-block:: text

   SIGNOFF FAIL tulear_rx (not signed off): 29 passed; failed: routing;
   not applicable: frozen, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  routing      5 of 6 items passed, 980 s
           fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 105.000 1155.000 um, ...
   PASS  mutants      2 of 2 items passed, 1789 s
   PASS  drc          3 of 3 items passed, 2289 s
   PASS  lvs          26 of 26 items passed, 1829 s
   PASS  record       20 of 20 items passed, 0 s

At a release nothing may stay open, so the routing row, which the pending list
holds as a fault of the check, fails the run. It is the only bar that the
release holds open. Every other check passed, the mutants bar among them with
the main testbench alone (26 of 30 and 19 of 20), the lock compared, and the
record within 2% of ``runs/signoff.csv`` on all 20 items. The figures equal
signoff-06's. The bench check noted again that the eight runs took 56 s in
all, over the 40 s that it asks for.

Release 1.0 is therefore cut from commit 5bf1d71, whose build signoff-06,
handoff-01 and this run judged, and is not signed off. The commits after it
change documents and run records only.

====================================  ======================  ==================
run                                   verdict                 time
====================================  ======================  ==================
``make signoff`` (signoff-06)         SIGNOFF OPEN, exit 0    82 min
``make handoff`` (handoff-01)         PASS, 17 views          5 min
``signoff run --release``             SIGNOFF FAIL (routing)  38 min
====================================  ======================  ==================
