#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import sys

PLAN_TYPES = ["sg13g2_sdfrbpq_1", "sg13g2_mux2_1", "sg13g2_nand2_1", "sg13g2_nor2_1",
              "sg13g2_a22oi_1", "sg13g2_inv_1", "sg13g2_buf_8"]
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
TURNED = ("W", "E", "FW", "FE")
BUCKET = 25.0


class CheckError(Exception):
    pass


def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split("#")[0].replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    masters[macro] = {"class": [], "size": None, "inputs": set(), "outputs": set()}
                elif macro is None:
                    continue
                elif words[0] == "END" and words[1:] == [macro]:
                    macro = None
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                elif pin is not None and words[0] == "END" and words[1:] == [pin]:
                    pin = None
                elif pin is not None and words[0] == "DIRECTION":
                    direction = "inputs" if words[1] == "INPUT" else "outputs" if words[1] == "OUTPUT" else None
                    if direction:
                        masters[macro][direction].add(pin)
                elif pin is not None and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    masters[macro]["inputs"].discard(pin)
                    masters[macro]["outputs"].discard(pin)
                elif pin is None and words[0] == "CLASS":
                    masters[macro]["class"] = words[1:words.index(";")]
                elif pin is None and words[0] == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
    if not masters:
        raise CheckError(f"no MACRO in {' '.join(paths)}")
    return masters


def connections(tokens):
    pairs = []
    position = 0
    while position + 3 < len(tokens) and tokens[position] == "(":
        pairs.append((tokens[position + 1], tokens[position + 2]))
        position += 4
    return pairs, position < len(tokens)


def read_def(path):
    scale = None
    components = []
    nets = {}
    finished = set()
    section = None
    entry = []
    net = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    if scale is None:
                        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS ahead of {words[0]}")
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                finished.add(section)
                section = None
                continue

            # components, one entry up to its semicolon
            if section == "COMPONENTS":
                entry += words
                if entry[-1] != ";":
                    continue
                unreadable = CheckError(f"{path}: unreadable component {' '.join(entry)}")
                if entry[0] != "-" or len(entry) < 4:
                    raise unreadable
                place = None
                try:
                    for index, word in enumerate(entry):
                        if word in ("PLACED", "FIXED"):
                            place = (float(entry[index + 2]) / scale, float(entry[index + 3]) / scale, entry[index + 5])
                except (ValueError, IndexError):
                    raise unreadable
                components.append((entry[1], entry[2], place))
                entry = []
                continue

            # nets, only the pins ahead of the first option
            if words[0] == "-":
                net = words[1]
                nets[net], done = connections(words[2:])
            elif net is not None:
                pairs, done = connections(words)
                nets[net] += pairs
            else:
                continue
            if done:
                net = None
    for name in ("COMPONENTS", "NETS"):
        if name not in finished:
            raise CheckError(f"{path}: no complete {name} section")
    return components, nets


def centre(master, place):
    width, height = master["size"]
    if place[2] in TURNED:
        width, height = height, width
    return place[0] + width / 2, place[1] + height / 2


def farthest(cells, spares):
    worst = (-1.0, None, 0.0, 0.0)
    for (column, row), members in cells.items():
        x0, y0 = column * BUCKET, row * BUCKET
        x1, y1 = x0 + BUCKET, y0 + BUCKET

        # spares that can be the nearest for some point of the bucket
        bound = min(max(abs(x - x0), abs(x - x1)) + max(abs(y - y0), abs(y - y1)) for x, y in spares)
        near = [(x, y) for x, y in spares if max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1) <= bound]

        for x, y, name in members:
            distance = min(abs(x - sx) + abs(y - sy) for sx, sy in near)
            if distance > worst[0]:
                worst = (distance, name, x, y)
    return worst


