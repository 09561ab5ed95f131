"""Stream the routed top DEF to GDS, with the standard cells' and the hardened blocks' layouts under it.

The DEF is read as in merge_gds.py, through the kit's KLayout technology with
the LEF files given by absolute path. Standard cells are copied from the cell
GDS files. Each hardened block is taken from its own final GDS: its top cell's
shapes are copied, and its instances are pointed at the cells of the same name
in the merged layout, so that every standard cell is held once. Macros without
a layout stay as empty cells.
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


def copy_shapes(target, source):
    layout, origin = target.layout(), source.layout()
    for index in origin.layer_indexes():
        if not source.shapes(index).is_empty():
            target.shapes(layout.layer(origin.get_info(index))).insert(source.shapes(index))


def copy_block(target, source, library):
    """The block's own shapes, and its instances on the merged layout's cells.

    Cells are shared by name, but for the vias of the block's DEF (VIA_*),
    which are copied under names of their own, since the two DEFs may give
    different vias the same name.
    """
    layout, origin = target.layout(), source.layout()
    target.clear()
    copy_shapes(target, source)
    copies = {}
    for instance in source.each_inst():
        child = origin.cell(instance.cell_index)
        if not child.name.startswith("VIA_"):
            mapped = layout.cell(child.name)
            if mapped is None:
                mapped = layout.create_cell(child.name)
                mapped.copy_tree(library.cell(child.name) or child)
        else:
            if child.name not in copies:
                copies[child.name] = layout.create_cell(f"{source.name}_{child.name}")
                copies[child.name].copy_tree(child)
            mapped = copies[child.name]
        array = instance.cell_inst.dup()
        array.cell_index = mapped.cell_index()
        target.insert(array)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="layouts of the standard cells")
    parser.add_argument("--block", action="append", default=[], help="final GDS of a hardened block")
    parser.add_argument("--allow-empty", default="^$", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file, arguments.tech, arguments.lef)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"the DEF holds no cell {arguments.top}")

    library = db.Layout()
    for path in arguments.gds:
        library.read(path)
    blocks = {}
    for path in arguments.block:
        block = db.Layout()
        block.read(path)
        if abs(block.dbu - layout.dbu) > 1e-9:
            sys.exit(f"{path}: GDS unit {block.dbu} differs from the DEF's {layout.dbu}")
        for cell in block.top_cells():
            blocks[cell.name] = cell
    if abs(library.dbu - layout.dbu) > 1e-9:
        sys.exit(f"the cell GDS unit {library.dbu} differs from the DEF's {layout.dbu}")

    # every instance's master, from the cell libraries or the blocks
    masters = set()
    for path in arguments.lef:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", open(path).read(), re.M))
    missing = []
    placed_blocks = []
    for index in sorted(top.called_cells()):
        cell = layout.cell(index)
        if cell.name not in masters:
            continue
        if cell.name in blocks:
            placed_blocks.append(cell)
            continue
        source = library.cell(cell.name)
        cell.clear()
        if source is None:
            if not re.search(arguments.allow_empty, cell.name):
                missing.append(cell.name)
            continue
        cell.copy_tree(source)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {', '.join(missing[:10])}")
    for cell in placed_blocks:
        copy_block(cell, blocks[cell.name], library)
    unplaced = set(blocks) - {cell.name for cell in placed_blocks}
    if unplaced:
        sys.exit(f"blocks not in the DEF: {', '.join(sorted(unplaced))}")

    # pins drawn on the metal too
    # The kit's deck reads metal on datatype 0 only, and the DEF's pins come on 251.
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == PIN_DATATYPE:
            target = layout.layer(info.layer, DRAWN_DATATYPE)
            top.shapes(target).insert(top.shapes(index))

    layout.write(arguments.output)
    print(f"wrote {arguments.output}: {len(list(top.called_cells()))} cells under {arguments.top}, "
          f"blocks {', '.join(sorted(cell.name for cell in placed_blocks))}")


if __name__ == "__main__":
    main()
