#!/usr/bin/env python3
# ============================================================================
# spoil_floorplan_top.py : bad copy of a layout DEF or chain list
# ============================================================================
"""Write a copy of a placed top DEF that breaks known floorplan rules.

    scripts/spoil_floorplan_top.py PLACED.def BAD.def
    scripts/spoil_floorplan_top.py PLACED.def BAD.def --move-pin NAME
    scripts/spoil_floorplan_top.py PLACED.def BAD.def --widen-channels

The copy moves u_channel1 1 um east, which changes the channel widths and
leaves its SRAM off centre and its first sample pin outside it. It also puts
scan_out_buffer_0 into the first channel, moves the scan_en pin to the west
edge and cuts the scan input of the first scan flop in the nets.

With --move-pin, the copy differs in one thing alone: the named pin is moved
1 um along its own edge. With --widen-channels, it differs in the channel
width alone: u_channel1 to u_channel3 move east by one, two and three M5
pitches, so that every channel is one pitch wider, and the channel
blockages keep to the partitions' edges. The spare-cell options make one
change to the connections, on a top or a partition DEF:

    --drop-group GROUP           the group's cells, its tie nets and its pins on
                                 other nets are removed
    --detach CELL PIN            the pin leaves its net for a net of its own
    --attach CELL PIN TO_CELL TO_PIN
                                 the pin leaves its net, if any, and joins the
                                 net of TO_CELL's TO_PIN (PIN for a port)
    --master CELL MASTER         the cell takes another master, as placed

With --leave-out, the source and the copy are scan chain lists (JSON):

    --leave-out FLOP             the flop is taken out of its chain, whose
                                 length and link inversions follow
"""

import argparse
import json
import re
import sys

M5_PITCH_UM = 0.048


def move_pin(text, units, name):
    """The pin moved 1 um along its edge, or None where it is not found."""
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    # The nearest edge of the die is the pin's own.
    def along(found):
        x, y = int(found.group(2)), int(found.group(3))
        if min(abs(x - die[0]), abs(x - die[2])) < min(abs(y - die[1]), abs(y - die[3])):
            y += units
        else:
            x += units
        return f"{found.group(1)}{x} {y} )"

    pattern = r"(- %s \+ NET [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+) \)" % re.escape(name)
    text, n = re.subn(pattern, along, text, count=1)
    return text if n == 1 else None


def widen_channels(text, units):
    """Every channel one M5 pitch wider; exits where a partition or a
    channel blockage is not found."""
    pitch = round(M5_PITCH_UM * units)
    places = {}

    def shift(found):
        index = int(found.group(2))
        places[index] = int(found.group(3))
        return f"{found.group(1)}{int(found.group(3)) + index * pitch} "

    text, n = re.subn(r"(- u_channel(\d) dds_channel \+ (?:FIXED|PLACED) \( )(-?\d+) ", shift, text)
    if n != 4 or sorted(places) != [0, 1, 2, 3]:
        sys.exit(f"spoil_floorplan_top: found {n} of the 4 partitions")

    # A channel's blockage reaches from the partition west of it to the
    # partition east of it, whose origin is its east edge.
    east_of = {x: index for index, x in places.items() if index}
    moved = 0

    def follow(found):
        nonlocal moved
        x0, y0, x1, y1 = (int(v) for v in found.groups()[1:])
        index = east_of.get(x1)
        if index is None:
            return found.group(0)
        moved += 1
        return f"{found.group(1)}( {x0 + (index - 1) * pitch} {y0} ) ( {x1 + index * pitch} {y1} )"

    def blockages(body):
        return re.sub(r"(- PLACEMENT\s+RECT\s+)\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", follow, body)

    text = change_section(text, "BLOCKAGES", blockages)
    if moved != 3:
        sys.exit(f"spoil_floorplan_top: found {moved} of the 3 channel blockages")
    return text


def spoil(text, units):
    """The four changes described at the top; exits where any is not made."""
    count = 0

    def shift(found):
        return f"{found.group(1)}{int(found.group(2)) + units} "

    text, n = re.subn(r"(- u_channel1 dds_channel \+ (?:FIXED|PLACED) \( )(-?\d+) ", shift, text)
    count += n

    partitions = {}
    for name, x, y in re.findall(r"- (u_channel\d) dds_channel \+ \S+ \( (-?\d+) (-?\d+) \)", text):
        partitions[name] = (int(x), int(y))
    inside = (partitions["u_channel1"][0] - units * 6, partitions["u_channel0"][1] + units * 10)
    text, n = re.subn(r"(- scan_out_buffer_0 \S+ \+ PLACED \( )-?\d+ -?\d+",
                      lambda f: f"{f.group(1)}{inside[0]} {inside[1]}", text)
    count += n

    text, n = re.subn(r"(- scan_en \+ NET scan_en .*?\+ (?:FIXED|PLACED) \( )-?\d+", r"\g<1>42", text, count=1,
                      flags=re.S)
    count += n

    nets = text.index("\nNETS ")
    found = re.compile(r"\( \S+ SI \) ").search(text, nets)
    if found:
        text = text[:found.start()] + text[found.end():]
        count += 1

    if count != 4:
        sys.exit(f"spoil_floorplan_top: made {count} of 4 changes")
    return text


