#!/usr/bin/env python3
# ============================================================================
# gds.py : routed DEF merged with the cell layouts into GDS
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Layers of the platform's LEF/DEF map
# ----------------------------------------------------------------------------
# Metal keeps its GDS number, pins go on datatype 251 and labels on 2.
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
VIAS = {"V0": 18, "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85, "V9": 95}
DRAWN, LABEL, PIN = 0, 2, 251
OUTLINE = (235, 0)


def layer_map():
    lines = ["BOUNDARY : 100/0", f"DIEAREA : {OUTLINE[0]}/{OUTLINE[1]}"]
    for name, number in METALS.items():
        lines += [f"{name} : {number}/{DRAWN}", f"{name}.PIN : {number}/{PIN}", f"{name}.LABEL : {number}/{LABEL}"]
    lines += [f"{name} : {number}/{DRAWN}" for name, number in VIAS.items()]
    return db.LayerMap.from_string("\n".join(lines))


def read_library(path):
    library = db.Layout()
    library.read(path)
    return library


def main():
    parser = argparse.ArgumentParser(description="merge a routed DEF with the cell GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--empty", action="append", default=[], help="macros kept as empty cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given whole, since the reader would take relative ones from
    # the DEF's folder and drop the vias with only a warning.
    lefs = [os.path.abspath(path) for path in args.lef]
    libraries = [read_library(path) for path in args.gds]
    dbu = libraries[0].dbu

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.layer_map = layer_map()
    config.create_other_layers = False
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.dbu = dbu
    config.produce_cell_outlines = True
    config.cell_outline_layer = "DIEAREA"
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_labels = True
    config.produce_routing = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_net_names = False
    config.produce_inst_names = False
    # Cells whose FOREIGN layout is in the libraries are taken from there.
    config.macro_resolution_mode = 0
    config.macro_layouts = libraries

    layout = db.Layout()
    layout.dbu = dbu
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds: the DEF gave {len(tops)} top cells")
    top = tops[0]

    # Every placed master must have its layout, but for the empty macros.
    known = {cell.name for library in libraries for cell in library.each_cell()}
    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        name = re.sub(r"\$\d+$", "", cell.name)
        if name in args.empty:
            cell.clear()
        elif name not in known and cell.is_leaf() and not cell.name.startswith("VIA") \
                and "_ASAP7_75t_" in name:
            missing.append(name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {', '.join(sorted(missing)[:8])}")

    # Port shapes are also drawn as metal, so that wires from the top end on
    # metal and not on a pin marker alone.
    for number in METALS.values():
        pins = layout.find_layer(number, PIN)
        if pins is not None:
            top.shapes(layout.layer(number, DRAWN)).insert(top.shapes(pins))

    outline = layout.find_layer(*OUTLINE)
    if outline is not None:
        for cell in layout.each_cell():
            if cell.cell_index() != top.cell_index():
                cell.shapes(outline).clear()

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    counts = {}
    for instance in top.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + 1
    print(f"gds: {args.out} with {sum(counts.values())} instances of {len(counts)} cells, "
          f"{len(args.empty)} empty macro(s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
