import cmath
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import stimulus


def measured_frequency(signal, first, begin, end):
    window = 16
    mixed = [signal[index - first] * cmath.exp(-2j * math.pi * stimulus.IF_CENTRE * index / stimulus.ADC_RATE)
             for index in range(begin, end)]
    averages = [sum(mixed[index:index + window]) for index in range(0, len(mixed) - window, window)]
    steps = [cmath.phase(later * earlier.conjugate()) for earlier, later in zip(averages, averages[1:])]
    return sum(steps) / len(steps) / (2 * math.pi) * stimulus.ADC_RATE / window


def test_chip_frequencies():
    for mode, channel, offset in (("T", 18, 0.0), ("CA", 9, 3e3), ("S", 25, -7e3)):
        meter = stimulus.Meter(mode, channel, [1] * 12 + [0] * 12, 1000, 1000.0, offset=offset)
        first = 1000
        signal = [0.0] * (int(meter.end) - first + 10)
        meter.render(signal, first)
        chip = meter.chip_time * stimulus.ADC_RATE
        centre = (channel - 16) * stimulus.CHANNEL_SPACING + offset
        high = measured_frequency(signal, first, int(meter.start + 3 * chip), int(meter.start + 11 * chip))
        low = measured_frequency(signal, first, int(meter.start + 14 * chip), int(meter.start + 22 * chip))
        assert abs(high - centre - stimulus.DEVIATION[mode]) < 1e3, (mode, high)
        assert abs(low - centre + stimulus.DEVIATION[mode]) < 1e3, (mode, low)


def test_timing_and_rate():
    meter = stimulus.Meter("T", 16, [1] * 100, 5000, 100.0, ppm=-100, timing=0.25)
    chip = 512 / (1 - 1e-4)
    assert abs(meter.start - 5000 - chip / 4) < 1e-6
    assert abs(meter.end - meter.start - 100 * chip) < 1e-6


def test_quantize_scales_instead_of_clipping():
    values, scale = stimulus.quantize([3000.0, -4000.0, 10.0])
    assert max(values) <= 2047 and min(values) >= -2048
    assert scale < 1.0
    values, scale = stimulus.quantize([100.4, -100.6])
    assert values == [100, -101] and scale == 1.0
    assert stimulus.hex12(-1) == "fff" and stimulus.hex12(2047) == "7ff"


def test_noise_is_seeded_and_quiet_windows_are_zero():
    first = stimulus.render([], 100, 200, noise=3.0, seed=7, quiet=[(150, 200)])
    second = stimulus.render([], 100, 200, noise=3.0, seed=7, quiet=[(150, 200)])
    assert first == second
    assert all(value == 0.0 for value in first[50:100])
    assert any(value != 0.0 for value in first[:50])


if __name__ == "__main__":
    failed = 0
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    for name, test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print("%s failed: %s" % (name, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
