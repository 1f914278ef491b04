#!/usr/bin/env python3
import argparse
import collections
import csv
import glob
import math
import os
import re
import sys
import tomllib

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 20.0
TOLERANCE = 0.01
VIA_REACH = 10.0


class CheckError(Exception):
    pass


def read_tech_lef(path):
    layers = []
    kinds = {}
    widths = {}
    limits = {}
    vias = {}
    layer = None
    via = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
                layers.append(layer)
            elif words[0] == "VIA" and len(words) >= 2 and layer is None:
                via = words[1]
                vias[via] = {"cuts": collections.Counter()}
                current_via_layer = None
            elif words[0] == "END" and len(words) == 2 and words[1] in (layer, via):
                layer = None
                via = None
            elif layer is not None:
                if words[0] == "TYPE":
                    kinds[layer] = words[1]
                elif words[0] == "WIDTH" and len(words) == 3 and words[2] == ";":
                    widths[layer] = float(words[1])
                elif words[0] == "DCCURRENTDENSITY":
                    if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                        raise CheckError(f"{path}: unsupported DCCURRENTDENSITY form on {layer}: {line.strip()}")
                    limits[layer] = float(words[2])
            elif via is not None:
                if words[0] == "LAYER":
                    current_via_layer = words[1]
                elif words[0] == "RECT" and current_via_layer is not None:
                    vias[via]["cuts"][current_via_layer] += 1
    if not limits:
        raise CheckError(f"{path}: no DCCURRENTDENSITY in the technology LEF")
    return layers, kinds, widths, limits, vias


def read_cell_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split("#")[0].replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2 and macro is None:
                    macro = words[1]
                    masters[macro] = {"size": (0.0, 0.0), "pins": collections.defaultdict(list)}
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif words[0] == "SIZE" and pin is None:
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    layer = None
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin is not None and words[0] == "LAYER":
                    layer = words[1]
                elif pin is not None and words[0] in ("RECT", "POLYGON") and layer is not None:
                    numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                    if words[1] == "MASK":
                        numbers = numbers[1:]
                    xs, ys = numbers[0::2], numbers[1::2]
                    masters[macro]["pins"][pin].append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return masters


