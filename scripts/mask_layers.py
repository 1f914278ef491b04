import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

METAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
MASK_PURPOSES = ("drawing", "filler")

lines = []


class CheckError(Exception):
    pass


def say(text):
    lines.append(f"mask_layers: {text}")
    print(lines[-1], flush=True)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        raise CheckError(f"no -rd {name}=... given")
    return value


def kit_layers():
    if not os.environ.get("PDK_ROOT"):
        raise CheckError("PDK_ROOT is not set")
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as problem:
        raise CheckError(f"cannot read the kit's layer properties {path}: {problem}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        source = (entry.findtext("source") or "").split("@")[0]
        if "." not in name or "/" not in source:
            continue
        number, datatype = source.split("/")
        names[(int(number), int(datatype))] = name
    if not names:
        raise CheckError(f"no layer names in {path}")
    return names


def load(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as problem:
        raise CheckError(f"cannot read {path}: {problem}")
    if not layout.has_cell(top_name):
        raise CheckError(f"{path} has no cell {top_name}")
    top = layout.cell(top_name)
    if top.bbox().empty():
        raise CheckError(f"{top_name} in {path} is empty")
    return layout, top


def layer_pairs(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}


def shapes(layout, top, pair):
    return top.begin_shapes_rec(layout.layer(pya.LayerInfo(*pair)))


def has_texts(layout, pair):
    index = layout.layer(pya.LayerInfo(*pair))
    for cell in layout.each_cell():
        for _ in cell.shapes(index).each(pya.Shapes.STexts):
            return True
    return False


def texts(layout, top, pair, store):
    labels = shapes(layout, top, pair)
    labels.shape_flags = pya.Shapes.STexts
    return pya.Texts(labels, store).polygons(1, "text")


def main():
    start = time.time()
    old_path = setting("old")
    new_path = setting("new")
    top_name = setting("topcell")
    threads = min(int(setting("threads", "4")), 4)
    tile = float(setting("tile", "100"))
    names = kit_layers()

    old_layout, old_top = load(old_path, top_name)
    new_layout, new_top = load(new_path, top_name)
    if abs(old_layout.dbu - new_layout.dbu) > 1e-9:
        raise CheckError(f"database units differ: {old_layout.dbu} um in {old_path}, {new_layout.dbu} um in {new_path}")
    pairs = sorted(layer_pairs(old_layout) | layer_pairs(new_layout))
    if not pairs:
        raise CheckError("neither layout has a layer")
    say(f"old {old_path}, new {new_path}, top {top_name}, {len(pairs)} layers, read in {time.time() - start:.1f} s")

    # flat XOR of every layer, tile by tile
    xor_start = time.time()
    processor = pya.TilingProcessor()
    processor.dbu = old_layout.dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    results = {}
    for index, pair in enumerate(pairs):
        processor.input(f"a{index}", shapes(old_layout, old_top, pair))
        processor.input(f"b{index}", shapes(new_layout, new_top, pair))
        results[pair] = pya.Region()
        processor.output(f"x{index}", results[pair])

        # A tile whose polygons all have an exact copy on the other side cannot
        # differ, so the XOR runs only on the other tiles. The copies are
        # sought unmerged, because merging costs as much as the XOR itself.
        processor.queue(f"a{index}.merged_semantics = false; b{index}.merged_semantics = false; "
                        f"var unmatched{index} = a{index}.not_in(b{index}) + b{index}.not_in(a{index}); "
                        f"a{index}.merged_semantics = true; b{index}.merged_semantics = true; "
                        f"_output(x{index}, unmatched{index}.is_empty ? unmatched{index} : a{index} ^ b{index})")
    processor.execute("mask layer XOR")
    xor_time = time.time() - xor_start

    # Labels are compared as small boxes that carry their string, in deep mode,
    # because the flat compare took 90 s on the 4.2 million labels in the SRAMs.
    text_start = time.time()
    store = pya.DeepShapeStore()
    store.threads = threads
    same = pya.Region.SamePropertiesConstraint
    changes = {}
    for pair in pairs:
        difference = results[pair].merged()
        count = difference.count()
        if has_texts(old_layout, pair) or has_texts(new_layout, pair):
            old_texts = texts(old_layout, old_top, pair, store)
            new_texts = texts(new_layout, new_top, pair, store)
            labels = old_texts.not_(new_texts, same) + new_texts.not_(old_texts, same)
            labels.flatten()
            count += labels.count()
        changes[pair] = (count, difference.area() * old_layout.dbu ** 2)
    text_time = time.time() - text_start

    # stack order of the kit, unknown layers last
    order = {pair: rank for rank, pair in enumerate(names)}
    pairs.sort(key=lambda pair: (order.get(pair, len(order)), pair))
    metal = [pair for pair in pairs if names.get(pair, "").split(".")[0] in METAL_LAYERS]
    base = [pair for pair in pairs if pair not in metal]
    for pair in pairs:
        count, area = changes[pair]
        say(f"{names.get(pair, 'unknown')} {pair[0]}/{pair[1]} changed {count} shapes {area:.3f} um2")

    metal_changed = [pair for pair in metal if changes[pair][0]]
    base_changed = [pair for pair in base if changes[pair][0]]
    say(f"metal {len(metal)} layers, {len(metal_changed)} changed; base {len(base)} layers, {len(base_changed)} changed")
    masks = []
    for pair in metal_changed:
        layer, purpose = names[pair].split(".")
        if purpose in MASK_PURPOSES and layer not in masks:
            masks.append(layer)
    say(f"changed masks: {' '.join(masks) if masks else 'none'}")
    say(f"time {time.time() - start:.1f} s (XOR {xor_time:.1f} s on {threads} threads, merge and texts {text_time:.1f} s)")

    if base_changed:
        listed = ", ".join(f"{names.get(pair, 'unknown')} {pair[0]}/{pair[1]}" for pair in base_changed)
        say(f"FAIL base layers differ: {listed}")
        return 1
    say("PASS")
    return 0


def finish(status):
    report_path = globals().get("report")
    if report_path:
        try:
            with open(report_path, "w") as out:
                out.write("\n".join(lines) + "\n")
        except OSError as problem:
            print(f"mask_layers: error: cannot write {report_path}: {problem}", flush=True)
            status = 2
    sys.exit(status)


try:
    outcome = main()
except CheckError as problem:
    say(f"error: {problem}")
    outcome = 2
except Exception as problem:
    say(f"error: {type(problem).__name__}: {problem}")
    outcome = 2
finish(outcome)
