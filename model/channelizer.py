import math

CHANNELS = 32
DECIMATION = 8
TAPS = 256
LINE = 256
TAP_SUM = 1 << 18
SAMPLE_RATE = 3.2e6
CUTOFF = 115e3
KAISER_BETA = 8.0
MAC_SHIFT = 14
TWIDDLE_ONE = 1 << 14
W8_SCALE = 11585
OUT_SHIFT = 18


def _bessel_i0(x):
    total = 1.0
    term = 1.0
    k = 1
    while term > 1e-17 * total:
        term *= (x / (2.0 * k)) ** 2
        total += term
        k += 1
    return total


def _round(x):
    return int(math.floor(x + 0.5))


def prototype_taps():
    centre = (TAPS - 1) / 2.0
    band = 2.0 * CUTOFF / SAMPLE_RATE
    norm = _bessel_i0(KAISER_BETA)
    shape = []
    for j in range(TAPS):
        offset = j - centre
        ratio = offset / centre
        window = _bessel_i0(KAISER_BETA * math.sqrt(max(0.0, 1.0 - ratio * ratio))) / norm
        arg = math.pi * band * offset
        shape.append(band * window * (math.sin(arg) / arg if arg else 1.0))
    scale = TAP_SUM / sum(shape)
    return [_round(value * scale) for value in shape]


def twiddle(n):
    angle = 2.0 * math.pi * (n % CHANNELS) / CHANNELS
    return _round(TWIDDLE_ONE * math.cos(angle)), _round(TWIDDLE_ONE * math.sin(angle))


def _w8_round(value):
    return (value * W8_SCALE + (1 << 13)) >> 14


def _times_j(value):
    re, im = value
    return -im, re


def _add(a, b):
    return a[0] + b[0], a[1] + b[1]


def _sub(a, b):
    return a[0] - b[0], a[1] - b[1]


def _saturate(value):
    return max(-32768, min(32767, value))


def branch_sums(line_i, line_q, newest, taps):
    sums = []
    for branch in range(CHANNELS):
        acc_i = 0
        acc_q = 0
        for tap in range(DECIMATION - 1, -1, -1):
            index = CHANNELS * tap + branch
            slot = (newest - index) & (LINE - 1)
            acc_i += taps[index] * line_i[slot]
            acc_q += taps[index] * line_q[slot]
        sums.append(((acc_i + (1 << 13)) >> MAC_SHIFT, (acc_q + (1 << 13)) >> MAC_SHIFT))
    return sums


def radix8(x):
    # stage 1, with the w8 rotations on the odd differences
    a = [_add(x[i], x[i + 4]) for i in range(4)]
    d = [_sub(x[i], x[i + 4]) for i in range(4)]
    s1 = _w8_round(d[1][0] + d[1][1])
    t1 = _w8_round(d[1][0] - d[1][1])
    s3 = _w8_round(d[3][0] + d[3][1])
    t3 = _w8_round(d[3][0] - d[3][1])
    b = [d[0], (t1, s1), _times_j(d[2]), (-s3, t3)]

    # stage 2
    a0, a2 = _add(a[0], a[2]), _sub(a[0], a[2])
    a1, a3 = _add(a[1], a[3]), _times_j(_sub(a[1], a[3]))
    b0, b2 = _add(b[0], b[2]), _sub(b[0], b[2])
    b1, b3 = _add(b[1], b[3]), _times_j(_sub(b[1], b[3]))

    # stage 3, in natural order
    out = [None] * 8
    out[0], out[4] = _add(a0, a1), _sub(a0, a1)
    out[2], out[6] = _add(a2, a3), _sub(a2, a3)
    out[1], out[5] = _add(b0, b1), _sub(b0, b1)
    out[3], out[7] = _add(b2, b3), _sub(b2, b3)
    return out


def block(line_i, line_q, newest, taps):
    sums = branch_sums(line_i, line_q, newest, taps)
    shift = newest % CHANNELS
    words = [None] * CHANNELS
    for branch, value in enumerate(sums):
        words[(branch - shift) % CHANNELS] = value

    # first pass, in place: group g holds words g, g+4, ..., g+28
    for group in range(4):
        result = radix8([words[4 * i + group] for i in range(8)])
        for k in range(8):
            words[4 * k + group] = result[k]
    for re, im in words:
        assert -(1 << 23) <= re < (1 << 23) and -(1 << 23) <= im < (1 << 23)

    # output pass with twiddles, one rounding per channel
    channels = []
    for channel in range(CHANNELS):
        bin_index = (channel + CHANNELS // 2) % CHANNELS
        base = 4 * (bin_index % 8)
        acc_i = 0
        acc_q = 0
        for part in range(4):
            re, im = words[base + part]
            cos, sin = twiddle(bin_index * part)
            acc_i += re * cos - im * sin
            acc_q += re * sin + im * cos
        half = 1 << (OUT_SHIFT - 1)
        channels.append((_saturate((acc_i + half) >> OUT_SHIFT), _saturate((acc_q + half) >> OUT_SHIFT)))
    return channels


def channelize(samples, taps):
    line_i = [0] * LINE
    line_q = [0] * LINE
    blocks = []
    for count, i, q in samples:
        line_i[count & (LINE - 1)] = i
        line_q[count & (LINE - 1)] = q
        if count % DECIMATION == DECIMATION - 1:
            blocks.append((count // DECIMATION, block(line_i, line_q, count, taps)))
    return blocks
