import argparse
import math
import os
import random
import sys
import time
from multiprocessing import Pool

from model import stimulus, wmbus
from model.correlator import RESET_THRESHOLDS
from model.frontend import CIC_SHIFT_RESET, NCO_WORD_RESET, downconvert
from model.stimulus import ADC_RATE

SAMPLES_PER_MS = int(ADC_RATE / 1000)
START = 32768
BIST_START = 65536
DRAIN = 10240
NOISE = 4.0
LANE_LEAD = 0.5
BLOCK_SAMPLES = 128

PREAMBLE_PAIRS = {"S": 16, "T": 28, "CA": 16, "CB": 16}
POSTAMBLE_PAIRS = 4

REG_CONTROL = 0x01
REG_ADC_CONFIG = 0x0A
REG_THRESH_S = 0x0B
REG_THRESH_T = 0x0C
REG_THRESH_C = 0x0D

THRESHOLDS = dict(RESET_THRESHOLDS)
CIC_SHIFT = CIC_SHIFT_RESET
ADC_ENABLE = 1
IRQ_ENABLE = 1
COEF_VALID = 1 << 3


class Transmission:
    def __init__(self, mode, channel, data, start, amplitude, serial,
                 offset=0.0, ppm=0.0, timing=0.0, corrupt=False, invalid_code=False, stored=True, run=b"",
                 edge=False, preamble=None):
        generator = random.Random(serial)
        body = wmbus.link_header(0x44, "TLR", serial, 1, 7)
        if data:
            body += bytes([0x7A]) + run + bytes(generator.randrange(256) for _ in range(data - 1 - len(run)))
        wire = wmbus.frame_b(body) if mode == "CB" else wmbus.frame_a(body)
        self.stored_bytes = wmbus.stored_bytes(mode, wire)
        if corrupt:
            wire = wire[:-1] + bytes([wire[-1] ^ 0x01])
        pairs = preamble or PREAMBLE_PAIRS[mode]
        chips = wmbus.chip_sequence(mode, wire, pairs, POSTAMBLE_PAIRS)

        # one chip of the first three-out-of-six code flipped, which leaves two or four ones
        if invalid_code:
            chips[2 * pairs + len(wmbus.SYNC[mode]) + 1] ^= 1
        self.mode = mode
        self.channel = channel
        self.offset = offset
        self.corrupt = corrupt
        self.stored = stored and not corrupt and not invalid_code
        self.edge = edge
        self.meter = stimulus.Meter(mode, channel, chips, start, amplitude, offset, ppm, timing,
                                    generator.uniform(0.0, 2.0 * math.pi))


class Case:
    def __init__(self, name, start, transmissions, nonzero=(), gap=None, read_after=False,
                 noise=NOISE, cic_shift=CIC_SHIFT, low_bits=False, thresholds=None):
        self.name = name
        self.thresholds = dict(THRESHOLDS, **(thresholds or {}))
        self.start = start
        self.transmissions = transmissions
        self.nonzero = set(nonzero)
        self.gap = gap
        self.read_after = read_after
        self.noise = noise
        self.cic_shift = cic_shift
        self.low_bits = low_bits
        last = max(item.meter.sample_range()[1] for item in transmissions)
        self.length = last + DRAIN - start


def at(case_start, milliseconds):
    return case_start + int(round(milliseconds * SAMPLES_PER_MS))


def workload():
    t = lambda ms: at(START, ms)
    items = [
        Transmission("CA", 23, 0, t(0.0), 200, 10000001, offset=-8e3, timing=0.4),
        Transmission("T", 8, 8, t(0.1), 240, 10000002, offset=-12e3, timing=0.3),
        Transmission("S", 2, 0, t(0.2), 260, 10000003, offset=8e3, ppm=20, timing=0.1),
        Transmission("S", 29, 0, t(0.35), 220, 10000004, offset=-10e3, ppm=-30, timing=0.6),
        Transmission("CA", 14, 21, t(0.5), 200, 10000005, offset=15e3, timing=0.6),
        Transmission("CB", 20, 10, t(3.0), 220, 10000006, offset=-5e3, timing=0.85, run=b"\xff" * 4),
        Transmission("CA", 5, 6, t(3.7), 200, 10000007, offset=-18e3, timing=0.2, run=bytes(4)),
        Transmission("CB", 11, 4, t(5.6), 240, 10000008, offset=10e3, ppm=30, timing=0.7),
        Transmission("T", 17, 0, t(5.3), 200, 10000009, offset=5e3, ppm=-40, timing=0.95),
    ]
    return Case("workload", START, items)


