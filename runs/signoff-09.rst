signoff-09: whole sign-off of releases 1.0.1 and 1.1 from one clean clone
===========================================================================

A clean clone of commit 3b97212, in a folder beside the usual checkout so that
the lock check had the locked folder to compare, ran ``make signoff
SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record PNR_THREADS=8`` from an empty build
folder: synthesis and layout of release 1.0.1 to the filled GDS, its whole
sign-off with ``--record`` and the project's checks on its layout, then the ECO
stage of release 1.1 on that layout (eco-01), the whole sign-off of the ECO
configuration ``signoff/tulear_rx_ovr_irq.toml`` with ``--record`` and the
project's checks on the ECO's layout. The command was at version 1.6d. The
make ended with status 0 after 139 minutes (11:22 to 13:41): about 67 minutes
to the end of 1.0.1's checks, 72 s for the ECO stage and 73 s for its fill, and
68 minutes for the ECO's sign-off and checks. DRC ended last in each sign-off,
at 3,654 s and 3,834 s.

An earlier try of this run, in another clean clone at c2b1d07 and then, for
the ECO part, at a2d3b52, ended release 1.0.1's sign-off OPEN on the routing
row alone with these same figures; its machine was replaced before the run of
record was written, and its logs are gone. Nothing that either release's
build or sign-off reads differs between a2d3b52 and 3b97212, which changes a
tools README alone.

Release 1.0.1
-------------

.. code-block:: text

   SIGNOFF OPEN tulear_rx (not signed off): 29 passed; open: routing;
   not applicable: frozen, rebuilt, levels, record

   PASS  bench        13 of 13 items passed, 49 s
   PASS  slack        60 of 60 items passed, 147 s
   OPEN  routing      5 of 6 items passed, 890 s
           fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 105.000 1155.000 um, ...
   PASS  mutants      2 of 2 items passed, 1320 s
   PASS  lvs          26 of 26 items passed, 1651 s
   PASS  drc          3 of 3 items passed, 3654 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared

   figures: power_mw=66.499 period_ns=7.142 setup_slack_ns=0.44928
   hold_slack_ns=0.051916 timed_endpoints=48962 exceptions=26

The synthesized netlist and the final DEF are byte for byte those of
signoff-08, and every figure is the same. ``runs/signoff.csv`` was rewritten
unchanged for this configuration. The project's checks passed as in
signoff-08: clk_core skew 0.163 ns and insertion 1.657 to 1.820 ns at the slow
corner, the scan shift through four chains of 1,502, 1,500, 1,500 and 1,500
flops, memory BIST on planted faults in the RTL, the synthesized and the final
netlists, and the chain trace of the final DEF.

Release 1.1
-----------

.. code-block:: text

   SIGNOFF OPEN tulear_rx_ovr_irq (not signed off): 29 passed; open: routing;
   not applicable: rebuilt, levels, faults, record

   PASS  bench        14 of 14 items passed, 80 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  frozen       6 of 6 items passed, 309 s
           note: placement: frozen.except allows 8 changes
   PASS  coverage     3 of 3 items passed, 314 s
   OPEN  routing      5 of 6 items passed, 937 s
           fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 105.000 1155.000 um, ...
   PASS  gatesim      18 of 18 items passed, 1075 s
   PASS  rtl          7 of 7 items passed, 1459 s
           note: not a full proof: 453 of 20128 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1488 s
   PASS  lvs          26 of 26 items passed, 1692 s
   PASS  drc          3 of 3 items passed, 3834 s
           note: not counted: 829 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  goals        9 of 9 items passed, 0 s

   figures: power_mw=66.507 period_ns=7.142 setup_slack_ns=0.44928
   hold_slack_ns=0.052045 timed_endpoints=48971 exceptions=26 synth_cells=41205

Every check but routing passed, and routing failed on the same 34 port pins on
the TopMetal2 bond pads as in release 1.0.1: the pending row
``tulear_rx_ovr_irq:routing:top_layer`` holds it, with the reason starting
``tool:``. The frozen check held ports, pins, pin order, outline and the place
of every start cell, with the 8 swept gates as its listed exceptions, and the
goals on its figures (cells added at most 14, moved 0, nets rerouted at most
94) passed with 14, 0 and 66. Coverage of the patched RTL reads 99.07% of
lines and 98.61% of branches, the mutants 26 of 30 and 19 of 20 with the
survivors of 1.0.1 (0, 15, 16, 28 and control 97). The bench check noted that
its nine runs took 43 s, over the 40 s at which it calls gatesim and mutants
slow. Setup is 0.449276 ns against 0.449277 ns for 1.0.1, and hold 0.052045 ns
against 0.051916 ns.

Project checks on the ECO's layout
----------------------------------

.. code-block:: text

   XCHECK PASS
   chain 1: latency 1500 cycles, 6010 bits checked, 0 wrong
   scan shift: pass after 3 s
   bist fault: pass on eco
   clk_core func slow: skew 0.267 ns over 4921 sinks (10 SRAM clock pins), limit 0.600 ns: PASS
   clk_core func slow: insertion 1.582 to 1.849 ns from the pad, limit 3.500 ns: PASS
   clk_spi func slow: skew 0.156 ns over 78 sinks (0 SRAM clock pins), limit 0.600 ns: PASS
   clk_core: hold buffers 977, 13789 um2, 1.79% of the standard-cell area
   em_check: PASS
   utilization: 52.19% of a core of 2555746 um2 (cells 770900 um2, macros 562909 um2), target 52%
   pad_list: PASS
   chain 1: 1501 flops, 1 domain changes, 1 lockup latches, 10 repeaters (0 inverting), 3 runs in placement order with 0 steps back
   floorplan check: pass

The clk_core skew of the ECO's layout, 0.267 ns against 0.163 ns, comes from
the new flop, clocked one buffer above the leaves since every leaf near it
drives the fanout limit of 8 (eco-01); it stays within the 0.6 ns limit.