# dbTransform of each DEF orientation, before the shift to the placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def place_box(box, size, orient, origin):
    turn = ORIENTATIONS[orient]
    corners = [turn(x, y) for x, y in ((0.0, 0.0), (size[0], size[1]))]
    shift = (origin[0] - min(x for x, _ in corners), origin[1] - min(y for _, y in corners))
    points = [turn(x, y) for x, y in ((box[0], box[1]), (box[2], box[3]))]
    xs = [x + shift[0] for x, _ in points]
    ys = [y + shift[1] for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def cut_between(layers, kinds, lower, upper):
    try:
        first = layers.index(lower)
        second = layers.index(upper)
    except ValueError:
        return None
    if first > second:
        first, second = second, first
    cuts = [name for name in layers[first + 1:second] if kinds.get(name) == "CUT"]
    return cuts[0] if len(cuts) == 1 else None


def def_tokens(path):
    with open(path) as def_file:
        for line in def_file:
            for token in line.split():
                yield token


def read_def(path, nets, kinds):
    scale = None
    via_cuts = {}
    via_boxes = {}
    wires = {net: collections.defaultdict(list) for net in nets}
    placed_vias = {net: collections.defaultdict(list) for net in nets}
    components = []
    connections = {net: [] for net in nets}
    tokens = def_tokens(path)
    for token in tokens:
        if token == "UNITS":
            next(tokens)
            next(tokens)
            scale = float(next(tokens))
        elif token == "VIAS":
            read_def_vias(tokens, via_cuts, via_boxes, kinds)
        elif token == "COMPONENTS":
            read_def_components(tokens, components)
        elif token == "SPECIALNETS":
            read_def_special_nets(tokens, nets, wires, placed_vias, connections)
    if scale is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    return scale, via_cuts, via_boxes, wires, placed_vias, components, connections


def read_def_components(tokens, components):
    statement = []
    for token in tokens:
        if token == "END":
            next(tokens)
            return
        statement.append(token)
        if token == ";":
            for keyword in ("PLACED", "FIXED"):
                if keyword in statement:
                    at = statement.index(keyword)
                    components.append((statement[1], statement[2], int(statement[at + 2]), int(statement[at + 3]), statement[at + 5]))
            statement = []


def read_def_vias(tokens, via_cuts, via_boxes, kinds):
    statement = []
    for token in tokens:
        if token == "END":
            next(tokens)
            return
        statement.append(token)
        if token == ";":
            if statement[0] == "-":
                name = statement[1]
                cut_layer, count, box = def_via_geometry(statement, kinds)
                via_cuts[name] = (cut_layer, count)
                via_boxes[name] = box
            statement = []


def def_via_geometry(statement, kinds):
    words = statement
    if "VIARULE" in words:
        cut_size = [int(value) for value in words[words.index("CUTSIZE") + 1:words.index("CUTSIZE") + 3]]
        layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
        spacing = [int(value) for value in words[words.index("CUTSPACING") + 1:words.index("CUTSPACING") + 3]]
        enclosure = [int(value) for value in words[words.index("ENCLOSURE") + 1:words.index("ENCLOSURE") + 5]]
        rows, columns = 1, 1
        if "ROWCOL" in words:
            rows, columns = (int(value) for value in words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3])
        width = columns * cut_size[0] + (columns - 1) * spacing[0]
        height = rows * cut_size[1] + (rows - 1) * spacing[1]
        half_width = width / 2 + max(enclosure[0], enclosure[2])
        half_height = height / 2 + max(enclosure[1], enclosure[3])
        return layers[1], rows * columns, (-half_width, -half_height, half_width, half_height)
    rects = collections.Counter()
    box = [math.inf, math.inf, -math.inf, -math.inf]
    index = 0
    while index < len(words):
        if words[index] == "RECT":
            layer = words[index + 1]
            numbers = [int(word) for word in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", word)]
            rects[layer] += 1
            box = [min(box[0], numbers[0], numbers[2]), min(box[1], numbers[1], numbers[3]),
                   max(box[2], numbers[0], numbers[2]), max(box[3], numbers[1], numbers[3])]
        index += 1
    cut_layers = [layer for layer in rects if kinds.get(layer) == "CUT"]
    if len(cut_layers) != 1:
        raise CheckError(f"via {words[1]}: no single cut layer")
    return cut_layers[0], rects[cut_layers[0]], tuple(box)


def read_def_special_nets(tokens, nets, wires, placed_vias, connections):
    statement = []
    for token in tokens:
        if token == "END":
            next(tokens)
            return
        statement.append(token)
        if token == ";":
            if len(statement) > 1 and statement[0] == "-" and statement[1] in nets:
                net = statement[1]
                index = 2
                while index + 3 < len(statement) and statement[index] == "(":
                    connections[net].append((statement[index + 1], statement[index + 2]))
                    index += 4
                parse_special_net(statement, wires[net], placed_vias[net])
            statement = []


def parse_special_net(words, net_wires, net_vias):
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and index + 2 < len(words):
            index = parse_path(words, index + 1, net_wires, net_vias)
        else:
            index += 1


def parse_path(words, index, net_wires, net_vias):
    layer = words[index]
    width = int(words[index + 1])
    index += 2
    points = []
    while index < len(words) and words[index] not in ("NEW", ";") and not (words[index] == "+" and words[index + 1] in ("USE", "ROUTED", "FIXED", "COVER", "SHIELD", "SOURCE", "WEIGHT", "PROPERTY")):
        word = words[index]
        if word == "(":
            x, y = words[index + 1], words[index + 2]
            previous = points[-1] if points else (0, 0)
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            points.append((x, y))
            index = words.index(")", index) + 1
        elif word == "+":
            index += 3 if words[index + 1] == "SHAPE" else 2
        elif word in ("RECT", "POLYGON", "DO"):
            raise CheckError(f"special wiring with {word} is not read")
        elif re.fullmatch(r"[A-Za-z_][\w$\[\].]*", word) and points:
            net_vias[word].append(points[-1])
            index += 1
        else:
            index += 1
    for first, second in zip(points, points[1:]):
        half = width / 2
        box = (min(first[0], second[0]) - half, min(first[1], second[1]) - half,
               max(first[0], second[0]) + half, max(first[1], second[1]) + half)
        net_wires[layer].append(box)
    return index


def bins_of(box):
    for bin_x in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
        for bin_y in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
            yield bin_x, bin_y


class ShapeIndex:

    def __init__(self):
        self.bins = collections.defaultdict(list)

    def add(self, box, value):
        for key in bins_of(box):
            self.bins[key].append((box, value))

    def nearest(self, x, y, reach):
        best = None
        for bin_x in range(int((x - reach) // BIN), int((x + reach) // BIN) + 1):
            for bin_y in range(int((y - reach) // BIN), int((y + reach) // BIN) + 1):
                for box, value in self.bins.get((bin_x, bin_y), ()):
                    distance = math.hypot((box[0] + box[2]) / 2 - x, (box[1] + box[3]) / 2 - y)
                    if distance <= reach and (best is None or distance < best[0]):
                        best = (distance, box, value)
        return [best[1:]] if best else []

    def find(self, x, y):
        for box, value in self.bins.get((int(x // BIN), int(y // BIN)), ()):
            if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE:
                yield box, value


def wire_index(net_wires, scale):
    indexes = {}
    for layer, boxes in net_wires.items():
        index = ShapeIndex()
        for box in boxes:
            index.add(tuple(value / scale for value in box), None)
        indexes[layer] = index
    return indexes


def add_pins(indexes, net_connections, components, masters, scale):
    by_master = collections.defaultdict(set)
    by_instance = collections.defaultdict(set)
    for instance, pin in net_connections:
        if instance == "*":
            by_master["*"].add(pin)
        elif instance != "PIN":
            by_instance[instance].add(pin)
    for name, master, x, y, orient in components:
        pins = by_master["*"] | by_instance.get(name, set())
        if master not in masters:
            if pins:
                raise CheckError(f"cell {master} of {name} is in no LEF that was read")
            continue
        cell = masters[master]
        for pin in pins & set(cell["pins"]):
            for layer, box in cell["pins"][pin]:
                placed = place_box(box, cell["size"], orient, (x / scale, y / scale))
                indexes.setdefault(layer, ShapeIndex()).add(placed, None)


def via_index(net_vias, via_cuts, via_boxes, lef_vias, kinds, scale):
    indexes = collections.defaultdict(ShapeIndex)
    for name, places in net_vias.items():
        if name in via_cuts:
            cut_layer, count = via_cuts[name]
            offsets = via_boxes[name]
        elif name in lef_vias:
            cuts = lef_vias[name]["cuts"]
            cut_layers = [layer for layer in cuts if kinds.get(layer) == "CUT"]
            if len(cut_layers) != 1:
                raise CheckError(f"via {name}: no single cut layer in the technology LEF")
            cut_layer = cut_layers[0]
            count = cuts[cut_layer]
            offsets = (-500, -500, 500, 500)
        else:
            raise CheckError(f"via {name} is neither in the DEF nor in the technology LEF")
        for x, y in places:
            box = (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])
            instance = (name, x / scale, y / scale)
            indexes[cut_layer].add(tuple(value / scale for value in box), (instance, count))
    return indexes


def read_currents(path):
    rows = []
    with open(path, newline="") as current_file:
        reader = csv.reader(current_file)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != 7:
                raise CheckError(f"{path}:{number}: {len(fields)} fields instead of 7")
            try:
                rows.append((fields[0].strip(), float(fields[1]), float(fields[2]),
                             fields[3].strip(), float(fields[4]), float(fields[5]), float(fields[6])))
            except ValueError:
                raise CheckError(f"{path}:{number}: unreadable line {','.join(fields)}")
    if not rows:
        raise CheckError(f"{path}: no segments")
    return rows


def check_net(net, rows, layers, kinds, min_widths, limits, lef_vias, masters, def_data):
    scale, via_cuts, via_boxes, wires, placed_vias, components, connections = def_data
    wires_by_layer = wire_index(wires[net], scale)
    add_pins(wires_by_layer, connections[net], components, masters, scale)
    vias_by_layer = via_index(placed_vias[net], via_cuts, via_boxes, lef_vias, kinds, scale)

    # the landing metal of every via
    for cut_layer, index in vias_by_layer.items():
        position = layers.index(cut_layer)
        for metal in (layers[position - 1], layers[position + 1]):
            target = wires_by_layer.setdefault(metal, ShapeIndex())
            boxes = {box for entries in index.bins.values() for box, _ in entries}
            for box in boxes:
                target.add(box, None)
    worst = {}
    estimated = collections.Counter()
    via_currents = collections.defaultdict(float)
    via_counts = {}
    via_layer = {}

    def judge(layer, ratio, text):
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, text)

    for layer0, x0, y0, layer1, x1, y1, current in rows:
        milliamps = abs(current) * 1000.0
        if layer0 == layer1:
            if layer0 not in limits:
                raise CheckError(f"{net}: {layer0} carries current but has no DCCURRENTDENSITY")
            horizontal = abs(x1 - x0) >= abs(y1 - y0)
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            widths = []
            for box, _ in wires_by_layer.get(layer0, ShapeIndex()).find(*middle):
                widths.append(box[3] - box[1] if horizontal else box[2] - box[0])
            if widths:
                width = max(widths)
            else:
                width = min_widths[layer0]
                estimated[layer0] += 1
            ratio = milliamps / width / limits[layer0]
            judge(layer0, ratio, f"{milliamps:.4f} mA over {width:.3f} um at ({middle[0]:.3f}, {middle[1]:.3f})")
        else:
            cut_layer = cut_between(layers, kinds, layer0, layer1)
            if cut_layer is None:
                raise CheckError(f"{net}: no single cut layer between {layer0} and {layer1}")
            if cut_layer not in limits:
                raise CheckError(f"{net}: {cut_layer} carries current but has no DCCURRENTDENSITY")
            upper = (x1, y1) if layers.index(layer1) > layers.index(layer0) else (x0, y0)
            lower = (x0, y0) if upper == (x1, y1) else (x1, y1)
            # the grid's nodes can sit a few microns off the via they stand for
            vias = vias_by_layer[cut_layer]
            matches = list(vias.find(*upper)) or list(vias.find(*lower)) or vias.nearest(*upper, VIA_REACH)
            if matches:
                instance, count = matches[0][1]
            else:
                instance, count = (cut_layer, upper[0], upper[1]), 1
                estimated[cut_layer] += 1
            via_currents[instance] += milliamps
            via_counts[instance] = count
            via_layer[instance] = cut_layer

    for instance, milliamps in via_currents.items():
        cut_layer = via_layer[instance]
        per_cut = milliamps / via_counts[instance]
        ratio = per_cut / limits[cut_layer]
        judge(cut_layer, ratio, f"{per_cut:.4f} mA a cut over {via_counts[instance]} cuts at ({instance[1]:.3f}, {instance[2]:.3f})")
    return worst, estimated


def configuration():
    with open("signoff/tulear_rx.toml", "rb") as config:
        return tomllib.load(config)


# the layout's own views: the flow's cell and pad LEFs and the kit's memories
def default_cell_lefs(tech_lef):
    views = [os.path.expandvars(path) for path in configuration()["platform"]["lef"]]
    views += sorted(glob.glob(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_*.lef")))
    return [path for path in views if os.path.abspath(path) != os.path.abspath(tech_lef)]


def main():
    parser = argparse.ArgumentParser(description="DC current density of the supply nets against the technology LEF")
    parser.add_argument("run", nargs="?", default="build/signoff/tulear_rx")
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--cell-lef", action="append")
    parser.add_argument("--nets", default="VDD,VSS")
    arguments = parser.parse_args()

    try:
        def_path = arguments.def_path or configuration()["files"]["def"]
        cell_lefs = arguments.cell_lef or default_cell_lefs(arguments.lef)
        folder = os.path.join(arguments.run, "ir")
        if not os.path.isdir(folder):
            raise CheckError(f"{folder}: no such folder")
        nets = arguments.nets.split(",")
        files = [f"{net}.current.csv" for net in nets]
        for name in files:
            if not os.path.isfile(os.path.join(folder, name)):
                raise CheckError(f"{folder}: no {name}")
        layers, kinds, min_widths, limits, lef_vias = read_tech_lef(arguments.lef)
        masters = read_cell_lefs(cell_lefs)
        def_data = read_def(def_path, nets, kinds)

        excess = 0
        print(f"{'net':<8} {'layer':<10} {'ratio':>7}  worst segment")
        for net, name in zip(nets, files):
            rows = read_currents(os.path.join(folder, name))
            worst, estimated = check_net(net, rows, layers, kinds, min_widths, limits, lef_vias, masters, def_data)
            for layer in layers:
                if layer in worst:
                    ratio, text = worst[layer]
                    unit = "mA/um" if kinds.get(layer) == "ROUTING" else "mA a cut"
                    mark = "  EXCEEDS" if ratio > 1.0 else ""
                    print(f"{net:<8} {layer:<10} {ratio:7.3f}  {text}, limit {limits[layer]:g} {unit}{mark}")
                    excess += ratio > 1.0
            for layer, count in sorted(estimated.items()):
                print(f"note: {net}: {count} segments on {layer} lie on no wire, via or pin of the layout, so they are taken at the layer's minimum width or as one cut")
    except (CheckError, OSError, KeyError, StopIteration, tomllib.TOMLDecodeError) as error:
        print(f"em_check: error: {error}")
        return 2

    if excess:
        print(f"em_check: FAIL, current density over the technology LEF's limit on {excess} layer and net pairs")
        return 1
    print("em_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