def main():
    parser = argparse.ArgumentParser(description="distance from every standard cell to a spare of each type")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", action="extend")
    parser.add_argument("--pattern", default="spare_*")
    parser.add_argument("--limit", type=float, default=250.0)
    parser.add_argument("--used", help="spare list of an ECO; its used spares are left out and the reach has no bar")
    arguments = parser.parse_args()
    lefs = arguments.lef or [os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]

    try:
        masters = read_lefs(lefs)
        components, nets = read_def(arguments.def_path)
        for name, master, place in components:
            if master not in masters:
                raise CheckError(f"{master} of {name} is in no LEF that was read")
            if place and masters[master]["size"] is None:
                raise CheckError(f"{master} has no SIZE in the LEF")
        used = set()
        if arguments.used:
            with open(arguments.used) as listing:
                for line in listing:
                    words = line.split()
                    if words and not words[0].startswith("#") and any(word.startswith("used=") for word in words):
                        used.add(words[0])
            names = {name for name, _, _ in components}
            for name in sorted(used - names):
                raise CheckError(f"used spare {name} of {arguments.used} is not in {arguments.def_path}")
    except (CheckError, OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        print(f"spare_reach: error: {error}")
        return 2

    failures = []
    spares = collections.defaultdict(list)
    area = collections.Counter()
    ties = set()
    cells = collections.defaultdict(list)
    count = 0
    matched = 0
    for name, master, place in components:
        if fnmatch.fnmatchcase(name, arguments.pattern):
            matched += 1
            if name in used:
                continue
            if master in TIE_CELLS:
                ties.add(name)
            elif place is None:
                failures.append(f"fail: spare {name} is not placed")
            else:
                spares[master].append((name, centre(masters[master], place)))
                width, height = masters[master]["size"]
                area[master] += width * height
        elif place and masters[master]["class"][:1] == ["CORE"] and "SPACER" not in masters[master]["class"]:
            x, y = centre(masters[master], place)
            cells[(int(x // BUCKET), int(y // BUCKET))].append((x, y, name))
            count += 1
    if not matched:
        print(f"spare_reach: error: no component of {arguments.def_path} matches {arguments.pattern}")
        return 2

    # reach of each type
    if arguments.used:
        print(f"spare_reach: {count} standard cells, {len(used)} spares used by the ECO, free spares reported without a bar")
    else:
        print(f"spare_reach: {count} standard cells, limit {arguments.limit:g} um")
    print(f"{'type':<18} {'count':>5} {'area um2':>9} {'worst um':>9}  farthest cell")
    for master in PLAN_TYPES + sorted(set(spares) - set(PLAN_TYPES)):
        if master not in spares:
            print(f"{master:<18} {0:>5}")
            if not arguments.used:
                failures.append(f"fail: no spare {master}")
            continue
        distance, name, x, y = farthest(cells, [place for _, place in spares[master]])
        print(f"{master:<18} {len(spares[master]):>5} {area[master]:>9.1f} {distance:>9.2f}  {name} at ({x:.2f}, {y:.2f})")
        if distance > arguments.limit and not arguments.used:
            failures.append(f"fail: {name} at ({x:.2f}, {y:.2f}) is {distance:.2f} um from the nearest {master}, over {arguments.limit:g} um")

    for line in failures:
        print(line)

    # spare inputs on tie nets, spare outputs open
    untied = []
    net_of = {pin: net for net, pins in nets.items() for pin in pins}
    by_component = {name: master for name, master, _ in components}
    tied = 0
    open_outputs = 0
    for master in sorted(spares):
        for name, _ in sorted(spares[master]):
            for pin in sorted(masters[master]["inputs"]):
                net = net_of.get((name, pin))
                drivers = [(other, port) for other, port in nets.get(net, ())
                           if by_component.get(other) in TIE_CELLS and port in masters[by_component[other]]["outputs"]]
                if net is None:
                    untied.append(f"fail: {name} {pin} is on no net")
                elif not drivers:
                    untied.append(f"fail: {name} {pin} is on net {net}, which no tie cell drives")
                else:
                    tied += 1
            for pin in sorted(masters[master]["outputs"]):
                net = net_of.get((name, pin))
                others = [pair for pair in nets.get(net, ()) if pair != (name, pin)]
                if others:
                    shown = ", ".join(" ".join(pair) for pair in others[:3])
                    untied.append(f"fail: {name} {pin} drives {shown} on net {net}")
                else:
                    open_outputs += 1
    print(f"ties: {len(ties)} tie cells, {tied} spare inputs tied, {open_outputs} spare outputs open")
    for line in untied:
        print(line)

    if failures or untied:
        print("spare_reach: FAIL")
        return 1
    print("spare_reach: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
