#!/usr/bin/env python3
# ============================================================================
# check_route.py : router violations, open nets and slack of a route
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys


def read_pending(path, name):
    """Keys of the pending list that belong to this design, as (check, item)."""
    keys = []
    if not os.path.exists(path):
        return keys
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        parts = words[0].split(":", 2)
        if len(parts) >= 2 and fnmatch.fnmatchcase(name, parts[0]):
            keys.append((parts[1], parts[2] if len(parts) == 3 else "*"))
    return keys


def listed(keys, check, item):
    return any(check == key_check and fnmatch.fnmatchcase(item, key_item) for key_check, key_item in keys)


def main():
    parser = argparse.ArgumentParser(description="router violations, open nets and slack of a route")
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--unrouted", required=True, help="count of nets without wire")
    parser.add_argument("--corners", required=True, help="worst slack of each corner and side")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--name", required=True, help="design name in the pending list")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    failed = []
    try:
        violations = sum(1 for line in open(args.drc) if line.startswith("violation type"))
        unrouted = int(re.match(r"unrouted (\d+)", open(args.unrouted).readline()).group(1))
        slacks = []
        for line in open(args.corners):
            found = re.match(r"(\S+)\s+(setup|hold)\s+worst\s+(-?\d+(?:\.\d+)?) ps"
                             r"\s+tns\s+(-?\d+(?:\.\d+)?) ps", line)
            if found:
                slacks.append(found.groups())
        if not slacks:
            raise ValueError(f"no slack lines in {args.corners}")
    except (OSError, AttributeError, ValueError) as error:
        print(f"route check could not run: {error}")
        return 2

    keys = read_pending(args.pending, args.name)
    print(f"{'PASS' if violations == 0 else 'FAIL'}  router violations  {violations}")
    if violations:
        failed.append("router violations")
    print(f"{'PASS' if unrouted == 0 else 'FAIL'}  unrouted nets      {unrouted}")
    if unrouted:
        failed.append("unrouted nets")
    # The stage writes slack to 0.1 ps, so a slack just below zero reads
    # -0.0 and is judged by its sign.
    for corner, side, worst, total in slacks:
        item = f"{side}/{args.mode}/{corner}"
        if not worst.startswith("-"):
            verdict = "PASS"
        elif listed(keys, "slack", item):
            verdict = "OPEN"
        else:
            verdict = "FAIL"
            failed.append(item)
        print(f"{verdict}  {item:17s}  worst {worst} ps, tns {total} ps")

    if failed:
        print(f"route check failed: {', '.join(failed)}")
        return 1
    print("route check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
