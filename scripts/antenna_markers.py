#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

OUTPUT_PAD = re.compile(r"^sg13g2_IOPad(Tri|InOut)?Out")


def fail(message):
    print(f"antenna_markers: error: {message}")
    sys.exit(2)


def macro_sizes(lef_file):
    sizes = {}
    macro = None
    with open(lef_file) as lef:
        for line in lef:
            found = re.match(r"^MACRO (\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"^\s+SIZE ([0-9.]+) BY ([0-9.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def output_pads(def_file, sizes):
    with open(def_file) as layout:
        text = layout.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no units in {def_file}")
    scale = float(units.group(1))
    pads = {}
    pattern = r"- (\S+) (sg13g2_IOPad\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, master, x, y, orient in re.findall(pattern, text):
        if not OUTPUT_PAD.match(master):
            continue
        if master not in sizes:
            fail(f"no size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        pads[name] = (x0, y0, x0 + width, y0 + height)
    if not pads:
        fail(f"no output pad in {def_file}")
    return pads


def markers(report_file):
    try:
        root = ElementTree.parse(report_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {report_file}: {error}")
    items = root.find("items")
    if items is None:
        fail(f"no items section in {report_file}")
    found = []
    for item in items.findall("item"):
        category = item.findtext("category", "").strip("'")
        points = []
        ratios = []
        for value in item.iter("value"):
            text = value.text or ""
            shape = re.match(r"(polygon|box|edge-pair|edge): \((.*)\)", text)
            if shape:
                points += [tuple(map(float, point.split(",")))
                           for point in re.split(r"[;/]", shape.group(2)) if "," in point]
            ratio = re.match(r"\[#?(\w+)\] float: ([-0-9.e+]+)", text)
            if ratio:
                ratios.append((ratio.group(1), float(ratio.group(2))))
        if not points:
            fail(f"a {category} marker in {report_file} has no shape")
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        found.append((category, (min(xs), min(ys), max(xs), max(ys)), ratios))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    pads = output_pads(args.def_file, macro_sizes(args.lef))
    at_pads = 0
    for report_file in args.reports:
        found = markers(report_file)
        counts = Counter(category for category, _, _ in found)
        summary = ", ".join(f"{category} {count}" for category, count in sorted(counts.items()))
        print(f"antenna_markers: {report_file}: {len(found)} markers{': ' + summary if summary else ''}")
        for category, box, ratios in found:
            for pad, (x0, y0, x1, y1) in pads.items():
                if box[0] < x1 and box[2] > x0 and box[1] < y1 and box[3] > y0:
                    at_pads += 1
                    shown = " ".join(f"{name}={value:.2f}" for name, value in ratios if "ratio" in name or name.startswith("sum"))
                    print(f"antenna_markers: {category} at output pad {pad} ({box[0]:.2f}, {box[1]:.2f}) {shown}")
    if at_pads:
        print(f"antenna_markers: FAIL, {at_pads} markers at output pads")
        sys.exit(1)
    print(f"antenna_markers: PASS, no marker at the {len(pads)} output pads")


if __name__ == "__main__":
    main()
