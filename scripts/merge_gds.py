#!/usr/bin/env python3
"""Merge the routed DEF with the cell layouts into one GDS."""

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", action="append", default=[], help="cell name pattern that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # take the reader options from the technology, with our own files
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = args.gds
    options.lefdef_config = config

    # read the DEF, which pulls in the cell layouts by name
    print(f"merge_gds: reading {args.def_file} with {len(args.lef)} LEF and {len(args.gds)} GDS files")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"merge_gds: FAIL, no top cell {args.top}")
        return 1

    # stop on a cell without layout, unless it may be empty
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or (cell.bbox().empty() and cell.child_cells() == 0):
            if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
                empty.append(cell.name)
    if empty:
        print(f"merge_gds: FAIL, {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
        return 1

    # write the merged layout
    layout.write(args.out)
    print(f"merge_gds: wrote {args.out}, {len(list(top.each_child_cell()))} masters under {args.top}, dbu {layout.dbu}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
