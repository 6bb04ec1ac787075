#!/usr/bin/env python3
# ============================================================================
# stamp.py : content stamp of a stage's inputs
# ============================================================================

import argparse
import hashlib
import os
import shlex
import sys

SOURCE_SUFFIXES = (".v", ".sv", ".vh", ".svh", ".vg", ".inc", ".hex", ".mem")


def digest(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    return h.hexdigest()


def folder_files(d):
    out = []
    for dirpath, dirnames, filenames in os.walk(d):
        dirnames.sort()
        out += [os.path.join(dirpath, n) for n in sorted(filenames) if n.endswith(SOURCE_SUFFIXES)]
    return out


def expand(listfile, seen):
    """Files that a file list brings in, the list first. Paths count from the
    current folder (-f) or from the list's folder (-F), as synthesis reads them."""
    if listfile in seen:
        return []
    seen.add(listfile)
    files = [listfile]
    words = []
    with open(listfile) as f:
        for line in f:
            line = line.split("//")[0].split("#")[0]
            words += shlex.split(line, posix=True)
    base = os.path.dirname(listfile)
    it = iter(words)
    for w in it:
        w = os.path.expandvars(w)
        if w in ("-f", "-F"):
            sub = os.path.expandvars(next(it))
            files += expand(os.path.join(base, sub) if w == "-F" else sub, seen)
        elif w in ("-I", "-y", "-v"):
            p = os.path.expandvars(next(it))
            files += [p] if w == "-v" else folder_files(p)
        elif w.startswith("+incdir+"):
            for p in w[len("+incdir+"):].split("+"):
                if p:
                    files += folder_files(p)
        elif w.startswith("-I") and len(w) > 2:
            files += folder_files(w[2:])
        elif w.startswith(("+", "-")):
            continue  # the list's own text covers defines and other options
        else:
            files.append(w)
    return files


def main():
    ap = argparse.ArgumentParser(description="content stamp of a stage's inputs")
    ap.add_argument("stamp")
    ap.add_argument("--text", default="")
    ap.add_argument("--files", nargs="*", default=[])
    ap.add_argument("--filelist", nargs="*", default=[])
    a = ap.parse_args()

    files = list(a.files)
    seen = set()
    for fl in a.filelist:
        if not os.path.isfile(fl):
            sys.exit(f"stamp: no file list {fl}")
        files += expand(fl, seen)
    h = hashlib.sha256()
    h.update(a.text.encode() + b"\n")
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} is missing")
        h.update(path.encode() + b"\0" + digest(path).encode() + b"\n")
    new = h.hexdigest() + "\n"

    # Rewrite only on a change, so the stamp's date moves with content alone.
    old = open(a.stamp).read() if os.path.exists(a.stamp) else ""
    if old == new:
        return 0
    os.makedirs(os.path.dirname(a.stamp) or ".", exist_ok=True)
    with open(a.stamp + ".tmp", "w") as f:
        f.write(new)
    os.replace(a.stamp + ".tmp", a.stamp)
    print(f"stamp: {a.stamp} {'changed' if old else 'new'} ({len(files)} inputs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
