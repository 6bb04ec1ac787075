#!/usr/bin/env python3
# ============================================================================
# compare_handoff_sdc.py : plain SDC against its source constraints
# ============================================================================

import argparse
import sys


def read_summary(path):
    """Worst slack by (corner, side, span, group) from a slack.summary."""
    try:
        with open(path) as f:
            lines = f.read().splitlines()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error}")
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} is cut short (no closing 'end')")
    rows = {}
    for line in lines:
        words = line.split()
        if not words or words[0] != "slack":
            continue
        if len(words) < 6:
            raise ValueError(f"{path}: short line: {line}")
        rows[tuple(words[1:5])] = (float(words[5]), " ".join(words[6:]))
    if not rows:
        raise ValueError(f"{path} holds no slack")
    return rows


def held_lines(path):
    """Constraints as the timer writes them back, without comments."""
    try:
        with open(path) as f:
            return [line.rstrip() for line in f if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description="Compare worst slack and held constraints of two SDC sessions.")
    parser.add_argument("--name", required=True, help="label of the printed lines")
    parser.add_argument("--reference", required=True, help="folder of the session on the source constraints")
    parser.add_argument("--plain", required=True, help="folder of the session on the plain SDC")
    parser.add_argument("--tolerance", type=float, default=0.1, help="largest slack difference in ps")
    args = parser.parse_args()

    try:
        reference = read_summary(f"{args.reference}/slack.summary")
        plain = read_summary(f"{args.plain}/slack.summary")
        reference_held = held_lines(f"{args.reference}/held.sdc")
        plain_held = held_lines(f"{args.plain}/held.sdc")
    except ValueError as error:
        print(f"{args.name}: ERROR: {error}")
        return 2

    failures = []
    print(f"{args.name}: {'corner':6s} {'side':4s} {'span':8s} {'group':10s} {'source':>10s} {'plain':>10s}")
    for key in sorted(set(reference) | set(plain)):
        ours = reference.get(key)
        theirs = plain.get(key)
        corner, side, span, group = key
        shown = [f"{row[0]:10.3f}" if row else f"{'none':>10s}" for row in (ours, theirs)]
        mark = ""
        if ours is None or theirs is None or abs(ours[0] - theirs[0]) > args.tolerance:
            mark = "  MISMATCH"
            failures.append(f"{corner} {side} {span} {group}")
        print(f"{args.name}: {corner:6s} {side:4s} {span:8s} {group:10s} {shown[0]} {shown[1]}{mark}")

    differing = [(a, b) for a, b in zip(reference_held, plain_held) if a != b]
    if len(reference_held) != len(plain_held) or differing:
        print(f"{args.name}: constraints held by the timer differ "
              f"({len(reference_held)} and {len(plain_held)} lines, {len(differing)} changed)")
        for a, b in differing[:5]:
            print(f"{args.name}:   source: {a}")
            print(f"{args.name}:   plain:  {b}")
        failures.append("held constraints")
    else:
        print(f"{args.name}: constraints held by the timer are identical ({len(plain_held)} lines)")

    if failures:
        print(f"{args.name}: FAIL on {', '.join(failures)}")
        return 1
    print(f"{args.name}: PASS, every slack within {args.tolerance} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
