"""Stream the final layout: the routed DEF with the cell and macro layouts merged in."""

import argparse
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--layers", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # Read the DEF with the technology's layer map
    # The LEF files are given with their full paths, because the reader takes a relative path
    # from the DEF's folder; a macro whose LEF it misses becomes an empty abstract, and its
    # mirrored instances then land one height off their places.
    technology = db.Technology()
    technology.load(arguments.layers)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in [arguments.tech_lef] + arguments.lef]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {arguments.def_file}, top cell {top.name}, {len(list(top.each_inst()))} instances")

    # Empty the abstracts of the cells and macros
    placed = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        placed.add(cell.name)
        cell.clear()

    # Merge the layouts of the kit
    for path in arguments.gds:
        layout.read(path)
        print(f"gds: merged {path}")
    empty = sorted(name for name in placed if layout.cell(name) is not None and layout.cell(name).is_empty())
    if empty:
        print(f"gds: {len(empty)} cells have no layout: {', '.join(empty[:10])}")
        return 1

    # Copy the pin shapes to drawing
    # The block's pins are drawn on datatype 16 alone, so the wires of the level above could stop
    # short of them; a copy on datatype 20 makes them metal.
    copied = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.datatype != 16 or not 67 <= info.layer <= 72:
            continue
        drawing = layout.layer(info.layer, 20)
        shapes = top.shapes(layer_index)
        copied += shapes.size()
        top.shapes(drawing).insert(shapes)
    print(f"gds: {copied} pin shapes copied to drawing")

    # Write the top cell and what it instantiates
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(top.name)
    result_top.copy_tree(top)
    result.write(arguments.out)
    print(f"gds: wrote {arguments.out}, {result.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
