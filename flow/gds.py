#!/usr/bin/env python3
"""Merge the final DEF with the cell layouts into one GDS, with the platform's layer map."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the technology's LEF paths count from the DEF's folder, so every LEF is given by its full path
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # cells with a layout of their own replace their LEF abstracts
    library_cells = set()
    for gds in args.gds:
        library = db.Layout()
        library.read(gds)
        library_cells.update(cell.name for cell in library.each_cell())
    macro_pattern = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in library_cells or (macro_pattern and macro_pattern.fullmatch(cell.name)):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # keep the top and what it places
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    empty = []
    for cell in merged.each_cell():
        if cell.cell_index() != merged_top.cell_index() and cell.is_empty():
            if not (macro_pattern and macro_pattern.fullmatch(cell.name)):
                empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

    vias = sum(1 for cell in merged.each_cell() if cell.name.upper().startswith("VIA"))
    if vias == 0:
        sys.exit("gds: no via cell came through from the DEF")
    merged.write(args.out)
    print(f"gds: {args.out}, {merged.cells()} cells, {vias} via cells")


if __name__ == "__main__":
    main()
