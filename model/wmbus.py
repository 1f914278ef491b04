MODES = ("S", "T", "CA", "CB")
MODE_CODE = {"S": 0, "T": 1, "CA": 2, "CB": 3}

CRC_POLY = 0x3D65

THREE_OF_SIX = (
    0b010110, 0b001101, 0b001110, 0b001011,
    0b011100, 0b011001, 0b011010, 0b010011,
    0b101100, 0b100101, 0b100110, 0b100011,
    0b110100, 0b110001, 0b110010, 0b101001,
)
THREE_OF_SIX_NIBBLE = {code: nibble for nibble, code in enumerate(THREE_OF_SIX)}

SYNC = {
    "S": "000111011010010110",
    "T": "0000111101",
    "CA": format(0x543D54CD, "032b"),
    "CB": format(0x543D543D, "032b"),
}

PATTERN = {"S": 0x55547696, "T": 0x5555543D, "CA": 0x543D54CD, "CB": 0x543D543D}

C_PREAMBLE_PAIRS = 16


def crc16(data):
    crc = 0
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ CRC_POLY) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc ^ 0xFFFF


def with_crc(block):
    crc = crc16(block)
    return bytes(block) + bytes((crc >> 8, crc & 0xFF))


def manufacturer_code(letters):
    code = 0
    for letter in letters:
        code = (code << 5) | (ord(letter) - 64)
    return code


def link_header(c_field, manufacturer, serial, version, device_type):
    """C, M and A fields: 9 bytes, multi-byte fields least significant byte first."""
    code = manufacturer_code(manufacturer)
    bcd = int(format(serial, "08d"), 16)
    return bytes([c_field, code & 0xFF, code >> 8,
                  bcd & 0xFF, (bcd >> 8) & 0xFF, (bcd >> 16) & 0xFF, bcd >> 24,
                  version, device_type])


def blocks_a(length):
    """(start, size) of each block of a format A frame, CRCs excluded, in stored-byte offsets."""
    if length < 9:
        raise ValueError("format A needs L of 9 or more")
    blocks = [(0, 10)]
    start = 10
    while start < length + 1:
        size = min(16, length + 1 - start)
        blocks.append((start, size))
        start += size
    return blocks


def blocks_b(length):
    """(start, size) of each block of a format B frame, CRCs excluded, in stored-byte offsets."""
    if length < 11 or length in (128, 129):
        raise ValueError("format B has no frame with L = %d" % length)
    end = min(length, 127)
    blocks = [(0, 10), (10, end + 1 - 10 - 2)]
    if length > 127:
        blocks.append((end - 1, length - 127 - 2))
    return blocks


def frame_a(body):
    """Format A frame on the air: L, then body (C, M, A, data) split into blocks, each with its CRC."""
    stored = bytes([len(body)]) + bytes(body)
    if len(stored) > 256:
        raise ValueError("format A body is at most 255 bytes")
    wire = b""
    for start, size in blocks_a(len(body)):
        wire += with_crc(stored[start:start + size])
    return wire


def frame_b(body):
    """Format B frame on the air: L counts CRCs, one CRC over blocks 1 and 2, one over block 3."""
    count = len(body)
    if count < 9 or count > 251:
        raise ValueError("format B body is 9 to 251 bytes")
    length = count + 2 if count <= 125 else count + 4
    stored = bytes([length]) + bytes(body)
    blocks = blocks_b(length)
    wire = with_crc(stored[:blocks[1][0] + blocks[1][1]])
    if len(blocks) == 3:
        start, size = blocks[2]
        wire += with_crc(stored[start:start + size])
    return wire


def split_a(wire):
    """Stored bytes of a format A frame; raises on a wrong length or a failed block CRC."""
    blocks = blocks_a(wire[0])
    stored = b""
    offset = 0
    for _, size in blocks:
        block = wire[offset:offset + size + 2]
        if len(block) != size + 2 or with_crc(block[:size]) != block:
            raise ValueError("block CRC failed at byte %d" % offset)
        stored += block[:size]
        offset += size + 2
    if offset != len(wire):
        raise ValueError("format A frame has %d bytes, L says %d" % (len(wire), offset))
    return stored


def split_b(wire):
    """Stored bytes of a format B frame; raises on a wrong length or a failed CRC."""
    length = wire[0]
    if len(wire) != length + 1:
        raise ValueError("format B frame has %d bytes, L says %d" % (len(wire), length + 1))
    end = min(length, 127)
    first = wire[:end + 1]
    if with_crc(first[:-2]) != first:
        raise ValueError("format B CRC over blocks 1 and 2 failed")
    stored = first[:-2]
    if length > 127:
        last = wire[end + 1:]
        if with_crc(last[:-2]) != last:
            raise ValueError("format B CRC over block 3 failed")
        stored += last[:-2]
    return stored


