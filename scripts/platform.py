#!/usr/bin/env python3
# ============================================================================
# platform.py : run-time copy of the ASAP7 platform without SLVT
# ============================================================================

import argparse
import gzip
import hashlib
import io
import os
import re
import shutil
import sys

# The product has no SLVT implant mask (the specification, section 1), so
# every later step reads this copy and never $FLOW_HOME. Technology data that
# only names the SLVT layer stays, because the DRC deck must still see it.
SL_CELL = re.compile(r"(_SL$|SLVT)")
SL_FILE = re.compile(r"(SLVT|_SL_|_SL\.|_SL$)")

STAMP_VERSION = "platform-v1"


# ----------------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------------
def sha256_file(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    return h.hexdigest()


def walk(root):
    """Relative paths of all files below root, sorted; links are followed."""
    out = []
    for dirpath, dirnames, filenames in os.walk(root, followlinks=True):
        dirnames.sort()
        for name in sorted(filenames):
            full = os.path.join(dirpath, name)
            out.append(os.path.relpath(full, root))
    return sorted(out)


def tree_hash(root, files=None):
    h = hashlib.sha256()
    for rel in files if files is not None else walk(root):
        h.update(rel.encode() + b"\0" + sha256_file(os.path.join(root, rel)).encode() + b"\n")
    return h.hexdigest()


def input_hash(src):
    h = hashlib.sha256()
    h.update(STAMP_VERSION.encode() + b"\n")
    h.update(sha256_file(os.path.abspath(__file__)).encode() + b"\n")
    h.update(tree_hash(src).encode() + b"\n")
    return h.hexdigest()


# ----------------------------------------------------------------------------
# Filters for files that merge flavours
# ----------------------------------------------------------------------------
# Each returns the text and the names of the cells removed.

def filter_lef(text):
    removed = []
    out = []
    pos = 0
    for m in re.finditer(r"^[ \t]*MACRO[ \t]+(\S+)[^\n]*\n", text, re.M):
        if m.start() < pos:
            continue
        name = m.group(1)
        if not SL_CELL.search(name):
            continue
        end = re.compile(r"^[ \t]*END[ \t]+" + re.escape(name) + r"[ \t]*\n?", re.M).search(text, m.end())
        if not end:
            raise SystemExit(f"platform: LEF macro {name} has no END")
        out.append(text[pos:m.start()])
        pos = end.end()
        removed.append(name)
    out.append(text[pos:])
    return "".join(out), removed


def _group_end(text, brace):
    """Index after the '}' that closes the '{' at index brace."""
    depth = 0
    i = brace
    n = len(text)
    while i < n:
        c = text[i]
        if c == '"':
            j = text.find('"', i + 1)
            while j > 0 and text[j - 1] == "\\":
                j = text.find('"', j + 1)
            if j < 0:
                break
            i = j
        elif c == "/" and text.startswith("/*", i):
            j = text.find("*/", i + 2)
            if j < 0:
                break
            i = j + 1
        elif c == "{":
            depth += 1
        elif c == "}":
            depth -= 1
            if depth == 0:
                return i + 1
        i += 1
    raise SystemExit("platform: unbalanced braces in a Liberty file")


def filter_liberty(text):
    removed = []
    out = []
    pos = 0
    for m in re.finditer(r'^[ \t]*cell[ \t]*\([ \t]*"?([^")\s]+)"?[ \t]*\)[ \t]*\{', text, re.M):
        if m.start() < pos:
            continue
        name = m.group(1)
        if not SL_CELL.search(name):
            continue
        end = _group_end(text, m.end() - 1)
        if text.startswith("\n", end):
            end += 1
        out.append(text[pos:m.start()])
        pos = end
        removed.append(name)
    out.append(text[pos:])
    return "".join(out), removed


def filter_verilog(text):
    removed = []
    out = []
    pos = 0
    for m in re.finditer(r"^[ \t]*(?:\(\*[^\n]*\*\)\s*)?(?:module|macromodule|primitive)[ \t]+([A-Za-z_\\][^\s(#;]*)", text, re.M):
        if m.start() < pos:
            continue
        name = m.group(1)
        if not SL_CELL.search(name):
            continue
        end = re.compile(r"\b(endmodule|endprimitive)\b[^\n]*\n?").search(text, m.end())
        if not end:
            raise SystemExit(f"platform: Verilog module {name} has no end")
        out.append(text[pos:m.start()])
        pos = end.end()
        removed.append(name)
    out.append(text[pos:])
    return "".join(out), removed


def filter_spice(text):
    removed = []
    out = []
    pos = 0
    for m in re.finditer(r"^\.subckt[ \t]+(\S+)", text, re.M | re.I):
        if m.start() < pos:
            continue
        name = m.group(1)
        if not SL_CELL.search(name):
            continue
        end = re.compile(r"^\.ends\b[^\n]*\n?", re.M | re.I).search(text, m.end())
        if not end:
            raise SystemExit(f"platform: subcircuit {name} has no .ENDS")
        out.append(text[pos:m.start()])
        pos = end.end()
        removed.append(name)
    out.append(text[pos:])
    return "".join(out), removed


TEXT_FILTERS = [
    ((".lef",), filter_lef),
    ((".lib",), filter_liberty),
    ((".v", ".sv", ".vh", ".svh"), filter_verilog),
    ((".cdl", ".sp", ".spi", ".spice", ".cir"), filter_spice),
]


def base_suffix(name):
    n = name[:-3] if name.endswith(".gz") else name
    return os.path.splitext(n)[1].lower()


def copy_text(src, dst, flt):
    raw = open(src, "rb").read()
    zipped = src.endswith(".gz")
    data = gzip.decompress(raw) if zipped else raw
    text = data.decode("latin-1")
    new, removed = flt(text)
    if not removed:
        shutil.copyfile(src, dst)
        return removed
    payload = new.encode("latin-1")
    if zipped:
        buf = io.BytesIO()
        with gzip.GzipFile(filename="", mode="wb", fileobj=buf, mtime=0) as g:
            g.write(payload)
        payload = buf.getvalue()
    with open(dst, "wb") as f:
        f.write(payload)
    return removed


def copy_gds(src, dst):
    """SLVT cells are deleted. Any other shape on the SLVT layer (97/0) stops
    the build, because it can't be dropped silently."""
    import klayout.db as db  # only needed here

    layout = db.Layout()
    layout.read(src)
    doomed = [c.cell_index() for c in layout.each_cell() if SL_CELL.search(c.name)]
    removed = [layout.cell_name(i) for i in doomed]
    if doomed:
        layout.delete_cells(doomed)
    li = layout.find_layer(97, 0)
    if li is not None:
        left = sum(c.shapes(li).size() for c in layout.each_cell())
        if left:
            raise SystemExit(f"platform: {src} has {left} shapes on the SLVT layer 97/0 outside SLVT cells")
    if removed:
        layout.write(dst)
    else:
        shutil.copyfile(src, dst)
    return removed


# ----------------------------------------------------------------------------
# Copy and check
# ----------------------------------------------------------------------------
def build(src, tmp, log):
    removed_files = []
    removed_cells = {}
    for rel in walk(src):
        name = os.path.basename(rel)
        if SL_FILE.search(name):
            removed_files.append(rel)
            continue
        s = os.path.join(src, rel)
        d = os.path.join(tmp, rel)
        os.makedirs(os.path.dirname(d), exist_ok=True)
        suffix = base_suffix(name)
        cells = []
        if suffix in (".gds", ".gds2", ".oas"):
            cells = copy_gds(s, d)
        else:
            for suffixes, flt in TEXT_FILTERS:
                if suffix in suffixes:
                    cells = copy_text(s, d, flt)
                    break
            else:
                shutil.copyfile(s, d)
        if cells:
            removed_cells[rel] = cells
    with open(log, "w") as f:
        f.write(f"# SLVT views left out of {src}\n")
        for rel in removed_files:
            f.write(f"file {rel}\n")
        for rel, cells in sorted(removed_cells.items()):
            f.write(f"cells {rel} {len(cells)}: {' '.join(cells)}\n")
    return removed_files, removed_cells


def verify(root):
    """The copy must hold no SLVT file and no SLVT cell in a cell view."""
    bad = []
    for rel in walk(root):
        name = os.path.basename(rel)
        if SL_FILE.search(name):
            bad.append(f"{rel}: SLVT file")
            continue
        suffix = base_suffix(name)
        path = os.path.join(root, rel)
        for suffixes, flt in TEXT_FILTERS:
            if suffix in suffixes:
                raw = open(path, "rb").read()
                if path.endswith(".gz"):
                    raw = gzip.decompress(raw)
                _, cells = flt(raw.decode("latin-1"))
                if cells:
                    bad.append(f"{rel}: SLVT cells {' '.join(cells[:5])}")
    return bad


def main():
    ap = argparse.ArgumentParser(description="Build the run-time copy of the ASAP7 platform without any SLVT view.")
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    ap.add_argument("--src", default=os.path.join(flow, "platforms", "asap7"))
    ap.add_argument("--out", default="build/platform/asap7")
    ap.add_argument("--force", action="store_true", help="rebuild even if the stamp matches")
    a = ap.parse_args()

    src = os.path.abspath(a.src)
    out = a.out.rstrip("/")
    stamp = out + ".sha256"
    log = out + ".removed.txt"
    if not os.path.isdir(src):
        sys.exit(f"platform: no platform at {src}")

    # The stamp holds the hashes of the inputs and of the copy. It is rewritten
    # only on a rebuild, so its date moves only with a change of content, and
    # a copy edited by hand is rebuilt too.
    want = input_hash(src)
    if not a.force and os.path.isdir(out) and os.path.exists(stamp):
        have = open(stamp).read().split()
        if len(have) >= 2 and have[0] == want and have[1] == tree_hash(out):
            print(f"platform: {out} is up to date (inputs {want[:12]})")
            return 0

    tmp = out + ".tmp"
    shutil.rmtree(tmp, ignore_errors=True)
    os.makedirs(tmp)
    files, cells = build(src, tmp, log + ".tmp")
    bad = verify(tmp)
    if bad:
        sys.exit("platform: SLVT left in the copy:\n  " + "\n  ".join(bad))
    shutil.rmtree(out, ignore_errors=True)
    os.replace(tmp, out)
    os.replace(log + ".tmp", log)
    with open(stamp + ".tmp", "w") as f:
        f.write(f"{want} {tree_hash(out)}\n")
    os.replace(stamp + ".tmp", stamp)
    ncells = sum(len(c) for c in cells.values())
    print(f"platform: built {out}: left out {len(files)} SLVT files and {ncells} SLVT cells "
          f"in {len(cells)} merged files (list in {log})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
