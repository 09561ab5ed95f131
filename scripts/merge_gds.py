"""Stream a routed DEF to GDS, with the standard cells' own layouts under it.

The DEF is read through the kit's KLayout technology, with the LEF files given
here by absolute path: the technology's own paths count from the DEF's folder,
and a DEF read from elsewhere would lose its vias. Cells found in the cell GDS
files are copied in whole. Macros without a layout stay as empty cells, which
sign-off takes as black boxes.
"""

import argparse
import re
import sys

import klayout.db as db

PIN_DATATYPE, DRAWN_DATATYPE = 251, 0


def read_def(path, technology, lefs):
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(path, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="^$", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file, arguments.tech, arguments.lef)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"the DEF holds no cell {arguments.top}")

    # every instance's master, drawn from the cell libraries
    library = db.Layout()
    for path in arguments.gds:
        library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-9:
        sys.exit(f"the cell GDS unit {library.dbu} differs from the DEF's {layout.dbu}")
    masters = set()
    for path in arguments.lef:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", open(path).read(), re.M))
    missing = []
    for index in sorted(top.called_cells()):
        cell = layout.cell(index)
        if cell.name not in masters:
            continue
        source = library.cell(cell.name)
        if source is None:
            if not re.search(arguments.allow_empty, cell.name):
                missing.append(cell.name)
            cell.clear()
            continue
        cell.clear()
        cell.copy_tree(source)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {', '.join(missing[:10])}")

    # pins drawn on the metal too
    # The kit's deck reads metal on datatype 0 only, and the DEF's pins come on 251.
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == PIN_DATATYPE:
            target = layout.layer(info.layer, DRAWN_DATATYPE)
            top.shapes(target).insert(top.shapes(index))

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.output, options)
    print(f"wrote {arguments.output}: {len(list(top.called_cells()))} cells under {arguments.top}")


if __name__ == "__main__":
    main()