# ----------------------------------------------------------------------------
# Spare-cell changes
# ----------------------------------------------------------------------------
def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def pin_pattern(cell, pin):
    """A connection in a net, with the cell's name escaped or not."""
    cell = "".join("\\\\?" + re.escape(c) if c in "[]" else re.escape(c) for c in cell)
    return re.compile(r" ?\(\s+%s\s+%s\s+\)" % (cell, re.escape(pin)))


def change_section(text, name, change):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return text[:start] + change(text[start:end]) + text[end:]


def recount(body, name, delta):
    return re.sub(r"^(\n%s )(\d+)" % name, lambda f: f"{f.group(1)}{int(f.group(2)) + delta}", body, count=1)


def drop_group(text, group):
    counts = {}

    def components(body):
        body, counts["cells"] = re.subn(r"\n\s*- %s_\w+ [^;]*;" % re.escape(group), "", body)
        return recount(body, "COMPONENTS", -counts["cells"])

    def nets(body):
        body, counts["nets"] = re.subn(r"\n\s*- %s_\w+ [^;]*;" % re.escape(group), "", body)
        body, counts["pins"] = re.subn(r" ?\(\s+%s_\w+\s+\S+\s+\)" % re.escape(group), "", body)
        return recount(body, "NETS", -counts["nets"])

    text = change_section(text, "COMPONENTS", components)
    text = change_section(text, "NETS", nets)
    if not counts["cells"] or not counts["nets"]:
        sys.exit(f"spoil_floorplan_top: group {group} has {counts['cells']} cells and {counts['nets']} nets")
    return text


def detach(text, cell, pin):
    def nets(body):
        found = pin_pattern(cell, pin).search(body)
        if not found:
            sys.exit(f"spoil_floorplan_top: {cell} {pin} is on no net")
        body = body[:found.start()] + body[found.end():]

        # A net name used by an earlier detach gets a suffix, since a reader
        # keeps only one of two nets of the same name.
        name = f"{def_name(cell)}_{pin}_open"
        while re.search(r"\n\s*-\s+%s\s" % re.escape(name), body):
            name += "_again"
        own = f"\n    - {name} ( {def_name(cell)} {pin} ) + USE SIGNAL ;"
        return recount(body, "NETS", 1).rstrip("\n") + own

    return change_section(text, "NETS", nets)


def attach(text, cell, pin, to_cell, to_pin):
    def nets(body):
        body = pin_pattern(cell, pin).sub("", body, count=1)
        found = pin_pattern(to_cell, to_pin).search(body)
        if not found:
            sys.exit(f"spoil_floorplan_top: {to_cell} {to_pin} is on no net")
        return body[:found.end()] + f" ( {def_name(cell)} {pin} )" + body[found.end():]

    return change_section(text, "NETS", nets)


def swap_master(text, cell, master):
    def components(body):
        body, count = re.subn(r"(\n\s*- %s )\S+" % re.escape(def_name(cell)), lambda f: f.group(1) + master, body, count=1)
        if not count:
            sys.exit(f"spoil_floorplan_top: no component {cell}")
        return body

    return change_section(text, "COMPONENTS", components)


def leave_out(source, target, flop):
    scan = json.load(open(source))
    found = [c for c in scan["chains"] if flop in c["flops"]]
    if len(found) != 1:
        sys.exit(f"spoil_floorplan_top: {flop} is in {len(found)} chains")
    chain = found[0]
    place = chain["flops"].index(flop)
    del chain["flops"][place]
    links = chain["link_inversions"]
    links[place:place + 2] = [links[place] ^ links[place + 1]]
    chain["length"] -= 1
    json.dump(scan, open(target, "w"), indent=1)


def main():
    parser = argparse.ArgumentParser(description="bad copy of a placed top DEF")
    parser.add_argument("source", help="placed or routed DEF, or scan chain list")
    parser.add_argument("target", help="copy to write")
    change = parser.add_mutually_exclusive_group()
    change.add_argument("--move-pin", metavar="NAME", help="move this pin alone")
    change.add_argument("--widen-channels", action="store_true",
                        help="move the partitions so that every channel is one M5 pitch wider")
    change.add_argument("--drop-group", metavar="GROUP", help="remove this spare group alone")
    change.add_argument("--detach", nargs=2, metavar=("CELL", "PIN"), help="put this pin alone on a net of its own")
    change.add_argument("--attach", nargs=4, metavar=("CELL", "PIN", "TO_CELL", "TO_PIN"),
                        help="move this pin alone onto the net of another")
    change.add_argument("--master", nargs=2, metavar=("CELL", "MASTER"), help="give this cell another master")
    change.add_argument("--leave-out", metavar="FLOP", help="take this flop out of a scan chain list")
    args = parser.parse_args()

    if args.leave_out:
        leave_out(args.source, args.target, args.leave_out)
        return

    text = open(args.source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if args.drop_group:
        text = drop_group(text, args.drop_group)
    elif args.detach:
        text = detach(text, *args.detach)
    elif args.attach:
        text = attach(text, *args.attach)
    elif args.master:
        text = swap_master(text, *args.master)
    elif args.widen_channels:
        text = widen_channels(text, units)
    elif args.move_pin:
        text = move_pin(text, units, args.move_pin)
        if text is None:
            sys.exit(f"spoil_floorplan_top: no placed pin {args.move_pin}")
    else:
        text = spoil(text, units)
    open(args.target, "w").write(text)


if __name__ == "__main__":
    main()
