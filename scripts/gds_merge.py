#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the layouts of its cells into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells and macros")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def main():
    args = parse_arguments()

    # READ THE ROUTED DESIGN
    # The LEF list of the technology file counts from the DEF's folder, so it is
    # replaced by full paths. Cells are left empty here and filled from GDS.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"gds_merge: {len(top_cells)} top cells in {args.def_file}")
    top = top_cells[0]

    # CELL LAYOUTS
    # Reading into the same layout adds each cell's shapes to the empty cell
    # of that name.
    for gds in args.gds:
        layout.read(gds)

    # CHECKS
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = set()
    for index in top.called_cells():
        used.add(layout.cell(index).name)
    empty = []
    allowed_empty = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.is_empty() or cell.bbox().empty():
            if allowed and allowed.fullmatch(name):
                allowed_empty.append(name)
            else:
                empty.append(name)
    if allowed_empty:
        print(f"gds_merge: left empty as allowed: {' '.join(allowed_empty)}")
    if empty:
        sys.exit(f"gds_merge: {len(empty)} cells have no layout, such as {' '.join(empty[:10])}")

    # Cells of the GDS files that the design does not use are dropped.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(args.output)
    print(f"gds_merge: {args.output}, top cell {top.name}, {len(used)} cells")


if __name__ == "__main__":
    main()
