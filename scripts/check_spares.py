#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare-cell groups of a level against targets
# ============================================================================

import argparse
import heapq
import json
import math
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import SPARE_PREFIX, Checks, read_def, read_lef_sizes, sram_list
from check_floorplan_top import CLOCK_GATE, FLOP, Netlist, read_port_directions

# Partition
PARTITION_MIN_GROUPS = 26
PARTITION_MIN_COLUMN_GROUPS = 24
COLUMN_MIN_GROUPS = 3
LANES = 8
BLOCK_REACH_UM = 10.0
BLOCKS = (("accumulator", "u_accumulator."), ("lane phase generator", "u_lane_phase."))
LOGIC_REACH_UM = 25.0

# Top
TOP_MIN_GROUPS = 14
TOP_MAX_GROUPS = 18
CLUSTER_REACH_UM = 15.0
HOP_PORTS = "hop_"
HOP_CLUSTER = "hop pins"
# Clusters: label, name prefixes, prefixes left out, groups
TOP_CLUSTERS = [("ahb", ("u_ahb.",), (), 2),
                ("loader", ("u_command.",), (), 2),
                ("reset", ("u_core_reset.",), (), 2),
                ("hop", ("u_hop.",), (), 1)]
for _slice in range(4):
    TOP_CLUSTERS += [(f"slice{_slice} control", (f"u_slice{_slice}.",), (f"u_slice{_slice}.mix_",), 1),
                     (f"slice{_slice} output", (f"u_slice{_slice}.mix_",), (), 1)]

# Groups
SPARE = re.compile(r"^%s(\d{2})_(\w+)$" % SPARE_PREFIX)
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NEAREST_FLOPS = 5
RVT = "_ASAP7_75t_R"
MIX = {
    "flop0":    "SDFHx1",
    "flop1":    "SDFHx1",
    "tie_low":  "TIELOx1",
    "tie_high": "TIEHIx1",
    "nand0":    "NAND2x1",
    "nand1":    "NAND2x1",
    "nor0":     "NOR2x1",
    "nor1":     "NOR2x1",
    "aoi":      "AOI22x1",
    "oai":      "OAI22x1",
    "inv0":     "INVx1",
    "inv1":     "INVx1",
    "xor":      "XOR2x1",
    "buf":      "BUFx2",
}
TIES = {"tie_low": "L", "tie_high": "H"}
LOW_PINS = ("D", "SI", "SE")
TIE_CELL = re.compile(r"^TIE(HI|LO)")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef_cells(paths):
    """Class and pin directions of every macro."""
    cells = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, pin = words[1], None
                    cells[macro] = {"class": "", "pins": {}}
                elif macro and pin is None and len(words) >= 2 and words[0] == "CLASS":
                    cells[macro]["class"] = words[1]
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    cells[macro]["pins"][pin] = words[1]
                elif macro and pin and words[:2] == ["END", pin]:
                    pin = None
    return cells


def read_used(path):
    """Used spares of an ECO with their functions, in the order listed."""
    used = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split(None, 1)
            if len(words) < 2 or not words[1].strip():
                raise ValueError(f"{path} line {number}: {words[0]} has no function")
            used.append((words[0], words[1].strip()))
    return used


