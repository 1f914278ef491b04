signoff-03: whole sign-off on the frozen outline
================================================

A clean clone of commit 4cf54d3 was built with ``make gds`` on four threads
(2 min 31 s from synthesis to the filled GDS) and given the whole sign-off with
``signoff run signoff/tulear_rx.toml -j 8 --record``, followed by
``make project-checks``. The run took 52 minutes, and DRC, the slowest check,
ended last at 3,108 s. It is the first whole run on the layout of pnr-10, with the routing from
Metal2 and the command at version 1.6d.

.. code-block:: text

   SIGNOFF FAIL tulear_rx (not signed off): 25 passed; failed: record; open: mutants, routing, drc;
   not applicable: lock, frozen, rebuilt, levels, faults

The lock check had nothing to compare in the clone's folder. The record check
wrote the 18 figures below to ``runs/signoff.csv`` and failed only on its
pending row, under which nothing failed any more. The row is gone.

Results
-------

.. code-block:: text

   figures: bench_block_cycles=350.12 bench_sync_latency_cycles=18 bench_sync_latency_spread_cycles=0
   synth_cells=41053 die_area_um2=5.3361e+06 core_area_um2=2.5557e+06 cell_area_um2=7.7082e+05
   wire_length_um=2.5913e+06 power_mw=66.499 period_ns=7.142 setup_slack_ns=0.44928
   hold_slack_ns=0.051916 timed_endpoints=48962 exceptions=26 excepted_endpoints=9132

=========================  ===================  ===================
check                      signoff-01           signoff-03
=========================  ===================  ===================
crossings                  fail                 pass, 12 of 12
slack                      fail (shift hold)    pass, 60 of 60
setup, func slow (ns)      0.709                0.449
hold, func fast (ns)       -1.243 (shift)       0.052
lvs                        fail (merge)         pass, 26 of 26
routing                    fail                 open, top_layer only
drc                        43 of 45 failed      5 rules fail
power (mW)                 68.4                 66.5
IR drop                    0.67%                0.47%
utilisation                49.83%               52.19%
mutants, all modules       23 of 30             23 of 30
=========================  ===================  ===================

Every other check passed, among them gatesim (16 of 16), equivalence of the
final netlist with the synthesized one and with the RTL (455 of 20,125 points
rest on 20,000 random cycles), antennas, the grid, electrical rules and the
clock checks. The project's checks all passed: the four-state simulation, the
scan shift on the final netlist, the clock report (clk_core skew 0.163 ns and
insertion 1.820 ns at slow, hold cells 1.81%), current density (0.378 of the
limit at worst, on a VDD rail in Metal1), utilization (52.18%) and the pad list.

DRC
---

The two M1.e markers of signoff-01 are gone with the Metal1 wires. The
bond pads' Pad.fR markers (829) are now noted by the command and not counted,
since they lie where the kit's bond pad meets its I/O cell. Five rules failed,
all on metal fill:

.. code-block:: text

   fail rule/M2Fil.a1: 1149 of 'Min. Metal2:filler width = 1.00' at (1196.85, 1208.65) ...
   fail rule/M2Fil.b: 860 of 'Min. Metal2:filler space = 0.42' at (1412.23, 1537.41) ...
   fail rule/M3Fil.a1: 490 of 'Min. Metal3:filler width = 1.00' at (1667.73, 1791.93) ...
   fail rule/M3Fil.b: 310 of 'Min. Metal3:filler space = 0.42' at (1338.72, 1692.60) ...
   fail rule/M4Fil.h: 2 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio ...: 25.00'

The width markers sit where two bars of fill, each wider than 1.0 um, meet
corner to corner in a neck of about 0.7 um, and the space markers on jogs of
5 nm that the grid snap leaves in a piece's edge. The two Metal4 windows, at
(400, 800) and (800, 800) um, read 23.0% and 24.7%, since only the router
filled Metal4 and the smaller core holds more cells per window. Commit 9e79ceb
drops every fill piece that a width or space check flags and fills Metal4 over
the core cells. It is checked by signoff-04.

Not run here: the stricter antenna deck of the kit, which the command does not
run either.
