import math
import random

import frames

SAMPLES_PER_CHIP = {"S": 400e3 / 32768.0, "T": 4.0, "CA": 4.0, "CB": 4.0}
AMPLITUDE = 1.75


def quarter(block):
    return (1024 * block) // 3125


class Transmission:
    def __init__(self, mode, channel, start, stored, rate_error=0.0, rssi=0x40,
                 corrupt=None, wire=None, amplitude=1.0):
        self.mode = mode
        self.amplitude = amplitude
        self.channel = channel
        self.start = start
        self.stored = stored
        self.rssi = rssi
        self.wire = wire if wire is not None else frames.wire_frame(mode, stored)
        if corrupt is not None:
            wire = bytearray(self.wire)
            wire[corrupt] ^= 0x10
            self.wire = bytes(wire)
        self.chips, self.sync_end = frames.air_chips(mode, self.wire)
        self.period = SAMPLES_PER_CHIP[mode] / (1.0 + rate_error)
        self.end = start + len(self.chips) * self.period

    def integral(self, low, high):
        """Integral of the +1/-1 chip waveform over [low, high] in samples."""
        total = 0.0
        if high <= self.start or low >= self.end:
            return 0.0
        low = max(low, self.start)
        high = min(high, self.end)
        index = int((low - self.start) // self.period)
        while low < high and index < len(self.chips):
            edge = min(high, self.start + (index + 1) * self.period)
            total += (edge - low) * (self.amplitude if self.chips[index] else -self.amplitude)
            low = edge
            index += 1
        return total

    def sync_time(self):
        return self.start + (self.sync_end + 1) * self.period


class Case:
    def __init__(self, name, blocks, channels=32, noise=0.0, seed=1):
        self.name = name
        self.blocks = blocks
        self.channels = channels
        self.noise = noise
        self.random = random.Random(seed)
        self.transmissions = []
        self.flags = {}
        self.events = {}

    def add(self, transmission, flag_mode=None, score=600, extra=()):
        """Add a frame and its flag; extra holds (block offset, channel offset, score, mode) copies."""
        self.transmissions.append(transmission)
        mode = flag_mode or transmission.mode
        block = self.flag_block(transmission, transmission.sync_time())
        self.flag(block, transmission.channel, mode, score, transmission.rssi)
        for block_offset, channel_offset, extra_score, extra_mode in extra:
            if channel_offset:
                copy = Transmission(transmission.mode, transmission.channel + channel_offset,
                                    transmission.start, transmission.stored,
                                    wire=transmission.wire, rssi=transmission.rssi,
                                    amplitude=0.7)
                copy.period = transmission.period
                copy.end = transmission.end
                copy.stored = None
                self.transmissions.append(copy)
            extra_block = block + block_offset
            if transmission.mode == "S":
                extra_block = self.flag_block(transmission, extra_block)
            self.flag(extra_block, transmission.channel + channel_offset,
                      extra_mode or mode, extra_score, transmission.rssi)
        return block

    def flag_block(self, transmission, time):
        if transmission.mode != "S":
            return int(round(time))
        best = None
        for block in range(int(time) - 8, int(time) + 8):
            if quarter(block) != quarter(block - 1):
                if best is None or abs(block - time) < abs(best - time):
                    best = block
        return best

    def flag(self, block, channel, mode, score, rssi):
        self.flags[(block, channel)] = (mode, score, rssi)

    def event(self, block, channel, kind):
        self.events.setdefault((block, channel), []).append(kind)

    def soft(self, channel, block, group):
        total = 0.0
        for transmission in self.transmissions:
            if transmission.channel != channel or (transmission.mode == "S") != (group == "S"):
                continue
            if group == "S":
                window = SAMPLES_PER_CHIP["S"]
                total += transmission.integral(block - window, block) * 4.0 / window
            else:
                total += transmission.integral(block - 4, block)
        value = AMPLITUDE * total
        if self.noise:
            value += self.random.gauss(0.0, self.noise)
        return max(-8, min(7, int(math.floor(value + 0.5))))

    def lines(self):
        """Stimulus lines: R records with their flag, P pop, K counter check, X counters clear."""
        active = {transmission.channel for transmission in self.transmissions}
        active |= {channel for _, channel in self.flags}
        for block in range(self.blocks):
            s_step = int(quarter(block) != quarter(block - 1))
            s_phase = quarter(block) % 4
            for channel in range(self.channels):
                if channel in active:
                    tc = self.soft(channel, block, "TC")
                    s = self.soft(channel, block, "S") if s_step else 0
                else:
                    tc = 0
                    s = 0
                flag = self.flags.get((block, channel))
                if flag:
                    mode, score, rssi = flag
                    phase = s_phase if mode == "S" else block % 4
                    flag_fields = (1, channel, phase, frames.MODE_CODE[mode], score, rssi, block)
                else:
                    flag_fields = (0, 0, 0, 0, 0, 0, 0)
                yield "R %d %d %d %d %d %d " % (channel, block % 4, tc & 0xF, s_step,
                                                s_phase, s & 0xF) \
                    + " ".join(str(field) for field in flag_fields)
                for kind in self.events.get((block, channel), ()):
                    yield kind
        yield "K"


def frame_case(name, specs, blocks=None, channels=32, noise=0.0, seed=1):
    """specs: (mode, channel, start, size, rate_error, options) tuples."""
    case = Case(name, blocks or 0, channels, noise, seed)
    last = 0
    for mode, channel, start, size, rate_error, options in specs:
        stored = frames.stored_frame(mode, size, seed=seed * 7919 + channel * 131 + int(start))
        transmission = Transmission(mode, channel, start, stored, rate_error,
                                    rssi=options.get("rssi", 0x40 + channel),
                                    corrupt=options.get("corrupt"))
        case.add(transmission, options.get("flag_mode"), options.get("score", 600),
                 options.get("extra", ()))
        if options.get("t_first"):
            time = transmission.start + (transmission.sync_end - 15) * transmission.period
            case.flag(int(round(time)), channel, "T", options.get("t_score", 500),
                      transmission.rssi)
        last = max(last, transmission.end)
    if not blocks:
        case.blocks = int(last) + 40
    return case
