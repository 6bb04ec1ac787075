#!/usr/bin/env python3
# ============================================================================
# compare_pins.py : signal pins of two routed DEFs compared
# ============================================================================

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
SHAPE = re.compile(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+|\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)*\s*"
                   + POINT + r"\s*" + POINT)
PLACEMENT = re.compile(r"\+\s*(?:FIXED|PLACED|COVER)\s*" + POINT + r"\s*(N|S|E|W|FN|FS|FE|FW)\b")
NUMBER = re.compile(r"(\d+)")
# Rounding of the DEF's database units, well below the 1 nm grid
EPSILON_UM = 1e-6


class DefError(Exception):
    pass


def orient_box(box, orient):
    """Box of a pin shape in die coordinates relative to the pin's origin."""
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }[orient]
    turned = [turns(x, y) for x, y in corners]
    xs = [x for x, _ in turned]
    ys = [y for _, y in turned]
    return min(xs), min(ys), max(xs), max(ys)


def read_pins(path):
    """Returns the die box in um and {port: (x, y, layers, box)} of the signal
    pins, each at the centre of its shapes."""
    units = None
    die = None
    statements = []
    in_pins = False
    try:
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if not in_pins:
                    if stripped.startswith("UNITS DISTANCE MICRONS"):
                        units = int(stripped.split()[3])
                    elif stripped.startswith("DIEAREA"):
                        points = re.findall(POINT, stripped)
                        die = [int(value) for point in points for value in point]
                    elif re.match(r"^PINS\s+\d+\s*;", stripped):
                        in_pins = True
                    continue
                if stripped.startswith("END PINS"):
                    break
                if stripped.startswith("- "):
                    statements.append(stripped)
                elif statements:
                    statements[-1] += " " + stripped
            else:
                raise DefError(f"{path}: no complete PINS section")
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"{path}: {error}")
    if units is None or die is None or len(die) < 4:
        raise DefError(f"{path}: no UNITS or DIEAREA ahead of the PINS section")

    xs, ys = die[0::2], die[1::2]
    die_box = tuple(value / units for value in (min(xs), min(ys), max(xs), max(ys)))
    pins = {}
    for statement in statements:
        words = statement.split()
        name = words[1]
        if "+ SPECIAL" in statement or re.search(r"\+\s*USE\s+(POWER|GROUND)\b", statement):
            continue
        # A pin may have several ports, each placed on its own
        parts = re.split(r"\+\s*PORT\b", statement)
        boxes, layers = [], set()
        for part in parts[1:] if len(parts) > 1 else parts:
            shapes = SHAPE.findall(part)
            placement = PLACEMENT.search(part)
            if not shapes or not placement:
                continue
            origin_x, origin_y, orient = int(placement.group(1)), int(placement.group(2)), placement.group(3)
            layers.update(shape[0] for shape in shapes)
            for shape in shapes:
                x0, y0, x1, y1 = orient_box(tuple(int(value) for value in shape[1:]), orient)
                boxes.append((x0 + origin_x, y0 + origin_y, x1 + origin_x, y1 + origin_y))
        if not boxes:
            raise DefError(f"{path}: pin {name} has no placed shape")
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes),
               max(b[2] for b in boxes), max(b[3] for b in boxes))
        box = tuple(value / units for value in box)
        pins[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, "+".join(sorted(layers)), box)
    if not pins:
        raise DefError(f"{path}: no signal pins")
    return die_box, pins


def edge_of(box, die):
    """Die edge that a pin's shapes touch, or 'inside'."""
    touched = []
    if abs(box[0] - die[0]) < EPSILON_UM:
        touched.append("west")
    if abs(box[2] - die[2]) < EPSILON_UM:
        touched.append("east")
    if abs(box[1] - die[1]) < EPSILON_UM:
        touched.append("south")
    if abs(box[3] - die[3]) < EPSILON_UM:
        touched.append("north")
    return "+".join(touched) if touched else "inside"


def group_of(port):
    base = port.split("[")[0]
    match = re.match(r"^(mix\d+)_(data|valid)$", base)
    if match:
        return f"{match.group(1)}_*"
    if base.startswith(("ahb_", "scan_")):
        return base.split("_")[0] + "_*"
    # Clock, reset and hop pins share the west edge
    if base.startswith("hop_") or base in ("core_clk", "core_rst_n"):
        return "west"
    return base


def natural(name):
    return [int(part) if part.isdigit() else part for part in NUMBER.split(name)]


def along_edge(pin, edge):
    x, y = pin[0], pin[1]
    return y if edge in ("west", "east") else x


def span(values):
    low, high = min(values), max(values)
    if abs(high - low) < EPSILON_UM:
        return f"{low:+.3f}"
    return f"{low:+.3f} to {high:+.3f}"


