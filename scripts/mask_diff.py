#!/usr/bin/env python3

import argparse
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

PURPOSES = ("drawing", "pin", "label", "net", "blockage")
MASK_CLASSES = ("base", "metal", "cut")
PAD_LEVEL = 10


class Unreadable(Exception):
    pass


def read_names(kit):
    """Name and purpose of each layer/datatype.

    The kit's layer properties name most; its technology's layer map and the
    DRC deck's inputs add the die area and the pad layer.
    """
    names = {}
    paths = [os.path.join(kit, "KLayout", "asap7.lyp"), os.path.join(kit, "KLayout", "asap7.lyt"),
             os.path.join(kit, "drc", "asap7.lydrc")]
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"no layer file {path}")

    # layer properties
    try:
        properties = ElementTree.parse(paths[0]).getroot()
    except ElementTree.ParseError as error:
        raise Unreadable(f"{paths[0]}: {error}")
    for node in properties.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(?:@\d+)?\s*", node.findtext("source") or "")
        label = re.fullmatch(r"\s*\d+\s*/\s*\d+\s+(.*?)\s*", node.findtext("name") or "")
        if not source or not label or not label.group(1):
            continue
        words = label.group(1).split()
        purpose = "drawing"
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            purpose = words.pop().lower()
        names.setdefault((int(source.group(1)), int(source.group(2))), (" ".join(words), purpose))

    # technology layer map
    technology = open(paths[1]).read()
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology):
        base, _, suffix = name.partition(".")
        purpose = {"PIN": "pin", "LABEL": "label"}.get(suffix, "drawing")
        names.setdefault((int(layer), int(datatype)), (base, purpose))

    # drc inputs
    deck = open(paths[2]).read()
    for name, layer, datatype in re.findall(r"^\s*(\w+)\s*=\s*input\((\d+),\s*(\d+)\)", deck, re.M):
        names.setdefault((int(layer), int(datatype)), (name, "drawing"))
    if not names:
        raise Unreadable(f"no layer names in {', '.join(paths)}")
    return names


def classify(name, purpose):
    """Class and level: metal and cut levels count up from 1, the pad above M9."""
    if name is None:
        return "unknown", 0
    if purpose != "drawing":
        return purpose, 0
    metal = re.fullmatch(r"M(\d)", name)
    if metal:
        return "metal", int(metal.group(1))
    if name.lower() == "pad":
        return "metal", PAD_LEVEL
    cut = re.fullmatch(r"V(\d)", name)
    if cut and cut.group(1) != "0":
        return "cut", int(cut.group(1))
    if name.upper() == "TEXT":
        return "text", 0
    return "base", 0


def datatypes(names):
    """The datatypes of each purpose other than drawing, as the kit's files give them."""
    found = {}
    for key, (_, purpose) in sorted(names.items()):
        found.setdefault(purpose, Counter())[key[1]] += 1
    words = []
    for purpose in PURPOSES[1:]:
        common = sorted(datatype for datatype, count in found.get(purpose, {}).items() if count > 1)
        single = [f"{key[0]}/{key[1]}" for key, (_, kind) in sorted(names.items())
                  if kind == purpose and key[1] not in common]
        words.append(f"{purpose} {', '.join([str(datatype) for datatype in common] + single)}")
    return "; ".join(words)


def display(key, names):
    if key not in names:
        return f"{key[0]}/{key[1]}"
    name, purpose = names[key]
    return name if purpose == "drawing" else f"{name} {purpose}"


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Unreadable(f"{path}: no cell {top_name}")
    else:
        tops = list(layout.each_top_cell())
        if len(tops) != 1:
            raise Unreadable(f"{path}: {len(tops)} top cells, name one with --top")
        top = layout.cell(tops[0])
    return layout, top


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.parts = []

    def put(self, ix, iy, tile, value, dbu, clip):
        self.parts.append(value)


def shapes(layout, top, index):
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
    return iterator


def xor_areas(base, eco, keys, threads, tile):
    """Area of base XOR eco per layer, in dbu squared, over tiles in parallel."""
    (base_layout, base_top, base_layers), (eco_layout, eco_top, eco_layers) = base, eco
    processor = db.TilingProcessor()
    processor.dbu = base_layout.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    receivers = {}
    script = []
    for number, key in enumerate(keys):
        sides = (("a", base_layout, base_top, base_layers), ("b", eco_layout, eco_top, eco_layers))
        for side, layout, top, layers in sides:
            if key in layers:
                processor.input(f"{side}{number}", shapes(layout, top, layers[key]))
            else:
                processor.input(f"{side}{number}", db.Region())
        receivers[key] = AreaSum()
        processor.output(f"o{number}", receivers[key])
        script.append(f"_output(o{number}, (a{number} ^ b{number}).area(_tile.bbox))")
    processor.queue("; ".join(script))
    processor.execute("mask difference")
    return {key: sum(receiver.parts) for key, receiver in receivers.items()}


def texts(layout, top, layers):
    found = {}
    for key, index in layers.items():
        iterator = top.begin_shapes_rec(index)
        iterator.shape_flags = db.Shapes.STexts
        counted = Counter((text.string, text.x, text.y) for text in db.Texts(iterator).each())
        if counted:
            found[key] = counted
    return found