def stored_bytes(mode, wire):
    if mode == "CB":
        return split_b(wire)
    return split_a(wire)


def bits(data):
    return [(byte >> (7 - position)) & 1 for byte in data for position in range(8)]


def encode_three_of_six(data):
    chips = []
    for byte in data:
        for nibble in (byte >> 4, byte & 0xF):
            code = THREE_OF_SIX[nibble]
            chips.extend((code >> (5 - position)) & 1 for position in range(6))
    return chips


def decode_three_of_six(chips):
    if len(chips) % 12:
        raise ValueError("three-out-of-six needs 12 chips a byte")
    data = []
    for offset in range(0, len(chips), 12):
        nibbles = []
        for half in (offset, offset + 6):
            code = int("".join(str(chip) for chip in chips[half:half + 6]), 2)
            if code not in THREE_OF_SIX_NIBBLE:
                raise ValueError("invalid three-out-of-six code %s" % format(code, "06b"))
            nibbles.append(THREE_OF_SIX_NIBBLE[code])
        data.append((nibbles[0] << 4) | nibbles[1])
    return bytes(data)


def encode_manchester(data):
    chips = []
    for bit in bits(data):
        chips.extend((1, 0) if bit else (0, 1))
    return chips


def decode_manchester(chips):
    if len(chips) % 16:
        raise ValueError("Manchester needs 16 chips a byte")
    data = []
    for offset in range(0, len(chips), 16):
        byte = 0
        for pair in range(offset, offset + 16, 2):
            first, second = chips[pair], chips[pair + 1]
            if first == second:
                raise ValueError("invalid Manchester pair at chip %d" % pair)
            byte = (byte << 1) | first
        data.append(byte)
    return bytes(data)


def encode_nrz(data):
    return bits(data)


def decode_nrz(chips):
    if len(chips) % 8:
        raise ValueError("NRZ needs 8 chips a byte")
    return bytes(int("".join(str(chip) for chip in chips[offset:offset + 8]), 2)
                 for offset in range(0, len(chips), 8))


ENCODE = {"S": encode_manchester, "T": encode_three_of_six, "CA": encode_nrz, "CB": encode_nrz}
DECODE = {"S": decode_manchester, "T": decode_three_of_six, "CA": decode_nrz, "CB": decode_nrz}


def chip_sequence(mode, wire, preamble_pairs, postamble_pairs=4):
    """Chips on the air: preamble of 01 pairs, sync, coded frame, postamble of 01 pairs."""
    if mode in ("CA", "CB"):
        preamble_pairs = max(preamble_pairs, C_PREAMBLE_PAIRS)
    chips = [0, 1] * preamble_pairs
    chips.extend(int(chip) for chip in SYNC[mode])
    chips.extend(ENCODE[mode](wire))
    chips.extend([0, 1] * postamble_pairs)
    return chips


def halfwords(mode, channel, rssi, timestamp, stored):
    """A frame as the host reads it from the frame store."""
    words = [(MODE_CODE[mode] << 14) | (channel << 8) | rssi,
             len(stored),
             timestamp >> 16,
             timestamp & 0xFFFF]
    padded = bytes(stored) + b"\x00" * (len(stored) % 2)
    words.extend((padded[index] << 8) | padded[index + 1] for index in range(0, len(padded), 2))
    return words


def parse_halfwords(words):
    """Split a stream of host halfwords into frames (mode, channel, rssi, timestamp, stored)."""
    frames = []
    index = 0
    while index < len(words):
        if index + 4 > len(words):
            raise ValueError("frame header cut short at halfword %d" % index)
        head, count, time_high, time_low = words[index:index + 4]
        if not 1 <= count <= 256:
            raise ValueError("frame byte count %d at halfword %d" % (count, index))
        data_words = words[index + 4:index + 4 + (count + 1) // 2]
        if len(data_words) != (count + 1) // 2:
            raise ValueError("frame data cut short at halfword %d" % index)
        data = b"".join(bytes((word >> 8, word & 0xFF)) for word in data_words)[:count]
        frames.append((MODES[head >> 14], (head >> 8) & 0x1F, head & 0xFF,
                       (time_high << 16) | time_low, data))
        index += 4 + len(data_words)
    return frames
