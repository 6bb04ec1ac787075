#!/usr/bin/env python3
# ============================================================================
# x_check.py : file list and spoiled netlist for the unknown-output check
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402

SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ICG)")


# ----------------------------------------------------------------------------
# Reset removal
# ----------------------------------------------------------------------------
def drop_reset(netlist, module, directions, output, reset_port, out_path):
    """Copy of the netlist in which the register behind an output no longer
    sees the registered reset. Every pin in the register's input logic that
    reads the reset register, directly or through buffers and inverters, is
    tied to the level that the reset has while released."""
    graph = gate_sim.Graph(module, directions)

    register, pin, _ = gate_sim.source_of(graph, (output, None))
    if register is None or not SEQUENTIAL.match(register.cell):
        raise ValueError("%s is not driven by a register" % output)

    # the register that takes the reset pin
    takers = []
    for net in gate_sim.fanout_tree(graph, (reset_port, None)):
        takers += [inst for inst, load_pin, _ in graph.loads.get(net, []) if load_pin == "D"]
    if len(takers) != 1:
        raise ValueError("%s is registered by %d flops" % (reset_port, len(takers)))
    reset_register = takers[0]

    # Its QN is low while the reset is released.
    released = {net: inversions % 2
                for net, inversions in gate_sim.fanout_tree(graph, reset_register.pins["QN"][2][0]).items()}

    edits = []
    seen = set()
    frontier = [register.pins["D"][2][0]]
    while frontier:
        bit = frontier.pop()
        if bit in seen or bit[0] == "const":
            continue
        seen.add(bit)
        found = graph.driver.get(bit)
        if found is None:
            continue
        instance = found[0]
        if SEQUENTIAL.match(instance.cell):
            continue
        for input_pin, (start, end, bits) in instance.pins.items():
            if directions[instance.cell].get(input_pin) != "input" or len(bits) != 1:
                continue
            if bits[0] in released:
                edits.append((start, end, "1'b%d" % released[bits[0]]))
            else:
                frontier.append(bits[0])
    if not edits:
        raise ValueError("no reset term found in the input logic of %s" % register.name)
    with open(out_path, "w") as f:
        f.write(gate_sim.rewrite(netlist.text, sorted(set(edits))))
    return register.name, reset_register.name, len(set(edits))


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Unknown-output check of a netlist")
    parser.add_argument("--netlist", action="append", required=True, help="netlists, the level's own last")
    parser.add_argument("--top", required=True, help="module of the level's own netlist")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--drop-reset", metavar="OUTPUT", help="remove the reset of the register behind OUTPUT")
    parser.add_argument("--reset", help="reset port, registered once, that --drop-reset removes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    netlists = list(args.netlist)
    if args.drop_reset:
        netlist = gate_sim.Netlist(netlists[-1])
        directions = gate_sim.cell_directions([args.cells] + gate_sim.MACRO_MODELS)
        spoiled = os.path.join(args.out, "no_reset_%s.v" % args.top)
        register, reset_register, pins = drop_reset(netlist, netlist.modules[args.top], directions,
                                                    args.drop_reset, args.reset, spoiled)
        print("x check: %s no longer reset (%d pins from %s tied released)" % (register, pins, reset_register))
        netlists[-1] = spoiled

    with open(os.path.join(args.out, "files.f"), "w") as f:
        f.write("\n".join([args.cells] + gate_sim.MACRO_MODELS + netlists + [args.testbench]) + "\n")


if __name__ == "__main__":
    sys.exit(main())
