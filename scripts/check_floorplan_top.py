#!/usr/bin/env python3
# ============================================================================
# check_floorplan_top.py : top floorplan, pins and scan chains against targets
# ============================================================================

import argparse
import re
import sys

from check_floorplan import SPARE_PREFIX, Checks, layer_number, read_def, read_lef_sizes

ASPECT = 4.0
ASPECT_TOLERANCE = 0.2
# A channel is at most 12 um wide. The floor is no target and only catches
# a broken partition step.
CHANNEL_MAX_UM = 12.0
CHANNEL_MIN_UM = 11.9
PARTITIONS = 4
SIGNAL_TOP_LAYER = 7
SUPPLY_LAYER = 9
TOP_CHAINS = 8
CHAIN_BASE = 8
PARTITION_CHAINS = 16
HOP_REACH_UM = 15.0
MIX_REACH_UM = 5.0
MIX_ROWS = 3
# Rows that the floorplan keeps for the alignment registers under the SRAMs.
# A routed layout is held to these, because the route stage legalizes the
# registers around its repair cells after the placement anchored them.
MIX_BAND_ROWS = 8
ROW_HEIGHT = 0.27
CLOCKS = ("core_clk", "fabric_clk")
ASYNC_PORTS = ("core_rst_n", "ahb_hresetn")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
CLOCK_GATE = re.compile(r"^ICG")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, pin = words[1], None
                    outputs.setdefault(macro, set())
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return outputs


