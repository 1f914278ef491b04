CORDIC_ANGLES = (512, 302, 160, 81, 41, 20, 10)
S_STEPS_PER_BLOCK = 1024
ONSET_STEPS = 5
OFFSET_LIMIT = 32768
OFFSET_GAIN = 2
S_STEP_PERIOD = 3125


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp7(value):
    return max(-7, min(7, value))


def cordic(i, q):
    """Phase in 1/4096 turn and magnitude with the CORDIC gain."""
    if i < 0:
        x = ~(4 * i)
        y = ~(4 * q)
        z = 2048
    else:
        x = 4 * i
        y = 4 * q
        z = 0
    for k, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> k), y - (x >> k), z + angle
        else:
            x, y, z = x - (y >> k), y + (x >> k), z - angle
    return z & 4095, x


def rssi(magnitude):
    value = magnitude >> 2
    if value == 0:
        return 0
    exponent = value.bit_length() - 1
    return 8 * exponent + (((8 * value) >> exponent) & 7)


def s_remainder(m):
    return (S_STEPS_PER_BLOCK * m) % S_STEP_PERIOD


class ChannelState:
    __slots__ = ("phase", "offset", "quarter", "q1", "q2", "q3", "g1", "g2", "g3", "level")

    def __init__(self):
        self.phase = 0
        self.offset = 0
        self.quarter = 0
        self.q1 = 0
        self.q2 = 0
        self.q3 = 0
        self.g1 = 0
        self.g2 = 0
        self.g3 = 0
        self.level = 0

    def words(self):
        mask12 = 0xFFF
        mask14 = 0x3FFF
        word0 = (self.phase
                 | (self.offset & 0x3FFFF) << 12
                 | (self.quarter & mask14) << 30
                 | (self.q1 & mask14) << 44
                 | (self.level & 0x3F) << 58)
        word1 = (self.g1 & mask12
                 | (self.g2 & mask12) << 12
                 | (self.g3 & mask12) << 24
                 | (self.q2 & mask14) << 36
                 | (self.q3 & mask14) << 50)
        return word0, word1


class Discriminator:
    def __init__(self, onset=True, bounded=True):
        self.onset = onset
        self.bounded = bounded
        self.states = [ChannelState() for _ in range(32)]
        self.expected = 0
        self.remainder = 0

    def s_timing(self, m):
        step = m == self.expected and self.remainder < S_STEPS_PER_BLOCK
        phase = (-self.remainder) % 4 if step else 0
        self.expected = (m + 1) & 0xFFFFFFFF
        self.remainder = s_remainder(self.expected)
        return step, phase

    def block(self, m, channels, hold=0):
        """Records of block m. A channel whose bit is set in `hold` keeps its offset estimate."""
        step, s_phase = self.s_timing(m)
        phase = m & 3
        records = []
        for channel, (i, q) in enumerate(channels):
            held = bool(hold >> channel & 1)
            records.append(self.sample(channel, phase, step, s_phase, i, q, held))
        return records

    def sample(self, channel, phase, step, s_phase, i, q, held=False):
        state = self.states[channel]
        z, magnitude = cordic(i, q)

        g = wrap(z - state.phase - (state.offset >> 6), 12)
        total = g + state.g1 + state.g2 + state.g3 + 128
        tc = clamp7((total + (total >> 2)) >> 8)

        quarter = wrap(state.quarter + g, 14)
        if step:
            s = clamp7((g + state.quarter + state.q1 + state.q2 + state.q3 + 256) >> 9)
            state.q3 = state.q2
            state.q2 = state.q1
            state.q1 = quarter
            state.quarter = 0
        else:
            s = 0
            state.quarter = quarter

        strength = rssi(magnitude)
        level = strength >> 2
        start = self.onset and level >= state.level + ONSET_STEPS
        if self.onset:
            state.level += (level > state.level) - (level < state.level)

        state.phase = z
        if held:
            pass
        elif start:
            state.offset = 0
        elif self.bounded:
            state.offset = max(-OFFSET_LIMIT, min(OFFSET_LIMIT - 1, state.offset + OFFSET_GAIN * g))
        else:
            state.offset = wrap(state.offset + g, 18)
        state.g3 = state.g2
        state.g2 = state.g1
        state.g1 = g

        return {
            "channel": channel,
            "phase": phase,
            "tc": tc,
            "s_step": int(step),
            "s_phase": s_phase,
            "s": s,
            "rssi": strength,
        }
