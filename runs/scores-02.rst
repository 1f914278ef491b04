scores-02: the scores of clean frames with the decoders raising flags
====================================================================

Run record scores-01 measured the best score of a clean frame with no flag
raised, so no decoder took a channel and held its offset estimate. In the chip
every clean C frame raises a T flag first: the first half of a C sync word is
the T sync word (``0x543D``, with the preamble's ``0x5555`` before it), so the T
tree passes about 16 chips before the C trees peak, the decoder that takes the
flag owns the channel, and the channel's offset estimate is held while it does
(Offset hold, discriminator section). The C trees then score the rest of the
sync word with the estimate held. This record measures the best scores as the
chip runs, on the reference model at ``a58f2b9`` (release 2.0; the model has
not changed since ``e2a1034``, where scores-01 was measured), for the
Thresholds part of the correlator section. No RTL, test or layout was run.

Method
------

The script at the end runs the model's whole receive path (``top.receive``:
front end, channelizer, discriminator, correlator, decoder pool and frame
store) with a correlator that also keeps every tree's best score per channel,
so flags are raised, decoders take them and the offset estimate is held as in
the design. One meter at a time, no noise, 1000 LSB, L = 9 (C-B: 11), on a
channel drawn from 4 to 27, its first chip at a random point of a chip period,
the prototype taps and the reset values; 40 meters of each mode at each carrier
offset (0, +50 and -50 kHz), with the seeds of scores-01 (its 24 meters are the
first 24 here). Each line is one call, 7 processes, on the machine's Python,
about 2 minutes:

* ``clean``: the reset thresholds (192).
* ``t-off``: as ``clean`` with ``THRESH_T`` at 225, so the T trees raise no flag.
* ``no-gain``: as ``clean`` on a copy of the model without the 5/4 gain of the
  T/C soft chip (``tc = clamp7(u >> 8)``); the copy stops if the gain line is
  not found once.
* ``host 219,222,213,214``: as ``clean`` with all three thresholds set to the
  lowest centre figure of the meter's mode that ``clean`` gives (S 219, T 222,
  C-A 213, C-B 214).
* ``host 219,222,217,215``: the same with the lowest centre figures of
  scores-01 (C-A 217, C-B 215).
* ``host 208,208,208,208``: all thresholds at 208.

A meter counts as received when exactly one frame with its mode, its stored
bytes and a channel within one of its own is read.

Results
-------

Best score of the meter's own tree on its own channel, lowest to highest of 40
(``clean``); in brackets the better of its channel and the next one on the side
of the offset where that differs; all 40 received in every row:

=====  ==========  =======================  =======================
mode   centre      +50 kHz                  -50 kHz
=====  ==========  =======================  =======================
S      219 to 223  218 to 222               215 to 221 (218 to 222)
T      222 to 224  210 to 223 (217 to 223)  210 to 221 (211 to 223)
C-A    213 to 218  208 to 218               195 to 211 (208 to 218)
C-B    214 to 219  208 to 218               198 to 208 (208 to 218)
=====  ==========  =======================  =======================

The first flag on the meter's channel is a T flag for every C meter and a flag
of the meter's own mode for every S and T meter. The S and T figures are those
of scores-01 but for one S meter among the 16 new ones at -50 kHz (215). The C
figures of scores-01 (``t-off`` below) are lower with the estimate held: on
the centre C-A by 4 at the low end and 5 at the high end, C-B by 1 and 3; at
-50 kHz C-A 195 to 211 against 202 to 215 and C-B 198 to 208 against 201 to
212. At +50 kHz they are higher: 208 to 218 against 208 to 215 (C-A) and 208
to 212 (C-B).

``t-off`` gives for the C meters, all 40 received: C-A 217 to 223, 208 to 215
and 202 to 215; C-B 215 to 222, 208 to 212 and 201 to 212 (centre, +50 kHz,
-50 kHz). These are the figures of scores-01, also over the 16 new meters, so
the difference comes from the T flag and the held estimate alone. With
``THRESH_T`` at 225 the T meters are not received, as expected.

``no-gain``: T 197 to 220 on the centre; C-A 184 to 197 and C-B 188 to 199 on
the centre, of which 30 and 34 of 40 are received; at 50 kHz no C meter
scores above 189 and none is received (T: 23 and 24 of 40). The gain keeps its
reason.

Host thresholds, meters received of 40 on the channel centre:

=====================  ====  ====  ====  ====
thresholds S,T,CA,CB   S     T     C-A   C-B
=====================  ====  ====  ====  ====
219,222,213,214        40    40    40    40
219,222,217,215        40    40    21    36
208,208,208,208        40    40    40    40
=====================  ====  ====  ====  ====

With 208 every meter at +50 and -50 kHz is received as well. With the
thresholds at the centre figures, meters at 50 kHz are lost (S 38, T 25 or 26,
C-A 11 or 12 and C-B 0 of 40 received with 213 and 214; C-A and C-B 0 with 217
and 215), as their lower figures in the table say.

Documents changed
-----------------

The Thresholds part of the correlator section gives the ``clean`` table, the
reason the C figures are lower, the ``t-off`` figures for a host that turns the
T trees off, and the reset threshold's distance from the lowest clean figures:
21 below 213 on the centre and 3 below 195 at 50 kHz (scores-01: 23 and 9).
The preamble and noise figures stay those of scores-01, where no flag is
raised. The Soft chips part of the discriminator section gives the ``no-gain``
figure (184, 10 of 40 C-A meters lost) in place of scores-01's 187.

