#!/usr/bin/env python3
# ============================================================================
# placeholder_lef.py : stand-in abstract of the channel partition
# ============================================================================
"""Write a stand-in LEF abstract of dds_channel for the top's floorplan.

    flow/dds_top/placeholder_lef.py OUT.lef [--def FLOORPLAN.def] [--width UM] [--height UM]

It serves only until the partition's own views exist. With the partition's
floorplan DEF it takes the outline and the pins from there. Otherwise the
pins follow the partition's plan: each lane's 32 sample pins on the south
edge under its column, the other pins in the gaps at the centre of the south
side, all on M5. The supply pins are M6 straps across the whole block.
"""

import argparse
import re

LANES = 8
M5_PITCH = 0.048
M5_OFFSET = 0.012
PIN_WIDTH = 0.024
PIN_DEPTH = 0.240
STRAP_WIDTH = 0.288
STRAP_PITCH = 10.8


def bus(name, width):
    return [f"{name}[{i}]" for i in range(width)]


def ports():
    inputs = ["core_clk", "rst_n", "prof_load", "prof_phase_reset"]
    inputs += bus("prof_ftw", 48) + bus("prof_num", 32) + bus("prof_mod", 32) + bus("prof_pow", 16)
    inputs += ["coef_we"] + bus("coef_addr", 7) + bus("coef_data", 64) + ["ctl_run", "scan_en"]
    inputs += bus("scan_in", 16)
    outputs = ["sts_fraction_error", "smp_valid"] + bus("scan_out", 16)
    return inputs, outputs


def on_track(x):
    return M5_OFFSET + round((x - M5_OFFSET) / M5_PITCH) * M5_PITCH


def pins_from_def(path):
    """Outline, pin rectangles and directions of a floorplan DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for statement in section.split(";"):
        found = re.search(r"-\s+(\S+).*?\+ DIRECTION (\S+).*?\+ USE (\S+).*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) "
                          r"\( (-?\d+) (-?\d+) \).*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N", statement, re.S)
        if not found or found.group(3) in ("POWER", "GROUND"):
            continue
        name, direction, use, layer = found.groups()[:4]
        x0, y0, x1, y1, px, py = (int(v) for v in found.groups()[4:])
        pins[name] = (direction, use, layer, ((px + x0) / units, (py + y0) / units, (px + x1) / units, (py + y1) / units))
    return die[2] - die[0], die[3] - die[1], pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--def", dest="floorplan")
    parser.add_argument("--width", type=float, default=195.072)
    parser.add_argument("--height", type=float, default=108.0)
    args = parser.parse_args()
    if args.floorplan:
        width, height, taken = pins_from_def(args.floorplan)
        write(args.out, width, height, taken)
        return
    width, height = args.width, args.height
    column = width / LANES

    # Sample pins under their columns
    places = {}
    for lane in range(LANES):
        centre = (lane + 0.5) * column
        for bit in range(32):
            places[f"smp_data[{32 * lane + bit}]"] = on_track(centre + (bit - 15.5) * 6 * M5_PITCH)

    # Other pins in the three gaps at the centre
    inputs, outputs = ports()
    others = inputs + outputs
    per_gap = -(-len(others) // 3)
    for index, name in enumerate(others):
        gap = 3 + index // per_gap
        start = gap * column - (per_gap - 1) * 3 * M5_PITCH / 2
        places[name] = on_track(start + (index % per_gap) * 3 * M5_PITCH)

    directions = {name: "INPUT" for name in inputs}
    directions.update({name: "OUTPUT" for name in outputs})
    directions.update({f"smp_data[{i}]": "OUTPUT" for i in range(32 * LANES)})
    pins = {}
    for name, x in places.items():
        use = "CLOCK" if name == "core_clk" else "SIGNAL"
        pins[name] = (directions[name], use, "M5", (x - PIN_WIDTH / 2, 0.0, x + PIN_WIDTH / 2, PIN_DEPTH))
    write(args.out, width, height, pins)


def write(out, width, height, pins):
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "MACRO dds_channel",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN dds_channel 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for name, (direction, use, layer, box) in pins.items():
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction} ;",
            f"    USE {use} ;",
            "    PORT",
            f"      LAYER {layer} ;",
            "        RECT %.3f %.3f %.3f %.3f ;" % box,
            "    END",
            f"  END {name}",
        ]

    # Supply straps
    for net, use, first in (("VDD", "POWER", 2.7), ("VSS", "GROUND", 8.1)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        y = first
        while y + STRAP_WIDTH < height:
            lines.append(f"        RECT 0.000 {y:.3f} {width:.3f} {y + STRAP_WIDTH:.3f} ;")
            y += STRAP_PITCH
        lines += ["    END", f"  END {net}"]

    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["  END", "END dds_channel", "", "END LIBRARY", ""]

    with open(out, "w") as f:
        f.write("\n".join(lines))


if __name__ == "__main__":
    main()
