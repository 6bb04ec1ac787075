#!/usr/bin/env python3
# ============================================================================
# spoil_netlist.py : copy of a gate netlist with one gate changed
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copy of a gate netlist with one gate changed")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--cell", default="AND2x2_ASAP7_75t_R", help="cell of the gate that is changed")
    parser.add_argument("--into", default="OR2x2_ASAP7_75t_R", help="cell that takes its place, same pins")
    args = parser.parse_args()

    try:
        with open(args.netlist) as f:
            text = f.read()
    except OSError as error:
        print(f"spoil_netlist: {error}", file=sys.stderr)
        return 2

    # The first instance of the cell in the file, so that runs repeat
    gate = re.search(rf"^([ \t]*){re.escape(args.cell)}(\s+)(\S+)(\s*\()", text, re.M)
    if not gate:
        print(f"spoil_netlist: no instance of {args.cell} in {args.netlist}", file=sys.stderr)
        return 2
    text = text[:gate.start()] + f"{gate.group(1)}{args.into}{gate.group(2)}{gate.group(3)}{gate.group(4)}" \
        + text[gate.end():]

    with open(args.out, "w") as f:
        f.write(text)
    print(f"spoil_netlist: {gate.group(3)} changed from {args.cell} to {args.into} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
