#!/usr/bin/env python3
"""The kit's rule TM2.bR on a whole GDS: at least 5.0 um of space beside a
TopMetal2 line wider than 5.0 um, where the two run side by side over more
than 50.0 um.

The kit's KLayout deck checks this rule as a separation between the layer and
its wide part, which reports a narrow line beside a wide one but not two wide
lines facing each other, such as the two nets of a core ring: on the bad input
of the check's test, two lines 10 um wide and 3 um apart over 200 um, the
deck's topmetal2 table reports no marker. This check takes every space on the
merged layer under 5.0 um with a projection over 50.0 um, and keeps those with
an edge on the outline of a part wider than 5.0 um.

Exit 0: no marker; 1: markers, each listed; 2: no GDS, no such cell or no
TopMetal2 shape in it.
"""
import argparse
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"top_metal_spacing: error: {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--cell", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    if not layout.has_cell(args.cell):
        fail(f"no cell {args.cell} in {args.gds}")
    top = layout.cell(args.cell)
    dbu = layout.dbu
    index = layout.find_layer(*TOP_METAL2)
    if index is None:
        fail(f"no TopMetal2 layer {TOP_METAL2[0]}/{TOP_METAL2[1]} in {args.gds}")
    metal = db.Region(top.begin_shapes_rec(index)).merged()
    if metal.is_empty():
        fail(f"no TopMetal2 shape in {args.cell}")

    # a part wider than 5.0 um survives shrinking by half of that and growing
    # back; one of 5.0 um or less vanishes
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half)
    wide_edges = metal.edges() & wide.edges()

    # projection of more than 50.0 um: at least one database unit more
    pairs = metal.space_check(int(round(SPACE_UM / dbu)), False, db.Metrics.Euclidian, None,
                              int(round(RUN_UM / dbu)) + 1, None)
    markers = []
    for pair in pairs.each():
        if any(not (db.Edges([edge]) & wide_edges).is_empty() for edge in (pair.first, pair.second)):
            markers.append(pair)

    print(f"top_metal_spacing: {args.gds} {args.cell}: {metal.count()} TopMetal2 polygons,"
          f" {wide.count()} parts wider than {WIDE_UM} um, {pairs.count()} spaces under {SPACE_UM} um"
          f" over a run of more than {RUN_UM} um")
    for pair in markers:
        box = pair.bbox()
        print(f"top_metal_spacing: TM2.bR space {pair.distance() * dbu:.3f} um from"
              f" ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f}),"
              f" centre ({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f})")
    if markers:
        print(f"top_metal_spacing: FAIL, {len(markers)} markers of TM2.bR")
        sys.exit(1)
    print("top_metal_spacing: PASS, no marker of TM2.bR")


if __name__ == "__main__":
    main()
