#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : channel floorplan and scan chains against targets
# ============================================================================

import argparse
import json
import os
import re
import sys

TARGET_UTILIZATION = 0.63
UTILIZATION_TOLERANCE = 0.015
TARGET_ASPECT = 1.8
ASPECT_TOLERANCE = 0.1
TOP_LAYER = 6
CHAINS = 16
LANES = 8
MIN_HALO_UM = 1.0
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^DFF([HL])QN(x\d+)(_ASAP7_75t_[A-Z]+)$")
SPARE_PREFIX = "spare_"
FLIPPED_X = {"FN", "S"}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = [v / units for v in die]

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, columns, rows, step_x, _ = match.groups()
        design["rows"].append((int(x) / units, int(y) / units,
                               (int(x) + int(columns) * int(step_x)) / units, int(rows)))

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return found.group(1).split(";") if found else []

    for statement in section("COMPONENTS"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            design["components"][unescape(name)] = (master, int(x) / units, int(y) / units, orient)
        elif statement.strip().startswith("-"):
            name, master = statement.split()[1:3]
            design["components"][unescape(name)] = (master, None, None, None)

    for statement in section("PINS"):
        if not statement.strip().startswith("-"):
            continue
        name = statement.split()[1]
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": [layer[0] for layer in layers],
            "boxes": [pin_box(layer[1:], place, units) for layer in layers] if place else [],
        }

    for statement in section("NETS"):
        if not statement.strip().startswith("-"):
            continue
        name = unescape(statement.split()[1])
        # Connections stand ahead of the first option; a routed net's wiring
        # after it holds coordinates in the same brackets.
        pins = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        design["nets"][name] = [(unescape(a), b) for a, b in re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", pins)]

    for statement in section("SPECIALNETS"):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\S+)", statement))
    design["route_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\s", "".join(section("NETS"))))
    return design


def pin_box(rect, place, units):
    x0, y0, x1, y1 = (int(v) for v in rect)
    px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
    if orient in ("S", "FS"):
        y0, y1 = -y1, -y0
    if orient in ("S", "FN"):
        x0, x1 = -x1, -x0
    return ((px + x0) / units, (py + y0) / units, (px + x1) / units, (py + y1) / units)


def read_settings(flows):
    """Settings of the stage scripts, each script taken from the first folder that holds it."""
    settings = {}
    for script in ("setup.tcl", "floorplan.tcl", "place.tcl"):
        path = next((f"{flow}/{script}" for flow in flows if os.path.isfile(f"{flow}/{script}")),
                    f"{flows[-1]}/{script}")
        for line in open(path):
            found = re.match(r"\s*set\s+(utilization|aspect|halo|chains|signal_layers|clock_layers|sram_gap_y)\s+(\S+)", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Checks:
    def __init__(self):
        self.failed = []

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:22s} {detail}")
        if not ok:
            self.failed.append(name)


def layer_number(layer):
    found = re.match(r"M(\d+)$", layer)
    return int(found.group(1)) if found else 0


def core_box(design):
    rows = design["rows"]
    height = 0.27
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] + r[3] * height for r in rows))


def cell_area(design, sizes, as_scan):
    area = 0.0
    for master, *_ in design["components"].values():
        found = PLAIN_FLOP.match(master)
        if as_scan and found:
            master = "SDF%s%s%s" % found.groups()
        width, height = sizes[master]
        area += width * height
    return area


