import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import wmbus


def sample_body(count):
    return wmbus.link_header(0x44, "TLR", 12345678, 1, 7) + bytes((index * 37 + 5) & 0xFF for index in range(count - 9))


def test_crc_check_value():
    # CRC-16/EN-13757 in the CRC catalogue: check value over the ASCII digits 1 to 9
    assert wmbus.crc16(b"123456789") == 0xC2B7


def test_three_of_six_codes():
    assert len(set(wmbus.THREE_OF_SIX)) == 16
    assert all(bin(code).count("1") == 3 for code in wmbus.THREE_OF_SIX)
    data = bytes(range(256))
    chips = wmbus.encode_three_of_six(data)
    assert len(chips) == 12 * 256
    assert wmbus.decode_three_of_six(chips) == data


def test_manchester_and_nrz():
    data = bytes(range(256))
    assert wmbus.encode_manchester(b"\x80")[:4] == [1, 0, 0, 1]
    assert wmbus.decode_manchester(wmbus.encode_manchester(data)) == data
    assert wmbus.encode_nrz(b"\xa5") == [1, 0, 1, 0, 0, 1, 0, 1]
    assert wmbus.decode_nrz(wmbus.encode_nrz(data)) == data


def test_format_a_layout():
    for length, wire_bytes in ((9, 12), (10, 15), (25, 30), (26, 33), (255, 290)):
        wire = wmbus.frame_a(sample_body(length))
        assert wire[0] == length
        assert len(wire) == wire_bytes
        assert wmbus.split_a(wire) == bytes([length]) + sample_body(length)


def test_format_b_layout():
    for count in range(9, 252):
        body = sample_body(count)
        wire = wmbus.frame_b(body)
        length = wire[0]
        assert len(wire) == length + 1
        assert length not in (128, 129)
        crcs = 2 if length > 127 else 1
        stored = wmbus.split_b(wire)
        assert stored == bytes([length]) + body
        assert len(stored) == length + 1 - 2 * crcs


def test_bit_errors_are_caught():
    for mode, wire in (("T", wmbus.frame_a(sample_body(40))), ("CB", wmbus.frame_b(sample_body(140)))):
        for position in range(8, 8 * len(wire)):
            damaged = bytearray(wire)
            damaged[position // 8] ^= 0x80 >> (position % 8)
            try:
                wmbus.stored_bytes(mode, bytes(damaged))
            except ValueError:
                continue
            raise AssertionError("%s: bit %d flipped and not caught" % (mode, position))


def test_sync_matches_correlation_patterns():
    wire = wmbus.frame_a(sample_body(9))
    for mode in wmbus.MODES:
        chips = wmbus.chip_sequence(mode, wmbus.frame_b(sample_body(12)) if mode == "CB" else wire, 11)
        before_data = 2 * max(11, wmbus.C_PREAMBLE_PAIRS if mode in ("CA", "CB") else 0) + len(wmbus.SYNC[mode])
        window = chips[before_data - 32:before_data]
        assert int("".join(map(str, window)), 2) == wmbus.PATTERN[mode], mode


def test_host_halfwords():
    stored = wmbus.split_a(wmbus.frame_a(sample_body(12)))
    words = wmbus.halfwords("CA", 21, 0x5A, 0x00012345, stored)
    assert words[:4] == [0x955A, 13, 0x0001, 0x2345]
    assert words[-1] & 0xFF == 0
    assert wmbus.parse_halfwords(words + words) == [("CA", 21, 0x5A, 0x12345, stored)] * 2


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
