#!/usr/bin/env python3
import argparse
import math
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import channelizer, frontend  # noqa: E402

SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
SOURCES = [
    "rtl/sync_2ff.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_64x64.sv",
    "rtl/adc_sine_rom.sv",
    "rtl/adc_frontend.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/fft_pass.sv",
    "rtl/fft_output.sv",
    "rtl/channelizer.sv",
    "tests/unit/channelizer/tb_channelizer.sv",
]


def build(work):
    models = [os.path.join(SRAM, name) for name in (
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
        "RM_IHPSG13_1P_256x16_c2_bm_bist.v",
        "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    )]
    command = [
        "verilator", "--binary", "--timing", "-j", "4", "--top-module", "tb_channelizer",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "+define+FUNCTIONAL",
        "--Mdir", os.path.join(work, "obj"), "-o", "tb_channelizer",
    ] + models + [os.path.join(ROOT, source) for source in SOURCES]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-4000:] + result.stderr[-4000:])
        raise SystemExit("FAIL: build")
    return os.path.join(work, "obj", "tb_channelizer")


def write_hex(path, values, width):
    mask = (1 << width) - 1
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value & mask:0{width // 4}x}\n")


def simulate(binary, work, name, taps, stimulus, arguments):
    taps_path = os.path.join(work, "taps.hex")
    stimulus_path = os.path.join(work, f"{name}.hex")
    log_path = os.path.join(work, f"{name}.log")
    write_hex(taps_path, taps, 16)
    write_hex(stimulus_path, stimulus, 32)
    command = [binary, f"+taps={taps_path}", f"+stimulus={stimulus_path}", f"+samples={len(stimulus)}",
               f"+log={log_path}"] + arguments
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-4000:] + result.stderr[-4000:])
        raise SystemExit(f"FAIL: {name} simulation")
    records = {"S": [], "K": [], "C": [], "F": {}, "T": {}}
    with open(log_path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "F":
                records["F"][fields[1]] = int(fields[2])
            elif fields[0] == "T":
                records["T"][fields[1]] = (int(fields[2]), int(fields[3]))
            elif fields[0] in records:
                records[fields[0]].append(tuple(int(field) for field in fields[1:]))
            else:
                raise SystemExit(f"FAIL: {name} log line not understood: {line.strip()}")
    return records


def compare_blocks(name, records, taps):
    expected = channelizer.channelize(records["K"], taps)
    seen = {}
    for block, channel, value_i, value_q, _tag in records["C"]:
        seen.setdefault(block, []).append((channel, value_i, value_q))
    errors = 0
    for block, channels in expected:
        got = seen.get(block)
        if got is None or [entry[0] for entry in got] != list(range(32)):
            errors += 1
            print(f"{name}: block {block} missing or incomplete")
            continue
        for channel, (value_i, value_q) in enumerate(channels):
            if got[channel][1:] != (value_i, value_q):
                errors += 1
                if errors < 10:
                    print(f"{name}: block {block} channel {channel} got {got[channel][1:]} "
                          f"expected {(value_i, value_q)}")
    extra = set(seen) - {block for block, _ in expected}
    if extra:
        errors += len(extra)
        print(f"{name}: unexpected blocks {sorted(extra)[:5]}")
    return errors, len(expected)


def check_figures(name, figures, times):
    errors = 0
    print(f"{name}: " + ", ".join(f"{key} {value}" for key, value in figures.items()))
    for key, (low, high) in sorted(times.items(), key=lambda item: item[1]):
        print(f"{name}: {key} {low} to {high} cycles after the block start")
    for key in ("blocks_started", "blocks_output", "collisions", "host_writes_in_block", "ack_wait_worst",
                "half_slack_worst"):
        if key not in figures:
            print(f"{name}: figure {key} missing")
            errors += 1
    if errors:
        return errors
    if figures["collisions"] == 0 or figures["host_writes_in_block"] == 0:
        print(f"{name}: no delay-line write or host write met a running block")
        errors += 1
    if figures["ack_wait_worst"] > 100:
        print(f"{name}: a tap write waited {figures['ack_wait_worst']} cycles")
        errors += 1
    if figures["half_slack_worst"] <= 0:
        print(f"{name}: fft buffer half reused before it was read")
        errors += 1
    return errors


def chain_stimulus(count, seed):
    generator = random.Random(seed)
    rate = frontend.ADC_RATE
    tones = [(10.7e6 + 300e3, 900.0), (10.7e6 - 1.23e6, 500.0), (10.7e6 + 1.5e6 + 37e3, 300.0)]
    samples = []
    for index in range(count):
        value = sum(amplitude * math.sin(2 * math.pi * frequency * index / rate + phase)
                    for (frequency, amplitude), phase in zip(tones, (0.3, 1.1, 2.0)))
        value += generator.uniform(-200.0, 200.0)
        samples.append(max(-2048, min(2047, int(round(value)))))
    return samples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "chan", "unit"))
    parser.add_argument("--blocks", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    taps = channelizer.prototype_taps()
    binary = build(options.work)
    errors = 0

    # adc samples through the front end
    adc = chain_stimulus(options.blocks * 128 + 512, options.seed)
    records = simulate(binary, options.work, "chain", taps, [value & 0xFFF for value in adc], [])
    expected = frontend.downconvert(adc)
    got = [entry for entry in records["S"] if entry[0] < len(expected)]
    if not got:
        print("chain: no front-end samples")
        errors += 1
    mismatched = [entry for entry in got if entry[0] >= len(expected) or tuple(expected[entry[0]]) != entry]
    if [entry[0] for entry in got] != list(range(len(got))):
        print("chain: sample counts not consecutive from 0")
        errors += 1
    if mismatched:
        errors += len(mismatched)
        print(f"chain: {len(mismatched)} front-end samples differ, first {mismatched[0]} "
              f"expected {expected[mismatched[0][0]] if mismatched[0][0] < len(expected) else None}")
    print(f"chain: {len(got)} front-end samples compared")
    if records["F"].get("config_ok") != 1:
        print("chain: configuration words not taken as written, or the count lost its time base")
        errors += 1
    if records["F"].get("first_toggle_edge") != 31:
        print(f"chain: first toggle at edge {records['F'].get('first_toggle_edge')}, not 31")
        errors += 1
    block_errors, block_total = compare_blocks("chain", records, taps)
    errors += block_errors + check_figures("chain", records["F"], records["T"])
    print(f"chain: {block_total} blocks compared")

    # full-scale random samples straight into the channelizer, with a gap in capture
    generator = random.Random(options.seed + 1)
    count = options.blocks * 8 + 64
    stimulus = [((generator.randint(-32768, 32767) & 0xFFFF) << 16) | (generator.randint(-32768, 32767) & 0xFFFF)
                for _ in range(count)]
    records = simulate(binary, options.work, "direct", taps, stimulus,
                       ["+direct", f"+gap_start={count // 2}", "+gap_length=21"])
    block_errors, block_total = compare_blocks("direct", records, taps)
    errors += block_errors + check_figures("direct", records["F"], records["T"])
    print(f"direct: {block_total} blocks compared")

    # taps at 1.5 times the gain and a full-scale tone, to reach the output saturation
    loud_taps = [int(round(1.5 * value)) for value in taps]
    count = options.blocks * 4
    stimulus = []
    for index in range(count):
        angle = 2 * math.pi * (-700e3) * index / channelizer.SAMPLE_RATE
        value_i = int(round(30000 * math.cos(angle))) + generator.randint(-500, 500)
        value_q = int(round(30000 * math.sin(angle))) + generator.randint(-500, 500)
        stimulus.append(((max(-32768, min(32767, value_i)) & 0xFFFF) << 16) | (max(-32768, min(32767, value_q)) & 0xFFFF))
    records = simulate(binary, options.work, "saturation", loud_taps, stimulus, ["+direct"])
    block_errors, block_total = compare_blocks("saturation", records, loud_taps)
    saturated = sum(1 for entry in records["C"] if 32767 in (abs(entry[2]), abs(entry[3])) or -32768 in entry[2:4])
    if saturated == 0:
        print("saturation: no channel sample saturated")
        errors += 1
    errors += block_errors + check_figures("saturation", records["F"], records["T"])
    print(f"saturation: {block_total} blocks compared, {saturated} samples saturated")

    print("PASS" if errors == 0 else f"FAIL: {errors} errors")
    return 0 if errors == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
