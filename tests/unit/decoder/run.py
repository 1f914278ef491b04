#!/usr/bin/env python3
import argparse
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


def build_cases():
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
    return result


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
    parser.add_argument("--rtl", default="rtl2", help="RTL folder: rtl2 for release 2.0, rtl for 1.x")
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()

    os.makedirs(arguments.build, exist_ok=True)
    failures = 0
    simulator = None if arguments.model_only else build(arguments.build, arguments.decoders, arguments.rtl)
    if simulator is not None:
        reason = gate_hold.prove(os.path.join(arguments.build, "hold"))
        if reason:
            print("FAIL gate hold: " + reason)
            failures += 1
        else:
            print("pass gate hold: every decoder register holds while its clock gate is closed")
    for case in build_cases():
        if arguments.cases and case.name not in arguments.cases:
            continue
        sent, expected, transmitted, most = model_run(case.lines(), arguments.decoders)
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
        if got != expected:
            failures += 1
            for index, (line_got, line_expected) in enumerate(zip(got, expected)):
                if line_got != line_expected:
                    print("FAIL %s: line %d\n  got      %s\n  expected %s"
                          % (case.name, index, line_got[:200], line_expected[:200]))
                    break
            else:
                print("FAIL %s: %d lines, expected %d" % (case.name, len(got), len(expected)))
        else:
            print("pass %s; %s" % (summary, status.stdout.strip()))
    if failures:
        print("%d case(s) failed" % failures)
        return 1
    return 0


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
    objects = os.path.join(folder, "obj_%s_%d" % (rtl, decoders))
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
