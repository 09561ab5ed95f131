#!/usr/bin/env python3

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from spare_reach import Unreadable, center, read_components, read_sizes, spare_kind

UNUSED, USED = (1000, 0), (1001, 0)
UNUSED_COLOUR, USED_COLOUR = 0x3070ff, 0xff3010
UNUSED_PIXELS, USED_PIXELS = 5, 11


def marker(place, size, units, pixels, scale):
    x, y = center(place, size, units)
    width, height = size if place[2].lstrip("F") in ("N", "S") else size[::-1]
    half_width = max(width, pixels * scale) / 2
    half_height = max(height, pixels * scale) / 2
    return db.DBox(x - half_width, y - half_height, x + half_width, y + half_height)


def main():
    parser = argparse.ArgumentParser(description="Picture of a base layout with its spare cells marked.")
    parser.add_argument("--gds", required=True, help="GDS of the layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF with the spares' places")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for the cells' sizes (repeat)")
    parser.add_argument("--used", required=True, help="file with one used spare name a line, may be empty")
    parser.add_argument("--width", type=int, default=1600, help="picture width, pixels")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(arguments.lef)
        design, units, components = read_components(arguments.def_path)
        used = {line.strip() for line in open(arguments.used) if line.strip()}
        die = None
        for line in open(arguments.def_path):
            found = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if found:
                die = db.DBox(*(int(value) / units for value in found.groups()))
                break
            if line.startswith("COMPONENTS"):
                break
        if die is None:
            raise Unreadable(f"{arguments.def_path}: no rectangular DIEAREA before COMPONENTS")
    except (Unreadable, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(2)

    # spares from the DEF
    errors = []
    spares = {}
    for name, master, place, number in components:
        if not name.startswith("spare_"):
            continue
        _, error = spare_kind(name, master)
        if error:
            errors.append(f"{arguments.def_path}:{number}: {error}")
        elif master not in sizes:
            errors.append(f"{arguments.def_path}:{number}: master {master} of {name} is in no LEF given")
        elif place is None:
            errors.append(f"{arguments.def_path}:{number}: spare {name} is not placed")
        else:
            spares[name] = (master, place)
    errors += [f"{arguments.used}: {name} is no spare of the DEF" for name in sorted(used - set(spares))]
    if not spares and not errors:
        errors.append(f"{arguments.def_path}: no spare cell")
    if errors:
        for error in errors:
            print(f"error: {error}", file=sys.stderr)
        sys.exit(1)

    view = lay.LayoutView()
    try:
        index = view.load_layout(arguments.gds, True)
    except RuntimeError as error:
        print(f"error: {arguments.gds}: {error}", file=sys.stderr)
        sys.exit(2)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    box = die + top.dbbox()
    scale = box.width() / arguments.width
    legend = 24 * scale
    frame = db.DBox(box.left, box.bottom, box.right, box.top + legend).enlarged(2 * scale, 2 * scale)
    height = round(arguments.width * frame.height() / frame.width())

    # markers, the used ones larger
    layers = {state: layout.layer(db.LayerInfo(*key, state)) for state, key in (("unused", UNUSED), ("used", USED))}
    for name, (master, place) in spares.items():
        state = "used" if name in used else "unused"
        pixels = USED_PIXELS if state == "used" else UNUSED_PIXELS
        top.shapes(layers[state]).insert(marker(place, sizes[master], units, pixels, scale))

    # legend above the die
    ties = sum(1 for name in spares if name.endswith("_tie"))
    entries = (("unused", f"unused spare ({len(spares) - len(used) - ties}) or island tie ({ties})"),
               ("used", f"used spare ({len(used)})"))
    x, y = box.left + 8 * scale, box.top + legend / 2
    for state, text in entries:
        pixels = USED_PIXELS if state == "used" else UNUSED_PIXELS
        top.shapes(layers[state]).insert(db.DBox(x, y - pixels * scale / 2, x + pixels * scale, y + pixels * scale / 2))
        label = db.DText(text, x + (pixels + 6) * scale, y)
        label.valign = db.DText.VAlignCenter
        top.shapes(layers[state]).insert(label)
        x += (pixels + 40 + 8 * len(text)) * scale
    view.add_missing_layers()

    # cells faint under the markers, metal above the first layer hidden
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
        if info is not None and (info.layer, info.datatype) in (UNUSED, USED):
            colour = USED_COLOUR if (info.layer, info.datatype) == USED else UNUSED_COLOUR
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0
            node.width = 1
        elif info is not None and info.layer >= 19:
            node.visible = False
        else:
            node.fill_brightness = -110
            node.frame_brightness = -110
        view.set_layer_properties(iterator, node)
        iterator.next()

    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_box(frame)
    view.save_image(arguments.output, arguments.width, height)
    print(f"{design}: {len(spares)} spares, {len(used)} used, "
          f"drawn to {arguments.output} ({arguments.width} x {height})")


if __name__ == "__main__":
    main()
