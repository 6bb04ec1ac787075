#!/usr/bin/env python3
# ============================================================================
# spoil_floorplan_top.py : bad copy of a placed top DEF for the check's test
# ============================================================================
"""Write a copy of a placed top DEF that breaks known floorplan rules.

    scripts/spoil_floorplan_top.py PLACED.def BAD.def

The copy moves u_channel1 1 um east, which changes the channel widths and
leaves its SRAM off centre and its first sample pin outside it. It also puts
scan_out_buffer_0 into the first channel, moves the scan_en pin to the west
edge and cuts the scan input of the first scan flop in the nets.
"""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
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
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