def r2():
    chip = SAMPLES_PER_MS // 100
    items = [Transmission("T", 4 + 6 * phase, 0, at(START, 0.25 * phase) + phase * chip // 4,
                          400, 20000001 + phase)
             for phase in range(4)]
    items.append(Transmission("T", 28, 0, at(START, 2.25), 400, 20000005, offset=50e3))

    # weak meter whose best sync score is exactly the T threshold, on one record only
    items.append(Transmission("T", 13, 0, at(START, 2.45), 3.2, 20000877, offset=-1.1e3, timing=0.087,
                              edge=True))
    return Case("r2", START, items)


def limits():
    first = [Transmission("CA", 1 + 3 * index, 0, at(START, 0.02 * index), 180, 30000001 + index,
                          stored=index < 4)
             for index in range(6)]
    lanes = first[:4]
    later = []
    rounds = [(19, 22, 25, 28), (1, 4, 7, 10), (13, 16, 19, 22), (25, 28)]
    serial = 30000101
    for number, channels in enumerate(rounds):
        for lane, channel in enumerate(channels):
            begin = lanes[lane].meter.sample_range()[1] - at(0, LANE_LEAD)
            item = Transmission("CA", channel, 0, begin, 180, serial,
                                corrupt=(number, lane) == (0, 2), stored=number < 3)
            later.append(item)
            lanes[lane] = item
            serial += 1
    return Case("limits", START, first + later,
                nonzero=("flag_drops", "store_drops", "crc_errors"), read_after=True)


def reset():
    first = Transmission("CA", 12, 0, at(START, 0.0), 220, 40000001, offset=6e3)
    gap_start = first.meter.sample_range()[1] + at(0, 0.15)
    gap_end = gap_start + 32768
    second = Transmission("CB", 19, 2, gap_end, 220, 40000002, offset=-9e3, timing=0.3)
    return Case("reset", START, [first, second], gap=(gap_start, gap_end))


def bist():
    t = lambda ms: at(BIST_START, ms)
    items = [
        Transmission("T", 7, 6, t(0.0), 250, 50000001, offset=-15e3, timing=0.65),
        Transmission("T", 21, 0, t(0.02), 220, 50000002, offset=9e3, timing=0.4),
        Transmission("T", 26, 0, t(0.04), 200, 50000003, offset=-6e3, timing=0.15),
        Transmission("T", 15, 0, t(0.1), 230, 50000004, offset=4e3, timing=0.8, invalid_code=True),
        Transmission("CA", 11, 0, t(0.4), 210, 50000005, offset=-11e3, timing=0.3),
    ]
    return Case("bist", BIST_START, items, nonzero=("flag_drops", "crc_errors"))


def weak():
    # about 2 LSB at the ADC, no noise and half the front end's gain, so that bit 1 of its output counts
    items = [Transmission("CA", 16, 0, at(START, 0.0), 2.25, 60000002, timing=0.7)]
    return Case("weak", START, items, noise=0.0, cic_shift=15, low_bits=True)


def neighbour():
    # shortest T1 preamble, and each second meter on a channel that sat idle beside the first one
    items = []
    begin = START
    serial = 70000001
    for first, second in ((4, 6), (10, 12)):
        earlier = Transmission("T", first, 2, begin, 1300, serial, preamble=19)
        later = Transmission("T", second, 6, earlier.meter.sample_range()[1] + 40 * BLOCK_SAMPLES, 1000,
                             serial + 1, preamble=19)
        items += [earlier, later]
        begin = later.meter.sample_range()[1] + at(0, 0.2)
        serial += 2
    return Case("neighbour", START, items, noise=8.0)


def mirror():
    # no noise: the image of the first meter on channel 12 must stay under every threshold, and the
    # second holds its offset estimate through a run of 40 zero chips on channel 29
    first = Transmission("CA", 20, 12, START, 2000, 80000001, timing=0.3, run=bytes(5))
    second = Transmission("CA", 29, 12, first.meter.sample_range()[1] + at(0, 0.2), 2000, 80000002,
                          timing=0.3, run=bytes(5))
    return Case("mirror", START, [first, second], noise=0.0)


