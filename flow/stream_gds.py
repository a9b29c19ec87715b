#!/usr/bin/env python3
# ==============================================================================
# stream_gds.py        final DEF to GDS with the cells' layouts
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a DEF to GDS with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells")
    parser.add_argument("--gds", action="append", required=True, help="GDS files of the cells")
    parser.add_argument("--empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # ------------------------------------------------------------------------------
    # DEF
    # ------------------------------------------------------------------------------

    # The technology's layer map, with LEF paths given in full: paths relative
    # to the DEF's folder would lose the vias with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # ------------------------------------------------------------------------------
    # Cells
    # ------------------------------------------------------------------------------

    # The DEF reader draws each cell from its LEF. Those drawings go, and the
    # cells' own layouts are read in their place. Cells that may stay empty
    # keep no drawing either. The reader's via cells stay as they are.
    libraries = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries |= {cell.name for cell in library.each_cell()}
    allowed = re.compile(args.empty) if args.empty else None
    masters = {cell.name: cell for cell in layout.each_cell()
               if cell.name in libraries or (allowed and allowed.fullmatch(cell.name))}
    for cell in masters.values():
        cell.clear()
    for path in args.gds:
        layout.read(path)

    drawn = {cell.name for cell in layout.each_cell() if not cell.is_empty() or cell.child_instances()}
    placed = {layout.cell(index).name for index in top.called_cells()}
    missing = sorted(name for name in placed - drawn if not (allowed and allowed.fullmatch(name)))
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {', '.join(missing[:10])}")

    # Cells of the libraries that the design does not place are dropped.
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used and cell.is_top():
            cell.prune_cell()

    if len(layout.top_cells()) != 1:
        sys.exit(f"{len(layout.top_cells())} top cells in the GDS, one expected")

    # No time stamps, so that the same DEF always gives the same file.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    empty = sorted(placed - drawn)
    print(f"gds: {args.out}, top cell {top.name}, {len(placed)} cells")
    print(f"gds: empty cells that stand for their LEF: {' '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
