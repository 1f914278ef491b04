import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import stimulus, top, wmbus

START = 4096


def receive_one(mode, channel, serial, offset):
    body = wmbus.link_header(0x44, "TLR", serial, 1, 7) + bytes([0x7A, 0x21, 0x00, 0x00])
    wire = wmbus.frame_b(body) if mode == "CB" else wmbus.frame_a(body)
    chips = wmbus.chip_sequence(mode, wire, 28 if mode == "T" else 16)
    meter = stimulus.Meter(mode, channel, chips, START, 300.0, offset=offset, timing=0.4)
    length = int(meter.end) + 10240 - START
    values, _ = stimulus.quantize(stimulus.render([meter], START, length, noise=4.0, seed=3))
    result = top.receive([0] * START + values)
    frames = wmbus.parse_halfwords([word for frame in result.frames for word in frame])
    return frames, wmbus.stored_bytes(mode, wire)


def test_t_frame():
    frames, stored = receive_one("T", 9, 12345678, 7e3)
    assert [(frame[0], frame[1], frame[4]) for frame in frames] == [("T", 9, stored)]


def test_c_frame_with_zero_run():
    frames, stored = receive_one("CA", 21, 10000004, -6e3)
    assert [(frame[0], frame[1], frame[4]) for frame in frames] == [("CA", 21, stored)]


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
