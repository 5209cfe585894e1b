#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stream_gds.py: merge a routed DEF with cell and block layouts
# -----------------------------------------------------------------------------
"""Read a routed DEF with its LEFs through KLayout, fill the standard cells
from the kit's layouts and each hardened block from its own GDS, and write the
top cell's tree as one GDS. A block's GDS carries its own copies of the kit
cells and vias. They replace the cells of the same name instead of adding
their shapes a second time. Exit 1 when a cell has no layout and its name is
not allowed to be empty."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[], help="layouts of the kit's cells")
    parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech, *args.lef, *args.gds, *args.block]:
        if not Path(path).is_file():
            sys.exit(f"stream_gds: {path} is missing")

    # LEF paths are given whole, because the technology file counts its own
    # from the DEF's folder and vias go missing with only a warning
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"stream_gds: {len(tops)} top cells in {args.def_file}")
    top = tops[0]

    # Cell outlines from LEF are emptied, then filled from the layouts
    placeholders = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            placeholders.add(cell.name)
    for gds in args.gds:
        layout.read(gds)
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.block:
        layout.read(gds, block_options)
    if layout.cell(top.name) is None or len(layout.top_cells()) < 1:
        sys.exit(f"stream_gds: top cell {top.name} lost in the merge")

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in placeholders and cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"stream_gds: {cell.name} has no layout, allowed")
            else:
                empty.append(cell.name)
    if empty:
        sys.exit(f"stream_gds: no layout for {len(empty)} cells, first {sorted(empty)[:5]}")

    # Only the top cell's tree goes out
    keep = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in keep:
            layout.delete_cell(cell.cell_index())
    layout.write(args.out)
    print(f"stream_gds: wrote {args.out} with top cell {top.name}, {len(keep)} cells")


if __name__ == "__main__":
    main()
