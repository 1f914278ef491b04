mends-02: a T meter that starts beside a sending meter
======================================================

The onset restart of mends-01 mended a T meter that follows a nearby meter. A T
meter with the shortest preamble that starts while a stronger meter two
channels away is still sending was still lost, in 2.0 as laid out at
``c19dd75`` and in releases 1.0.1 to 1.3.

Cause
-----

The estimate ``o' = o + g`` runs on every channel. Beside a T meter 200 kHz
away, an idle channel's estimate follows that meter's spectrum to about
-1,120 units (-110 kHz) and then needs about three time constants of 64
samples (48 chips) to settle on a new meter, longer than 19 chip pairs and the
sync word. The onset restart acts only on a rise of 15 dB above the level
track, and a meter 10 dB below its neighbour rises only about 10 dB above the
neighbour's leak. At the new meter's sync word the estimate still stood near
-118 units (-11.5 kHz).

Mend
----

The estimate is now bounded to 512 units (50 kHz) either side of the channel
centre, as far as a meter can lie from its nearest channel centre, and moves
by ``2g`` a sample, a time constant of 32 samples (commit ``9fbaf10``):

.. code-block:: text

   o' = o on a held channel, else 0 at an onset, else min(max(o + 2g, -32768), 32767)

From the bound the estimate comes within 5% of any meter in the channel in 24
chips. The onset restart, the offset hold and the record and sync latency
(10 and 18 cycles) are unchanged. The RTL adds a 19-bit sum and its
saturation in cycle 9 of ``discriminator``.

Model
-----

The reference model, 24 pairs for each row: the first meter at 1300 LSB on
channel 3, 8, 13, 18, 23 or 4, the second two channels above it with 19 chip
pairs and L = 15, starting 250 to 450 blocks into the first, noise 8 LSB rms.

==========================================  ==============  ==============
second meter                                lost before     lost after
==========================================  ==============  ==============
10 dB below, on its channel centre          21              0
10 dB below, 20 kHz above its centre        23              0
10 dB below, 20 kHz below its centre        18              0
7.5 dB below                                22              0
5.4 dB below                                20              0
15 dB below                                 22              18
15 dB below, 40 chip pairs                  18              17
==========================================  ==============  ==============

A meter 15 dB below its neighbour is lost as often with 40 chip pairs, so the
preamble is not what loses it. The bound alone, with the time constant of 64
samples, lost 4 of 24 second meters 20 kHz above their centre, against 1 of
24 with 40 chip pairs, so the time constant was halved as well.

A lone meter with 19 chip pairs (the other meter 800 kHz away), lost of 24
near the sensitivity edge, before and after: T 5 and 6 at 10 LSB, 22 and 20 at
7 LSB; C-A 8 and 8 at 10 LSB, 24 and 24 at 8 LSB; S 16 and 19 of 96 at
9.5 LSB, 1 and 2 at 10 LSB, 17 and 19 at 8 LSB. The faster estimate costs S
mode little, if anything, at the edge.

Test
----

The extra bench's ``overlap`` case holds two such pairs at once, on channels 4
and 6 and on 13 and 15, the second meter of the later pair 20 kHz above its
centre. On the RTL of ``c19dd75``::

   BENCH FAIL overlap: frame 0 of case overlap is mode 1 channel 4 rssi 104 bytes 41 time 463, expected mode 1 channel 6 rssi 91 bytes 16 time 763

It passes after the mend in 14.5 s, and the ``neighbour`` case still passes.
The sync unit testbench passes on ``rtl2`` and fails with the model's bound
at 32,000 or its gain at 1.

Expected outputs
----------------

The regenerated outputs of the locked cases moved in one file,
``limits/settings.hex``: 4 flag drops and 4 store drops instead of 8 and 7.
The C meters of that case now score 217 to 223 instead of 224, and the flag of
the second timing phase one record later (192 to 198 before) stays under the
threshold, so each dropped meter is flagged twice instead of four times. No
frame of any case moved. The weak meter of ``r2`` no longer sits at the
threshold's edge (221 and 216 instead of one 192); the generator lists that
miss, since the stimulus is locked. The generator with ``--release 1.x`` writes
the files of 1.x byte for byte.

Not done here: no meter at the threshold's edge replaces the one of ``r2``; a
search of 420 T meters in noise of 8 LSB found none with a single flag at the
threshold.
