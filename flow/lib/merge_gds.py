#!/usr/bin/env python3
# ============================================================================
# merge_gds.py : routed DEF and cell layouts into one GDS
# ============================================================================
"""Stream a routed DEF to GDS with the layouts of its cells and macros.

    merge_gds.py --def ROUTED.def --tech PLATFORM.lyt --lef TECH.lef --lef CELLS.lef ...
                 --gds CELLS.gds ... --top NAME -o OUT.gds [--allow-empty REGEX]

The DEF is read with the LEF/DEF layer map of the KLayout technology file,
and every cell that it places is left empty. Each GDS file then fills the
empty cells that it holds, in the order given, so the kit's cell layouts
win over copies of the same cells inside a macro's GDS. A placed cell that
no GDS fills is an error unless its name matches --allow-empty, and it is
then written as an empty cell.
"""

import argparse
import os
import re
import sys

import klayout.db as db


def read_options(tech_file, lefs):
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    # Placed cells stay empty, to be filled from the GDS files.
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    return options


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech, *args.lef, *args.gds]:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: no file {path}")

    layout = db.Layout()
    layout.read(args.def_file, read_options(args.tech, args.lef))
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF holds no cell {args.top}")

    # Cells that the DEF places and that wait for a layout
    def empty_cells():
        return {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}

    waiting = empty_cells()
    print(f"merge_gds: {args.def_file}: {len(waiting)} cells to fill")

    # Fill from the GDS files
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        before = empty_cells()
        source = db.Layout()
        source.read(path)
        if abs(source.dbu - layout.dbu) > 1e-12:
            sys.exit(f"merge_gds: {path} has a unit of {source.dbu} um, the DEF {layout.dbu} um")
        layout.read(path, gds_options)
        filled = sorted(before - empty_cells())
        print(f"merge_gds: {path}: filled {len(filled)} cells")

    # Library cells that nothing places are dropped, so the design is the only
    # top cell.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    left = sorted(empty_cells())
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = [name for name in left if not (allowed and allowed.fullmatch(name))]
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells: {', '.join(missing[:20])}")
    for name in left:
        # A ghost cell is not written, and an instance of it would point at
        # nothing: it is written as an empty cell, a black box.
        print(f"merge_gds: {name} has no layout and is written empty")
        layout.cell(name).ghost_cell = False

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    print(f"merge_gds: wrote {args.out} ({len(list(layout.each_cell()))} cells)")


if __name__ == "__main__":
    main()
