#!/usr/bin/env python3
"""Worst slack at each group of pins, from the endpoint tables of a sign-off run."""
import argparse
import fnmatch
import os
import sys

# group, mode, whether the pins start (input) or end (output) the paths
GROUPS = [
    ("adc_data[11:0], adc_ovr", "func", "start", ["adc_data[*]", "adc_ovr"]),
    ("spi_mosi, spi_cs_n", "func", "start", ["spi_mosi", "spi_cs_n"]),
    ("spi_miso", "func", "end", ["spi_miso"]),
    ("scan_en", "shift", "start", ["scan_en"]),
    ("scan_in[3:0]", "shift", "start", ["scan_in[*]"]),
    ("scan_out[3:0]", "shift", "end", ["scan_out[*]"]),
]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
LATE = {"setup", "output setup", "recovery", "latch setup"}
EARLY = {"hold", "output hold", "removal"}


class TableError(Exception):
    pass


def read_slacks(path):
    """(kind, slack, endpoint, startpoint) of every endpoint line of one table."""
    if not os.path.isfile(path):
        raise TableError(f"{path} does not exist")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[2] not in LATE | EARLY:
                raise TableError(f"{path}:{number}: unread slack line: {line.strip()}")
            try:
                slack = float(fields[4])
            except ValueError:
                raise TableError(f"{path}:{number}: slack {fields[4]!r} is not a number") from None
            rows.append(("late" if fields[2] in LATE else "early", slack, fields[5], fields[6]))
    if not rows:
        raise TableError(f"{path}: no slack lines")
    return rows


def matches(name, patterns):
    port = name.split("/")[0]
    return any(fnmatch.fnmatchcase(port, pattern.replace("[*]", "[[]*[]]")) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a sign-off run, holding timing/MODE/CORNER/sta.tsv")
    arguments = parser.parse_args()

    failed = False
    print("| pins | check | " + " | ".join(corner.split("_")[0] for corner in CORNERS) + " | mode |")
    print("|---|---|" + "---|" * len(CORNERS) + "---|")
    try:
        tables = {}
        for _, mode, _, _ in GROUPS:
            for corner in CORNERS:
                key = (mode, corner)
                if key not in tables:
                    tables[key] = read_slacks(os.path.join(arguments.run, "timing", mode, corner, "sta.tsv"))
        for name, mode, side, patterns in GROUPS:
            for check, label in (("late", "setup"), ("early", "hold")):
                cells = []
                for corner in CORNERS:
                    slacks = [slack for kind, slack, endpoint, startpoint in tables[(mode, corner)]
                              if kind == check and matches(startpoint if side == "start" else endpoint, patterns)]
                    if not slacks:
                        cells.append("none")
                        failed = True
                    else:
                        cells.append(f"{min(slacks):.3f}")
                print(f"| {name} | {label} | " + " | ".join(cells) + f" | {mode} |")
    except TableError as error:
        print(f"port_margins: error: {error}")
        return 1
    if failed:
        print("port_margins: FAIL a group of pins has no timed path in a table")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
