#!/usr/bin/env python3
import argparse
import cmath
import math
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model.correlator import Correlator, RESET_THRESHOLDS  # noqa: E402
from model.discriminator import Discriminator  # noqa: E402

CHANNEL_RATE = 400e3
RECORD_LATENCY = 10
FLAG_LATENCY = 18
SOURCES = [
    "discriminator.sv",
    "disc_cordic.sv",
    "disc_s_timing.sv",
    "sync_correlator.sv",
    "corr_tree.sv",
    "sram_64x64.sv",
    "sram_256x64.sv",
    "clock_gate.sv",
]
RTL = "rtl2"
MACROS = [
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

SYNC_CHIPS = {
    "T": "01" * 19 + "0000111101",
    "CA": "01" * 16 + format(0x543D, "016b") + format(0x54CD, "016b"),
    "CB": "01" * 16 + format(0x543D, "016b") + format(0x543D, "016b"),
    "S": "01" * 15 + "000111011010010110",
}
CHIP_RATE = {"T": 100e3, "CA": 100e3, "CB": 100e3, "S": 32768.0}
DEVIATION = {"T": 50e3, "CA": 45e3, "CB": 45e3, "S": 50e3}


class Meter:
    def __init__(self, mode, channel, start, offset, amplitude, rng):
        self.channel = channel
        self.start = start
        self.offset = offset
        self.amplitude = amplitude
        self.chips = SYNC_CHIPS[mode] + "".join(rng.choice("01") for _ in range(200))
        self.chip_rate = CHIP_RATE[mode]
        self.deviation = DEVIATION[mode]
        self.timing = rng.random()
        self.phase = rng.random() * 2 * math.pi

    def sample(self, block):
        chip = math.floor((block - self.start) / CHANNEL_RATE * self.chip_rate + self.timing)
        if chip < 0 or chip >= len(self.chips):
            return 0j
        level = 1 if self.chips[chip] == "1" else -1
        self.phase += 2 * math.pi * (self.offset + level * self.deviation) / CHANNEL_RATE
        return self.amplitude * cmath.exp(1j * self.phase)


def limit(value):
    return max(-32768, min(32767, int(round(value))))


def hold_mask(rng, meters, block):
    """Offset hold mask of a block: the meters' channels once their preamble is over, or random bits."""
    choice = rng.random()
    if choice < 0.5:
        return sum(1 << meter.channel for meter in meters if block - meter.start > 200)
    if choice < 0.9:
        return rng.getrandbits(32) & rng.getrandbits(32)
    return rng.choice([0, 0xFFFFFFFF])


def stimulus(rng, blocks, first_block, meters, noise, full_scale_channels, jump_at):
    """Blocks of 32 channel samples with their gaps, block indices, control bits and hold masks."""
    lines = []
    block_index = first_block
    enable = 1
    clear_block = blocks // 2
    for block in range(blocks):
        if block == jump_at:
            block_index = (block_index + rng.randint(2, 40)) & 0xFFFFFFFF
        toggle = block in (blocks // 3, blocks // 3 + 5)
        if toggle:
            enable ^= 1
        channels = []
        for channel in range(32):
            if channel in full_scale_channels:
                value = complex(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
            else:
                value = complex(rng.gauss(0, noise), rng.gauss(0, noise))
            for meter in meters:
                if meter.channel == channel:
                    value += meter.sample(block)
            channels.append((limit(value.real), limit(value.imag)))
        mask = hold_mask(rng, meters, block)
        for channel, (i, q) in enumerate(channels):
            if channel == 0:
                gap = rng.randint(24, 40) if toggle or block == 0 else rng.choice([8, 8, 9, 30, 90])
            else:
                gap = rng.choice([8, 8, 8, 9, 11])
            clear = int(block == clear_block and channel == 7)
            hold = mask if channel == 0 else rng.getrandbits(32)
            lines.append((gap, channel, i, q, block_index, enable, clear, hold))
        block_index = (block_index + 1) & 0xFFFFFFFF
    return lines


def expected(lines, thresholds):
    discriminator = Discriminator(onset=RTL != "rtl", bounded=RTL != "rtl")
    correlator = Correlator(thresholds)
    records = []
    flags = []
    for start in range(0, len(lines), 32):
        block = lines[start:start + 32]
        m = block[0][4]
        correlator.enable = bool(block[0][5])
        for rec in discriminator.block(m, [(line[2], line[3]) for line in block], block[0][7]):
            records.append(rec)
            flags.append(correlator.record(rec, m))
    return records, flags


def build(build_dir):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "4", "--top-module", "tb_sync",
               "+define+FUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "-Mdir", os.path.join(build_dir, "obj_" + RTL),
               os.path.join(ROOT, "tests", "unit", "sync", "tb_sync.sv")]
    command += [os.path.join(ROOT, RTL, source) for source in SOURCES]
    command += [os.path.join(kit, macro) for macro in MACROS]
    cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    command += [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v")]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(build_dir, "obj_" + RTL, "Vtb_sync")


def write_stimulus(build_dir, name, lines):
    path = os.path.join(build_dir, name + ".stim")
    with open(path, "w") as handle:
        for line in lines:
            handle.write(" ".join(str(value) for value in line) + "\n")
    return path


def simulate(binary, build_dir, name, lines, thresholds):
    stimulus_path = write_stimulus(build_dir, name, lines)
    log_path = os.path.join(build_dir, name + ".log")
    if os.path.exists(log_path):
        os.remove(log_path)
    command = [binary, "+stimulus=" + stimulus_path, "+log=" + log_path,
               "+thresh_s=%d" % thresholds["S"], "+thresh_t=%d" % thresholds["T"],
               "+thresh_c=%d" % thresholds["C"]]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL, timeout=300)
    with open(log_path) as handle:
        return [line.split() for line in handle]


def moved_mask(binary, build_dir, lines):
    """A mask that moves 3 cycles after channel 0 must stop the simulation with a failed assertion."""
    stimulus_path = write_stimulus(build_dir, "moved_mask", lines)
    command = [binary, "+stimulus=" + stimulus_path, "+log=" + os.path.join(build_dir, "moved_mask.log"),
               "+move_mask=3"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    caught = result.returncode != 0 and "discriminator.sv" in result.stdout + result.stderr
    print("moved mask: %s" % ("assertion failed as it must" if caught else "not caught"))
    return caught


def compare(name, lines, log, thresholds):
    records, flags = expected(lines, thresholds)
    errors = []
    inputs = [int(row[1]) for row in log if row[0] == "in"]
    scs = [[int(value) for value in row[1:]] for row in log if row[0] == "sc"]
    chips = [[int(value) for value in row[1:]] for row in log if row[0] == "chip"]
    seen_flags = [[int(value) for value in row[1:]] for row in log if row[0] == "flag"]
    latency = [row for row in log if row[0] == "latency"]

    if not (len(inputs) == len(scs) == len(chips) == len(records) == len(lines)):
        errors.append("count: %d samples, %d in, %d records, %d chip records"
                      % (len(lines), len(inputs), len(scs), len(chips)))
    chip_cycles = {}
    for index, (cycle, rec, sc, chip) in enumerate(zip(inputs, records, scs, chips)):
        want = [rec["channel"], rec["phase"], rec["tc"], rec["s_step"], rec["s_phase"], rec["s"]]
        if sc[0] - cycle != RECORD_LATENCY or sc[1:] != want + [rec["rssi"]]:
            errors.append("record %d: want %s at %d, got %s" % (index, want + [rec["rssi"]], cycle + RECORD_LATENCY, sc))
        if chip[0] - cycle != FLAG_LATENCY or chip[1:] != want:
            errors.append("chip record %d: want %s at %d, got %s" % (index, want, cycle + FLAG_LATENCY, chip))
        chip_cycles[cycle + FLAG_LATENCY] = index

    want_flags = []
    for index, flag in enumerate(flags):
        if flag is not None:
            want_flags.append([inputs[index] + FLAG_LATENCY, flag["channel"], flag["phase"], flag["mode"],
                               flag["score"], flag["rssi"], flag["time"]])
    if want_flags != seen_flags:
        missing = [flag for flag in want_flags if flag not in seen_flags]
        extra = [flag for flag in seen_flags if flag not in want_flags]
        errors.append("flags: %d wanted, %d seen, first missing %s, first extra %s"
                      % (len(want_flags), len(seen_flags), missing[:1], extra[:1]))

    clear_cycle = [inputs[index] for index, line in enumerate(lines) if line[6]]
    counted = [flag for flag in want_flags if flag[0] > clear_cycle[0]]
    want_latency = [FLAG_LATENCY, FLAG_LATENCY] if counted else [0, 0]
    seen_latency = [int(value) for value in latency[0][1:]] if latency else None
    if seen_latency != want_latency:
        errors.append("latency monitor: want %s, got %s" % (want_latency, seen_latency))

    modes = sorted({flag[3] for flag in want_flags})
    print("%s: %d samples, %d flags (modes %s), %d S steps" % (
        name, len(lines), len(want_flags), modes, sum(rec["s_step"] for rec in records) // 32))
    for error in errors[:10]:
        print("  " + error)
    return not errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "sync"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", default="rtl2", help="RTL folder: rtl2 for release 2.0, rtl for 1.x")
    args = parser.parse_args()
    global RTL
    RTL = args.rtl
    os.makedirs(args.build, exist_ok=True)
    rng = random.Random(args.seed)
    binary = build(args.build)

    meters = [
        Meter("T", 3, 20, 0.0, 4000, rng),
        Meter("CA", 9, 60, 50e3, 6000, rng),
        Meter("CB", 15, 150, -50e3, 3000, rng),
        Meter("S", 21, 30, 20e3, 5000, rng),
        Meter("T", 28, 500, -50e3, 8000, rng),
    ]
    frames = stimulus(rng, 800, rng.randint(1000, 1 << 31), meters, 150, {30}, None)
    low = {"S": 40, "T": 48, "C": 40}
    noise = stimulus(rng, 300, (1 << 32) - 150, [], 2000, {1, 2}, 200)

    passed = True
    for name, lines, thresholds in (("frames", frames, RESET_THRESHOLDS), ("noise", noise, low)):
        log = simulate(binary, args.build, name, lines, thresholds)
        passed &= compare(name, lines, log, thresholds)
    passed &= moved_mask(binary, args.build, noise[:32 * 6])
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
