import math
import random

ADC_RATE = 51.2e6
IF_CENTRE = 10.7e6
CHANNEL_SPACING = 100e3
FULL_SCALE = 2047

CHIP_RATE = {"S": 32768.0, "T": 100e3, "CA": 100e3, "CB": 100e3}
DEVIATION = {"S": 50e3, "T": 50e3, "CA": 45e3, "CB": 45e3}

RAMP_CHIPS = 2.0


def channel_frequency(channel):
    return IF_CENTRE + (channel - 16) * CHANNEL_SPACING


class Meter:
    """One transmission: chips sent as continuous-phase FSK from ADC sample `start`."""

    def __init__(self, mode, channel, chips, start, amplitude,
                 offset=0.0, ppm=0.0, timing=0.0, carrier_phase=0.0):
        self.mode = mode
        self.channel = channel
        self.chips = list(chips)
        self.amplitude = amplitude
        self.offset = offset
        self.ppm = ppm
        self.timing = timing
        self.carrier_phase = carrier_phase
        self.chip_time = 1.0 / (CHIP_RATE[mode] * (1.0 + ppm * 1e-6))
        self.start = start + timing * self.chip_time * ADC_RATE
        self.frequency = channel_frequency(channel) + offset

    @property
    def end(self):
        return self.start + len(self.chips) * self.chip_time * ADC_RATE

    def sample_range(self):
        return math.ceil(self.start), math.floor(self.end) + 1

    def render(self, signal, first):
        count = len(self.chips)
        levels = [2 * chip - 1 for chip in self.chips]
        cumulative = [0]
        for level in levels:
            cumulative.append(cumulative[-1] + level)
        deviation_step = 2.0 * math.pi * DEVIATION[self.mode] * self.chip_time
        carrier_step = 2.0 * math.pi * self.frequency / ADC_RATE
        begin, end = self.sample_range()
        begin = max(begin, first)
        end = min(end, first + len(signal))

        for index in range(begin, end):
            elapsed = index - self.start
            position = elapsed / (self.chip_time * ADC_RATE)
            chip = int(position)
            if chip >= count:
                break
            fraction = position - chip
            phase = carrier_step * elapsed + self.carrier_phase \
                + deviation_step * (cumulative[chip] + levels[chip] * fraction)
            gain = self.amplitude
            if position < RAMP_CHIPS:
                gain *= 0.5 - 0.5 * math.cos(math.pi * position / RAMP_CHIPS)
            elif count - position < RAMP_CHIPS:
                gain *= 0.5 - 0.5 * math.cos(math.pi * (count - position) / RAMP_CHIPS)
            signal[index - first] += gain * math.cos(phase)


def render(meters, first, length, noise=0.0, seed=1, quiet=()):
    """Sum of the meters over ADC samples first to first + length - 1, with seeded noise outside `quiet`."""
    signal = [0.0] * length
    for meter in meters:
        meter.render(signal, first)

    if noise > 0.0:
        generator = random.Random(seed)
        for index in range(length):
            value = generator.gauss(0.0, noise)
            if not any(low <= first + index < high for low, high in quiet):
                signal[index] += value
    return signal


def quantize(signal):
    """12-bit two's complement samples; the sum is scaled down where it would clip."""
    peak = max((abs(value) for value in signal), default=0.0)
    scale = min(1.0, (FULL_SCALE - 0.5) / peak) if peak > 0.0 else 1.0
    samples = [int(round(value * scale)) for value in signal]
    if any(not -2048 <= sample <= 2047 for sample in samples):
        raise ValueError("ADC sample out of range")
    return samples, scale


def hex12(sample):
    return format(sample & 0xFFF, "03x")
