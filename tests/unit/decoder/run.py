#!/usr/bin/env python3
import argparse
import collections
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "model"))

import cases
import frames
import gate_hold
from decoder import ChipRecord, DecoderPool, SyncFlag


def parse_record(fields):
    values = [int(field) for field in fields]
    record = ChipRecord(*values[0:6])
    flag = SyncFlag(*values[7:13]) if values[6] else None
    return record, flag


def model_run(lines, num_decoders):
    """Run the model over stimulus lines; returns the lines with the final drain and the expected output."""
    pool = DecoderPool(num_decoders)
    lines = list(lines)
    expected = []
    sent = []
    transmitted = []
    most = 0
    receiving = 0

    def drain_head():
        if pool.frame_count:
            words = [pool.read() for _ in range(5 + (pool.store.frame(pool.store.queue[0])[1] + 1) // 2)]
            expected.append("F " + " ".join("%04x" % word for word in words))
        pool.pop()

    for line in lines:
        sent.append(line)
        kind = line.split()[0]
        if kind == "R":
            record, flag = parse_record(line.split()[1:])
            queued = pool.step(record, flag)
            transmitted.extend(queued)
            most = max(most, len(queued))
            if pool.receiving != receiving:
                receiving = pool.receiving
                expected.append("M %08x" % receiving)
        elif kind == "P":
            drain_head()
        elif kind == "X":
            pool.counters_clear()
        elif kind == "Z":
            pool = DecoderPool(num_decoders)
        elif kind == "Q":
            expected.append("Q %04x" % pool.read())
        elif kind == "K":
            counters = pool.counters()
            expected.append("K %d %d %d %x %d" % (counters["flag_drops"], counters["store_drops"],
                                                   counters["crc_errors"], counters["busy"],
                                                   counters["frame_count"]))
    while pool.frame_count:
        sent.append("P")
        drain_head()
    sent.append("K")
    counters = pool.counters()
    expected.append("K %d %d %d %x %d" % (counters["flag_drops"], counters["store_drops"],
                                           counters["crc_errors"], counters["busy"],
                                           counters["frame_count"]))
    return sent, expected, transmitted, most


def pops(case, blocks, channel=0):
    for block in blocks:
        case.event(block, channel, "P")


def build_cases(decoders=8):
    result = []

    case = cases.frame_case("modes", [
        ("S", 3, 100.3, 24, +0.01, {}),
        ("T", 9, 180.6, 60, -0.01, {}),
        ("CA", 17, 260.2, 90, +0.005, {}),
        ("CB", 26, 300.9, 150, -0.005, {}),
        ("T", 12, 2000.5, 33, 0.0, {}),
        ("CA", 20, 2300.1, 12, 0.0, {}),
        ("CB", 21, 2310.7, 10, 0.0, {}),
    ], channels=32)
    pops(case, range(1000, case.blocks, 1500))
    result.append(case)

    case = cases.frame_case("duplicates", [
        ("T", 10, 50.4, 20, 0.0, {"extra": ((-1, 0, 500, None), (1, 0, 520, None),
                                            (0, 1, 450, None), (1, 1, 430, None))}),
        ("CA", 20, 80.8, 20, 0.0, {"extra": ((-1, 1, 550, None), (1, 1, 640, None),
                                             (2, 0, 500, None))}),
        ("S", 5, 90.2, 16, 0.0, {"extra": ((-3, 0, 500, None), (3, 1, 550, None),
                                           (3, -1, 650, None), (6, 0, 500, None))}),
        ("T", 28, 400.0, 20, 0.0, {"extra": ((4, 0, 900, None), (5, 1, 900, None))}),
    ], channels=32)
    case.event(60, 0, "K")
    result.append(case)

    case = cases.frame_case("takeover", [
        ("CA", 4, 60.3, 40, 0.0, {"t_first": True}),
        ("CB", 14, 70.7, 30, +0.003, {"t_first": True, "t_score": 900}),
        ("CB", 24, 90.1, 140, -0.003, {"t_first": True}),
    ], channels=32)
    transmission = cases.Transmission("CA", 30, 800.2, frames.stored_frame("CA", 20, 5))
    case.transmissions.append(transmission)
    t_time = transmission.start + (transmission.sync_end - 15) * transmission.period
    case.flag(int(round(t_time)), 30, "T", 500, transmission.rssi)
    case.flag(int(round(transmission.sync_time())), 29, "CA", 600, transmission.rssi)
    copy = cases.Transmission("CA", 29, 800.2, transmission.stored, amplitude=0.7)
    copy.stored = None
    case.transmissions.append(copy)
    transmission = cases.Transmission("CA", 7, 900.6, frames.stored_frame("CA", 20, 6))
    case.transmissions.append(transmission)
    t_time = transmission.start + (transmission.sync_end - 15) * transmission.period
    case.flag(int(round(t_time)), 7, "T", 500, transmission.rssi)
    case.blocks = max(case.blocks, int(transmission.end) + 200)
    case.event(int(t_time) + 30, 0, "K")
    result.append(case)

    case = cases.frame_case("errors", [
        ("T", 2, 40.5, 40, 0.0, {"corrupt": 20}),
        ("CA", 6, 50.5, 40, 0.0, {"corrupt": 44}),
        ("CB", 10, 60.5, 140, 0.0, {"corrupt": 135}),
        ("S", 14, 70.5, 20, 0.0, {"corrupt": 3}),
        ("CA", 18, 80.5, 30, 0.0, {}),
    ], channels=32)
    wire = frames.wire_frame("CA", bytes([7]) + bytes(range(7)))
    bad = cases.Transmission("CA", 22, 90.2, b"", wire=wire)
    case.add(bad)
    wire = frames.with_crc(bytes([128]) + bytes(9)) + bytes(120)
    bad = cases.Transmission("CB", 25, 95.2, b"", wire=wire)
    case.add(bad)
    case.event(700, 0, "K")
    case.event(701, 0, "X")
    case.event(702, 0, "K")
    result.append(case)

    specs = []
    for index in range(20):
        specs.append(("CA" if index % 2 else "T", (index * 5) % 32, 40.3 + 120 * index, 10, 0.0, {}))
    case = cases.frame_case("full", specs, channels=32)
    case.event(2000, 0, "K")
    pops(case, (2005, 2006, 2007))
    case.event(2300, 0, "K")
    result.append(case)

    specs = []
    for index in range(11):
        specs.append(("T" if index % 3 else "CA", 1 + 3 * index, 40.1 + 3.3 * index, 30, 0.0, {}))
    specs.append(("S", 2, 45.0, 12, 0.0, {}))
    case = cases.frame_case("busy", specs, channels=32)
    case.event(100, 0, "K")
    result.append(case)

    case = cases.frame_case("long", [
        ("T", 1, 30.2, 256, +0.0001, {}),
        ("T", 2, 35.7, 256, -0.0001, {}),
        ("CA", 0, 40.1, 256, +0.01, {}),
        ("CB", 3, 20.9, 252, -0.01, {}),
    ], channels=4)
    result.append(case)

    case = cases.frame_case("long_s", [
        ("S", 0, 30.2, 100, +0.01, {}),
        ("S", 1, 31.7, 100, -0.01, {}),
        ("T", 2, 10.2, 256, +0.01, {}),
        ("T", 3, 11.5, 256, -0.01, {}),
    ], channels=4)
    result.append(case)

    result.append(same_record_case())
    result.append(reset_case())
    result.append(random_case())
    result.append(double_c_case(decoders))
    return result


def double_c_case(decoders):
    """One C-B frame, its copy on the neighbour channel and a T decoder holding on the far side.

    T flags at blocks 974 and 982 on channel 22 (the preamble of a T meter on channel 23)
    start decoders 0 and 5, which meet invalid codes and hold. The C-B frame on channel 20 is first taken by the T tree (decoder 6, which holds and
    is taken over by the C-B flag at block 1051). The copy on channel 21 (block 1051) and a
    second C-B flag on channel 20 (block 1052) must stay with decoder 6: the frame is queued
    once. Four long frames keep decoders 1 to 4 busy (fewer with fewer decoders, so that the
    holding T decoders are always numbered below the frame's owner).
    """
    background = [
        ("T", 6, 400.7, 60, 0.0, {}),
        ("CA", 10, 440.1, 120, 0.0, {}),
        ("T", 14, 520.5, 60, 0.0, {}),
        ("CB", 28, 600.3, 100, 0.0, {}),
    ]
    specs = [("T", 2, 150.2, 10, 0.0, {})]
    specs += background[:max(0, min(len(background), decoders - 3))]
    # the T meter on channel 23 sends its sync at block 1160; its preamble passes the T tree
    # of channel 22 at blocks 974 and 982
    specs.append(("T", 23, 960.4, 20, 0.0,
                  {"extra": ((974 - 1160, -1, 157, None), (982 - 1160, -1, 158, None))}))
    # the C-B frame: T flag (181) at block 987, C-B flag (194) at block 1051, its copy (162)
    # on channel 21 at block 1051 and a second C-B flag (215) on channel 20 at block 1052
    specs.append(("CB", 20, 763.3, 10, 0.0,
                  {"score": 194, "t_first": True, "t_score": 181,
                   "extra": ((0, 1, 162, None), (1, 0, 215, None))}))
    case = cases.frame_case("double_c", specs, channels=32)
    cb = [t for t in case.transmissions if t.mode == "CB" and t.channel == 20 and t.stored]
    case.exactly_once = [frame_key(frames.halfwords("CB", 20, cb[0].rssi, 0, cb[0].stored))]
    case.setup = double_c_setup
    return case


def double_c_setup(case, num_decoders):
    """None if the model, just before the copy flag on channel 21 at block 1051, has a T decoder
    holding on channel 22 numbered below a busy C-B decoder on channel 20; otherwise why not."""
    pool = DecoderPool(num_decoders)
    for line in case.lines():
        fields = line.split()
        if fields[0] != "R":
            continue
        record, flag = parse_record(fields[1:])
        if flag is not None and (flag.time, flag.channel) == (1051, 21):
            holding = [index for index, decoder in enumerate(pool.decoders)
                       if decoder.busy and getattr(decoder, "mode", None) == 1
                       and getattr(decoder, "hold", False) and getattr(decoder, "channel", None) == 22]
            owners = [index for index, decoder in enumerate(pool.decoders)
                      if decoder.busy and getattr(decoder, "mode", None) == 3
                      and getattr(decoder, "channel", None) == 20]
            if not holding or not owners:
                return ("at the copy flag the model has no T decoder holding on channel 22 (%s) "
                        "or no C-B decoder on channel 20 (%s)" % (holding, owners))
            if min(holding) > min(owners):
                return ("the T decoder holding on channel 22 (%d) is numbered above the owner "
                        "of the C-B frame (%d)" % (min(holding), min(owners)))
            return None
        pool.step(record, flag)
    return "the copy flag on channel 21 at block 1051 is missing"


def frame_key(words):
    """A frame as the host reads it, without its header: the stored byte count and the data."""
    count = words[1] & 0x1FF
    return (count,) + tuple(words[4:4 + (count + 1) // 2])


def repeated_frames(case, queued):
    """Frames queued more often than they were sent, or not exactly once where the case says so.

    queued: frames as halfword lists (header first). The check does not use the model."""
    sent = collections.Counter(frame_key(frames.halfwords(t.mode, t.channel, t.rssi, 0, t.stored))
                               for t in case.transmissions if t.stored)
    got = collections.Counter(frame_key(words) for words in queued)
    once = getattr(case, "exactly_once", ())
    faults = []
    for key in once:
        if got.get(key, 0) != 1:
            faults.append("the frame of %d bytes (%s) queued %d times, expected once"
                          % (key[0], " ".join("%04x" % word for word in key[1:4]), got.get(key, 0)))
    for key, count in sorted(got.items()):
        if key not in once and count > sent.get(key, 0) > 0:
            faults.append("a frame of %d bytes (%s) queued %d times, sent %d"
                          % (key[0], " ".join("%04x" % word for word in key[1:4]), count, sent[key]))
    return faults


def random_case():
    """Frames of every mode at random channels, starts and rates, with noise and copies of flags."""
    generator = random.Random(7)
    specs = []
    for _ in range(24):
        mode = generator.choice(("S", "T", "T", "CA", "CB"))
        size = generator.randrange(10, 120 if mode == "S" else 200)
        extra = []
        if generator.random() < 0.5:
            extra.append((generator.choice((-1, 1)) * (3 if mode == "S" else 1), 0,
                          generator.randrange(400, 800), None))
        if generator.random() < 0.3:
            extra.append((0, 1, generator.randrange(400, 800), None))
        options = {"score": generator.randrange(400, 800), "extra": tuple(extra)}
        if mode in ("CA", "CB") and generator.random() < 0.7:
            options["t_first"] = True
        specs.append((mode, generator.randrange(0, 31), generator.uniform(20, 16000), size,
                      generator.uniform(-0.002, 0.002), options))
    case = cases.frame_case("random", specs, channels=32, noise=0.6, seed=3)
    for block in sorted(generator.randrange(0, case.blocks) for _ in range(20)):
        case.event(block, generator.randrange(0, 32), "P")
    return case


def reset_case():
    """Reset in mid-traffic, with a flag and a host read in the first cycle after it ends."""
    case = cases.frame_case("reset", [
        ("T", 12, 30.3, 20, 0.0, {}),
        ("CA", 5, 40.6, 150, 0.0, {}),
        ("CB", 9, 50.1, 30, 0.0, {"corrupt": 20}),
        ("CA", 20, 1712.2, 40, 0.0, {}),
        ("S", 26, 2100.4, 12, 0.0, {}),
    ], channels=32)
    case.event(1900, 0, "K")
    case.event(2000, 19, "Z")
    case.event(2001, 0, "K")
    pops(case, (case.blocks - 30, case.blocks - 29))
    case.event(case.blocks - 20, 31, "Z")
    case.event(case.blocks - 20, 31, "Q")
    case.event(case.blocks - 19, 0, "K")
    return case


def same_record_case():
    """A T frame and an S frame on one channel that complete on the same record."""
    return cases.frame_case("same_record", [
        ("T", 8, 1730.3, 20, 0.0, {}),
        ("S", 8, 30.0, 10, 0.0, {}),
    ], channels=32)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model-only", action="store_true")
    parser.add_argument("--decoders", type=int, default=8)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "dec", "unit"))
    parser.add_argument("--rtl", default="rtl2", help="RTL folder: rtl2 for release 2.0, rtl for 1.x (or a path)")
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()

    os.makedirs(arguments.build, exist_ok=True)
    failures = 0
    simulator = None if arguments.model_only else build(arguments.build, arguments.decoders, arguments.rtl)
    if simulator is not None:
        gate_hold.RTL = rtl_folder(arguments.rtl)
        reason = gate_hold.prove(os.path.join(arguments.build, "hold"))
        if reason:
            print("FAIL gate hold: " + reason)
            failures += 1
        else:
            print("pass gate hold: every decoder register holds while its clock gate is closed")
    for case in build_cases(arguments.decoders):
        if arguments.cases and case.name not in arguments.cases:
            continue
        setup = getattr(case, "setup", None)
        reason = setup(case, arguments.decoders) if setup else None
        if reason:
            print("FAIL %s: the case does not build its sequence: %s" % (case.name, reason))
            failures += 1
        sent, expected, transmitted, most = model_run(case.lines(), arguments.decoders)
        for fault in repeated_frames(case, transmitted):
            print("FAIL %s: the model: %s" % (case.name, fault))
            failures += 1
        if case.name == "same_record" and most < 2:
            print("FAIL same_record: the two frames do not complete on one record")
            failures += 1
        wanted = {tuple(frames.halfwords(t.mode, t.channel, t.rssi, 0, t.stored)[4:])
                  for t in case.transmissions if t.stored}
        strangers = [frame for frame in transmitted if tuple(frame[4:]) not in wanted]
        if strangers:
            print("FAIL %s: the model queued a frame that was never sent: %s"
                  % (case.name, " ".join("%04x" % word for word in strangers[0][:8])))
            failures += 1
        stimulus = os.path.join(arguments.build, case.name + ".stim")
        with open(stimulus, "w") as handle:
            handle.write("\n".join(sent) + "\n")
        with open(os.path.join(arguments.build, case.name + ".expected"), "w") as handle:
            handle.write("\n".join(expected) + "\n")
        summary = "%s: %d of %d frames, counters %s" % (case.name, len(transmitted), len(wanted),
                                                       expected[-1])
        if simulator is None:
            print(summary)
            continue
        output = os.path.join(arguments.build, case.name + ".out")
        status = subprocess.run([simulator, stimulus, output], capture_output=True, text=True)
        if status.returncode != 0:
            print("FAIL %s: simulator exit %d\n%s" % (case.name, status.returncode, status.stderr))
            failures += 1
            continue
        with open(output) as handle:
            got = [line.strip() for line in handle if line.strip()]
        read = [[int(word, 16) for word in line.split()[1:]] for line in got if line.startswith("F ")]
        repeated = repeated_frames(case, read)
        for fault in repeated:
            print("FAIL %s: the RTL: %s" % (case.name, fault))
            failures += 1
        if got != expected:
            failures += 1
            for index, (line_got, line_expected) in enumerate(zip(got, expected)):
                if line_got != line_expected:
                    print("FAIL %s: line %d\n  got      %s\n  expected %s"
                          % (case.name, index, line_got[:200], line_expected[:200]))
                    break
            else:
                print("FAIL %s: %d lines, expected %d" % (case.name, len(got), len(expected)))
        elif not repeated:
            print("pass %s; %s" % (summary, status.stdout.strip()))
    if failures:
        print("%d case(s) failed" % failures)
        return 1
    return 0


def rtl_folder(rtl):
    return os.path.join(ROOT, rtl)


def build(folder, decoders, rtl):
    sources = [os.path.join(ROOT, rtl, name) for name in (
        "decoder_pool.sv", "frame_decoder.sv", "decoder_arbiter.sv", "decoder_crc.sv",
        "decoder_three_of_six.sv",
        "frame_store.sv", "fstore_queue.sv", "sram_256x32.sv", "clock_gate.sv")]
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    sources += [os.path.join(sram, "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
                os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
                os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v")]
    sources += [os.path.join(HERE, "tb_decoder.sv"), os.path.join(HERE, "tb_decoder.cpp")]
    objects = os.path.join(folder, "obj_%s_%d" % (rtl.strip(os.sep).replace(os.sep, "_"), decoders))
    command = ["verilator", "--cc", "--exe", "--build", "-j", "4", "-O2",
               "--top-module", "tb_decoder", "-GNUM_DECODERS=%d" % decoders,
               "+define+FUNCTIONAL", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "-CFLAGS", "-DNUM_DECODERS=%d" % decoders,
               "--Mdir", objects, "-o", "tb_decoder"] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(objects, "tb_decoder")


if __name__ == "__main__":
    sys.exit(main())
