import argparse
import collections
import fnmatch
import sys

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def statements(lines, end):
    text = []
    for line in lines:
        if line.startswith(end):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def placement(tokens):
    for i, token in enumerate(tokens):
        if token in ("PLACED", "FIXED") and tokens[i - 1] == "+":
            return tokens[i + 2], tokens[i + 3], tokens[i + 5]
    return None


def components(lines):
    cells = {}
    for text in statements(lines, "END COMPONENTS"):
        tokens = text.split()
        cells[tokens[1]] = (tokens[2], placement(tokens))
    return cells


def wiring(tokens):
    segments = []
    current = None
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "+" and i + 1 < len(tokens):
            keyword = tokens[i + 1]
            if keyword in WIRING:
                current = []
                segments.append(current)
                i += 2
                continue
            current = None
        elif token == "NEW" and current is not None:
            current = []
            segments.append(current)
        elif token != ";" and current is not None:
            current.append(token)
        i += 1
    return sorted(" ".join(s) for s in segments if s)


def nets(lines):
    routes = {}
    for text in statements(lines, "END NETS"):
        tokens = text.split()
        routes[tokens[1]] = wiring(tokens)
    return routes


def read_def(path):
    scale = 1000
    cells = {}
    routes = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                cells = components(lines)
            elif line.startswith("NETS "):
                routes = nets(lines)
    return scale, cells, routes


def points(segment):
    tokens = segment.split()
    found = []
    x = y = None
    i = 0
    while i < len(tokens):
        if tokens[i] == "RECT" and x is not None:
            dx1, dy1, dx2, dy2 = (int(v) for v in tokens[i + 2:i + 6])
            found += [(x + dx1, y + dy1), (x + dx2, y + dy2)]
            i += 7
            continue
        if tokens[i] == "(":
            if tokens[i + 1] != "*":
                x = int(tokens[i + 1])
            if tokens[i + 2] != "*":
                y = int(tokens[i + 2])
            found.append((x, y))
            i += 3
            continue
        i += 1
    return found


def kept(cell, exclude):
    return not any(fnmatch.fnmatchcase(cell, pattern) for pattern in exclude)


def densest(marks, window):
    step = window / 5
    bins = collections.Counter((int(x // step), int(y // step)) for x, y in marks)
    corners = sorted({(i - a, j - b) for i, j in bins for a in range(5) for b in range(5)})
    i0, j0 = max(corners, key=lambda c: sum(bins[(c[0] + a, c[1] + b)] for a in range(5) for b in range(5)))
    return [(x, y) for x, y in marks if i0 <= x // step < i0 + 5 and j0 <= y // step < j0 + 5]


def box(marks):
    xs = [x for x, _ in marks]
    ys = [y for _, y in marks]
    return min(xs), min(ys), max(xs), max(ys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--out", required=True)
    parser.add_argument("--exclude", action="append", default=[],
                        help="cell pattern left out of the instance lists (default fill and decap cells)")
    parser.add_argument("--window", type=float, default=250.0,
                        help="side in um of the close view when the change is larger")
    args = parser.parse_args()
    exclude = args.exclude or ["sg13g2_fill_*", "sg13g2_decap_*"]

    scale, old_cells, old_routes = read_def(args.start)
    final_scale, new_cells, new_routes = read_def(args.final)
    if final_scale != scale:
        sys.exit(f"layout_diff: error: {args.start} has {scale} units per um, {args.final} {final_scale}")

    added = sorted(n for n, (cell, _) in new_cells.items() if n not in old_cells and kept(cell, exclude))
    removed = sorted(n for n, (cell, _) in old_cells.items() if n not in new_cells and kept(cell, exclude))
    changed = sorted(n for n, (cell, place) in new_cells.items()
                     if n in old_cells and old_cells[n] != (cell, place) and kept(cell, exclude))
    rerouted = sorted(n for n, route in new_routes.items() if old_routes.get(n) != route)
    dropped = sorted(n for n in old_routes if n not in new_routes)

    # change marks: cell origins and the points of every wire that differs
    marks = []
    for name in added + changed:
        place = new_cells[name][1]
        if place:
            marks.append((int(place[0]), int(place[1])))
    for name in removed:
        place = old_cells[name][1]
        if place:
            marks.append((int(place[0]), int(place[1])))
    wire_marks = []
    for name in rerouted:
        old = set(old_routes.get(name, []))
        for segment in new_routes[name]:
            if segment not in old:
                wire_marks += points(segment)
    for name in rerouted + dropped:
        new = set(new_routes.get(name, []))
        for segment in old_routes.get(name, []):
            if segment not in new:
                wire_marks += points(segment)

    with open(args.out, "w") as out:
        out.write(f"start {args.start}\nfinal {args.final}\n")
        if marks or wire_marks:
            change = box(marks + wire_marks)
            out.write("bbox {:.3f} {:.3f} {:.3f} {:.3f}\n".format(*(v / scale for v in change)))
            # the close view holds the cells, and the wires only where no cell changed
            window = args.window * scale
            focus_marks = marks or wire_marks
            extent = box(focus_marks)
            if max(extent[2] - extent[0], extent[3] - extent[1]) > window:
                extent = box(densest(focus_marks, window))
            out.write("focus {:.3f} {:.3f} {:.3f} {:.3f}\n".format(*(v / scale for v in extent)))
        for title, names, cells in (("added", added, new_cells), ("removed", removed, old_cells),
                                    ("changed", changed, new_cells)):
            out.write(f"{title} {len(names)}\n")
            for name in names:
                cell, place = cells[name]
                where = " {:.3f} {:.3f}".format(int(place[0]) / scale, int(place[1]) / scale) if place else ""
                out.write(f"inst {name} {cell}{where}\n")
        out.write(f"rerouted {len(rerouted)}\n")
        for name in rerouted:
            out.write(f"net {name}{' new' if name not in old_routes else ''}\n")
        out.write(f"dropped {len(dropped)}\n")
        for name in dropped:
            out.write(f"net {name}\n")

    print(f"layout_diff: {len(added)} added, {len(removed)} removed, {len(changed)} moved or resized, "
          f"{len(rerouted)} nets rerouted ({sum(n not in old_routes for n in rerouted)} new), {len(dropped)} nets dropped")


if __name__ == "__main__":
    main()
