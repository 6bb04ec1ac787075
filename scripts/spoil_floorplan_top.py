#!/usr/bin/env python3
# ============================================================================
# spoil_floorplan_top.py : bad copy of a placed top DEF for the check's test
# ============================================================================
"""Write a copy of a placed top DEF that breaks known floorplan rules.

    scripts/spoil_floorplan_top.py PLACED.def BAD.def
    scripts/spoil_floorplan_top.py PLACED.def BAD.def --move-pin NAME

The copy moves u_channel1 1 um east, which changes the channel widths and
leaves its SRAM off centre and its first sample pin outside it. It also puts
scan_out_buffer_0 into the first channel, moves the scan_en pin to the west
edge and cuts the scan input of the first scan flop in the nets.

With --move-pin, the copy differs in one thing alone: the named pin is moved
1 um along its own edge.
"""

import argparse
import re
import sys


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


def main():
    parser = argparse.ArgumentParser(description="bad copy of a placed top DEF")
    parser.add_argument("source", help="placed or routed DEF")
    parser.add_argument("target", help="copy to write")
    parser.add_argument("--move-pin", metavar="NAME", help="move this pin alone")
    args = parser.parse_args()

    text = open(args.source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if args.move_pin:
        text = move_pin(text, units, args.move_pin)
        if text is None:
            sys.exit(f"spoil_floorplan_top: no placed pin {args.move_pin}")
    else:
        text = spoil(text, units)
    open(args.target, "w").write(text)


if __name__ == "__main__":
    main()
