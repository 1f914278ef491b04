handoff-01: the hand-off views of release 1.0
=============================================

``make handoff HANDOFF_JOBS=4 PNR_THREADS=4`` ran in the clean clone of commit
5bf1d71 after ``make signoff`` (signoff-06), on the same build. It built the 17
views into ``build/handoff/`` and read each back in 308 s.

.. code-block:: text

   handoff: PASS, 17 views built and read back; see build/handoff/readback.txt

========================================  ===========  ====================================================
view                                      size         read back
========================================  ===========  ====================================================
``tulear_rx.gds``                         131.5 MB     top cell 2,310 by 2,310 um, 57 layers, 117 cells, none without layout
``tulear_rx.v``                           9.8 MB       timed with the maximum-RC SPEF, below
``tulear_rx.pg.v``                        13.5 MB      144,276 instances, 288,682 supply pins connected, none open
``tulear_rx_max/nom/min.spef``            50.2 MB      capacitance 1.12 and 0.88 of nominal, as sign-off scales it
``tulear_rx_func/shift/bist.sdc``         9 to 11 kB   same setup and hold slack as the committed constraints
``tulear_rx.lef``                         0.7 MB       2,310 um square, 34 signal pins, 4 supply pins, 16,363 obstructions
``tulear_rx_slow_1p08V_125C.lib``         23 kB        every pin of the abstract, port arcs below
``tulear_rx_fast_1p32V_m40C.lib``         23 kB        every pin of the abstract, port arcs below
pad and bonding lists                     5 to 7 kB    60 pads on 64 package pins
clock reports, three domains              2 to 3 kB    as in signoff-06
========================================  ===========  ====================================================

.. code-block:: text

   func setup slack, slow_1p08V_125C: 0.4493 ns read back, 0.4493 ns at sign-off (build/signoff/tulear_rx/report.json), 0.01% apart, limit 1%: PASS
   func hold slack, fast_1p32V_m40C: 0.0519 ns read back, 0.0519 ns at sign-off (build/signoff/tulear_rx/report.json), 0.03% apart, limit 1%: PASS

The timing models, read by the timer in a small board netlist, give these
arcs, and the port slacks through them agree with flat timing under the same
constraints within 4 ps:

===============================  ==========  ==========  ==========  ==========
port                             slow setup  slow hold   fast setup  fast hold
===============================  ==========  ==========  ==========  ==========
``adc_data``, worst bit          0.660 ns    0.117 ns    0.227 ns    0.044 ns
``adc_ovr``                      0.650 ns    0.049 ns    0.221 ns    0.023 ns
``spi_mosi``                     0.844 ns    0.442 ns    0.307 ns    0.177 ns
``spi_miso``, clock to output    6.841 ns    6.531 ns    2.806 ns    2.439 ns
===============================  ==========  ==========  ==========  ==========

The clock-to-output of ``spi_miso`` is given as maximum and minimum, into 10 pF.

Not done: the models carry no on-chip-variation derate, since the model writer
drops ``set_timing_derate``, so against flat timing with the 5% derates they
read 0.07 to 0.13 ns optimistic at the inputs and 0.34 ns at ``spi_miso`` at the
slow corner. The hand-off GDS and the netlist with supplies were not given to
DRC and LVS again; the GDS is the one that signoff-06 judged. The written SDC
files drop the comments that give each exception's reason, which stay in
``constraints/``. ``make test-handoff`` refused a wrong sign-off figure, a
sign-off report without the figure and an empty LEF.
