scores-01: the scores of clean frames and of noise alone
=========================================================

The Soft chips part of the discriminator section said that every mode scores
224 at any timing in the absence of noise and that the highest score on noise
alone is 141 in 298,000; the Thresholds part of the correlator section said
that a clean frame scores 205 to 224 at its best phase and that no score of
noise alone is above 135 in 313,000. Both were measured before the offset
estimate was bounded (mends-02). This record measures them again on the
reference model at ``e2a1034``, release 2.0, for the Thresholds part, which now
gives them once. No RTL, test or layout was run.

Method
------

The script at the end runs the model's front end, channelizer, discriminator
and sync correlator on a rendered ADC signal and keeps every tree's score at
every record (S at every S step) instead of comparing it with a threshold. Each
figure comes from one call, 7 processes, on the machine's Python:

* ``clean``: one meter, no noise, 1000 LSB, L = 9 (C-B: 11), on a channel
  drawn from 4 to 27, its first chip at a random point of a chip period, the
  prototype taps and the reset values. 24 meters of each mode at each carrier
  offset (0, +50 and -50 kHz). The figure is the best score of the meter's own
  tree on its own channel. No flag is raised, so no decoder takes the
  channel and holds its offset estimate, as one does in the design after a
  flag; these figures leave that out.
* ``clean-both``: as ``clean``, and the best of the meter's channel and the next
  channel on the side of the offset.
* ``no-gain``: as ``clean`` on a copy of the model with ``tc = clamp7(u >> 8)``
  (the 5/4 gain taken out); the copy stops if the gain line is not found once.
* ``preamble``: 60 chip pairs of alternating chips at 100 kchip/s alone, 96 at
  each offset with random carrier phase; the best T score.
* ``noise``: 24 runs of 20 ms of noise alone, 4 LSB rms at the ADC, seeds 1 to
  24; every score of every tree.

Results
-------

Best score of a clean frame, lowest to highest of 24 (``clean``; in brackets
``clean-both`` where it differs):

=====  ==========  =======================  =======================
mode   centre      +50 kHz                  -50 kHz
=====  ==========  =======================  =======================
S      219 to 223  218 to 222               216 to 221 (218 to 222)
T      222 to 224  210 to 223 (217 to 223)  210 to 221 (211 to 223)
C-A    217 to 223  208 to 215               202 to 215 (208 to 215)
C-B    215 to 222  208 to 212               201 to 212 (208 to 212)
=====  ==========  =======================  =======================

10 of the 24 T meters on the channel centre reach 224; no meter of another
mode or offset does. So the sentence "every mode scores 224 at any timing in
the absence of noise" was not true of the design at ``e2a1034``, and "205 to
224 at its best phase, also with a carrier offset of 50 kHz" was not true of a
C meter's own channel (201 and 202 at -50 kHz), only of the better of the two
channels (208).

Without the gain (``no-gain``) the S scores do not move (the S soft chip has no
gain); T falls to 197 to 220 on the centre, C-A to 187 to 202 and C-B to 188 to
202, and at 50 kHz every C meter stays at or below 189. The gain keeps its
reason: without it a clean C meter on its channel centre can miss the reset
threshold of 192.

A preamble alone (``preamble``) reaches 168 on the centre and at most 169 at 50
kHz.

Noise alone (``noise``):

========================  ===========
scores                    20,445,696
highest                   153
above 128                 212
above 135                 66
above 140                 29
above 150                 2
========================  ===========

That is about one score in 10^5 above 128 and one in 310,000 above 135.

Documents changed
-----------------

The Thresholds part of the correlator section gives the clean scores as the
table above (own channel), the better-channel figure, the preamble and the
noise figures, and the threshold's distance from them. The Soft chips part of
the discriminator section gives only the reason for the gain and points to
Thresholds.

Script
------