def overlap():
    # shortest T1 preamble on a channel two above a stronger meter that is still sending, whose spectrum
    # held the channel's offset estimate near -115 kHz; the second pair's later meter is 20 kHz high
    items = []
    serial = 93000011
    for first, begin, delay, offset in ((4, START, 300, 0.0), (13, START + 64 * BLOCK_SAMPLES, 400, 20e3)):
        earlier = Transmission("T", first, 31, begin, 1300, serial, preamble=19)
        later = Transmission("T", first + 2, 6, begin + delay * BLOCK_SAMPLES, 411, serial + 1, offset=offset,
                             preamble=19)
        items += [earlier, later]
        serial += 2
    return Case("overlap", START, items, noise=8.0)


def edge():
    # a weak T meter whose best record scores exactly the T threshold, raised to that score, and whose
    # soft chips are not saturated there, so that an error of one step in a chip or a partial sum loses it
    item = Transmission("T", 20, 0, START, 1.52, 20001212, offset=6.4e3, timing=0.613, edge=True)
    return Case("edge", START, [item], thresholds={"T": 216})


CASES = {"workload": workload, "r2": r2, "limits": limits, "reset": reset, "bist": bist, "weak": weak,
         "neighbour": neighbour, "mirror": mirror, "overlap": overlap, "edge": edge}


def samples(case):
    quiet = [case.gap] if case.gap else []
    signal = stimulus.render([item.meter for item in case.transmissions], case.start, case.length,
                             case.noise, seed=len(case.name), quiet=quiet)
    values, scale = stimulus.quantize(signal)
    return values, scale


def config_writes(case):
    return [
        (REG_THRESH_S, case.thresholds["S"]),
        (REG_THRESH_T, case.thresholds["T"]),
        (REG_THRESH_C, case.thresholds["C"]),
        (REG_ADC_CONFIG, (ADC_ENABLE << 4) | case.cic_shift),
        (REG_CONTROL, COEF_VALID | IRQ_ENABLE),
    ]


RELEASE = "2.0"


def run_chain(case, values, taps, zero_before=None):
    from model import top

    adc = [0] * case.start + values
    if zero_before is not None:
        adc[:zero_before] = [0] * zero_before
    return top.receive(adc, case.thresholds, case.cic_shift, taps, release=RELEASE)


def match(case, frames, transmissions):
    """Every frame that should be stored is found exactly once, and nothing else is."""
    received = wmbus.parse_halfwords([word for frame in frames for word in frame])
    problems = []
    used = set()
    for item in transmissions:
        hits = [index for index, frame in enumerate(received)
                if frame[4] == item.stored_bytes and frame[0] == item.mode]
        near = [index for index in hits if abs(received[index][1] - item.channel) <= 1]
        if item.stored:
            if len(near) != 1:
                problems.append("%s: %s frame on channel %d found %d times"
                                % (case.name, item.mode, item.channel, len(near)))
            if near and abs(item.offset) < 40e3 and received[near[0]][1] != item.channel:
                problems.append("%s: %s frame on channel %d stored on channel %d"
                                % (case.name, item.mode, item.channel, received[near[0]][1]))
        elif hits:
            problems.append("%s: %s frame on channel %d should be dropped"
                            % (case.name, item.mode, item.channel))
        used.update(hits)
    for index, frame in enumerate(received):
        if index not in used:
            problems.append("%s: unexpected %s frame on channel %d" % (case.name, frame[0], frame[1]))
    return problems


# The offset bound of 2.0 settles the weak meter of r2 within its preamble, so its flags score 221
# and 216; the stimulus is locked, and no meter at the threshold has been found to take its place.
LISTED_EDGE_MISSES = {("2.0", "r2")}


