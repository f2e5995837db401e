#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--black-box", nargs="*", default=[])
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # The platform's layer map, with the LEF files given here rather than found beside the DEF.
    # Cells are read as empty placeholders, which the cell layouts fill below.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: {args.def_file} has no cell {args.top}")
    used = {layout.cell(index).name for index in top.called_cells()}

    for gds in args.gds:
        layout.read(gds)

    # library cells that the design does not place are dropped
    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            cell.prune_cell()

    empty = sorted(name for name in used
                   if layout.cell(name).is_empty() and name not in args.black_box)
    if empty:
        sys.exit(f"merge_gds: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")
    if len(layout.top_cells()) != 1:
        sys.exit(f"merge_gds: {len(layout.top_cells())} top cells")

    layout.write(args.output)
    print(f"merge_gds: {args.output}, {len(used)} cells, black boxes: {', '.join(args.black_box) or 'none'}")


if __name__ == "__main__":
    main()
