signoff-11: whole sign-off of releases 1.0.1, 1.1, 1.2 and 1.3 from one clean clone
====================================================================================

A clean clone of commit 2fce117, in a folder beside the usual checkout so that
the lock check had the locked folder to compare, ran ``make signoff
SIGNOFF_CORES=6 ECO_SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record PNR_THREADS=8``
from an empty build folder, on that one commit from start to end. It built
release 1.0.1 to the filled GDS, ran the ECO stage of 1.1 on it, the spare
stage of 1.2 on that and the metal-only stage of 1.3 on the spares, and
streamed and filled each. It then judged the four layouts two side by side
(1.0.1 then 1.2 beside 1.1 then 1.3), each with ``--record`` on six cores,
while the kit's antenna deck and its stricter reading ran on the GDS of 1.1,
1.2 and 1.3 on two threads each, and then ran the project's checks on each
layout. The command was at version 1.6d. Every configuration now sets
``patience = 3`` (equiv-01). The make ended with status 0 after 142 minutes
(22:47 to 01:09).

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN tulear_rx (not signed off): 29 passed; open: routing;
   not applicable: frozen, rebuilt, levels, record
   SIGNOFF OPEN tulear_rx_ovr_irq (not signed off): 29 passed; open: routing;
   not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN tulear_rx_spares (not signed off): 29 passed; open: routing;
   not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN tulear_rx_irq_polarity (not signed off): 28 passed; open: routing, exceptions;
   not applicable: rebuilt, levels, faults, record

In each configuration the routing check failed on its top layer alone, with
the same 34 port nets on the TopMetal2 bond pads, the tool row of the pending
list (tried again here with version 1.6d). In 1.3 the exceptions check also
failed, on the bound from ``rst_n`` to ``host_irq``, which its pending row
holds open:

.. code-block:: text

   OPEN  exceptions   2 of 3 items passed, 583 s
           fail paths: 1 of 29 exceptions match no path in any mode: set_max_delay at
           .../build/polarity/src/constraints/func.sdc:10 [open: tool: the sign-off timer follows no ...]

Release 1.3
-----------

.. code-block:: text

   PASS  bench        15 of 15 items passed, 189 s
           note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
   PASS  frozen       12 of 12 items passed, 289 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  slack        60 of 60 items passed, 401 s
   PASS  lvs          26 of 26 items passed, 1317 s
   PASS  drc          3 of 3 items passed, 2653 s
   PASS  rtl          7 of 7 items passed, 2687 s
           note: not a full proof: 241 of 20131 compare points rest on 20000 random cycles
   PASS  gatesim      20 of 20 items passed, 2924 s
   PASS  mutants      2 of 2 items passed, 3164 s
   PASS  goals        11 of 11 items passed, 0 s

   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=18
   setup_slack_ns=0.4493 hold_slack_ns=0.052036 power_mw=66.518 timed_endpoints=48977

The frozen check held ports, pins, pin order, outline, placement, the base
layers, TopVia1 to TopMetal2 and the clock tree with ``spare_c14_dff0`` as
its one exception. The goals, written from the plan before the
configuration's first run, read 0 cells added, removed, resized and moved and
18 nets rerouted, the plan's 17 and the metal fill. Coverage stayed at 99.07%
of lines and 98.61% of branches, and mutants at 26 of 30 and 19 of 20. The
project's checks on the layout of 1.3:

.. code-block:: text

   xcheck: pass
   spare flops: 70 outside the chains and not shifted, their scan inputs tied low
   scan shift: pass after 3 s
   bist fault: pass on metal_eco after 9 s
   clk_core func slow: skew 0.285 ns over 4922 sinks (10 SRAM clock pins), limit 0.600 ns: PASS
   utilization: 52.49% of a core of 2555746 um2 (cells 778648 um2, macros 562909 um2), target 52%
   floorplan check: pass
   spare_reach: 48313 standard cells, 5 spares used by the ECO, free spares reported without a bar
   sg13g2_mux2_1         33     598.8    450.66  _68380_ at (1086.24, 1222.83)
   irq_delay: slow rst_n to host_irq low max 9.268 ns min 8.330 ns
   irq_delay: slow max within the limit of 14.284 ns
   mask_layers: metal 37 layers, 12 changed; base 20 layers, 0 changed
   mask_layers: changed masks: Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
   mask_layers: PASS

Current density, the pad and bonding list and the pad antennas passed as
well. The mask comparison with 1.2 counts, on the changed layers, 19 Via1, 53
Metal2, 54 Via2, 53 Metal3, 44 Via3, 33 Metal4, 33 Via4 and 16 Metal5 shapes
of drawing, and 86, 153, 290 and 266 fill shapes on Metal2 to Metal5. Metal1
does not change, since the router reaches the pins from Metal2, and the GDS
step fills Metal1 outside the core alone.

Antenna decks
-------------

.. code-block:: text

   antenna_markers: build/eco/antenna/kit/tulear_rx_tulear_rx_antenna.lyrdb: 0 markers
   antenna_markers: build/eco/antenna/strict.lyrdb: 0 markers
   antenna_markers: build/spares/antenna/kit/tulear_rx_tulear_rx_antenna.lyrdb: 0 markers
   antenna_markers: build/spares/antenna/strict.lyrdb: 0 markers
   antenna_markers: build/polarity/antenna/kit/tulear_rx_tulear_rx_antenna.lyrdb: 0 markers
   antenna_markers: build/polarity/antenna/strict.lyrdb: 0 markers

Both decks found no marker on the GDS of 1.1, 1.2 and 1.3, and the marker
check found none at the eight output pads. Each pair took 37 to 43 minutes
side by side. The decks did not run on 1.0.1 here; antenna-01 ran them on the
layout of commit 5bf1d71 and found no marker.

Releases 1.0.1, 1.1 and 1.2
---------------------------

Every figure that 1.0.1, 1.1 and 1.2 recorded equals that of signoff-10, and
``runs/signoff.csv`` kept their rows unchanged. With ``patience = 3`` the rtl
check's solver step finished and left only multiplier product bits to random
cycles: 246 of 20,125 points in 1.0.1 and 242 of 20,128 in 1.1 and 1.2,
against 455 and 453 in signoff-10. The bench checks of 1.1 and 1.2 noted that
their nine runs took 44 s and 47 s in all, under the load of the two lanes and
the decks, over the 40 s at which the check calls gatesim and mutants slow.

==================================  ==========  ==========  ==========  ==========
figure                              1.0.1       1.1         1.2         1.3
==================================  ==========  ==========  ==========  ==========
setup slack (ns)                    0.44928     0.44928     0.4493      0.4493
hold slack (ns)                     0.051916    0.052045    0.052036    0.052036
power on the workload (mW)          66.499      66.507      66.51       66.518
cell area (um2)                     770,815     770,928     778,675     778,675
clk_core skew, slow (ns)            0.177       0.286       0.286       0.285
utilization                         52.18%      52.19%      52.49%      52.49%
RTL points on random cycles         246         242         242         241
DRC, seconds                        2,334       2,486       2,964       2,653
==================================  ==========  ==========  ==========  ==========
