#!/usr/bin/env python3
import argparse
import re
import sys

# unit, registers, cause
CLASSES = [
    ("u_core.u_adc_frontend", ("cos_value", "msin_value"), "sine table and sign"),
    ("u_core.u_adc_frontend", ("mixed_i", "mixed_q"), "12 x 12 bit mixer product"),
    ("u_core.u_channelizer", ("partial_i_high", "partial_i_low", "partial_q_high", "partial_q_low"),
     "tap product, one byte of the coefficient"),
    ("u_core.u_channelizer.u_pass", ("w8_sum_product", "w8_difference_product"),
     "product with the constant 11585"),
    ("u_core.u_channelizer.u_output", ("partial_first_high", "partial_first_low",
                                       "partial_second_high", "partial_second_low"),
     "twiddle product, one byte of the factor"),
    ("u_core.u_channelizer.u_output", ("accumulator_re",), "three-operand accumulator"),
    ("u_core.u_sync_correlator.u_*", ("quarter",), "signed sum of four chips"),
    ("u_core.u_sync_correlator.u_*", ("sum",), "sum of the four quarters"),
]

LINE = re.compile(r"^undecided registers ((\S+?)(?:\[\d+\])?)$")


def classify(name):
    unit, _, register = name.rpartition(".")
    for index, (pattern, registers, _) in enumerate(CLASSES):
        prefix = pattern.rstrip("*")
        if register in registers and (unit == pattern or pattern.endswith("*") and unit.startswith(prefix)):
            return index
    return None


def read_points(path):
    points = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = LINE.match(line)
            if not match:
                sys.exit(f"{path}:{number}: not an undecided register: {line}")
            point, name = match.groups()
            if classify(name) is None:
                sys.exit(f"{path}:{number}: no class takes {name}")
            points.append(point)
    if not points:
        sys.exit(f"{path}: no points")
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("points")
    parser.add_argument("--against", help="a second points list to compare with")
    args = parser.parse_args()

    points = read_points(args.points)
    counts = [0] * len(CLASSES)
    units = [set() for _ in CLASSES]
    for point in points:
        name = LINE.match(f"undecided registers {point}").group(2)
        index = classify(name)
        counts[index] += 1
        units[index].add(name.rpartition(".")[0])

    print(f"{'unit':32} {'cause':40} {'points':>6}  registers")
    for index, (pattern, registers, cause) in enumerate(CLASSES):
        unit = pattern if len(units[index]) <= 1 else f"{pattern} ({len(units[index])})"
        print(f"{unit:32} {cause:40} {counts[index]:6}  {', '.join(registers)}")
    print(f"{'total':32} {'':40} {len(points):6}")

    if args.against:
        other = read_points(args.against)
        for point in sorted(set(points) - set(other)):
            print(f"only in {args.points}: {point}")
        for point in sorted(set(other) - set(points)):
            print(f"only in {args.against}: {point}")


if __name__ == "__main__":
    main()
