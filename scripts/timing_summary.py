#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "bist", "shift")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
PORT_GROUPS = {
    "func": [("ADC bus", "start", r"adc_data\[\d+\]|adc_ovr"),
             ("SPI inputs", "start", r"spi_mosi|spi_cs_n"),
             ("spi_miso", "end", r"spi_miso")],
    "shift": [("scan inputs", "start", r"scan_in\[\d\]|scan_en"),
              ("scan outputs", "end", r"scan_out\[\d\]")],
}
PORT_GROUPS["bist"] = PORT_GROUPS["func"]


def fail(message):
    print(f"timing_summary: error: {message}")
    sys.exit(2)


def read_slacks(path):
    if not path.is_file():
        fail(f"no timing facts in {path}")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            fail(f"{path}:{number}: a slack row of {len(fields)} fields")
        side, check, _, slack, end, start = fields[1:]
        try:
            rows.append((side, check, float(slack), end, start))
        except ValueError:
            fail(f"{path}:{number}: no slack in {fields[4]!r}")
    if not rows:
        fail(f"no slack rows in {path}")
    return rows


def read_groups(path):
    if not path.is_file():
        fail(f"no timing report in {path}")
    best = {}
    for chunk in path.read_text().split("Startpoint:")[1:]:
        group = re.search(r"^Path Group: (.+)$", chunk, re.M)
        slack = re.search(r"(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", chunk)
        if not group or not slack:
            fail(f"a path in {path} without its group or slack")
        name = group.group(1).strip()
        best[name] = min(best.get(name, float("inf")), float(slack.group(1)))
    if not best:
        fail(f"no paths in {path}")
    return best


def point(pin):
    # an instance pin by its instance, a port by its name
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def worst(rows, side, where=None, pattern=None):
    chosen = [row for row in rows if row[0] == side and (
        where is None or re.fullmatch(pattern, point(row[4] if where == "start" else row[3])))]
    return min(chosen, key=lambda row: row[2]) if chosen else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir")
    args = parser.parse_args()
    timing = Path(args.signoff_dir) / "timing"

    print("worst paths")
    for mode in MODES:
        for corner in CORNERS:
            rows = read_slacks(timing / mode / corner / "sta.tsv")
            for side, label in (("max", "setup"), ("min", "hold")):
                row = worst(rows, side)
                if row is None:
                    fail(f"no {label} path in {mode} {corner}")
                print(f"{mode:5} {corner:16} {label:5} {row[2]:8.3f} ns  {row[1]:13} "
                      f"from {point(row[4])} to {row[3]}")

    print("path groups")
    for mode in MODES:
        for corner in CORNERS:
            for report, label in (("setup.rpt", "setup"), ("hold.rpt", "hold")):
                groups = read_groups(timing / mode / corner / report)
                shown = "  ".join(f"{name} {slack:.3f}" for name, slack in sorted(groups.items()))
                print(f"{mode:5} {corner:16} {label:5} {shown}")

    print("pin budgets")
    for mode in ("func", "shift"):
        for corner in CORNERS:
            rows = read_slacks(timing / mode / corner / "sta.tsv")
            for group, where, pattern in PORT_GROUPS[mode]:
                for side, label in (("max", "setup"), ("min", "hold")):
                    row = worst(rows, side, where, pattern)
                    if row is None:
                        fail(f"no {label} path at the {group} in {mode} {corner}")
                    print(f"{mode:5} {corner:16} {group:12} {label:5} {row[2]:8.3f} ns  "
                          f"from {point(row[4])} to {row[3]}")


if __name__ == "__main__":
    main()
