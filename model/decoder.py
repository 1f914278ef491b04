from collections import deque, namedtuple

ChipRecord = namedtuple("ChipRecord", "channel phase tc s_step s_phase s")
SyncFlag = namedtuple("SyncFlag", "channel phase mode score rssi time")

MODE_S = 0
MODE_T = 1
MODE_CA = 2
MODE_CB = 3

CRC_POLY = 0x3D65
TRACK_LIMIT = 32
TAKEOVER_CHIPS = 20
SLOTS = 15
SLOT_WORDS = 68
COUNTER_MAX = 0xFFFF

THREE_OF_SIX = (
    0b010110, 0b001101, 0b001110, 0b001011,
    0b011100, 0b011001, 0b011010, 0b010011,
    0b101100, 0b100101, 0b100110, 0b100011,
    0b110100, 0b110001, 0b110010, 0b101001,
)
NIBBLE_OF_CODE = {code: nibble for nibble, code in enumerate(THREE_OF_SIX)}


def signed4(value):
    value &= 0xF
    return value - 16 if value & 0x8 else value


def crc_byte(crc, byte):
    for position in range(7, -1, -1):
        feedback = ((crc >> 15) ^ (byte >> position)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def ownership_samples(mode):
    return 13 if mode == MODE_S else 4


def same_group(mode_a, mode_b):
    return (mode_a == MODE_S) == (mode_b == MODE_S)


class Decoder:
    def __init__(self):
        self.busy = False
        self.hold = False
        self.write = None

    def take(self, flag, record, slot, move=False):
        if not move:
            self.home = flag.channel
        self.busy = True
        self.hold = False
        self.mode = flag.mode
        self.channel = flag.channel
        self.phase = flag.phase
        self.late_phase = (flag.phase + 1) % 4
        self.state = "late"
        self.score = flag.score
        self.rssi = flag.rssi
        self.slot = slot
        value = record.s if flag.mode == MODE_S else record.tc
        self.last_chip = 1 if signed4(value) >= 0 else 0
        self.late_value = 0
        self.early_value = 0
        self.track = 0
        self.own_count = 0
        self.chip_count = 0
        self.symbol = 0
        self.symbol_chips = 0
        self.byte = 0
        self.byte_bits = 0
        self.framing = "length"
        self.block_left = 0
        self.rest = 0
        self.data_count = 0
        self.crc = 0
        self.crc_high_ok = False
        self.word = 0

    def near(self, flag):
        if not self.busy or not same_group(self.mode, flag.mode):
            return False
        return abs(flag.channel - self.channel) <= 1 or abs(flag.channel - self.home) <= 1

    def owns(self, flag):
        """The flag falls in the decoder's ownership period, as a copy of its frame."""
        return self.near(flag) and self.own_count < ownership_samples(self.mode)

    def claims(self, flag):
        return self.owns(flag) or (self.near(flag) and self.takeover(flag))

    def takeover(self, flag):
        return flag.mode in (MODE_CA, MODE_CB) and self.mode == MODE_T and self.hold

    def moves_for(self, flag):
        if self.takeover(flag):
            return True
        if flag.mode == MODE_T and self.mode in (MODE_CA, MODE_CB):
            return False
        return flag.score > self.score

    def record(self, record):
        """Process one record of the decoder's channel; returns None, 'fail' or 'done'."""
        self.own_count = min(self.own_count + 1, 15)
        if self.mode == MODE_S:
            if not record.s_step:
                return None
            phase, value = record.s_phase, signed4(record.s)
        else:
            phase, value = record.phase, signed4(record.tc)

        if self.state == "late":
            if phase == self.late_phase:
                self.late_value = value
                self.state = "early"
            return None
        if self.state == "early":
            if phase == (self.phase - 1) % 4:
                self.early_value = value
                self.state = "on"
            return None
        if phase != self.phase:
            return None

        chip = 1 if value >= 0 else 0
        if chip != self.last_chip:
            error = self.late_value + self.early_value
            if not self.last_chip:
                error = -error
            self.track += error
        self.last_chip = chip
        self.late_phase = (self.phase + 1) % 4
        if self.track >= TRACK_LIMIT:
            self.phase = (self.phase + 1) % 4
            self.track = 0
        elif self.track <= -TRACK_LIMIT:
            self.phase = (self.phase - 1) % 4
            self.track = 0
        self.state = "late"
        self.chip_count = min(self.chip_count + 1, 31)

        if self.hold:
            return "fail" if self.chip_count == TAKEOVER_CHIPS + 1 else None
        return self.chip(chip)

    def chip(self, chip):
        self.symbol = ((self.symbol << 1) | chip) & 0x3F
        self.symbol_chips += 1
        if self.mode == MODE_T:
            if self.symbol_chips < 6:
                return None
            self.symbol_chips = 0
            if self.symbol not in NIBBLE_OF_CODE:
                if self.chip_count <= TAKEOVER_CHIPS:
                    self.hold = True
                    return None
                return "fail"
            self.byte = ((self.byte << 4) | NIBBLE_OF_CODE[self.symbol]) & 0xFF
            self.byte_bits += 4
        elif self.mode == MODE_S:
            if self.symbol_chips < 2:
                return None
            self.symbol_chips = 0
            first, second = (self.symbol >> 1) & 1, self.symbol & 1
            if first == second:
                return "fail"
            self.byte = ((self.byte << 1) | first) & 0xFF
            self.byte_bits += 1
        else:
            self.symbol_chips = 0
            self.byte = ((self.byte << 1) | chip) & 0xFF
            self.byte_bits += 1
        if self.byte_bits < 8:
            return None
        self.byte_bits = 0
        return self.frame_byte(self.byte)

    def frame_byte(self, byte):
        format_b = self.mode == MODE_CB
        if self.framing == "length":
            if format_b and (byte < 11 or byte in (128, 129)):
                return "fail"
            if not format_b and byte < 9:
                return "fail"
            if format_b:
                self.block_left = min(byte, 127) - 2
                self.rest = byte - 129 if byte > 127 else 0
            else:
                self.block_left = 9
                self.rest = byte - 9
            self.store_byte(byte, False)
            self.framing = "data"
            return None
        if self.framing == "data":
            last = self.block_left == 1 and self.rest == 0
            self.store_byte(byte, last)
            self.block_left -= 1
            if self.block_left == 0:
                self.framing = "crc_high"
            return None
        if self.framing == "crc_high":
            self.crc_high_ok = byte == (~self.crc >> 8) & 0xFF
            self.framing = "crc_low"
            return None
        if not (self.crc_high_ok and byte == ~self.crc & 0xFF):
            return "fail"
        if self.rest == 0:
            self.word = (self.mode << 30) | (self.channel << 24) | (self.rssi << 16) \
                | self.data_count
            self.write = (self.slot, 0, self.word, True)
            return "done"
        self.block_left = self.rest if format_b else min(self.rest, 16)
        self.rest -= self.block_left
        self.crc = 0
        self.framing = "data"
        return None

    def store_byte(self, byte, last):
        lane = self.data_count % 4
        if lane == 0:
            self.word = byte << 24
        else:
            self.word |= byte << (24 - 8 * lane)
        if lane == 3 or last:
            self.write = (self.slot, 2 + self.data_count // 4, self.word, False)
        self.data_count += 1
        self.crc = crc_byte(self.crc, byte)


class FrameStore:
    def __init__(self):
        self.words = [0] * 1024
        self.free = [True] * SLOTS
        self.queue = deque()
        self.pointer = 0
        self.length = 0

    def free_index(self):
        for slot in range(SLOTS):
            if self.free[slot]:
                return slot
        return None

    def write(self, slot, offset, data, commit):
        self.words[SLOT_WORDS * slot + offset] = data & 0xFFFFFFFF
        if commit:
            self.queue.append(slot)

    def halfword(self, slot, index):
        word = self.words[SLOT_WORDS * slot + index // 2]
        return word >> 16 if index % 2 == 0 else word & 0xFFFF

    def read(self):
        """One host read: the next halfword of the head frame, zero past its end."""
        if not self.queue:
            return 0
        slot = self.queue[0]
        if self.pointer >= 2:
            last = 3 + (self.length + 1) // 2
            if self.pointer > last:
                return 0
        value = self.halfword(slot, self.pointer)
        if self.pointer < 2:
            self.length = self.halfword(slot, 1) & 0x1FF
        self.pointer += 1
        return value

    def pop(self):
        if self.queue:
            self.free[self.queue.popleft()] = True
        self.pointer = 0

    def frame(self, slot):
        count = self.halfword(slot, 1) & 0x1FF
        return [self.halfword(slot, index) for index in range(4 + (count + 1) // 2)]


class DecoderPool:
    def __init__(self, num_decoders=8, owner_first=True):
        """owner_first: a decoder that owns a flag decides it before any takeover (2.0);
        False lets the lowest-numbered claimant decide, as release 1.x does."""
        if not 4 <= num_decoders <= 12:
            raise ValueError("NUM_DECODERS is 4 to 12")
        self.owner_first = owner_first
        self.decoders = [Decoder() for _ in range(num_decoders)]
        self.store = FrameStore()
        self.flag_drops = 0
        self.store_drops = 0
        self.crc_errors = 0

    @property
    def busy(self):
        return sum(1 << index for index, decoder in enumerate(self.decoders) if decoder.busy)

    @property
    def receiving(self):
        """Channels on which a busy decoder receives, one bit a channel."""
        mask = 0
        for decoder in self.decoders:
            if decoder.busy:
                mask |= 1 << decoder.channel
        return mask

    @property
    def frame_count(self):
        return len(self.store.queue)

    def counters(self):
        return {"flag_drops": self.flag_drops, "store_drops": self.store_drops,
                "crc_errors": self.crc_errors, "busy": self.busy,
                "frame_count": self.frame_count}

    def counters_clear(self):
        self.flag_drops = 0
        self.store_drops = 0
        self.crc_errors = 0

    def step(self, record, flag=None):
        """One channel sample; returns the frames queued on it, as the host reads them."""
        committed = []
        for decoder in self.decoders:
            if not decoder.busy or decoder.channel != record.channel:
                continue
            outcome = decoder.record(record)
            if decoder.write is not None:
                slot, offset, data, commit = decoder.write
                decoder.write = None
                self.store.write(slot, offset, data, commit)
                if commit:
                    committed.append(self.store.frame(slot))
            if outcome == "done":
                decoder.busy = False
            elif outcome == "fail":
                decoder.busy = False
                self.store.free[decoder.slot] = True
                self.crc_errors = min(self.crc_errors + 1, COUNTER_MAX)
        if flag is not None:
            self.flag(flag, record)
        return committed

    def flag(self, flag, record):
        claimants = [decoder for decoder in self.decoders if decoder.claims(flag)]
        owners = [decoder for decoder in claimants if decoder.owns(flag)]
        if self.owner_first and owners:
            claimants = owners
        if claimants:
            decoder = claimants[0]
            if decoder.moves_for(flag):
                decoder.take(flag, record, decoder.slot, not decoder.takeover(flag))
                self.store.write(decoder.slot, 1, flag.time, False)
            return
        free = [decoder for decoder in self.decoders if not decoder.busy]
        if not free:
            self.flag_drops = min(self.flag_drops + 1, COUNTER_MAX)
            return
        slot = self.store.free_index()
        if slot is None:
            self.store_drops = min(self.store_drops + 1, COUNTER_MAX)
            return
        self.store.free[slot] = False
        free[0].take(flag, record, slot)
        self.store.write(slot, 1, flag.time, False)

    def read(self):
        return self.store.read()

    def pop(self):
        self.store.pop()