Script
------

.. code-block:: python

   """Best scores of clean meters with the decoders raising flags, from the reference model.

   python3 measure.py MODEL_ROOT clean|t-off|no-gain|host  (7 processes)

   clean    thresholds at reset (192): flags raised, decoders take them and hold
            their channel's offset estimate, as in the chip
   t-off    as clean with THRESH_T at 225 (the T trees raise no flag)
   no-gain  as clean on a copy of the model without the 5/4 gain of the T/C soft chip
   host     as clean with all three thresholds at the lowest centre score of the
            meter's mode that `clean` gives (given on the command line as S,T,CA,CB)"""
   import os, random, shutil, sys, tempfile
   from multiprocessing import Pool

   ROOT, WHAT = sys.argv[1], sys.argv[2]
   GAIN = "tc = clamp7((total + (total >> 2)) >> 8)"
   if WHAT == "no-gain":
       copy = tempfile.mkdtemp()
       shutil.copytree(os.path.join(ROOT, "model"), os.path.join(copy, "model"))
       path = os.path.join(copy, "model", "discriminator.py")
       text = open(path).read()
       if text.count(GAIN) != 1:
           sys.exit("measure: the gain line is not in the model once")
       open(path, "w").write(text.replace(GAIN, "tc = clamp7(total >> 8)"))
       ROOT = copy
   sys.path.insert(0, ROOT)

   from model import stimulus, top, wmbus
   from model.correlator import Correlator, score
   from model.generate import Transmission

   MODES = ("S", "T", "CA", "CB")
   OFFSETS = (0.0, 50e3, -50e3)
   METERS = 40
   LOWEST = None
   if WHAT == "host":
       LOWEST = dict(zip(MODES, (int(v) for v in sys.argv[3].split(","))))
       if len(LOWEST) != 4:
           sys.exit("measure: host takes four thresholds, S,T,CA,CB")


   class Scores(Correlator):
       """The design's correlator, which also keeps every tree's best score per channel."""
       last = None

       def __init__(self, thresholds=None):
           super().__init__(thresholds)
           self.best = {}
           Scores.last = self

       def record(self, rec, m):
           flag = super().record(rec, m)
           word = self.history[(0, rec["phase"], rec["channel"])]
           values = [(name, score(word, name)) for name in ("T", "CA", "CB")]
           if rec["s_step"]:
               values.append(("S", score(self.history[(1, rec["s_phase"], rec["channel"])], "S")))
           for name, value in values:
               key = (rec["channel"], name)
               self.best[key] = max(self.best.get(key, -225), value)
           return flag


   # the model's receive path, with the correlator that keeps the scores
   top.Correlator = Scores


   def clean(job):
       mode, seed, offset = job
       generator = random.Random(seed)
       channel = generator.randrange(4, 28)
       item = Transmission(mode, channel, 0, 0, 1000.0, seed, offset=offset, timing=generator.random())
       meter = item.meter
       adc, _ = stimulus.quantize(stimulus.render([meter], 0, meter.sample_range()[1] + 4096))
       thresholds = {"S": 192, "T": 192, "C": 192}
       if WHAT == "t-off":
           thresholds["T"] = 225
       if WHAT == "host":
           thresholds = dict.fromkeys(("S", "T", "C"), LOWEST[mode])
       result = top.receive(adc, thresholds)
       scores = Scores.last
       side = channel + (offset > 0) - (offset < 0)
       own = scores.best[(channel, mode)]
       both = max(own, scores.best[(side, mode)])
       frames = wmbus.parse_halfwords([word for frame in result.frames for word in frame])
       received = sum(1 for frame in frames
                      if frame[0] == mode and abs(frame[1] - channel) <= 1 and frame[4] == item.stored_bytes)
       first = [MODES[flag["mode"]] for flag in result.flags if flag["channel"] == channel][:1]
       return mode, offset, own, both, received, len(frames), first


   if __name__ == "__main__":
       if WHAT not in ("clean", "t-off", "no-gain", "host"):
           sys.exit("measure: clean, t-off, no-gain or host")
       jobs = [(mode, 1000 * k + i, offset) for k, mode in enumerate(MODES) for offset in OFFSETS for i in range(METERS)]
       with Pool(7) as pool:
           results = pool.map(clean, jobs)
       for mode in MODES:
           for offset in OFFSETS:
               rows = [r for r in results if r[0] == mode and r[1] == offset]
               if len(rows) != METERS:
                   sys.exit("measure: %d results for %s at %g Hz" % (len(rows), mode, offset))
               own = [r[2] for r in rows]
               both = [r[3] for r in rows]
               first24 = own[:24]
               print("%-2s %+3d kHz: own %d to %d (first 24: %d to %d), better channel %d to %d, "
                     "received %d of %d, frames %d, first flag on own channel %s"
                     % (mode, offset / 1e3, min(own), max(own), min(first24), max(first24), min(both), max(both),
                        sum(1 for r in rows if r[4] == 1), METERS, sum(r[5] for r in rows),
                        sorted(set(tuple(r[6]) for r in rows))))
