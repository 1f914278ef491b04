signoff-08: whole sign-off of release 1.0.1
===========================================

A clean clone of commit 56fc84b, in a folder beside the usual checkout so that
the lock check had the locked folder to compare, was built and judged with
``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record PNR_THREADS=8
SYNTH_THREADS=8``: synthesis and layout to the filled GDS, the whole sign-off
with ``--record``, and then the project's checks. The command was at version
1.6d. From the clean clone to the end of the project checks it took 81 minutes
(4,852 s), DRC ending last among the sign-off checks at 4,412 s.

.. code-block:: text

   SIGNOFF OPEN tulear_rx (not signed off): 29 passed; open: routing;
   not applicable: frozen, rebuilt, levels, record

Since signoff-07 the constraints have changed, and with them the inputs of
every stage: each pin figure now follows the interface manual, and ``spi_miso``
has a hold check of 1 ns against the falling edge of ``spi_sclk`` that launches
it, where the minimum output delay of 0 against the rising edge checked
nothing. The synthesized netlist and the routed and final DEF are byte for byte
those of signoff-07, since the new check was met without repair, and the GDS
has the same size. ``make pictures`` on this build wrote a routed picture equal
byte for byte to ``pnr-10.png``, which stands in the README.
``runs/signoff.csv`` was rewritten unchanged.

Results
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        13 of 13 items passed, 53 s
           note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        60 of 60 items passed, 225 s
   PASS  sdc          31 of 31 items passed, 476 s
   PASS  exceptions   3 of 3 items passed, 476 s
   OPEN  routing      5 of 6 items passed, 955 s
           fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 105.000 1155.000 um, ...
   PASS  rtl          7 of 7 items passed, 1509 s
           note: not a full proof: 455 of 20125 compare points rest on 20000 random cycles
   PASS  lvs          26 of 26 items passed, 1790 s
   PASS  mutants      2 of 2 items passed, 1897 s
   PASS  drc          3 of 3 items passed, 4412 s
           note: not counted: 829 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 10 s

   figures: power_mw=66.499 period_ns=7.142 setup_slack_ns=0.44928
   hold_slack_ns=0.051916 timed_endpoints=48962 exceptions=26

The sdc check holds the SPI budgets of the locked limits (28 ns, minimum at
most 0) against the new constraints, with the minimum output delay of
``spi_miso`` at -1 ns against the falling edge. The number of exceptions is
unchanged at 26. The mutants check caught 26 of 30 and 19 of 20 as before, with
the same survivors (0, 15, 16 and 28; 97 in control logic).

Pin budgets
-----------

``scripts/timing_summary.py`` on this run gives the figures of signoff-07 for
every path group and pin budget but ``spi_miso``'s hold, which is now timed
against its own edge.

.. code-block:: text

   func  slow_1p08V_125C  spi_miso     setup    2.037 ns  from u_core.u_spi_slave.miso_shift[15]$_DFF_NN0_ to spi_miso
   func  slow_1p08V_125C  spi_miso     hold     5.439 ns  from u_core.u_spi_slave.miso_shift[15]$_DFF_NN0_ to spi_miso
   func  fast_1p32V_m40C  spi_miso     hold     1.408 ns  from u_core.u_spi_slave.miso_shift[15]$_DFF_NN0_ to spi_miso
   func  fast_1p32V_m40C  SPI inputs   setup    8.555 ns  from spi_cs_n to u_core.u_spi_slave.state[1]$_DFFE_PN0P_/RESET_B

============================  =================  =================
``spi_miso`` hold             signoff-07         signoff-08
============================  =================  =================
constraint                    0 ns, rising edge  -1 ns, falling edge
slack, slow corner            46.439 ns          5.439 ns
slack, fast corner            42.408 ns          1.408 ns
============================  =================  =================

Project checks
--------------

.. code-block:: text

   xcheck: pass
   scan shift: pass after 4 s
   bist fault: pass on rtl after 3 s
   bist fault: pass on tulear_rx after 15 s
   bist fault: pass on finish after 22 s
   all: hold buffers 14062 um2 of 770815 um2, 1.82%, limit 8.0%: PASS
   em_check: PASS
   utilization: PASS, within 51.50% to 52.50%
   pad_list: PASS
   pad_antenna: PASS, 8 pad inputs
   floorplan check: pass

Each clock report gives the figures of signoff-07 (clk_core skew 0.163 ns and
insertion 1.657 to 1.820 ns at the slow corner). The chains trace as before:
1,502, 1,500, 1,500 and 1,500 flops, one lockup latch in chains 0 and 1, in
placement order.

After the sign-off the same clone ran ``make handoff`` (handoff-03),
``make test-handoff`` and ``make correlation`` (correlation-01), and then the
release run (release-1.0.1).

CI rehearsal
------------

``.ci/run`` in a clean clone of commit 8fffb60 with an empty HOME, beside the
sign-off's last hour: ``ci: PASS`` in 18 minutes.
