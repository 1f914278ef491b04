import random

CRC_POLY = 0x3D65

THREE_OF_SIX = (
    0b010110, 0b001101, 0b001110, 0b001011,
    0b011100, 0b011001, 0b011010, 0b010011,
    0b101100, 0b100101, 0b100110, 0b100011,
    0b110100, 0b110001, 0b110010, 0b101001,
)

SYNC = {
    "S": "000111011010010110",
    "T": "0000111101",
    "CA": format(0x543D54CD, "032b"),
    "CB": format(0x543D543D, "032b"),
}

MODE_CODE = {"S": 0, "T": 1, "CA": 2, "CB": 3}


def crc16(data):
    crc = 0
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ CRC_POLY) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc ^ 0xFFFF


def with_crc(block):
    crc = crc16(block)
    return bytes(block) + bytes((crc >> 8, crc & 0xFF))


def wire_a(stored):
    wire = with_crc(stored[:10])
    for start in range(10, len(stored), 16):
        wire += with_crc(stored[start:start + 16])
    return wire


def wire_b(stored):
    if len(stored) <= 126:
        return with_crc(stored)
    return with_crc(stored[:126]) + with_crc(stored[126:])


def stored_frame(mode, size, seed):
    """Stored bytes (L first) of a frame with ``size`` stored bytes."""
    generator = random.Random(seed)
    body = bytes(generator.randrange(256) for _ in range(size - 1))
    if mode == "CB":
        length = size - 1 + (2 if size <= 126 else 4)
    else:
        length = size - 1
    return bytes([length]) + body


def wire_frame(mode, stored):
    return wire_b(stored) if mode == "CB" else wire_a(stored)


def chips_of(mode, wire):
    chips = []
    for byte in wire:
        if mode == "T":
            for nibble in (byte >> 4, byte & 0xF):
                code = THREE_OF_SIX[nibble]
                chips.extend((code >> (5 - position)) & 1 for position in range(6))
        elif mode == "S":
            for position in range(7, -1, -1):
                chips.extend((1, 0) if (byte >> position) & 1 else (0, 1))
        else:
            chips.extend((byte >> position) & 1 for position in range(7, -1, -1))
    return chips


def air_chips(mode, wire, preamble_pairs=20):
    """Preamble, sync, coded frame and a short postamble; returns chips and the last sync chip."""
    chips = [0, 1] * preamble_pairs
    chips.extend(int(chip) for chip in SYNC[mode])
    sync_end = len(chips) - 1
    chips.extend(chips_of(mode, wire))
    chips.extend([0, 1] * 4)
    return chips, sync_end


def halfwords(mode, channel, rssi, time, stored):
    words = [(MODE_CODE[mode] << 14) | (channel << 8) | rssi, len(stored),
             time >> 16, time & 0xFFFF]
    padded = bytes(stored) + b"\x00" * (len(stored) % 2)
    words.extend((padded[index] << 8) | padded[index + 1] for index in range(0, len(padded), 2))
    return words