def side(pin, die):
    if pin is None:
        return ["", "", "", ""]
    return [edge_of(pin[3], die), pin[2], f"{pin[0]:.3f}", f"{pin[1]:.3f}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="routed DEF of the earlier release")
    parser.add_argument("new", help="routed DEF of the new release")
    parser.add_argument("--csv", help="file for the list of every signal port")
    parser.add_argument("--old-name", help="name of the old DEF in the CSV head, e.g. level and release")
    parser.add_argument("--new-name", help="name of the new DEF in the CSV head")
    parser.add_argument("--max-move", type=float, default=0.144, help="largest allowed move in um")
    args = parser.parse_args()

    try:
        old_die, old = read_pins(args.old)
        new_die, new = read_pins(args.new)
    except DefError as error:
        print(f"compare pins: ERROR: {error}")
        return 2

    print(f"compare pins: old die {old_die[2] - old_die[0]:.3f} x {old_die[3] - old_die[1]:.3f} um, "
          f"new die {new_die[2] - new_die[0]:.3f} x {new_die[3] - new_die[1]:.3f} um")

    # Per port
    failures = []
    rows = []
    for port in sorted(set(old) | set(new), key=natural):
        before, after = old.get(port), new.get(port)
        group = group_of(port)
        if before is None or after is None:
            failures.append(f"{port}: missing in the {'old' if before is None else 'new'} DEF")
            rows.append([port, group, *side(before, old_die), *side(after, new_die), "", "", ""])
            continue
        old_edge, new_edge = edge_of(before[3], old_die), edge_of(after[3], new_die)
        dx, dy = after[0] - before[0], after[1] - before[1]
        move = math.hypot(dx, dy)
        if before[2] != after[2]:
            failures.append(f"{port}: layer {before[2]} -> {after[2]}")
        if old_edge != new_edge:
            failures.append(f"{port}: edge {old_edge} -> {new_edge}")
        if move > args.max_move + EPSILON_UM:
            failures.append(f"{port}: moved {move:.3f} um (dx {dx:+.3f}, dy {dy:+.3f}), "
                            f"above {args.max_move:.3f} um")
        rows.append([port, group, *side(before, old_die), *side(after, new_die),
                     f"{dx:+.3f}", f"{dy:+.3f}", f"{move:.3f}"])

    # Order along each edge
    for edge in ("west", "east", "south", "north"):
        common = [port for port in old if port in new and edge_of(old[port][3], old_die) == edge
                  and edge_of(new[port][3], new_die) == edge]
        old_order = sorted(common, key=lambda port: (along_edge(old[port], edge), natural(port)))
        new_order = sorted(common, key=lambda port: (along_edge(new[port], edge), natural(port)))
        if old_order != new_order:
            first = next(i for i, pair in enumerate(zip(old_order, new_order)) if pair[0] != pair[1])
            failures.append(f"{edge} edge: pin order changed at {old_order[first]} (now {new_order[first]})")

    # Summary by group
    groups = defaultdict(list)
    for row in rows:
        groups[row[1]].append(row)
    print(f"{'group':12s} {'ports':>5s} {'moved':>5s}  {'dx (um)':18s} dy (um)")
    for group in groups:
        compared = [row for row in groups[group] if row[10]]
        moved = [row for row in compared if float(row[12]) > EPSILON_UM]
        dx = span([float(row[10]) for row in compared]) if compared else "-"
        dy = span([float(row[11]) for row in compared]) if compared else "-"
        print(f"{group:12s} {len(groups[group]):5d} {len(moved):5d}  {dx:18s} {dy}")

    if args.csv:
        with open(args.csv, "w", newline="") as out:
            out.write(f"# Generated by scripts/compare_pins.py from {args.old_name or args.old} "
                      f"(old) and {args.new_name or args.new} (new)\n")
            writer = csv.writer(out, lineterminator="\n")
            writer.writerow(["port", "group", "old_edge", "old_layer", "old_x_um", "old_y_um",
                             "new_edge", "new_layer", "new_x_um", "new_y_um", "dx_um", "dy_um", "move_um"])
            writer.writerows(rows)

    largest = max((float(row[12]) for row in rows if row[12]), default=0.0)
    moved = sum(1 for row in rows if row[12] and float(row[12]) > EPSILON_UM)
    if failures:
        for failure in failures[:20]:
            print(f"FAIL  {failure}")
        if len(failures) > 20:
            print(f"FAIL  ... and {len(failures) - 20} more")
        print(f"compare pins: FAIL, {len(failures)} findings over {len(rows)} ports")
        return 1
    print(f"compare pins: PASS, {len(rows)} ports, {moved} moved, largest move {largest:.3f} um "
          f"(bound {args.max_move:.3f} um), no layer, edge or order changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