def read_port_directions(path):
    text = open(path).read()
    found = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    directions = {}
    for statement in found.group(1).split(";") if found else []:
        name = re.search(r"-\s+(\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        if name and direction:
            directions[name.group(1)] = direction.group(1)
    return directions


def read_blockages(path):
    text = open(path).read()
    found = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for rect in re.findall(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                           found.group(1) if found else ""):
        boxes.append(tuple(int(v) / units for v in rect))
    return boxes


class Netlist:
    """Connections of the placed DEF, with the driver of each net."""

    def __init__(self, design, outputs, directions):
        self.design = design
        self.outputs = outputs
        self.net_of = {}
        self.driver = {}
        for net, pins in design["nets"].items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if directions.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                elif pin in outputs.get(self.master(inst), ()):
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.design["components"].get(inst, ("",))[0]

    def inputs(self, inst):
        return [pin for (name, pin) in self.net_of if name == inst
                and pin not in self.outputs.get(self.master(inst), ())]

    def clock_root(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return None
            name, pin = source
            if name == "PIN":
                return pin
            master = self.master(name)
            if CLOCK_GATE.match(master):
                net = self.net_of.get((name, "CLK"))
            elif PASS_CELL.match(master):
                net = self.net_of.get((name, "A"))
            else:
                return None
        return None

    def first_driver(self, net):
        """Driver of a net behind buffers and inverters."""
        for _ in range(64):
            source = self.driver.get(net)
            if source is None or source[0] == "PIN" or not PASS_CELL.match(self.master(source[0])):
                return source
            net = self.net_of.get((source[0], "A"))
        return None

    def scan_out_gate(self, inst):
        """An AND of a chain's end with scan_en, as the clock tree stage adds
        ahead of each of the top's scan_out buffers."""
        if not self.master(inst).startswith("AND2"):
            return False
        source = self.first_driver(self.net_of.get((inst, "B")))
        return source == ("PIN", "scan_en")

    def data_source(self, net):
        source = self.first_driver(net)
        if source and (source[0] == "PIN" or FLOP.match(self.master(source[0]))):
            return source
        return None

    def port_flop(self, port, direction):
        net = self.net_of.get(("PIN", port))
        if direction == "OUTPUT":
            source = self.data_source(net)
            return source[0] if source and source[0] != "PIN" else None
        # Up to three cells of logic, and any number of buffers and delay
        # cells, which hold repair adds in front of the register
        front = [(net, 0)]
        seen = set()
        while front:
            net, depth = front.pop(0)
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.design["nets"].get(net, []):
                if inst == "PIN" or pin in self.outputs.get(self.master(inst), ()):
                    continue
                master = self.master(inst)
                if FLOP.match(master):
                    if pin == "D":
                        return inst
                    continue
                step = 0 if PASS_CELL.match(master) else 1
                if depth + step > 3:
                    continue
                for out in self.outputs.get(master, ()):
                    if (inst, out) in self.net_of:
                        front.append((self.net_of[(inst, out)], depth + step))
        return None


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def boxes_of(design, sizes, master_name):
    found = []
    for name, (master, x, y, orient) in design["components"].items():
        if master == master_name:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            found.append((name, (x, y, x + width, y + height), orient))
    return found


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def pin_centre(design, name):
    boxes = design["pins"].get(name, {}).get("boxes")
    return centre(boxes[0]) if boxes else None


def index_of(name):
    found = re.search(r"(\d+)$", name)
    return int(found.group(1)) if found else -1


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_outline(checks, design, sizes):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    aspect = (die_x1 - die_x0) / (die_y1 - die_y0)
    checks.report("outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                  f"die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um, aspect {aspect:.2f}")

    partitions = sorted(boxes_of(design, sizes, "dds_channel"), key=lambda p: p[1][0])
    rows = design["rows"]
    margin = min(r[1] for r in rows) - die_y0
    core_top = die_y1 - margin
    order = [index_of(name) for name, _, _ in partitions]
    flush = all(abs(box[3] - core_top) < 0.001 for _, box, _ in partitions)
    checks.report("partitions", len(partitions) == PARTITIONS and order == list(range(PARTITIONS)) and flush,
                  f"{len(partitions)} in order {order} west to east, flush with the core's north edge {flush}")
    return partitions, core_top


def check_channels(checks, design, sizes, partitions, core_top, blockages):
    units = design["units"]
    gaps, channels = [], []
    for (_, west, _), (_, east, _) in zip(partitions, partitions[1:]):
        gaps.append(round((east[0] - west[2]) * units))
        channels.append((west[2], min(west[1], east[1]), east[0], core_top))

    # Widths in whole DEF units, so that 12.000 um compares exactly
    digits = next((d for d in range(3, 7) if 10 ** d % units == 0), 6)
    good = all(round(CHANNEL_MIN_UM * units) <= g <= round(CHANNEL_MAX_UM * units) for g in gaps)
    checks.report("channel width", gaps and good,
                  "gaps " + " ".join(f"{g / units:.{digits}f}" for g in gaps)
                  + f" um (at most {CHANNEL_MAX_UM:.3f}, at least {CHANNEL_MIN_UM:.3f})")

    covered = all(any(b[0] <= c[0] + 0.001 and b[2] >= c[2] - 0.001 and b[1] <= c[1] + 0.001
                      and b[3] >= c[3] - 0.001 for b in blockages) for c in channels)
    row_boxes = [(r[0], r[1], r[2], r[1] + r[3] * ROW_HEIGHT) for r in design["rows"]]
    rows_inside = sum(1 for r in row_boxes for c in channels if overlaps(r, c))
    cells_inside = []
    for name, (master, x, y, orient) in design["components"].items():
        if x is None or master not in sizes or master in ("dds_channel",) or master.startswith("fakeram"):
            continue
        width, height = sizes[master]
        if any(overlaps((x, y, x + width, y + height), c) for c in channels):
            cells_inside.append(name)
    checks.report("channels cell-free", covered and not rows_inside and not cells_inside,
                  f"blockages cover them {covered}, {rows_inside} rows, {len(cells_inside)} cells "
                  f"{cells_inside[:3]}")
    return channels


def check_srams(checks, design, sizes, partitions):
    srams = boxes_of(design, sizes, "fakeram_256x128")
    problems = []
    owners = []
    for name, box, orient in srams:
        x, _ = centre(box)
        owner = [i for i, (_, part, _) in enumerate(partitions) if part[0] <= x <= part[2]]
        if len(owner) != 1:
            problems.append(f"{name} under no partition")
            continue
        part = partitions[owner[0]][1]
        owners.append(owner[0])
        if abs(x - centre(part)[0]) > 0.5:
            problems.append(f"{name} {x - centre(part)[0]:+.2f} um off centre")
        if box[3] > part[1]:
            problems.append(f"{name} reaches into the partition")
        want = "FN" if owner[0] < PARTITIONS / 2 else "N"
        if orient != want:
            problems.append(f"{name} {orient} (want {want}, pins towards the centre)")
    complete = sorted(owners) == list(range(PARTITIONS)) and len(srams) == PARTITIONS
    checks.report("profile srams", complete and not problems,
                  "; ".join(problems[:4]) or f"{len(srams)}, one centred under each partition, pins to the centre")


def edge_of(design, name):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    boxes = design["pins"].get(name, {}).get("boxes")
    if not boxes:
        return None
    x0, y0, x1, y1 = boxes[0]
    if x0 <= die_x0 + 0.001:
        return "west"
    if x1 >= die_x1 - 0.001:
        return "east"
    if y0 <= die_y0 + 0.001:
        return "south"
    if y1 >= die_y1 - 0.001:
        return "north"
    return "inside"


def check_pins(checks, design, partitions, channels):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    signals = [n for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")]
    middle = channels[len(channels) // 2]

    west = [n for n in signals if n in ("core_clk", "core_rst_n") or n.startswith("hop_")]
    south_end = die_y0 + (die_y1 - die_y0) / 4
    bad = [n for n in west if edge_of(design, n) != "west" or pin_centre(design, n)[1] > south_end]
    checks.report("west pins", west and not bad, f"{len(west) - len(bad)} of {len(west)} at the south end {bad[:3]}")

    ahb = [n for n in signals if n.startswith("ahb_")]
    bad = [n for n in ahb if edge_of(design, n) != "north"
           or not middle[0] <= pin_centre(design, n)[0] <= middle[2]]
    checks.report("ahb pins", ahb and not bad, f"{len(ahb) - len(bad)} of {len(ahb)} above the middle channel {bad[:3]}")

    spot = pin_centre(design, "fabric_clk")
    good = edge_of(design, "fabric_clk") == "south" and spot and middle[0] <= spot[0] <= middle[2]
    checks.report("fabric clock pin", good, f"south edge under the middle channel {good}")

    bad = []
    for c, (_, part, _) in enumerate(partitions):
        names = [f"mix{c}_data[{b}]" for b in range(256)] + [f"mix{c}_valid"]
        xs = []
        for name in names:
            spot = pin_centre(design, name)
            if edge_of(design, name) != "south" or not part[0] <= spot[0] <= part[2]:
                bad.append(name)
            elif name.endswith("]"):
                xs.append(spot[0])
        if xs != sorted(xs):
            bad.append(f"mix{c}_data out of bit order")
        valid = pin_centre(design, f"mix{c}_valid")
        if xs and valid and valid[0] <= xs[-1]:
            bad.append(f"mix{c}_valid west of bit 255")
    checks.report("sample pins", not bad, f"under their own partitions in bit order, valid east of bit 255" if not bad else str(bad[:4]))

    scan = [n for n in signals if n.startswith("scan_")]
    bad = [n for n in scan if edge_of(design, n) != "east"]
    checks.report("scan pins", scan and not bad, f"{len(scan) - len(bad)} of {len(scan)} on the east edge {bad[:3]}")

    placed = {"west", "east", "south", "north"}
    loose = [n for n in signals if edge_of(design, n) not in placed]
    checks.report("all pins on edges", not loose, f"{len(signals)} signal pins, {len(loose)} off the edges {loose[:3]}")


def check_reference_pins(checks, design, reference, path):
    """Layer, edge and place of every port's pin against a reference DEF, to one DEF unit."""
    tolerance = 0.5 / min(design["units"], reference["units"])
    names = sorted(set(design["pins"]) | set(reference["pins"]))
    differ = []
    for name in names:
        pin, old = design["pins"].get(name), reference["pins"].get(name)
        if pin is None or old is None:
            differ.append(f"{name} only in {'the reference' if pin is None else 'the design'}")
        elif not pin["boxes"] or not old["boxes"]:
            differ.append(f"{name} without a place")
        elif pin["layers"] != old["layers"]:
            differ.append(f"{name} on {' '.join(pin['layers'])} (reference {' '.join(old['layers'])})")
        elif edge_of(design, name) != edge_of(reference, name):
            differ.append(f"{name} on the {edge_of(design, name)} edge (reference {edge_of(reference, name)})")
        elif any(abs(a - b) > tolerance for box, was in zip(pin["boxes"], old["boxes"]) for a, b in zip(box, was)):
            (x, y), (old_x, old_y) = pin_centre(design, name), pin_centre(reference, name)
            differ.append(f"{name} at ({x:.3f} {y:.3f}) (reference ({old_x:.3f} {old_y:.3f}))")
    if differ:
        detail = "; ".join(differ[:3]) + (f" and {len(differ) - 3} more" if len(differ) > 3 else "")
    else:
        detail = f"{len(names)} ports with the layer, edge and place of their pins in {path}"
    checks.report("reference pins", names and not differ, detail)


def check_layers(checks, design, settings):
    signal_layers = set(design["route_layers"])
    supply_layers = set()
    for pin in design["pins"].values():
        (supply_layers if pin["use"] in ("POWER", "GROUND") else signal_layers).update(pin["layers"])
    supply_layers |= {l for l in design["special_layers"] if l.startswith("M")}
    highest = max((layer_number(l) for l in signal_layers), default=0)
    supply_pins = {l for p in design["pins"].values() if p["use"] in ("POWER", "GROUND") for l in p["layers"]}
    routing = [settings.get("signal_layers", "?"), settings.get("clock_layers", "?")]
    setting = max((layer_number(r.split("-")[-1]) for r in routing), default=99)
    supply_top = max((layer_number(l) for l in supply_layers), default=0)
    good = (highest <= SIGNAL_TOP_LAYER and 0 < setting <= SIGNAL_TOP_LAYER
            and supply_pins == {f"M{SUPPLY_LAYER}"} and supply_top <= SUPPLY_LAYER)
    checks.report("routing layers", good,
                  f"signals up to M{highest}, settings {' '.join(routing)}, supply pins on "
                  f"{' '.join(sorted(supply_pins))}, supply wires up to M{supply_top}")


def check_pin_registers(checks, design, netlist, directions, sizes, routed):
    rows = design["rows"]
    core_y0 = min(r[1] for r in rows)
    far = []
    hop = [n for n in directions if n.startswith("hop_")]
    for port in hop:
        flop = netlist.port_flop(port, directions[port])
        if flop is None:
            far.append(f"{port}: no register")
            continue
        master, x, y, _ = design["components"][flop]
        width, height = sizes[master]
        px, py = pin_centre(design, port)
        distance = abs(x + width / 2 - px) + abs(y + height / 2 - py)
        if distance > HOP_REACH_UM:
            far.append(f"{port} {distance:.1f} um")
    checks.report("hop registers", hop and not far,
                  f"{len(hop) - len(far)} of {len(hop)} within {HOP_REACH_UM} um of their pins {far[:3]}")

    rows = MIX_BAND_ROWS if routed else MIX_ROWS
    off = []
    moved = 0
    mix = [n for n in directions if n.startswith("mix")]
    for port in mix:
        flop = netlist.port_flop(port, directions[port])
        if flop is None:
            off.append(f"{port}: no register")
            continue
        master, x, y, _ = design["components"][flop]
        width, _ = sizes[master]
        px, _ = pin_centre(design, port)
        if y >= core_y0 + MIX_ROWS * ROW_HEIGHT - 0.001:
            moved += 1
        if y >= core_y0 + rows * ROW_HEIGHT - 0.001 or abs(x + width / 2 - px) > MIX_REACH_UM:
            off.append(port)
    text = f"{len(mix) - len(off)} of {len(mix)} in the {rows} south rows under their pins {off[:3]}"
    if routed:
        text += f", {moved} above the {MIX_ROWS} rows of their placement"
    checks.report("alignment registers", mix and not off, text)


def scan_successors(design, netlist, net):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    found, frontier, seen = [], [net], set()
    while frontier:
        net = frontier.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    found.append(pin)
            elif pin == "SI" and SCAN_FLOP.match(netlist.master(inst)):
                found.append(inst)
            elif pin == "A" and PASS_CELL.match(netlist.master(inst)):
                frontier.append(netlist.net_of.get((inst, "Y")))
            elif pin == "A" and netlist.scan_out_gate(inst):
                frontier.append(netlist.net_of.get((inst, "Y")))
    return found


def follow_chain(design, netlist, start, limit):
    net = netlist.net_of.get(("PIN", start))
    path = []
    for _ in range(limit):
        step = scan_successors(design, netlist, net)
        if len(step) != 1:
            return path, False
        path.append(step[0])
        if step[0].startswith("scan_out["):
            return path, True
        net = netlist.net_of.get((step[0], "QN"))
    return path, False


def sync_first_stage(netlist, flop, root):
    if "first_stage" in flop:
        return True
    source = netlist.data_source(netlist.net_of.get((flop, "D")))
    if source is None:
        return False
    if source[0] == "PIN":
        return source[1] in ASYNC_PORTS
    other = netlist.clock_root(source[0])
    return other is not None and other != root


def check_chains(checks, design, netlist):
    limit = len(design["components"]) + 2
    spares = {n for n, c in design["components"].items() if SCAN_FLOP.match(c[0]) and n.startswith(SPARE_PREFIX)}
    flops = {n for n, c in design["components"].items() if SCAN_FLOP.match(c[0])} - spares
    # A spare flop that a metal-only change has stitched into a chain counts
    # as a register of its domain.
    roots = {f: netlist.clock_root(f) for f in flops | spares}
    counts = {clock: sum(1 for f in flops if roots[f] == clock) for clock in CLOCKS}

    chains = {}
    problems = []
    for j in range(TOP_CHAINS):
        path, ended = follow_chain(design, netlist, f"scan_in[{j}]", limit)
        if not ended or path[-1] != f"scan_out[{j}]":
            problems.append(f"chain {j} broken after {len(path)} steps")
            continue
        members = path[:-1]
        domains = {roots.get(f) for f in members}
        if len(domains) != 1 or None in domains:
            problems.append(f"chain {j} mixes {sorted(str(d) for d in domains)}")
            continue
        chains[j] = (domains.pop(), members)
        if members and sync_first_stage(netlist, members[-1], chains[j][0]):
            problems.append(f"chain {j} ends on a synchronizer's first stage {members[-1]}")

    listed = [f for _, members in chains.values() for f in members]
    used = spares & set(listed)
    for flop in used:
        counts[roots[flop]] = counts.get(roots[flop], 0) + 1
    stray = sorted(n for n in flops if roots[n] not in CLOCKS)
    covered = set(listed) == {f for f in flops | used if roots[f] in CLOCKS} and len(listed) == len(set(listed))
    plain = [n for n, c in design["components"].items()
             if FLOP.match(c[0]) and not SCAN_FLOP.match(c[0])]
    checks.report("chain coverage", covered and not plain and not stray and not problems,
                  ("; ".join(problems[:3]) or f"{len(listed)} flops in {len(chains)} chains, "
                   f"{len(plain)} plain flops, {len(stray)} flops on no named clock {stray[:2]}")
                  + f", {len(spares) - len(used)} spare flops left out, {len(used)} in chains")

    total = sum(counts.values())
    details = []
    good = len(chains) == TOP_CHAINS
    for clock in CLOCKS:
        lengths = [len(m) for d, m in chains.values() if d == clock]
        share = TOP_CHAINS * counts[clock] / total if total else 0
        details.append(f"{clock} {counts[clock]} flops in {len(lengths)} chains of "
                       f"{min(lengths, default=0)} to {max(lengths, default=0)} (share {share:.2f})")
        good &= bool(lengths) and max(lengths) - min(lengths) <= 1 and abs(len(lengths) - share) < 1
    checks.report("chains by domain", good, "; ".join(details))

    broken = []
    for c in range(PARTITIONS):
        for j in range(PARTITION_CHAINS):
            port = CHAIN_BASE + PARTITION_CHAINS * c + j
            into = trace_pass(design, netlist, netlist.net_of.get(("PIN", f"scan_in[{port}]")),
                              (f"u_channel{c}", f"scan_in[{j}]"))
            back = netlist.first_driver(netlist.net_of.get(("PIN", f"scan_out[{port}]")))
            if not into or back != (f"u_channel{c}", f"scan_out[{j}]"):
                broken.append(port)
    checks.report("partition chains", not broken,
                  f"{PARTITIONS * PARTITION_CHAINS} pass through" if not broken else f"broken {broken[:6]}")


def trace_pass(design, netlist, net, target):
    for _ in range(64):
        pins = design["nets"].get(net, [])
        if target in pins:
            return True
        following = [netlist.net_of.get((inst, "Y")) for inst, pin in pins
                     if inst != "PIN" and pin == "A" and PASS_CELL.match(netlist.master(inst))]
        if len(following) != 1:
            return False
        net = following[0]
    return False


def read_settings(flow):
    settings = {}
    for line in open(f"{flow}/setup.tcl"):
        found = re.match(r"\s*set\s+(signal_layers|clock_layers)\s+(\S+)", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser(description="Check the top's floorplan, pins and scan chains.")
    parser.add_argument("--def", dest="placed", required=True, help="placed or routed DEF")
    parser.add_argument("--routed", action="store_true", help="the DEF is routed (see MIX_BAND_ROWS)")
    parser.add_argument("--flow", default="flow/dds_top", help="folder of the stage scripts")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell, SRAM and partition views")
    parser.add_argument("--pins-from", metavar="DEF", help="DEF whose pins every port must keep")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    outputs = read_lef_outputs(args.lef)
    design = read_def(args.placed)
    directions = read_port_directions(args.placed)
    netlist = Netlist(design, outputs, directions)
    checks = Checks()
    try:
        reference = read_def(args.pins_from) if args.pins_from else None
    except (OSError, AttributeError, ValueError) as error:
        print(f"top floorplan check could not run: {error}")
        return 2

    partitions, core_top = check_outline(checks, design, sizes)
    channels = check_channels(checks, design, sizes, partitions, core_top, read_blockages(args.placed))
    check_srams(checks, design, sizes, partitions)
    check_pins(checks, design, partitions, channels)
    if reference is not None:
        check_reference_pins(checks, design, reference, args.pins_from)
    check_layers(checks, design, read_settings(args.flow))
    check_pin_registers(checks, design, netlist, directions, sizes, args.routed)
    check_chains(checks, design, netlist)
    if checks.failed:
        print(f"top floorplan check failed: {', '.join(checks.failed)}")
        return 1
    print("top floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