def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    return ["  ".join([row[0].ljust(widths[0]), row[1].ljust(widths[1]), row[2].ljust(widths[2])]
                      + [cell.rjust(width) for cell, width in zip(row[3:], widths[3:])]).rstrip() for row in rows]


def listed(names):
    return ", ".join(names) if names else "none"


def main():
    parser = argparse.ArgumentParser(description="Layers that differ between two GDS files, by XOR area.")
    parser.add_argument("--base", required=True, help="GDS of the base layout")
    parser.add_argument("--eco", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", help="top cell of both, if either file has more than one")
    parser.add_argument("--report", help="also write the output to this file")
    parser.add_argument("--allow", default="",
                        help="layers allowed to differ, by name or layer/datatype, comma separated")
    parser.add_argument("--metal-only", action="store_true",
                        help="fail if a base layer, metal above M4 or cut above V3 differs")
    parser.add_argument("--kit", default="/opt/orfs/flow/platforms/asap7", help="platform folder with the layer files")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--tile", type=float, default=20.0, help="tile side, um")
    arguments = parser.parse_args()

    start = time.time()
    try:
        names = read_names(arguments.kit)
        by_name = {display(key, names): key for key in names}
        allowed = set()
        for item in filter(None, (item.strip() for item in arguments.allow.split(","))):
            numbers = re.fullmatch(r"(\d+)/(\d+)", item)
            if numbers:
                allowed.add((int(numbers.group(1)), int(numbers.group(2))))
            elif item in by_name:
                allowed.add(by_name[item])
            else:
                raise Unreadable(f"--allow: no layer {item} in the kit's layer files")
        base_layout, base_top = read_layout(arguments.base, arguments.top)
        eco_layout, eco_top = read_layout(arguments.eco, arguments.top)
        if abs(base_layout.dbu - eco_layout.dbu) > 1e-12:
            raise Unreadable(f"database units differ: {base_layout.dbu} and {eco_layout.dbu}")
        base_layers, eco_layers = layer_keys(base_layout), layer_keys(eco_layout)
        keys = sorted(set(base_layers) | set(eco_layers))
        if not keys:
            raise Unreadable("neither file holds a layer")
    except Unreadable as error:
        print(f"error: {error}", file=sys.stderr)
        print("mask diff: cannot run", file=sys.stderr)
        sys.exit(2)

    try:
        areas = xor_areas((base_layout, base_top, base_layers), (eco_layout, eco_top, eco_layers),
                          keys, arguments.threads, arguments.tile)
        base_texts = texts(base_layout, base_top, base_layers)
        eco_texts = texts(eco_layout, eco_top, eco_layers)
    except RuntimeError as error:
        print(f"error: {error}", file=sys.stderr)
        print("mask diff: cannot run", file=sys.stderr)
        sys.exit(2)
    unit = base_layout.dbu ** 2

    rows = [["layer", "gds", "class", "xor um2", "texts"]]
    changed = {"base": [], "high": [], "unknown": [], "masks": []}
    for key in keys:
        name = names.get(key, (None, None))
        group, level = classify(*name)
        before, after = base_texts.get(key, Counter()), eco_texts.get(key, Counter())
        text_changes = sum((before - after).values()) + sum((after - before).values())
        if not areas[key] and not text_changes:
            continue
        label = display(key, names)
        note = " (allowed)" if key in allowed else ""
        rows.append([label, f"{key[0]}/{key[1]}", group + note, f"{areas[key] * unit:.4f}", str(text_changes)])
        if not areas[key]:
            continue
        if group in MASK_CLASSES:
            changed["masks"].append(label)
        if key in allowed:
            continue
        if group == "base":
            changed["base"].append(label)
        elif (group == "metal" and level > 4) or (group == "cut" and level > 3):
            changed["high"].append(label)
        elif group == "unknown":
            changed["unknown"].append(label)

    lines = [f"base {arguments.base} ({base_top.name})", f"eco  {arguments.eco} ({eco_top.name})", ""]
    if len(rows) > 1:
        lines += table(rows)
    else:
        lines.append("no layer differs")
    lines += [
        "",
        "xor is of polygons, flattened; texts counts the labels found in only one of the two",
        "classes: base below M1, metal M1 to M9 and the pad, cut V1 to V9; unknown is a layer that the kit's"
        " files do not name; pin, label, net, blockage and the TEXT layer hold no mask",
        f"datatypes: {datatypes(names)}",
        "",
        f"changed masks: {listed(changed['masks'])}",
        f"base layers changed: {listed(changed['base'])}",
        f"metal above M4 or cut above V3 changed: {listed(changed['high'])}",
        f"unnamed layers changed: {listed(changed['unknown'])}",
    ]
    failed = bool(changed["base"] or changed["high"] or changed["unknown"])
    if arguments.metal_only:
        lines.append(f"metal-only: {'FAIL' if failed else 'PASS'}")
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    lines.append(f"{len(keys)} layers compared in {time.time() - start:.0f} s, {memory:.0f} MB at most, "
                 f"{arguments.threads} threads")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text)
    sys.exit(1 if arguments.metal_only and failed else 0)


if __name__ == "__main__":
    main()
