signoff-10: whole sign-off of releases 1.0.1, 1.1 and 1.2 from one clean clone
===============================================================================

A clean clone of commit 6821bf2, in a folder beside the usual checkout so that
the lock check had the locked folder to compare, ran ``make signoff
SIGNOFF_CORES=7 ECO_SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record PNR_THREADS=8``
from an empty build folder. It built release 1.0.1 to the filled GDS, ran the
ECO stage of release 1.1 on it and the spare stage of release 1.2 on that, and
streamed and filled both. It then ran the whole sign-off of 1.0.1 with
``--record`` and the project's checks on its layout, the whole sign-offs of
``signoff/tulear_rx_ovr_irq.toml`` and ``signoff/tulear_rx_spares.toml``
side by side with ``--record``, and the project's checks on the two ECO
layouts. The command was at version 1.6d. The make ended with status 0 after
89 minutes (18:33 to 20:02).

While 1.0.1's sign-off ran, the clone was brought to commit 3527844 by a pull.
The commits in between add the pending row of 1.2's routing fault, the run
record spares-01 with its pictures, the integration notes and a tools README
paragraph. None of them changes a file that a build, a sign-off check of 1.0.1
or a project check reads. The row was needed before 1.2 was judged, because
the first run of that configuration (spares-01) showed that the routing check
fails there as for the other two.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN tulear_rx (not signed off): 29 passed; open: routing;
   not applicable: frozen, rebuilt, levels, record
   SIGNOFF OPEN tulear_rx_ovr_irq (not signed off): 29 passed; open: routing;
   not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN tulear_rx_spares (not signed off): 29 passed; open: routing;
   not applicable: rebuilt, levels, faults, record

In each configuration the routing check failed on its top layer alone, with
the same 34 port nets on the TopMetal2 bond pads, the fault that the pending
list holds as a tool row (tried again here with version 1.6d):

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 506 s
           fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 105.000 1155.000 um, ...

Release 1.2
-----------

.. code-block:: text

   PASS  bench        14 of 14 items passed, 134 s
   PASS  slack        60 of 60 items passed, 179 s
   PASS  frozen       8 of 8 items passed, 237 s
           note: clock_tree: frozen.except allows 70 changes
           note: logic: frozen.except allows 70 changes
   PASS  lvs          26 of 26 items passed, 1062 s
   PASS  rtl          7 of 7 items passed, 1694 s
           note: not a full proof: 453 of 20128 compare points rest on 20000 random cycles
   PASS  gatesim      18 of 18 items passed, 1968 s
   PASS  mutants      2 of 2 items passed, 2138 s
   PASS  drc          3 of 3 items passed, 2205 s
           note: not counted: 829 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  goals        9 of 9 items passed, 0 s

   figures: power_mw=66.51 period_ns=7.142 setup_slack_ns=0.4493
   hold_slack_ns=0.052036 timed_endpoints=48971 cell_area_um2=7.7868e+05

The goals read cells_added 385 (at most 385), cells_moved 0 and nets_rerouted
106 (at most 106). Coverage stayed at 99.07% of lines and 98.61% of branches,
mutants at 26 of 30 and 19 of 20. The spares are invisible to timing: setup
+0.4493 ns and hold +0.0520 ns against +0.4493 and +0.0520 ns for 1.1, and the
same 48,971 endpoints timed. The project's checks on the spares' layout:

.. code-block:: text

   scan shift: pass after 3 s
   spare flops: 70 outside the chains and not shifted, their scan inputs tied low
   clk_core func slow: skew 0.286 ns over 4921 sinks (10 SRAM clock pins), limit 0.600 ns: PASS
   clk_core func slow: insertion 1.639 to 1.925 ns from the pad, limit 3.500 ns: PASS
   utilization: 52.49% of a core of 2555746 um2 (cells 778648 um2, macros 562909 um2), target 52%
   spares: 70 spare flops (spare_c*) outside the chains, scan inputs tied
   floorplan check: pass
   sg13g2_nand2_1        35     254.0    243.00  u_core.u_fstore0.u_sram_7866 at (1761.60, 1094.31)
   ties: 105 tie cells, 805 spare inputs tied, 280 spare outputs open
   spare_reach: PASS

Current density, the pad and bonding list, the pad antennas and memory BIST on
planted faults in the RTL and in the synthesized and final netlists passed as
well.

Releases 1.0.1 and 1.1
----------------------

Every figure that 1.0.1 and 1.1 recorded equals that of signoff-09, and
``runs/signoff.csv`` kept their rows unchanged. The bench of 1.1 now holds the
cases of review findings V6 and V11 in its ``ovr_irq`` run, and passed with
them (14 of 14, no note on run time). The clock reports of both now read the
final, filled layout with sign-off's extraction: clk_core skew 0.177 ns in
1.0.1 and 0.286 ns in 1.1 at the slow corner, insertion up to 1.925 ns in
both, where signoff-09 gave 0.163 and 0.267 ns from other extractions.

==================================  ==========  ==========  ==========
figure                              1.0.1       1.1         1.2
==================================  ==========  ==========  ==========
setup slack (ns)                    0.44928     0.44928     0.4493
hold slack (ns)                     0.051916    0.052045    0.052036
power on the workload (mW)          66.499      66.507      66.51
cell area (um2)                     770,820     770,930     778,680
clk_core skew, slow (ns)            0.177       0.286       0.286
utilization                         52.18%      52.19%      52.49%
DRC, seconds                        2,270       2,209       2,205
==================================  ==========  ==========  ==========

Not run here: the kit's antenna deck and its stricter reading on the layouts
of 1.1 and 1.2 (antenna-01 ran them on 1.0.1).
