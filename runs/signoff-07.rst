signoff-07: whole sign-off with the planted memory faults
========================================================

A clean clone of commit ffe98f0, in a folder beside the usual checkout so that
the lock check had the locked folder to compare, was built and judged with
``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record PNR_THREADS=8
SYNTH_THREADS=8``: synthesis and layout to the filled GDS, the whole sign-off
with ``--record``, and then the project's checks. The command was at version
1.6d. From the clean clone to the end of the project checks it took 80 minutes
(4,813 s), DRC ending last among the sign-off checks at 4,318 s.

.. code-block:: text

   SIGNOFF OPEN tulear_rx (not signed off): 29 passed; open: routing;
   not applicable: frozen, rebuilt, levels, record

Since signoff-06 (commit 5bf1d71) the design, constraints and flow are
unchanged. What changed is checking: the project's memory BIST check on
planted faults (``make bist-fault``) joined the project checks, and the
sign-off configuration lists two faults for the faults check, which had nothing
to judge before. The lock check now compares the locked limits (N/A in
signoff-06, whose clone lay outside the usual folder). The recorded figures
equal those in ``runs/signoff.csv``, which the run rewrote unchanged.

The routed DEF has the same SHA-256 as the one in the working build of
5bf1d71, and ``make pictures`` on this build wrote a routed picture equal byte
for byte to ``pnr-10.png``, which stands in the README. The GDS differs from
that build's only by its time stamps (same size; the hand-off check reads 117
cells placed in both signoff-06's hand-off and this one).

Results
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        13 of 13 items passed, 199 s
           note: the runs took 63 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        60 of 60 items passed, 284 s
   OPEN  routing      5 of 6 items passed, 998 s
           fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 105.000 1155.000 um, ...
   PASS  gatesim      16 of 16 items passed, 1351 s
   PASS  rtl          7 of 7 items passed, 1510 s
           note: not a full proof: 455 of 20125 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 1730 s
   PASS  lvs          26 of 26 items passed, 1820 s
   PASS  mutants      2 of 2 items passed, 1918 s
   PASS  drc          3 of 3 items passed, 4318 s
           note: not counted: 829 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 9 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared

   figures: bench_block_cycles=350.12 bench_sync_latency_cycles=18
   bench_sync_latency_spread_cycles=0 synth_cells=41053 die_area_um2=5.3361e+06
   core_area_um2=2.5557e+06 cell_area_um2=7.7082e+05 wire_length_um=2.5913e+06
   power_mw=66.499 period_ns=7.142 setup_slack_ns=0.44928 hold_slack_ns=0.051916

The faults check planted each fault in a copy of the project and ran the
project's command on it (a faults-only run on the working build gave the same
lines):

.. code-block:: text

   pass toggle_without_reset: the command exited with 2 and printed 'cfg_toggle is unknown'
   pass bist_blind: the command exited with 2 and printed 'bist_fail stayed low on a faulty memory'

The mutants check caught 26 of 30 over all modules and 19 of 20 in control
logic, as in signoff-06, with the same survivors (0, 15, 16 and 28; 97 in
control logic). Survivor 97 is the BIST write enable stuck at 1; the main
testbench cannot see it, and the planted-fault bench does (``bist_blind``
above), but the mutants check counts only the main testbench. The bench took
63 s for its eight runs on a machine also running the CI rehearsal, against 59 s
in signoff-06; every run passes.

Worst paths and pin budgets
---------------------------

``scripts/timing_summary.py`` on this run's timing facts prints the same lines
as on signoff-06's, so the tables of worst paths, slack by clock and pin
budgets in signoff-06 hold unchanged for this run: func setup +0.449 ns at slow
(``u_channelizer.u_output.active`` into the radix-8 pass), hold +0.052 ns at
fast (``u_sync_correlator.hist_wdata[119]`` into ``u_hist_hi.u_sram/A_DIN[55]``),
shift setup +2.788 ns at slow, ADC bus setup +5.316 ns and hold +0.664 ns at
slow, ``spi_miso`` setup +2.037 ns at slow.

