#!/usr/bin/env python3
# ============================================================================
# check_flat_timing.py : slack and parasitics of the flat timing sessions
# ============================================================================

import argparse
import math
import re
import sys

LINES = {
    "session": re.compile(r"session (func|shift) (SS|TT|FF) (setup|hold)$"),
    "partitions": re.compile(r"partitions( \S+)+$"),
    "unannotated": re.compile(r"unannotated (\d+)$"),
    "reference": re.compile(r"reference (\S+) (\S+) mean (-?[\d.]+) over (\d+) registers$"),
    "group": re.compile(r"group (\S+) worst (-?[\d.]+) tns (-?[\d.]+) failing (\d+) from (\S+) to (\S+)$"),
    "paths": re.compile(r"paths (\S+) (\S+) worst (-?[\d.]+) group (\S+) from (\S+) to (\S+)$"),
    "end": re.compile(r"end$"),
}


def read_summary(path):
    """Facts of one session; ValueError where the file is cut or a line is unknown."""
    facts = {"groups": [], "spans": [], "references": []}
    with open(path) as f:
        lines = [line.rstrip("\n") for line in f if line.strip()]
    for line in lines:
        kind = line.split(" ", 1)[0]
        found = LINES.get(kind) and LINES[kind].match(line)
        if not found:
            raise ValueError(f"{path}: line not understood: {line}")
        if kind == "session":
            facts["mode"], facts["corner"], facts["check"] = found.groups()
        elif kind == "unannotated":
            facts["unannotated"] = int(found.group(1))
        elif kind == "reference":
            facts["references"].append(found.groups())
        elif kind == "group":
            name, worst, total, failing, start, end = found.groups()
            facts["groups"].append((name, float(worst), float(total), int(failing), start, end))
        elif kind == "paths":
            source, target, worst, group, start, end = found.groups()
            facts["spans"].append((source, target, float(worst), group, start, end))
        elif kind == "end":
            facts["end"] = True
    for key in ("mode", "unannotated", "end"):
        if key not in facts:
            raise ValueError(f"{path}: no '{key}' line, the session did not finish its summary")
    if not facts["groups"]:
        raise ValueError(f"{path}: no path group")
    if not facts["references"]:
        raise ValueError(f"{path}: no register that the port budgets count from")
    return facts


def main():
    parser = argparse.ArgumentParser(description="slack and parasitics of the flat timing sessions")
    parser.add_argument("summaries", nargs="+", help="timing.summary of each session")
    args = parser.parse_args()

    try:
        sessions = [read_summary(path) for path in args.summaries]
    except (OSError, ValueError) as error:
        print(f"flat-timing: could not judge: {error}")
        return 2

    # A slack that the session rounded to -0.0 is still negative.
    failures = []
    print(f"{'mode':<6}  {'corner':<6}  {'check':<5}  {'group':<11}  {'worst (ps)':>10}  {'tns (ps)':>10}  "
          f"{'failing':>7}  worst path")
    for session in sessions:
        label = f"{session['mode']:<6}  {session['corner']:<6}  {session['check']:<5}"
        for name, worst, total, failing, start, end in session["groups"]:
            print(f"{label}  {name:<11}  {worst:>10.2f}  {total:>10.2f}  {failing:>7d}  {start} -> {end}")
            if math.copysign(1.0, worst) < 0 or failing:
                failures.append(f"{session['mode']} {session['corner']} {session['check']}: {name} WNS {worst:.2f} ps, "
                                f"TNS {total:.2f} ps, {failing} failing endpoints")
        if session["unannotated"]:
            failures.append(f"{session['mode']} {session['corner']}: {session['unannotated']} nets or partition pins "
                            "without parasitics (annotation.rpt)")

    print()
    print(f"{'mode':<6}  {'corner':<6}  {'check':<5}  {'from':<10}  {'to':<10}  {'worst (ps)':>10}  worst path")
    for session in sessions:
        label = f"{session['mode']:<6}  {session['corner']:<6}  {session['check']:<5}"
        for source, target, worst, group, start, end in session["spans"]:
            print(f"{label}  {source:<10}  {target:<10}  {worst:>10.2f}  {start} -> {end} ({group})")

    print()
    for session in sessions:
        for clock, pin, mean, count in session["references"]:
            print(f"{session['mode']} {session['corner']}: {clock} budgets count from {pin}, nearest the mean "
                  f"arrival of {mean} ps over {count} top registers")

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"flat-timing: {'FAILED' if failures else 'passed'} ({len(sessions)} sessions)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