def edge_flags(case, flags):
    """An edge meter must raise exactly one flag, whose score is the threshold of its mode."""
    problems = []
    for item in case.transmissions:
        if not item.edge:
            continue
        begin, end = item.meter.sample_range()
        scores = [flag["score"] for flag in flags
                  if flag["channel"] == item.channel and begin // BLOCK_SAMPLES <= flag["time"] <= end // BLOCK_SAMPLES]
        threshold = case.thresholds["C" if item.mode in ("CA", "CB") else item.mode]
        if scores != [threshold]:
            problems.append("%s: %s meter on channel %d raises flags of scores %s, not one at the threshold %d"
                            % (case.name, item.mode, item.channel, scores, threshold))
    return problems


def low_bit_errors(case, values, taps, result):
    """In a low-bits case, bit 1 of the front end's I or Q output held high must change what the host reads."""
    from model import top

    if not case.low_bits:
        return []
    samples = downconvert([0] * case.start + values, NCO_WORD_RESET, case.cic_shift)
    seen = (result.frames, result.flag_drops, result.store_drops, result.crc_errors)
    problems = []
    for part, forced in (("I", [(count, i | 2, q) for count, i, q in samples]),
                         ("Q", [(count, i, q | 2) for count, i, q in samples])):
        other = top.receive_samples(forced, case.thresholds, taps, release=RELEASE)
        if (other.frames, other.flag_drops, other.store_drops, other.crc_errors) == seen:
            problems.append("%s: bit 1 of %s held high leaves the frames and counters unchanged" % (case.name, part))
    return problems


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def generate(name, out, taps, keep_misses=False, release="2.0"):
    global RELEASE
    RELEASE = release
    started = time.time()
    case = CASES[name]()
    values, scale = samples(case)
    result = run_chain(case, values, taps)
    problems = match(case, result.frames, case.transmissions)
    edge_problems = edge_flags(case, result.flags)
    if (release, name) in LISTED_EDGE_MISSES:
        if not edge_problems:
            problems.append("%s: the listed edge miss of release %s no longer occurs" % (name, release))
        misses = ["listed miss: " + problem for problem in edge_problems]
    else:
        problems.extend(edge_problems)
        misses = []
    problems.extend(low_bit_errors(case, values, taps, result))
    counters = {"flag_drops": result.flag_drops, "store_drops": result.store_drops,
                "crc_errors": result.crc_errors}
    for counter in sorted(case.nonzero):
        if counters[counter] == 0:
            problems.append("%s: %s is zero" % (name, counter))
    for counter in sorted(set(counters) - case.nonzero):
        if counter != "crc_errors" and counters[counter] != 0:
            problems.append("%s: %s is %d" % (name, counter, counters[counter]))

    after = []
    if case.gap:
        later = [item for item in case.transmissions if item.meter.start >= case.gap[1]]
        after = run_chain(case, values, taps, zero_before=case.gap[1]).frames
        problems.extend(match(case, after, later))

    if problems and not keep_misses:
        return name, problems, misses, None

    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    halfwords = [word for frame in result.frames for word in frame]
    halfwords_after = [word for frame in after for word in frame]
    writes = config_writes(case)
    settings = [
        case.start, len(values), len(result.frames), len(halfwords),
        result.flag_drops, result.store_drops, result.crc_errors,
        len(writes), int(case.read_after),
        case.gap[0] if case.gap else 0, case.gap[1] if case.gap else 0,
        len(after), len(halfwords_after),
    ]
    write_lines(os.path.join(folder, "adc.hex"), [stimulus.hex12(value) for value in values])
    write_lines(os.path.join(folder, "settings.hex"), [format(value, "08x") for value in settings])
    write_lines(os.path.join(folder, "config.hex"),
                [format(value, "04x") for write in writes for value in write])
    write_lines(os.path.join(folder, "frames.hex"), [format(word, "04x") for word in halfwords])
    if case.gap:
        write_lines(os.path.join(folder, "frames_after.hex"),
                    [format(word, "04x") for word in halfwords_after])
    summary = "%-9s %7d samples  scale %.3f  frames %2d  drops %d/%d  crc %d  %.1f s" % (
        name, len(values), scale, len(result.frames), result.flag_drops, result.store_drops,
        result.crc_errors, time.time() - started)
    return name, problems, misses, summary


def main():
    parser = argparse.ArgumentParser(description="Write the top-level test cases from the reference model.")
    parser.add_argument("--out", default=os.path.join("tests", "cases"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--keep-misses", action="store_true",
                        help="write a case even where the model misses or adds a frame")
    parser.add_argument("--release", default="2.0", choices=("2.0", "1.x"),
                        help="1.x writes the outputs of releases 1.0.1 to 1.3, which lack the onset restart, "
                             "the offset bound and the owner-first decision")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    options = parser.parse_args()

    from model.channelizer import prototype_taps

    taps = prototype_taps()
    os.makedirs(options.out, exist_ok=True)
    write_lines(os.path.join(options.out, "taps.hex"), [format(tap & 0xFFFF, "04x") for tap in taps])

    with Pool(min(options.jobs, len(options.cases))) as pool:
        results = pool.starmap(generate, [(name, options.out, taps, options.keep_misses, options.release)
                                          for name in options.cases])
    failed = False
    for name, problems, misses, summary in results:
        for problem in problems:
            print(("warning: " if options.keep_misses else "error: ") + problem)
            failed = failed or not options.keep_misses
        for miss in misses:
            print(miss)
        if summary:
            print(summary)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