Project checks
--------------

.. code-block:: text

   xcheck: pass
   scan shift: pass after 4 s
   bist fault rtl hist_hi:0:0:1      pass    1 s  bist_done at rising edge 5129, bist_fail at rising edge 266
   bist fault rtl fstore3:200:31:0   pass    1 s  bist_done at rising edge 5129, bist_fail at rising edge 1178
   bist fault: pass on rtl after 3 s
   bist fault: pass on tulear_rx after 15 s
   bist fault: pass on finish after 17 s
   clk_core func slow: skew 0.163 ns over 4920 sinks (10 SRAM clock pins), limit 0.600 ns: PASS
   clk_core func slow: insertion 1.657 to 1.820 ns from the pad, limit 3.500 ns: PASS
   clk_adc func slow: skew 0.100 ns over 1016 sinks (0 SRAM clock pins), limit 0.600 ns: PASS
   clk_spi func slow: skew 0.152 ns over 78 sinks (0 SRAM clock pins), limit 0.600 ns: PASS
   all: hold buffers 14062 um2 of 770815 um2, 1.82%, limit 8.0%: PASS
   em_check: PASS
   utilization: PASS, within 51.50% to 52.50%
   pad_list: PASS
   pad_antenna: PASS, 8 pad inputs
   floorplan check: pass

Each of the eleven BIST runs (none, and a stuck bit in each of the ten
memories) passed on the RTL, the synthesized netlist and the final netlist,
with ``bist_fail`` at the same edge on all three (266 to 1,288) and
``bist_done`` at the 5,129th. The chains trace as in signoff-06: 1,502, 1,500,
1,500 and 1,500 flops, one lockup latch in chains 0 and 1, in placement order.

Hand-off views (handoff-02)
---------------------------

After the sign-off the clone was brought to commit 8854d17, which changes only
the hand-off check's bad inputs, the pending list's wording and documents, and
``make handoff HANDOFF_JOBS=4`` built the 17 views and read each back in 270 s;
``make test-handoff`` then refused all four bad inputs, among them a fast
timing model written with the slow corner's delays.

.. code-block:: text

   func setup slack, slow_1p08V_125C: 0.4493 ns read back, 0.4493 ns at sign-off (build/signoff/tulear_rx/report.json), 0.01% apart, limit 1%: PASS
   func hold slack, fast_1p32V_m40C: 0.0519 ns read back, 0.0519 ns at sign-off (build/signoff/tulear_rx/report.json), 0.03% apart, limit 1%: PASS
   model fast_1p32V_m40C spi_miso: clock to output 2.8058 ns (max), 2.4392 ns (min); slack setup 6.7942 ns, hold 42.3892 ns; flat 6.7942 ns and 42.3858 ns
   handoff: PASS, 17 views built and read back; see build/handoff/readback.txt

Each timing model is written in a session with its own corner alone, so the
fast model carries the fast clock-to-output (2.806 ns to ``spi_miso``, against
6.841 ns in the slow one), and both agree with flat timing at their corner
within 4 ps at every port.

Routing check, again
--------------------

Before this run the routing check alone was run again on the working build of
5bf1d71 (``--only routing``, 226 s). It gave the same line as above: the 34
signal ports on the TopMetal2 bond pads count as nets above Metal5, while the
wire lengths on TopMetal1 and TopMetal2 are 0 and every signal wire lies on
Metal2 to Metal5. The row stays in the pending list as a fault of the check.

CI rehearsal
------------

``.ci/run`` in a clean clone of commit 8854d17 with an empty HOME, beside the
sign-off's last hour: ``ci: PASS`` in 17.6 minutes, the BIST fault runs on the
RTL and the synthesized netlist and their refusal of a blind BIST among its
steps.
