#!/usr/bin/env python3
"""Draws the cells that an ECO changed, marked over the layout around them."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the cells' places")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the cells' sizes")
    parser.add_argument("--cells", required=True, help="file with one changed cell name a line")
    parser.add_argument("--margin", type=float, default=12.0, help="um around the changed cells")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    names = {line.strip() for line in open(args.cells) if line.strip()}
    sizes = {}
    for path in args.lef:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    units = 1000
    places = {}
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        found = COMPONENT.match(line)
        if found and found.group(1).replace("\\", "") in names:
            places[found.group(1).replace("\\", "")] = (found.group(2), int(found.group(3)) / units,
                                                       int(found.group(4)) / units)
    missing = names - set(places)
    if missing:
        raise SystemExit(f"not in the DEF: {', '.join(sorted(missing))}")

    view = lay.LayoutView()
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    marker = layout.layer(db.LayerInfo(1000, 0, "eco"))
    box = None
    for master, x, y in places.values():
        width, height = sizes.get(master, (0.5, 0.27))
        shape = db.DBox(x, y, x + width, y + height)
        top.shapes(marker).insert(shape)
        box = shape if box is None else box + shape
    view.add_missing_layers()

    # metal above the first layer hides the cells
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
        if info is not None and info.layer == 1000:
            node.fill_color = 0xff2020
            node.frame_color = 0xff2020
            node.dither_pattern = 0
            node.width = 2
        elif info is not None and info.layer >= 19:
            node.visible = False
        view.set_layer_properties(iterator, node)
        iterator.next()
    view.max_hier()
    view.zoom_box(box.enlarged(args.margin, args.margin))
    view.save_image(args.output, 1200, 900)
    print(f"{len(places)} cells in {box}")


if __name__ == "__main__":
    main()
