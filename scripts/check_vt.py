#!/usr/bin/env python3
# ============================================================================
# check_vt.py : SLVT cells and SLVT-layer shapes in design files
# ============================================================================

import gzip
import os
import re
import sys

SL_CELL = re.compile(r"(_SL$|SLVT)")
FLAVORS = (("SLVT", SL_CELL), ("LVT", re.compile(r"_L$")), ("RVT", re.compile(r"_R$")))


def flavor_of(cell):
    for name, pattern in FLAVORS:
        if pattern.search(cell):
            return name
    return "other"
SLVT_LAYER = (97, 0)

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0",
    "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify",
    "initial", "always", "function", "task", "generate", "endgenerate", "genvar", "integer", "real",
    "primitive", "endprimitive", "timeunit", "timeprecision", "buf", "not", "and", "or", "nand",
    "nor", "xor", "xnor",
}


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        raw = open(path, "rb").read()
        if path.endswith(".gz"):
            raw = gzip.decompress(raw)
    except (OSError, EOFError, gzip.BadGzipFile) as e:
        raise Unreadable(str(e))
    return raw.decode("latin-1")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return text


INSTANCE = re.compile(
    r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s*"          # cell type
    r"(?:#\s*\(.*?\)\s*)?"                    # parameters
    r"(\\\S+|[A-Za-z_][\w$]*)\s*"             # instance name
    r"(?:\[[^\]]*\]\s*)?\(", re.S)


def count_netlist(path):
    text = strip_comments(read_text(path))
    if not re.search(r"\bmodule\b", text):
        raise Unreadable("no module in the netlist")
    found = {}
    flavors = {}
    total = 0
    for stmt in text.split(";"):
        m = INSTANCE.match(stmt)
        if not m:
            continue
        cell = m.group(1)
        if cell in KEYWORDS or cell.startswith("`"):
            continue
        # Module header
        if re.match(r"^\s*(module|macromodule)\b", stmt):
            continue
        total += 1
        name = cell.lstrip("\\")
        flavors[flavor_of(name)] = flavors.get(flavor_of(name), 0) + 1
        if SL_CELL.search(name):
            found[name] = found.get(name, 0) + 1
    return total, found, flavors


def count_def(path):
    text = read_text(path)
    if not re.search(r"^\s*DESIGN\s+\S+", text, re.M):
        raise Unreadable("no DESIGN statement in the DEF")
    found = {}
    flavors = {}
    total = 0
    for sec in re.finditer(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M):
        for m in re.finditer(r"-\s+(\S+)\s+(\S+)", sec.group(1)):
            total += 1
            cell = m.group(2)
            flavors[flavor_of(cell)] = flavors.get(flavor_of(cell), 0) + 1
            if SL_CELL.search(cell):
                found[cell] = found.get(cell, 0) + 1
    return total, found, flavors


def count_gds(path):
    try:
        import klayout.db as db
    except ImportError:
        raise Unreadable("the klayout module is missing: run under $PYTHON_EXE")
    if not os.path.isfile(path):
        raise Unreadable("no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as e:  # klayout raises RuntimeError with its message
        raise Unreadable(str(e).splitlines()[0])
    if layout.cells() == 0:
        raise Unreadable("no cell in the layout")
    found = {}
    shapes = 0
    li = layout.find_layer(*SLVT_LAYER)
    if li is not None:
        shapes = sum(c.shapes(li).size() for c in layout.each_cell())
        if shapes:
            found["layer 97/0 shapes"] = shapes
    cells = [c.name for c in layout.each_cell() if SL_CELL.search(c.name)]
    if cells:
        found["SLVT cells"] = len(cells)
    return layout.cells(), found, {"shapes on layer 97/0": shapes, "SLVT cells": len(cells)}


def kind(path):
    name = path[:-3] if path.endswith(".gz") else path
    ext = os.path.splitext(name)[1].lower()
    if ext in (".v", ".vg", ".sv", ".nl"):
        return "netlist", count_netlist
    if ext == ".def":
        return "DEF", count_def
    if ext in (".gds", ".gds2", ".gdsii", ".oas"):
        return "GDS", count_gds
    return None, None


USAGE = """Count SLVT cells and SLVT-layer shapes; fail on any.

    scripts/check_vt.py FILE..      netlists (.v, .vg, .sv), DEF (.def) and GDS (.gds, .gds2, .oas), plain or .gz

* netlist: instances whose cell name ends in _SL or contains SLVT;
* DEF: COMPONENTS whose cell name ends in _SL or contains SLVT;
* GDS: shapes on the SLVT layer 97/0 (in every cell of the file), and
  cells whose name ends in _SL or contains SLVT.

Exit 0 only if every file was read and holds none; 1 if any SLVT was found;
2 if a file can't be read (missing, unreadable, of an unknown kind, or with
nothing of its kind in it).  The GDS needs the klayout module: this runs
under $PYTHON_EXE, or python3 where 'import klayout' works.
"""


def main(argv):
    if not argv or argv[0] in ("-h", "--help"):
        print(USAGE)
        return 2 if not argv else 0
    worst = 0
    for path in argv:
        what, counter = kind(path)
        if counter is None:
            print(f"check_vt: {path}: ERROR: unknown kind of file")
            worst = max(worst, 2)
            continue
        try:
            total, found, counts = counter(path)
        except Unreadable as e:
            print(f"check_vt: {path}: ERROR: can't read {what}: {e}")
            worst = max(worst, 2)
            continue
        n = sum(found.values())
        order = ("RVT", "LVT", "SLVT", "other") if what != "GDS" else ("SLVT cells", "shapes on layer 97/0")
        tally = ", ".join(f"{key} {counts.get(key, 0)}" for key in order)
        if n:
            detail = ", ".join(f"{k} x{v}" for k, v in sorted(found.items()))
            print(f"check_vt: {path}: FAIL: {n} SLVT in {what} ({detail}; {tally})")
            worst = max(worst, 1)
        else:
            unit = "cells" if what == "GDS" else "instances"
            print(f"check_vt: {path}: ok: no SLVT among {total} {unit} ({tally})")
    return worst


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
