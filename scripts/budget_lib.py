#!/usr/bin/env python3
# ============================================================================
# budget_lib.py : budget view of a partition from its port budgets
# ============================================================================

import argparse
import re
import sys


# Ports of the partition's netlist
def ports(netlist, top):
    text = open(netlist).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    m = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not m:
        sys.exit(f"budget_lib: no module {top} in {netlist}")
    body = m.group(1)
    out = []
    for d in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body):
        direction, rng, msb, lsb, names = d.groups()
        for name in names.split(","):
            name = name.strip()
            if name:
                out.append((name, direction, (int(msb), int(lsb)) if rng else None))
    if not out:
        sys.exit(f"budget_lib: module {top} has no ports")
    return out


def main():
    ap = argparse.ArgumentParser(description="budget view of a partition")
    ap.add_argument("netlist")
    ap.add_argument("--top", required=True)
    ap.add_argument("--clock", required=True)
    ap.add_argument("--period", type=float, required=True)
    ap.add_argument("--uncertainty", type=float, default=0.0)
    ap.add_argument("--input", type=float, required=True, help="input budget outside the partition")
    ap.add_argument("--output", type=float, required=True, help="output budget outside the partition")
    ap.add_argument("--transition", type=float, default=20.0)
    ap.add_argument("--pin-cap", type=float, default=1.0)
    ap.add_argument("--area", type=float, default=0.0)
    ap.add_argument("--untimed", action="append", default=[],
                    help="a port with no arc (repeat): e.g. scan_in, which only scan muxes read, "
                         "cut in func by scan_en = 0")
    ap.add_argument("-o", "--out", required=True)
    a = ap.parse_args()

    # Inputs are due where the partition's SDC assumes them, and outputs leave
    # when its SDC lets them. Holds are 0 at the pins.
    setup = a.period - a.uncertainty - a.input
    clk_to_out = a.period - a.uncertainty - a.output
    if setup < 0 or clk_to_out < 0:
        sys.exit("budget_lib: the budgets leave no time inside the partition")

    plist = ports(a.netlist, a.top)
    widths = sorted({abs(r[0] - r[1]) + 1 for _, _, r in plist if r})
    # Library header, units ps and fF as in the ASAP7 Liberty
    L = []
    w = L.append
    w(f"/* Budget view of {a.top}, written by scripts/budget_lib.py from {a.netlist}.")
    w(f"   {a.clock} {a.period:g} ps, uncertainty {a.uncertainty:g} ps; inputs due {setup:g} ps before")
    w(f"   the edge (outside budget {a.input:g} ps), outputs {clk_to_out:g} ps after it (outside budget")
    w(f"   {a.output:g} ps). A stand-in until the partition's own views exist. */")
    w(f"library ({a.top}_budget) {{")
    w("  delay_model : table_lookup;")
    w('  time_unit : "1ps";')
    w('  voltage_unit : "1V";')
    w('  current_unit : "1mA";')
    w('  leakage_power_unit : "1pW";')
    w('  pulling_resistance_unit : "1kohm";')
    w("  capacitive_load_unit (1, ff);")
    w("  nom_process : 1;")
    w("  nom_temperature : 100;")
    w("  nom_voltage : 0.63;")
    w("  default_max_transition : 320;")
    for bw in widths:
        w(f"  type (bus{bw}) {{ base_type : array; data_type : bit; bit_width : {bw}; bit_from : {bw - 1}; bit_to : 0; downto : true; }}")
    w(f"  cell ({a.top}) {{")
    w(f"    area : {a.area:g};")
    w("    dont_use : true;")
    w("    dont_touch : true;")

    def timing_in():
        return [
            "      timing () {",
            f'        related_pin : "{a.clock}";',
            "        timing_type : setup_rising;",
            f'        rise_constraint (scalar) {{ values ("{setup:g}"); }}',
            f'        fall_constraint (scalar) {{ values ("{setup:g}"); }}',
            "      }",
            "      timing () {",
            f'        related_pin : "{a.clock}";',
            "        timing_type : hold_rising;",
            '        rise_constraint (scalar) { values ("0"); }',
            '        fall_constraint (scalar) { values ("0"); }',
            "      }",
        ]

    def timing_out():
        return [
            "      timing () {",
            f'        related_pin : "{a.clock}";',
            "        timing_type : rising_edge;",
            f'        cell_rise (scalar) {{ values ("{clk_to_out:g}"); }}',
            f'        cell_fall (scalar) {{ values ("{clk_to_out:g}"); }}',
            f'        rise_transition (scalar) {{ values ("{a.transition:g}"); }}',
            f'        fall_transition (scalar) {{ values ("{a.transition:g}"); }}',
            "      }",
        ]

    # Pins and buses
    for name, direction, rng in plist:
        if name == a.clock:
            w(f"    pin ({name}) {{ direction : input; clock : true; capacitance : {a.pin_cap:g}; }}")
            continue
        head = f"    bus ({name}) {{ bus_type : bus{abs(rng[0] - rng[1]) + 1};" if rng else f"    pin ({name}) {{"
        w(head)
        w(f"      direction : {direction};")
        if name in a.untimed:
            w(f"      capacitance : {a.pin_cap:g};" if direction == "input" else "      max_capacitance : 100;")
        elif direction == "input":
            w(f"      capacitance : {a.pin_cap:g};")
            L.extend(timing_in())
        else:
            w("      max_capacitance : 100;")
            L.extend(timing_out())
        w("    }")
    w("  }")
    w("}")
    with open(a.out, "w") as f:
        f.write("\n".join(L) + "\n")
    print(f"budget_lib: wrote {a.out}: {len(plist)} ports, setup {setup:g} ps, clock to output {clk_to_out:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