def check_utilization(checks, start, placed, sizes, settings, outline=None):
    x0, y0, x1, y1 = core_box(start)
    core = (x1 - x0) * (y1 - y0)
    utilization = cell_area(start, sizes, True) / core
    aspect = (x1 - x0) / (y1 - y0)
    if outline:
        check_outline(checks, start, placed, outline)
        taps = sum(sizes[master][0] * sizes[master][1] for master, *_ in start["components"].values()
                   if master.startswith("TAPCELL"))
        print(f"INFO  start utilization    {100 * utilization:.1f}% with scan flops, "
              f"{100 * (utilization - taps / core):.1f}% without taps, core {x1 - x0:.2f} x {y1 - y0:.2f} um")
    else:
        checks.report("utilization setting", float(settings.get("utilization", 0)) == TARGET_UTILIZATION,
                      f"{settings.get('utilization')} (target {TARGET_UTILIZATION})")
        checks.report("start utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                      f"{100 * utilization:.1f}% with scan flops, core {x1 - x0:.2f} x {y1 - y0:.2f} um")
    checks.report("aspect", abs(aspect - TARGET_ASPECT) <= ASPECT_TOLERANCE, f"{aspect:.2f}")
    x0, y0, x1, y1 = core_box(placed)
    print(f"INFO  placed utilization   {100 * cell_area(placed, sizes, False) / ((x1 - x0) * (y1 - y0)):.1f}%")


def check_outline(checks, start, placed, outline):
    """Die of both DEFs against a fixed outline at the origin, to one DEF unit."""
    width, height = outline
    wrong = []
    for label, design in (("start", start), ("placed", placed)):
        x0, y0, x1, y1 = design["die"]
        if max(abs(x0), abs(y0), abs(x1 - width), abs(y1 - height)) > 0.5 / design["units"]:
            wrong.append(f"{label} die ({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f})")
    checks.report("outline", not wrong,
                  "; ".join(wrong) or f"die {width:.3f} x {height:.3f} um at the origin in both DEFs")


def sram_list(design, sizes):
    srams = []
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith("fakeram"):
            lane = re.search(r"lane\D*?(\d+)", name)
            function = "cos" if re.search("cos", name, re.I) else "sin" if re.search("sin", name, re.I) else "?"
            width, height = sizes[master]
            srams.append({"name": name, "lane": int(lane.group(1)) if lane else -1,
                          "function": function,
                          "box": (x, y, x + width, y + height), "orient": orient})
    return srams


def check_srams(checks, design, sizes, gap, site=0.054):
    srams = sram_list(design, sizes)
    x0, y0, x1, y1 = core_box(design)
    found = {(s["lane"], s["function"]) for s in srams}
    expected = {(lane, f) for lane in range(LANES) for f in ("sin", "cos")}
    checks.report("sram count", found == expected and len(srams) == 2 * LANES,
                  f"{len(srams)} SRAMs, missing {sorted(expected - found)}")
    problems = []
    for s in srams:
        box = s["box"]
        want = "FN" if s["lane"] % 2 == 0 else "N"
        if s["orient"] != want:
            problems.append(f"{s['name']} {s['orient']} (want {want})")
        top = y1 if s["function"] == "sin" else y1 - (box[3] - box[1]) - gap
        if abs(box[3] - top) > 0.001:
            problems.append(f"{s['name']} top at {box[3]:.3f} (want {top:.3f})")
    checks.report("sram orientation", not problems, "; ".join(problems[:4]) or "mirrored pairs, sine above cosine")

    order = [s["lane"] for s in sorted(srams, key=lambda s: (s["box"][0], s["function"]))]
    columns = [order[i] for i in range(0, len(order), 2)]
    flush = (min(s["box"][0] for s in srams) - x0 < site and x1 - max(s["box"][2] for s in srams) < site)
    checks.report("sram columns", columns == list(range(LANES)) and flush,
                  f"lanes west to east {columns}, flush with both sides {flush}")
    return srams


def check_halos(checks, design, sizes, srams, halo):
    inside = []
    for name, (master, x, y, _) in design["components"].items():
        if master.startswith("fakeram") or x is None:
            continue
        width, height = sizes[master]
        for s in srams:
            bx0, by0, bx1, by1 = s["box"]
            if x < bx1 + halo and x + width > bx0 - halo and y < by1 + halo and y + height > by0 - halo:
                inside.append(name)
                break
    checks.report("halo setting", halo >= MIN_HALO_UM, f"{halo} um (at least {MIN_HALO_UM})")
    checks.report("halos", not inside, f"{len(inside)} cells inside an SRAM halo {inside[:3]}")


def check_pins(checks, design):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    x0, _, x1, _ = core_box(design)
    off_edge = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["boxes"] or min(b[1] for b in pin["boxes"]) != die_y0:
            off_edge.append(name)
    signals = [n for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")]
    checks.report("pins on south edge", not off_edge and signals,
                  f"{len(signals) - len(off_edge)} of {len(signals)} {off_edge[:4]}")

    column = (x1 - x0) / LANES
    misplaced = []
    for lane in range(LANES):
        xs = []
        for bit in range(32):
            pin = design["pins"].get(f"smp_data[{32 * lane + bit}]")
            if not pin or not pin["boxes"]:
                misplaced.append(f"smp_data[{32 * lane + bit}] missing")
                continue
            xs.append((pin["boxes"][0][0] + pin["boxes"][0][2]) / 2)
        if xs != sorted(xs) or (xs and (min(xs) < x0 + lane * column or max(xs) > x0 + (lane + 1) * column)):
            misplaced.append(f"lane {lane}")
    checks.report("sample pins", not misplaced, "under their columns in bit order" if not misplaced
                  else ", ".join(misplaced[:4]))

    centre = []
    for name in signals:
        if name.startswith(("smp_data", "scan_")):
            continue
        box = design["pins"][name]["boxes"]
        if box and not (x0 + 0.3 * (x1 - x0) <= box[0][0] <= x0 + 0.7 * (x1 - x0)):
            centre.append(name)
    checks.report("centre pins", not centre, f"{len(centre)} away from the centre {centre[:3]}")


def check_layers(checks, design, settings):
    layers = set()
    for pin in design["pins"].values():
        layers.update(pin["layers"])
    layers |= {l for l in design["special_layers"] if l.startswith("M")} | design["route_layers"]
    highest = max((layer_number(l) for l in layers), default=0)
    routing = [settings.get("signal_layers", "?"), settings.get("clock_layers", "?")]
    setting = max((layer_number(r.split("-")[-1]) for r in routing), default=99)
    checks.report("routing layers", highest <= TOP_LAYER and 0 < setting <= TOP_LAYER,
                  f"layout up to M{highest}, settings {' '.join(routing)}")


def trace(design, net, users):
    """Scan cells and scan_out ports reached from a net through buffers and inverters."""
    found, frontier, seen = [], [(net, 0)], set()
    while frontier:
        net, parity = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    found.append((pin, parity))
                continue
            master = design["components"].get(inst, ("",))[0]
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append((inst, parity))
            elif BUFFERS.match(master) and pin == "A":
                frontier.append((users.get((inst, "Y")), parity))
            elif INVERTERS.match(master) and pin == "A":
                frontier.append((users.get((inst, "Y")), 1 - parity))
    return found


def check_chains(checks, design, chains_file, settings):
    chains = json.load(open(chains_file))["chains"]
    lengths = [c["length"] for c in chains]
    checks.report("chain setting", settings.get("chains") == str(CHAINS), f"{settings.get('chains')}")
    checks.report("chain balance", len(chains) == CHAINS and lengths and max(lengths) - min(lengths) <= 1,
                  f"{len(chains)} chains, lengths {min(lengths, default=0)} to {max(lengths, default=0)}")

    # Spare flops are scan flops that no chain holds.
    spares = {n for n, c in design["components"].items() if SCAN_FLOP.match(c[0]) and n.startswith(SPARE_PREFIX)}
    flops = {n for n, c in design["components"].items() if SCAN_FLOP.match(c[0])} - spares
    plain = [n for n, c in design["components"].items() if PLAIN_FLOP.match(c[0])]
    listed = [f for c in chains for f in c["flops"]]
    checks.report("chain coverage", set(listed) == flops and len(listed) == len(flops) and not plain,
                  f"{len(listed)} listed, {len(flops)} scan flops, {len(plain)} plain flops, "
                  f"{len(spares)} spare flops left out")

    users = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            users[pin] = net
    broken = []
    for chain in chains:
        net = users.get(("PIN", chain["scan_in"]))
        path = []
        for _ in range(len(chain["flops"]) + 1):
            step = trace(design, net, users)
            if len(step) != 1:
                break
            path.append(step[0][0])
            if step[0][0].startswith("scan_out["):
                break
            net = users.get((step[0][0], "QN"))
        if path != chain["flops"] + [chain["scan_out"]]:
            broken.append(chain["index"])
    checks.report("chain wiring", not broken, f"chains that differ from the netlist {broken}")


def main():
    parser = argparse.ArgumentParser(description="Check the channel floorplan and scan chains.")
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF at the start of placement")
    parser.add_argument("--chains", required=True, help="scan chain list (JSON)")
    parser.add_argument("--flow", action="append",
                        help="folder of the stage scripts, repeated to search several in order "
                             "(default flow/dds_channel)")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell and SRAM sizes")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="fixed die in um, checked in place of the utilization target")
    args = parser.parse_args()

    # A file that can't be read, or a cell without a LEF, is no verdict: exit 2
    checks = Checks()
    try:
        sizes = read_lef_sizes(args.lef)
        settings = read_settings(args.flow or ["flow/dds_channel"])
        placed = read_def(args.placed)
        start = read_def(args.floorplan)
        check_utilization(checks, start, placed, sizes, settings, args.outline)
        srams = check_srams(checks, placed, sizes, float(settings.get("sram_gap_y", 0)))
        check_halos(checks, placed, sizes, srams, float(settings.get("halo", 0)))
        check_pins(checks, placed)
        check_layers(checks, placed, settings)
        check_chains(checks, placed, args.chains, settings)
    except (OSError, AttributeError, KeyError, ValueError) as error:
        print(f"floorplan check could not run: {error!r}")
        return 2
    if checks.failed:
        print(f"floorplan check failed: {', '.join(checks.failed)}")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
