#!/usr/bin/env python3
# ============================================================================
# spare_list.py : spare-cell list of a level for the hand-off
# ============================================================================

import argparse
import sys

from check_spares import FLOP, Level


def main():
    parser = argparse.ArgumentParser(description="Write the spare cells of a final DEF as a table.")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell, SRAM and partition views")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()

    try:
        level = Level(args.layout, args.lef)
    except (OSError, KeyError, ValueError) as error:
        print(f"spare list could not run: {error!r}")
        return 2
    if not level.groups or level.strays:
        print(f"spare list: {len(level.groups)} groups, stray spare names {level.strays[:5]}")
        return 1

    # Domain of a group: the clock port of its flops
    rows = []
    for group, members in sorted(level.groups.items()):
        flops = [name for name in members.values() if FLOP.match(level.master(name))]
        roots = {level.netlist.clock_root(name) for name in flops}
        if len(roots) != 1 or None in roots:
            print(f"spare list: {group} has flops on {sorted(map(str, roots))}")
            return 1
        domain = roots.pop()
        for cell, name in sorted(members.items(), key=lambda item: item[1]):
            master, x, y, orient = level.design["components"][name]
            clock_net = level.pins_of[name].get("CLK", "-") if name in flops else "-"
            rows.append((name, group, master, domain, clock_net, x, y, orient))

    with open(args.out, "w") as out:
        out.write("# Spare cells, written by scripts/spare_list.py from %s\n" % args.layout)
        out.write("# Every input but a flop's clock is tied within its group, and every output is open.\n")
        out.write("instance,group,cell,domain,clock_net,x_um,y_um,orient\n")
        for row in rows:
            out.write("%s,%s,%s,%s,%s,%.3f,%.3f,%s\n" % row)
    print(f"spare list: {len(level.groups)} groups, {len(rows)} cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
