handoff-03: hand-off views of release 1.0.1, timing models with the derates
===========================================================================

``make handoff HANDOFF_JOBS=4 HANDOFF_THREADS=1`` ran in the clean clone of
commit 56fc84b after ``make signoff`` (signoff-08), on the same build. It built
the 17 views into ``build/handoff/`` and read each back in 243 s, and
``make test-handoff`` then refused all five bad inputs.

.. code-block:: text

   func setup slack, slow_1p08V_125C: 0.4493 ns read back, 0.4493 ns at sign-off (build/signoff/tulear_rx/report.json), 0.01% apart, limit 1%: PASS
   func hold slack, fast_1p32V_m40C: 0.0519 ns read back, 0.0519 ns at sign-off (build/signoff/tulear_rx/report.json), 0.03% apart, limit 1%: PASS
   model slow_1p08V_125C: 16 ports against flat timing with the derates, at most 0.0038 ns apart, limit 0.01 ns
   model fast_1p32V_m40C: 16 ports against flat timing with the derates, at most 0.0032 ns apart, limit 0.01 ns
   handoff: PASS, 17 views built and read back; see build/handoff/readback.txt

What changed
------------

In handoff-01 and -02 the timing models had no on-chip-variation derate,
because the model writer sets ``set_timing_derate`` aside, and against flat
timing with the 5% derates they read 0.07 to 0.13 ns optimistic at the inputs
and 0.34 ns at ``spi_miso`` at the slow corner. The hand-off check compared them
with flat timing without derates, so it passed them.

The model step now carries the derates in annotated delays. In the session of
its corner it writes the die's delays as SDF, without derate and without the
board load, reads them back with each cell and net delay scaled by 0.95 on
early paths and 1.05 on late ones, and writes the model. A second model from
delays scaled by 0.95 on both sides gives the early clock-to-output arcs, which
join the late ones in the model, one timing group for each output edge, since a
timer keeps only one of two groups with the same arcs. The writer adds the
output pad's change with load from its Liberty without derate, so each
clock-to-output table is stretched by the cell derate about its value at the
pin's own load. The check now compares every ADC and SPI port bit by bit with
flat timing with the derates, ``spi_cs_n`` among them, and takes the worst path
over all path groups: for ``spi_cs_n`` the first group is the bound into the
core's synchronizer, and the worst path is the recovery of the SPI clear.

===============================  ==========  ==========  ==========  ==========
arc                              slow setup  slow hold   fast setup  fast hold
===============================  ==========  ==========  ==========  ==========
``adc_data``, worst bit          0.778 ns    0.201 ns    0.275 ns    0.080 ns
``adc_ovr``                      0.766 ns    0.135 ns    0.268 ns    0.059 ns
``spi_mosi``                     0.976 ns    0.515 ns    0.361 ns    0.208 ns
``spi_cs_n`` (recovery)          2.499 ns    -1.916 ns   0.956 ns    -0.720 ns
``spi_miso``, clock to output    7.183 ns    6.205 ns    2.946 ns    2.317 ns
===============================  ==========  ==========  ==========  ==========

The clock to ``spi_miso`` is the late arc for setup and the early arc for hold,
into 10 pF. Against handoff-01 the slow model's ``adc_data`` setup arc grew
from 0.660 to 0.778 ns and its clock to ``spi_miso`` from 6.841 to 7.183 ns.

Bad inputs
----------

``make test-handoff`` refused a wrong sign-off figure, a sign-off report
without the figure, an empty LEF, a fast model written with the slow corner's
delays, and, new, a slow model written from constraints without the derates,
which the model step carries as factors of 1.0:

.. code-block:: text

   handoff: FAIL: the slow_1p08V_125C model gives adc_data[3] slack 5.6711 and 0.8331 ns, flat timing with the derates 5.5567 and 0.7486 ns
   handoff: FAIL: the slow_1p08V_125C model gives spi_cs_n slack 7.3086 and 12.0693 ns, flat timing with the derates 7.1013 and 11.8646 ns
   handoff: FAIL: the slow_1p08V_125C model gives spi_miso slack 2.7594 and 5.4810 ns, flat timing with the derates 2.4174 and 5.1507 ns

Not checked
-----------

The board session reads the models with the ``func`` constraints only. The
arcs of ports that the constraints bound by a maximum delay without clock
latency (``rst_n``, ``bist_en``, the scan pins in functional operation, the
status outputs, and ``spi_cs_n`` into the core's synchronizer) include the
die's clock latency and are not compared; on a board they differ from flat
timing by about the core clock's latency. The models were read by OpenSTA
alone.