.. code-block:: python

   """Best scores of clean meters and scores of noise alone, from the reference model.

   python3 measure.py MODEL_ROOT clean|clean-both|no-gain|preamble|noise  (7 processes)"""
   import os, random, shutil, sys, tempfile
   from multiprocessing import Pool

   ROOT, WHAT = sys.argv[1], sys.argv[2]
   GAIN = "tc = clamp7((total + (total >> 2)) >> 8)"
   if WHAT == "no-gain":
       # the present model with the 5/4 gain of the T/C soft chip taken out
       copy = tempfile.mkdtemp()
       shutil.copytree(os.path.join(ROOT, "model"), os.path.join(copy, "model"))
       path = os.path.join(copy, "model", "discriminator.py")
       text = open(path).read()
       if text.count(GAIN) != 1:
           sys.exit("measure: the gain line is not in the model once")
       open(path, "w").write(text.replace(GAIN, "tc = clamp7(total >> 8)"))
       ROOT = copy
   sys.path.insert(0, ROOT)

   from model import stimulus
   from model.channelizer import channelize, prototype_taps
   from model.correlator import Correlator, score
   from model.discriminator import Discriminator
   from model.frontend import downconvert
   from model.generate import Transmission

   TAPS = prototype_taps()
   OFFSETS = (0.0, 50e3, -50e3)
   MODES = ("S", "T", "CA", "CB")


   class Scores(Correlator):
       """Keeps every tree's best score per channel and a histogram of all scores; raises no flag."""

       def __init__(self):
           super().__init__({"S": 999, "T": 999, "C": 999})
           self.best, self.counts = {}, {}

       def record(self, rec, m):
           word = self.update(0, rec["phase"], rec["channel"], rec["tc"])
           values = [(name, score(word, name)) for name in ("T", "CA", "CB")]
           if rec["s_step"]:
               values.append(("S", score(self.update(1, rec["s_phase"], rec["channel"], rec["s"]), "S")))
           for name, value in values:
               key = (rec["channel"], name)
               self.best[key] = max(self.best.get(key, -225), value)
               self.counts[value] = self.counts.get(value, 0) + 1


   def chain(signal):
       adc, _ = stimulus.quantize(signal)
       discriminator, scores = Discriminator(onset=True, bounded=True), Scores()
       for block, channels in channelize(downconvert(adc), TAPS):
           for record in discriminator.block(block, channels, 0):
               scores.record(record, block)
       return scores


   def clean(job):
       # one meter, no noise, 1000 LSB, L = 9 (C-B: 11), first chip at a random point of a chip
       mode, seed, offset = job
       generator = random.Random(seed)
       channel = generator.randrange(4, 28)
       meter = Transmission(mode, channel, 0, 0, 1000.0, seed, offset=offset, timing=generator.random()).meter
       scores = chain(stimulus.render([meter], 0, meter.sample_range()[1] + 4096))
       own = scores.best[(channel, mode)]
       if WHAT == "clean-both":
           # the meter's channel or the one next to it on the side of the offset
           side = channel + (offset > 0) - (offset < 0)
           return mode, offset, max(own, scores.best[(side, mode)])
       return mode, offset, own


   def preamble(job):
       # 60 chip pairs of T preamble alone
       seed, offset = job
       generator = random.Random(seed)
       channel = generator.randrange(4, 28)
       meter = stimulus.Meter("T", channel, [0, 1] * 60, 0, 1000.0, offset, 0.0,
                              generator.random(), generator.uniform(0.0, 6.283))
       scores = chain(stimulus.render([meter], 0, meter.sample_range()[1] + 4096))
       return "T", offset, scores.best[(channel, "T")]


   def noise(seed):
       # 20 ms of noise alone, 4 LSB rms at the ADC
       return chain(stimulus.render([], 0, 51200 * 20, noise=4.0, seed=seed)).counts


   def span(results, mode, offset, n=24):
       values = [value for m, o, value in results if m == mode and o == offset]
       if len(values) != n:
           sys.exit("measure: %d results for %s at %g Hz" % (len(values), mode, offset))
       return "%s %+3d kHz: %d to %d, %d of %d at 224" % (mode, offset / 1e3, min(values), max(values), values.count(224), n)


   if __name__ == "__main__":
       with Pool(7) as pool:
           if WHAT in ("clean", "clean-both", "no-gain"):
               results = pool.map(clean, [(mode, 1000 * k + i, offset) for k, mode in enumerate(MODES)
                                          for offset in OFFSETS for i in range(24)])
               for mode in MODES:
                   for offset in OFFSETS:
                       print(span(results, mode, offset))
           elif WHAT == "preamble":
               results = pool.map(preamble, [(i, offset) for offset in OFFSETS for i in range(96)])
               for offset in OFFSETS:
                   print(span(results, "T", offset, 96))
           elif WHAT == "noise":
               counts = {}
               for part in pool.imap_unordered(noise, range(1, 25)):
                   for value, count in part.items():
                       counts[value] = counts.get(value, 0) + count
               total = sum(counts.values())
               print("scores %d, highest %d" % (total, max(counts)))
               for limit in (128, 135, 140, 150):
                   print("above %d: %d" % (limit, sum(c for v, c in counts.items() if v > limit)))
           else:
               sys.exit("measure: clean, clean-both, no-gain, preamble or noise")
