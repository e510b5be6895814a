#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Stream the routed DEF to GDS with the kit's cell layouts in place of their abstracts.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the platform")
    parser.add_argument("--lef", action="append", default=[], help="technology and cell LEF, in order")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def main():
    args = parse_arguments()

    # READ THE DEF
    # The LEF files are given with full paths: the technology file names them
    # relative to the DEF's folder, and a via that is not found is dropped with
    # only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF has no cell {args.top}")

    # CELL LAYOUTS
    # Cells from the DEF come in as empty ghost cells. Reading the kit's GDS
    # into the same layout fills those of the same name.
    for path in args.gds:
        layout.read(path)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for cell in layout.each_cell():
        if cell.is_ghost_cell():
            if allowed and allowed.fullmatch(cell.name):
                cell.ghost_cell = False
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

    # Library cells that the design does not use leave the file.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # PINS
    # The DEF reader draws the port shapes on the pin datatype alone. The DRC
    # deck reads metal on datatype 0, so every pin shape is copied there.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        drawn = layout.layer(info.layer, 0)
        shapes = top.shapes(index)
        top.shapes(drawn).insert(shapes)
        copied += shapes.size()

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    layout.write(args.out, options)
    print(f"merge_gds: {args.out} with {top.child_instances()} instances and {copied} pin shapes copied to metal")


if __name__ == "__main__":
    main()
