signoff-05: whole sign-off, DRC clean
=====================================

A clean clone of commit aa2d75c, whose design, constraints and flow are those
of 370d1e2 (signoff-04), was built with ``make gds`` on four threads (3 min
38 s from synthesis to the filled GDS) and given the whole sign-off with
``signoff run signoff/tulear_rx.toml -j 8 --record``, followed by
``make project-checks``. The command was at version 1.6d. The run took
84 minutes, since the CI rehearsal of the same commit shared the machine
for its first 20; DRC ended last at 5,002 s.

.. code-block:: text

   SIGNOFF OPEN tulear_rx (not signed off): 27 passed; open: mutants, routing;
   not applicable: frozen, rebuilt, levels, faults, record

It is the first whole run in which nothing fails outside the two pending rows.
The record check wrote the same 18 figures as signoff-03 to
``runs/signoff.csv``; the file is unchanged. The routed layout's picture,
written by ``make pictures``, is byte for byte that of pnr-10.

.. image:: pnr-10.png
   :width: 400

Results
-------

.. code-block:: text

   figures: bench_block_cycles=350.12 bench_sync_latency_cycles=18 bench_sync_latency_spread_cycles=0
   synth_cells=41053 die_area_um2=5.3361e+06 core_area_um2=2.5557e+06 cell_area_um2=7.7082e+05
   wire_length_um=2.5913e+06 power_mw=66.499 period_ns=7.142 setup_slack_ns=0.44928
   hold_slack_ns=0.051916 timed_endpoints=48962 exceptions=26 excepted_endpoints=9132

   PASS  drc          3 of 3 items passed, 5002 s
           note: not counted: 829 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  lvs          26 of 26 items passed, 2486 s
   PASS  slack        60 of 60 items passed, 794 s
   PASS  gatesim      16 of 16 items passed, 1987 s
   PASS  goals        4 of 4 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 3463 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   OPEN  routing      5 of 6 items passed, 1047 s
           fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 105.000 1155.000 um, ...

The routing row was tried again with this version of the command, as its
reason asks: the check still names only the 34 signal port nets, whose pins
lie on the bond pads in TopMetal2. The mutants bar stays at 25 of 30 with the
same five survivors (0, 11, 15, 16 and 28).

The project's checks all passed on the same build:

.. code-block:: text

   xcheck: pass
   scan shift: pass after 4 s
   clk_core slow: skew 0.163 ns over 4920 pins, limit 0.600 ns: PASS
   clk_core slow: insertion 1.820 ns from the pad, limit 3.500 ns: PASS
   all slow: hold cells 13931 um2 of 770815 um2, 1.81%, limit 8.0%: PASS
   VDD      Metal1       0.378  0.1665 mA over 0.440 um at (1958.860, 525.420), limit 1 mA/um
   em_check: PASS
   utilization: 52.18% of a core of 2555746 um2 (cells 770788 um2, macros 562909 um2), target 52%
   pad_list: 60 pads written to build/pads/pad_list.csv and pad_list.rst

Not run here: the stricter antenna deck of the kit, which the command does not
run either.