class Level:
    """Placed cells, spare groups and connections of one DEF."""

    def __init__(self, path, lefs):
        self.design = read_def(path)
        if not self.design["components"] or not self.design["nets"]:
            raise ValueError(f"{path} has no COMPONENTS or NETS section")
        self.sizes = read_lef_sizes(lefs)
        self.cells = read_lef_cells(lefs)
        outputs = {m: {p for p, d in c["pins"].items() if d == "OUTPUT"} for m, c in self.cells.items()}
        self.directions = read_port_directions(path)
        self.netlist = Netlist(self.design, outputs, self.directions)

        self.centres = {}
        for name, (_, x, _, _) in self.design["components"].items():
            if x is not None:
                x0, y0, x1, y1 = self.box(name)
                self.centres[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
        self.logic = [n for n, (master, *_) in self.design["components"].items()
                      if self.cells[master]["class"] == "CORE" and n in self.centres
                      and not n.startswith(SPARE_PREFIX) and not NOT_LOGIC.match(master)]

        # Spare groups
        self.groups = defaultdict(dict)
        self.strays = []
        for name in self.design["components"]:
            if not name.startswith(SPARE_PREFIX):
                continue
            found = SPARE.match(name)
            if not found:
                self.strays.append(name)
            elif name not in self.centres:
                raise ValueError(f"spare cell {name} has no place")
            else:
                self.groups[SPARE_PREFIX + found.group(1)][found.group(2)] = name
        self.group_centres = {}
        for group, members in sorted(self.groups.items()):
            boxes = [self.box(name) for name in members.values()]
            self.group_centres[group] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                                         (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)

        self.pins_of = defaultdict(dict)
        for net, pins in self.design["nets"].items():
            for inst, pin in pins:
                if inst.startswith(SPARE_PREFIX):
                    self.pins_of[inst][pin] = net

    def master(self, name):
        return self.design["components"][name][0]

    def box(self, name):
        master, x, y, orient = self.design["components"][name]
        width, height = self.sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def matching(self, prefixes, exclusions=()):
        return [n for n in self.logic if n.startswith(prefixes) and not (exclusions and n.startswith(exclusions))]

    def nearest_group(self, point, groups=None):
        return min(((math.dist(point, self.group_centres[g]), g) for g in groups or self.group_centres),
                   default=(math.inf, None))

    def pins(self, inst, direction):
        return [p for p, d in self.cells[self.master(inst)]["pins"].items() if d == direction]

    def drivers(self, net):
        found = []
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                if self.directions.get(pin) == "INPUT":
                    found.append((inst, pin))
            elif pin in self.pins(inst, "OUTPUT"):
                found.append((inst, pin))
        return found


def centroid(level, names):
    points = [level.centres[n] for n in names]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def within(level, group, cells, reach):
    centre = level.group_centres[group]
    return any(math.dist(centre, level.centres[c]) <= reach for c in cells)


def hop_registers(level):
    """Registers behind the hop input ports, and the ports without one."""
    registers, missing = [], []
    for port, direction in sorted(level.directions.items()):
        if not port.startswith(HOP_PORTS) or direction != "INPUT":
            continue
        register = level.netlist.port_flop(port, direction)
        if register is None:
            missing.append(port)
        else:
            registers.append(register)
    return registers, missing


def match_places(candidates):
    """Group of each place that gets one of its own, by augmenting paths."""
    owner = {}

    def assign(place, seen):
        for group in candidates[place]:
            if group in seen:
                continue
            seen.add(group)
            if group not in owner or assign(owner[group], seen):
                owner[group] = place
                return True
        return False

    for place in range(len(candidates)):
        assign(place, set())
    return {place: group for group, place in owner.items()}


# ----------------------------------------------------------------------------
# Groups and reach
# ----------------------------------------------------------------------------
def check_partition_groups(checks, level):
    columns = {}
    for sram in sram_list(level.design, level.sizes):
        x0, y0, x1, _ = sram["box"]
        old = columns.get(sram["lane"], (x0, x1, y0))
        columns[sram["lane"]] = (min(old[0], x0), max(old[1], x1), min(old[2], y0))
    if sorted(columns) != list(range(LANES)):
        raise ValueError(f"SRAM columns of lanes {sorted(columns)}")

    count = len(level.groups)
    under = [g for g, (x, y) in level.group_centres.items()
             if any(x0 <= x <= x1 and y < bottom for x0, x1, bottom in columns.values())]
    near, nearest = [], []
    for label, prefix in BLOCKS:
        cells = level.matching((prefix,))
        if not cells:
            raise ValueError(f"no cells of the {label} ({prefix}*)")
        point = centroid(level, cells)
        near.append({g for g, centre in level.group_centres.items() if math.dist(point, centre) <= BLOCK_REACH_UM})
        nearest.append((label,) + level.nearest_group(point))
    apart = any(a != b for a in near[0] for b in near[1])
    checks.report("group count", count >= PARTITION_MIN_GROUPS and len(under) >= PARTITION_MIN_COLUMN_GROUPS
                  and apart,
                  f"{count} groups (at least {PARTITION_MIN_GROUPS}), {len(under)} under the SRAM columns "
                  f"(at least {PARTITION_MIN_COLUMN_GROUPS}), "
                  + ", ".join(f"{label} {group} at {d:.1f} um" for label, d, group in nearest)
                  + f" (two within {BLOCK_REACH_UM:.0f} um)")

    per_lane = []
    for lane in range(LANES):
        x0, x1, _ = columns[lane]
        per_lane.append(sum(1 for x, _ in level.group_centres.values() if x0 <= x <= x1))
    checks.report("clusters", min(per_lane) >= COLUMN_MIN_GROUPS,
                  f"groups in lane columns 0 to {LANES - 1}: {' '.join(map(str, per_lane))} "
                  f"(at least {COLUMN_MIN_GROUPS} each)")


def check_top_groups(checks, level, hop):
    count = len(level.groups)
    checks.report("group count", TOP_MIN_GROUPS <= count <= TOP_MAX_GROUPS,
                  f"{count} groups ({TOP_MIN_GROUPS} to {TOP_MAX_GROUPS})")

    # A group serves one place alone, so two clusters side by side need two.
    labels, candidates, nearest = [], [], {}
    for label, prefixes, exclusions, places in TOP_CLUSTERS + [(HOP_CLUSTER, None, (), 1)]:
        cells = hop if prefixes is None else level.matching(prefixes, exclusions)
        if not cells:
            raise ValueError(f"no cells of the {label} cluster")
        near = [g for g in level.group_centres if within(level, g, cells, CLUSTER_REACH_UM)]
        nearest[label] = min((min(math.dist(centre, level.centres[n]) for n in cells), g)
                             for g, centre in level.group_centres.items())
        labels += [label] * places
        candidates += [near] * places
    served = match_places(candidates)
    problems = []
    for place, label in enumerate(labels):
        if place in served:
            continue
        distance, group = nearest[label]
        taken = sorted(f"{group} serves {labels[p]}" for p, group in served.items() if group in candidates[place])
        problems.append(f"none left for {label} (nearest {group} at {distance:.1f} um"
                        + "".join(f", {t}" for t in taken) + ")")
    idle = sorted(set(level.group_centres) - {g for near in candidates for g in near})
    if idle:
        problems.append(f"{' '.join(idle)} within {CLUSTER_REACH_UM:.0f} um of no cluster")
    checks.report("clusters", len(served) == len(labels),
                  f"{len(served)} of {len(labels)} places in {len(nearest)} clusters have a group of their own "
                  f"within {CLUSTER_REACH_UM:.0f} um" + "".join(f", {p}" for p in problems))


def check_reach(checks, level, limit):
    if not level.logic or not level.groups:
        raise ValueError(f"{len(level.logic)} logic cells, {len(level.groups)} groups")
    distance, group, cell = max(level.nearest_group(level.centres[n]) + (n,) for n in level.logic)
    x, y = level.centres[cell]
    detail = f"farthest logic cell {cell} at ({x:.2f} {y:.2f}) is {distance:.3f} um from {group}"
    if limit is None:
        print(f"INFO  {'reach':22s} {detail}")
    else:
        checks.report("reach", distance <= limit, f"{detail} (at most {limit:.0f} um)")


# ----------------------------------------------------------------------------
# Cells and connections
# ----------------------------------------------------------------------------
def check_cell_types(checks, level):
    problems = [f"{name} outside the naming" for name in level.strays]
    rvt = 0
    for group, members in sorted(level.groups.items()):
        missing = sorted(set(MIX) - set(members))
        extra = sorted(set(members) - set(MIX))
        if missing or extra:
            problems.append(f"{group} missing {missing} extra {extra}")
        for cell, name in sorted(members.items()):
            master = level.master(name)
            rvt += master.endswith(RVT)
            if cell in MIX and master != MIX[cell] + RVT:
                problems.append(f"{name} {master} (want {MIX[cell] + RVT})")
    cells = sum(len(m) for m in level.groups.values())
    checks.report("cell types", level.groups and not problems,
                  "; ".join(problems[:3]) or f"{len(level.groups)} groups of {len(MIX)} cells, "
                  f"{rvt} of {cells} RVT")


def left_out(used):
    return f", {len(used)} used spares left out" if used else ""


def check_ties(checks, level, used):
    problems = []
    count = 0
    for group, members in sorted(level.groups.items()):
        ties = {cell: level.pins_of[members[cell]].get(pin) if cell in members else None
                for cell, pin in TIES.items()}
        for cell, name in sorted(members.items()):
            if cell in TIES or name in used:
                continue
            flop = FLOP.match(level.master(name))
            for pin in level.pins(name, "INPUT"):
                if flop and pin == "CLK":
                    continue
                count += 1
                net = level.pins_of[name].get(pin)
                allowed = [ties["tie_low"]] if flop and pin in LOW_PINS else list(ties.values())
                drivers = level.drivers(net) if net else []
                if net is None or net not in allowed or len(drivers) != 1:
                    problems.append(f"{name}/{pin} on {net} driven by "
                                    + (" ".join("/".join(d) for d in drivers) or "nothing"))
    checks.report("ties", count and not problems,
                  "; ".join(problems[:3]) + (f" and {len(problems) - 3} more" if len(problems) > 3 else "")
                  or f"{count} spare inputs on their own group's ties, flop D, SI and SE low" + left_out(used))


def gated(level, inst):
    """Whether a clock gate lies between the cell's clock pin and its port."""
    netlist = level.netlist
    net = netlist.net_of.get((inst, "CLK"))
    for _ in range(64):
        source = netlist.driver.get(net)
        if source is None or source[0] == "PIN":
            return False
        if CLOCK_GATE.match(netlist.master(source[0])):
            return True
        net = netlist.net_of.get((source[0], "A"))
    return True


def check_flop_clocks(checks, level, hop):
    logic_flops = [n for n in level.logic if FLOP.match(level.master(n))]
    roots = {}

    def root(flop):
        if flop not in roots:
            roots[flop] = level.netlist.clock_root(flop)
        return roots[flop]

    # The group at the hop pins is the one nearest to the hop registers.
    problems = []
    hop_group = hop_net = None
    if hop is not None:
        nets = {level.netlist.net_of.get((r, "CLK")) for r in hop}
        if len(nets) != 1 or None in nets:
            problems.append(f"hop registers on {len(nets)} clock nets")
        else:
            hop_net = nets.pop()
        near = [g for g in level.group_centres if within(level, g, hop, CLUSTER_REACH_UM)]
        if near:
            hop_group = level.nearest_group(centroid(level, hop), near)[1]
        else:
            problems.append(f"no group within {CLUSTER_REACH_UM:.0f} um of the hop registers")

    domains = Counter()
    count = 0
    for group, members in sorted(level.groups.items()):
        centre = level.group_centres[group]
        nearest = heapq.nsmallest(NEAREST_FLOPS, logic_flops, key=lambda f: math.dist(centre, level.centres[f]))
        votes = Counter(root(f) for f in nearest).most_common(1)
        expected = votes[0][0] if votes else None
        for name in sorted(members.values()):
            if not FLOP.match(level.master(name)):
                continue
            count += 1
            net = level.pins_of[name].get("CLK")
            got = root(name)
            if expected is None or got != expected:
                problems.append(f"{name} on {net} from {got or 'no port'} (nearest flops on {expected or 'no port'})")
            elif gated(level, name):
                problems.append(f"{name} on {net} behind a clock gate")
            elif group == hop_group and net != hop_net:
                problems.append(f"{name} on {net}, not on the hop registers' {hop_net}")
            else:
                domains[got] += 1
    detail = f"{count} spare flops on their nearest flops' clock: " + \
             ", ".join(f"{clock} {n}" for clock, n in sorted(domains.items()))
    if hop_group:
        detail += f", {hop_group} on the {len(hop)} hop registers' {hop_net}"
    checks.report("flop clocks", count and not problems,
                  "; ".join(problems[:3]) + (f" and {len(problems) - 3} more" if len(problems) > 3 else "")
                  or detail)


def check_loads(checks, level, used):
    loaded = []
    count = 0
    for members in level.groups.values():
        for cell, name in sorted(members.items()):
            if cell in TIES or name in used:
                continue
            for pin in level.pins(name, "OUTPUT"):
                count += 1
                net = level.pins_of[name].get(pin)
                others = [p for p in level.design["nets"].get(net, []) if p != (name, pin)]
                if others:
                    loaded.append(f"{name}/{pin} on {net} with {len(others)} more pins")
    checks.report("no load", count and not loaded,
                  "; ".join(loaded[:3]) or f"{count} spare outputs open" + left_out(used))


def check_chains(checks, level, chains, used):
    listed = {f for c in chains for f in c["flops"]}
    flops, stitched = [], []
    for members in level.groups.values():
        tie = level.pins_of[members["tie_low"]].get("L") if "tie_low" in members else None
        for name in members.values():
            if FLOP.match(level.master(name)) and name not in used:
                flops.append(name)
                if tie is None or level.pins_of[name].get("SI") != tie:
                    stitched.append(name)
    in_chain = sorted(f for f in flops if f in listed)
    checks.report("no chain", flops and not in_chain and not stitched,
                  f"{len(in_chain)} of {len(flops)} spare flops in the {len(chains)} chains {in_chain[:3]}, "
                  f"{len(stitched)} with SI off the tie net {sorted(stitched)[:3]}" + left_out(used))


# ----------------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------------
def used_spares(level, used):
    """Listed names that are spare logic cells of the DEF, and the rest."""
    spares = {name: cell for members in level.groups.values() for cell, name in members.items()}
    names, problems = set(), []
    for name, _ in used:
        if name not in spares:
            problems.append(f"{name} is no spare cell of the DEF")
        elif spares[name] in TIES:
            problems.append(f"{name} is a tie cell")
        elif name in names:
            problems.append(f"{name} listed twice")
        else:
            names.add(name)
    return names, problems


def check_used_list(checks, used, names, problems):
    groups = sorted({SPARE_PREFIX + SPARE.match(n).group(1) for n in names})
    detail = f"{len(used)} used spares in groups {' '.join(groups)}" if used else "no spare listed"
    checks.report("used list", names and not problems, "; ".join(problems[:3]) or detail)


def tie_driven(level, drivers):
    return [d for d in drivers if d[0] != "PIN" and TIE_CELL.match(level.master(d[0]))]


def check_used_ties(checks, level, names):
    problems = []
    count = 0
    for name in sorted(names):
        flop = FLOP.match(level.master(name))
        for pin in level.pins(name, "INPUT"):
            if flop and pin == "CLK":
                continue
            count += 1
            net = level.pins_of[name].get(pin)
            drivers = level.drivers(net) if net else []
            if net is None or len(drivers) != 1 or tie_driven(level, drivers):
                problems.append(f"{name}/{pin} on {net} driven by "
                                + (" ".join("/".join(d) for d in drivers) or "nothing"))
    checks.report("used ties", count and not problems,
                  "; ".join(problems[:3]) + (f" and {len(problems) - 3} more" if len(problems) > 3 else "")
                  or (f"{count} inputs of {len(names)} used spares off the tie nets, each with one driver"
                      if count else "no used spare"))


def check_used_loads(checks, level, names):
    problems = []
    count = 0
    for name in sorted(names):
        for pin in level.pins(name, "OUTPUT"):
            count += 1
            net = level.pins_of[name].get(pin)
            sinks = []
            for inst, other in level.design["nets"].get(net, []):
                if inst == "PIN":
                    if level.directions.get(other) == "OUTPUT":
                        sinks.append((inst, other))
                elif other not in level.pins(inst, "OUTPUT"):
                    sinks.append((inst, other))
            drivers = level.drivers(net) if net else []
            if not sinks or drivers != [(name, pin)]:
                problems.append(f"{name}/{pin} on {net} with {len(sinks)} loads, driven by "
                                + (" ".join("/".join(d) for d in drivers) or "nothing"))
    checks.report("used loads", count and not problems,
                  "; ".join(problems[:3]) + (f" and {len(problems) - 3} more" if len(problems) > 3 else "")
                  or (f"{count} outputs of {len(names)} used spares driving loads" if count else "no used spare"))


def scan_source(level, inst, pin):
    """Flop pin or port behind a scan input, through buffers and inverters."""
    return level.netlist.first_driver(level.netlist.net_of.get((inst, pin)))


def scan_end(level, port):
    """Flop pin behind a scan output port and the gate that the clock tree
    stage puts ahead of its buffer."""
    netlist = level.netlist
    source = netlist.first_driver(netlist.net_of.get(("PIN", port)))
    if source and source[0] != "PIN" and netlist.scan_out_gate(source[0]):
        source = netlist.first_driver(netlist.net_of.get((source[0], "A")))
    return source


def check_used_chain(checks, level, chains, output, names):
    flops = sorted(n for n in names if FLOP.match(level.master(n)))
    problems, placed = [], []
    for flop in flops:
        found = [(c, c["flops"].index(flop)) for c in chains if flop in c["flops"]]
        if len(found) != 1:
            problems.append(f"{flop} in {len(found)} chains")
            continue
        chain, place = found[0]
        members = chain["flops"]
        previous = (members[place - 1], output) if place else ("PIN", chain["scan_in"])
        source = scan_source(level, flop, "SI")
        if source != previous:
            problems.append(f"{flop}/SI from {'/'.join(source or ('nothing',))}, "
                            f"not from {'/'.join(previous)} before it in chain {chain['index']}")
        if place + 1 < len(members):
            following = f"{members[place + 1]}/SI"
            back = scan_source(level, members[place + 1], "SI")
        else:
            following = chain["scan_out"]
            back = scan_end(level, chain["scan_out"])
        if back != (flop, output):
            problems.append(f"{following} after {flop} in chain {chain['index']} "
                            f"from {'/'.join(back or ('nothing',))}")
        placed.append(f"{flop} at {place + 1} of {len(members)} in chain {chain['index']}")
    checks.report("used chain", flops and not problems,
                  "; ".join(problems[:3]) or (", ".join(placed) + f", linked through {output}"
                                              if flops else "no used spare flop"))


def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell groups of a level.")
    parser.add_argument("--level", choices=("partition", "top"), required=True, help="targets of this level")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell, SRAM and partition views")
    parser.add_argument("--chains", required=True, help="scan chain list (JSON)")
    parser.add_argument("--used", metavar="FILE", help="used spares of an ECO, each with its function")
    args = parser.parse_args()

    # A file that can't be read, or a cell without a LEF, is no verdict: exit 2
    checks = Checks()
    try:
        level = Level(args.layout, args.lef)
        hop = None
        if args.level == "partition":
            check_partition_groups(checks, level)
            check_reach(checks, level, LOGIC_REACH_UM)
        else:
            hop, missing = hop_registers(level)
            if missing or not hop:
                raise ValueError(f"no register behind the hop inputs {missing}")
            check_top_groups(checks, level, hop)
            check_reach(checks, level, None)
        scan = json.load(open(args.chains))
        chains = scan["chains"]
        used = read_used(args.used) if args.used else []
        names, problems = used_spares(level, used)

        # Placement, masters and clocks are frozen, so a used spare keeps
        # the release 2.1 rules on these.
        check_cell_types(checks, level)
        check_ties(checks, level, names)
        check_flop_clocks(checks, level, hop)
        check_loads(checks, level, names)
        check_chains(checks, level, chains, names)

        if args.used:
            check_used_list(checks, used, names, problems)
            check_used_ties(checks, level, names)
            check_used_loads(checks, level, names)
            check_used_chain(checks, level, chains, scan["flop_output"], names)
    except (OSError, AttributeError, KeyError, ValueError, TypeError) as error:
        print(f"spare check could not run: {error!r}")
        return 2
    if checks.failed:
        print(f"spare check failed: {', '.join(checks.failed)}")
        return 1
    print("spare check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
