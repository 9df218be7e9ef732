#!/usr/bin/env python3
"""Merge a routed DEF with the layouts of its cells into one GDS."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", default="", help="regular expression for cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    # Every macro comes in empty, named as in the LEF, and takes its layout from the
    # GDS files below; the LEF's own pin and blockage shapes never reach the output.
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"merge: the DEF gives {len(top_cells)} top cells")
    top = top_cells[0]
    top_name = top.name

    # Cell layouts replace the empty macros by name
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in args.gds:
        layout.read(path, gds_options)

    # Library cells that the design does not use
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.top_cells()):
        if cell.cell_index() not in used:
            layout.prune_cell(cell.cell_index(), -1)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if allowed is None or not allowed.fullmatch(cell.name):
                empty.append(cell.name)
    if empty:
        sys.exit("merge: no layout for " + ", ".join(sorted(empty)))

    layout.write(args.out)
    print(f"merge: wrote {args.out} with top cell {top_name} and {len(top.called_cells())} cells below it")


if __name__ == "__main__":
    main()
