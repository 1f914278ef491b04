mends-01: four faults of release 2.0 and their tests
=====================================================

Four faults were found in release 2.0 as laid out at ``d360098``. Each is
mended in ``rtl2/``, ``constraints2/``, the reference model and the
specification, and each has a test that fails on ``d360098`` and passes after
the mend. Releases 1.0.1 to 1.3 carry all four (release note, Faults of
releases 1.0.1 to 1.3).

Offset estimate of an idle channel
----------------------------------

The estimate ``o' = o + g`` runs on every channel. Beside a T meter 200 kHz
away an idle channel's estimate sat near -1,180 units (-115 kHz), and it took
about three time constants (48 chips) to settle on a new meter, longer than a
T preamble of 19 chip pairs. The discriminator now keeps a level track in the
spare bits of channel state word 0 and restarts the estimate at zero on a
sample 15 dB or more above it (commit ``ef1ad04``). Pairs of T meters in the
model (19 chip pairs, 1300 then 1000 LSB, noise 8 LSB rms, the second 40
blocks after the first):

===================================  ================  ==============
pairs                                lost before       lost after
===================================  ================  ==============
12, 200 kHz apart                    7                 0
12, 100 kHz apart                    1                 0
12, one channel, 40 kHz apart        0                 0
===================================  ================  ==============

A step of 12 dB restarted the estimate of the ``r2`` case's threshold-edge
meter, which then scored 210 and 207 instead of exactly 192 once, and the
generator refused the case; 15 dB keeps it as designed. The test is the extra
bench's ``neighbour`` case (commit ``c1fbd10``), two such pairs on channels
4 and 6 and 10 and 12. On ``d360098``::

   BENCH FAIL neighbour: frame 1 of case neighbour is mode 1 channel 10 rssi 117 bytes 12 time 2759, expected mode 1 channel 6 rssi 109 bytes 16 time 1495

It passes after the mend, and fails again with only the discriminator taken
from ``d360098``.

A C frame taken by two decoders
-------------------------------

A holding T decoder numbered below the owner of a mode C frame took over its
copy on a neighbour channel and moved onto the owner's channel. Claims within
a decoder's ownership period now decide first (commit ``e9657e7``). The
decoder unit testbench's ``double_c`` case, and a check in every case that no
frame is read more often than it was sent, give on ``d360098`` with 12
decoders::

   FAIL double_c: the RTL: the frame of 10 bytes (0bc8 c000 74b2) queued 2 times, expected once

and pass at 4, 8 and 12 decoders after the mend.

ADC soft reset across the sample crossing
-----------------------------------------

``CONTROL.soft_reset_adc`` cleared the front end at a moment set by clk_core,
which could tear the hold register's load. It now passes a ``sync_2ff`` in
clk_adc first (commit ``3c12c2d``). The unit testbench ``tests/unit/adc_reset``
sweeps the soft reset over 206 offsets across an adc_clk period and lets each
hold-register bit take the old or new value when a cleared input changes less
than 1 ns before a load edge. On ``d360098``::

   summary: 206 trials, 10 with soft_reset_adc rising in the 1000 ps window, 10 metastable loads, 2191 crossings, 7 torn crossings in 7 trials, 2180 captures, 0 torn captures
   BENCH FAIL: a torn sample crossed

and after the mend: 0 metastable loads, BENCH PASS. The sign-off configuration
lists the new synchronizer as a crossing.

scan_en timed in no mode
------------------------

The shift mode held ``scan_en`` at 1 by case analysis and the functional mode
at 0 (commit ``9c146d9``). With ``scan_en`` free in the shift mode, the routed
layout of ``d360098`` read clk_core hold -0.956 ns (slow, 145 scan-enable pins)
and -0.467 ns (fast, 192 pins), and clk_spi setup -0.731 ns (slow, three
falling-edge SPI flops). The layout of the mends repairs them at the clock
tree and after routing (pnr-13). Freeing ``scan_en`` also opens the capture
paths of the functional pins in the shift mode, which the crossings check
then reported as 3,797 unlisted crossings; the configuration lists them as
static for the shift mode alone, since the tester holds those pins (commit
``87bff4d``).

Expected outputs
----------------

The regenerated outputs of the locked cases moved in three files, all from the
onset restart (commit ``5304998``): ``r2`` stores the meter 50 kHz above
channel 28 on channel 28 instead of 29, ``limits`` counts 8 flag drops and 7
store drops instead of 5 and 4, and ``bist`` 2 flag drops instead of 1. The
generator with ``--release 1.x`` writes the old files again, byte for byte.

Not done here: the comparison of 2.0 with 1.3 at every unit port is run again
with the signals that the mends change set aside (its own commit); the torn
load is modelled in the simulator, not measured, and the window of 1 ns is an
assumption that covers the slow corner's largest flop setup of 0.84 ns.
