"""Stream a routed DEF to GDS with the cells' own layouts"""

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="kit cell libraries")
    parser.add_argument("--block-gds", nargs="*", default=[], help="hardened blocks, each with its own top cell")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def lefdef_options(lyt, lef_files):
    # Take the layer map and stream settings of the kit's technology file,
    # with the LEF files named here in place of its relative ones
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    options.lefdef_config = config
    return options


def same_drawing(layout, cell, block_layout, source):
    # Compare two cells' shapes on every layer, their subcells flattened
    if cell.bbox() != source.bbox():
        return False
    for layer_index in block_layout.layer_indexes():
        target_index = layout.find_layer(block_layout.get_info(layer_index))
        drawn = db.Region(source.begin_shapes_rec(layer_index))
        held = db.Region() if target_index is None else db.Region(cell.begin_shapes_rec(target_index))
        if not (drawn ^ held).is_empty():
            return False
    return True


def copy_block(layout, block_layout, name, suffix):
    # Copy a block's top cell into the layout, reusing the cells that the
    # layout already holds under the same name and drawing. A cell of the
    # same name but another drawing, such as a via that each level's router
    # made on its own, keeps its name in the block, and the layout's own
    # cell takes a suffix.
    mapping = {}

    def target_of(source_index):
        if source_index in mapping:
            return mapping[source_index]
        source = block_layout.cell(source_index)
        existing = layout.cell(source.name)
        if existing is not None and source.name != name and not existing.is_empty():
            if same_drawing(layout, existing, block_layout, source):
                mapping[source_index] = existing.cell_index()
                return mapping[source_index]
            print(f"gds merge: {source.name} differs in block {name}; the layout's own is now {source.name}_{suffix}")
            existing.name = f"{source.name}_{suffix}"
            existing = None
        if existing is None:
            existing = layout.create_cell(source.name)
        mapping[source_index] = existing.cell_index()
        fill(source, existing)
        return mapping[source_index]

    def fill(source, target):
        for layer_index in block_layout.layer_indexes():
            info = block_layout.get_info(layer_index)
            target.shapes(layout.layer(info)).insert(source.shapes(layer_index))
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = target_of(instance.cell_index)
            target.insert(array)

    top = block_layout.cell(name)
    if top is None:
        sys.exit(f"gds merge: no cell {name} in the block's layout")
    target = layout.cell(name)
    target.clear()
    fill(top, target)


def main():
    arguments = parse_arguments()
    layout = db.Layout()
    layout.read(arguments.def_file, lefdef_options(arguments.lyt, arguments.lef))
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds merge: the DEF holds no cell {arguments.top}")

    # Empty the abstracts of cells and blocks, keeping the vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.upper().startswith("VIA"):
            cell.clear()

    # Fill the cells from the kit's libraries
    for path in arguments.gds:
        layout.read(path)

    # Fill each block from its own layout
    for path in arguments.block_gds:
        block_layout = db.Layout()
        block_layout.read(path)
        for cell in block_layout.top_cells():
            if layout.cell(cell.name) is not None:
                print(f"gds merge: block {cell.name} from {path}")
                copy_block(layout, block_layout, cell.name, arguments.top)

    # Fail on a used cell that is still empty, unless it may be
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            missing.append(cell.name)
    if missing:
        sys.exit("gds merge: no layout for " + " ".join(sorted(missing)))

    # Keep the top cell and all below it
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(arguments.top).copy_tree(top)
    result.write(arguments.out)
    print(f"gds merge: wrote {arguments.out}")


if __name__ == "__main__":
    main()
