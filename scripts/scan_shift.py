#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift testbench for every scan chain of a netlist
# ============================================================================

import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402

PERIOD_NS = 10.0
# Bits that each chain shows at its scan_out after it has filled
CHECKED_BITS = 64


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
def port_index(text, port):
    match = re.fullmatch(re.escape(port) + r"\[(\d+)\]", text)
    if not match:
        raise ValueError("chain end %r is not a bit of %s" % (text, port))
    return int(match.group(1))


def read_chains(path):
    """Chains of a chain file as dicts: index, length, parity, flops. Every
    flop inverts when the file says that the chain runs through QN."""
    with open(path) as f:
        data = json.load(f)
    inverting = data.get("flop_output") == "QN"
    chains = []
    for chain in data["chains"]:
        index = chain["index"]
        if port_index(chain["scan_in"], "scan_in") != index or port_index(chain["scan_out"], "scan_out") != index:
            raise ValueError("%s: chain %d does not run from scan_in[%d] to scan_out[%d]" % (path, index, index, index))
        if chain["length"] != len(chain["flops"]) or len(chain["link_inversions"]) != chain["length"] + 1:
            raise ValueError("%s: chain %d lists %d flops and %d links for length %d"
                             % (path, index, len(chain["flops"]), len(chain["link_inversions"]), chain["length"]))
        parity = (sum(chain["link_inversions"]) + (chain["length"] if inverting else 0)) % 2
        chains.append({"index": index, "length": chain["length"], "parity": parity, "flops": chain["flops"]})
    return chains


def read_domains(path):
    with open(path) as f:
        return {chain["index"]: chain["clock"] for chain in json.load(f)["chains"]}


def check_flops(module, chains, what):
    """Every listed flop must be a scan cell of the netlist."""
    cells = {instance.name: instance.cell for instance in module.instances}
    for chain in chains:
        for flop in chain["flops"]:
            if not re.match(r"SDF[HL]x", cells.get(flop, "")):
                raise ValueError("%s chain %d: %s is not a scan flop of the netlist (%s)"
                                 % (what, chain["index"], flop, cells.get(flop, "missing")))


def partition_chains(top, graph, partition, inner, clock):
    """Top chains that pass through the partition's instances. Each port
    bit is followed through buffers and inverters to the instance pin that
    it reaches, and back out again."""
    found = []
    for bit in top.bits_of("scan_in"):
        reached = gate_sim.fanout_tree(graph, bit)
        pins = []
        for net, inversions in reached.items():
            for instance, pin, index in graph.loads.get(net, []):
                if instance.cell == partition and pin == "scan_in":
                    pins.append((instance, index, inversions))
        if not pins:
            continue
        if len(pins) != 1:
            raise ValueError("scan_in[%d] reaches %d partition scan pins" % (bit[1], len(pins)))
        instance, index, into = pins[0]
        out_bit = instance.pins["scan_out"][2][len(instance.pins["scan_out"][2]) - 1 - index]
        ends = [(net, inversions) for net, inversions in gate_sim.fanout_tree(graph, out_bit).items()
                if net[0] == "scan_out"]
        if len(ends) != 1 or ends[0][0][1] != bit[1]:
            raise ValueError("%s.scan_out[%d] does not reach scan_out[%d] alone: %s"
                             % (instance.name, index, bit[1], ends))
        own = inner[index]
        found.append({"index": bit[1], "length": own["length"], "clock": clock,
                      "parity": (own["parity"] + into + ends[0][1]) % 2,
                      "through": "%s chain %d" % (instance.name, index)})
    return found


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def pattern(top, index, cycles, length):
    """Random bits, the same on every run, whose checked part holds both
    values and both transitions."""
    generator = random.Random("%s:%d" % (top, index))
    while True:
        bits = [generator.randint(0, 1) for _ in range(cycles)]
        window = "".join(map(str, bits[:cycles - length]))
        if all(part in window for part in ("0", "1", "01", "10")):
            return bits


def port_default(name, clocks, resets):
    if name in clocks:
        return None
    if name == "scan_en" or name in resets:
        return "1'b1"
    if name == "scan_in":
        return "'x"
    return "'0"


def write_testbench(path, top, module, chains, clocks, resets):
    cycles = max(chain["length"] for chain in chains) + CHECKED_BITS
    count = module.width("scan_in")
    by_index = {chain["index"]: chain for chain in chains}
    if sorted(by_index) != list(range(count)):
        missing = sorted(set(range(count)) - set(by_index))
        raise ValueError("%s: scan_in has %d bits, chains missing for %s" % (top, count, missing))

    lines = ["// generated by scripts/scan_shift.py", "`timescale 1ns/1ps", "",
             "module scan_shift_tb;", "",
             "    localparam int CHAINS = %d;" % count,
             "    localparam int CYCLES = %d;" % cycles, ""]

    # ports
    for name in module.port_order:
        direction = module.ports[name]
        width = module.width(name)
        vector = "[%d:0] " % (width - 1) if width > 1 else ""
        if direction == "output":
            lines.append("    wire  %s%s;" % (vector, name))
        else:
            value = port_default(name, clocks, resets)
            lines.append("    logic %s%s = %s;" % (vector, name, value if value else "1'b0"))
    lines += ["", "    %s dut (" % top]
    lines.append(",\n".join("        .%s(%s)" % (name, name) for name in module.port_order))
    lines += ["    );", ""]

    # clocks, the second a quarter period late
    for number, clock in enumerate(clocks):
        lines.append("    initial begin")
        if number:
            lines.append("        #%.3f;" % (PERIOD_NS * number / 4))
        lines.append("        forever #%.3f %s = ~%s;" % (PERIOD_NS / 2, clock, clock))
        lines.append("    end")
    lines.append("")

    # chain table
    lines += ["    int          length [CHAINS];",
              "    bit          parity [CHAINS];",
              "    string       clock_name [CHAINS];",
              "    string       through [CHAINS];",
              "    bit [CYCLES-1:0] bits [CHAINS];",
              "    int          checked [CHAINS];",
              "    int          mismatches [CHAINS];",
              "    int          early [CHAINS];",
              "    int          first_bad [CHAINS];",
              "    logic        first_seen [CHAINS];",
              "    logic        first_want [CHAINS];",
              "    int          domains_done;", "",
              "    initial begin"]
    for index in range(count):
        chain = by_index[index]
        bits = pattern(top, index, cycles, chain["length"])
        literal = "".join(str(b) for b in reversed(bits))
        lines.append("        length[%d] = %d; parity[%d] = %d; clock_name[%d] = \"%-10s\"; through[%d] = \"%s\";"
                     % (index, chain["length"], index, chain["parity"], index, chain["clock"],
                        index, "  " + chain["through"] if "through" in chain else ""))
        lines.append("        bits[%d] = %d'b%s;" % (index, cycles, literal))
    lines += ["        foreach (first_bad[chain]) first_bad[chain] = -1;", "    end", ""]

    # one shift process per clock
    lines += ["    // Sample scan_out before the pattern bit of the same cycle is driven.",
              "    task automatic shift_cycle(int chain, int cycle);",
              "        logic seen;",
              "        logic want;",
              "        seen = scan_out[chain];",
              "        if (cycle < length[chain]) begin",
              "            if (seen !== 1'bx) early[chain]++;",
              "        end else begin",
              "            want = bits[chain][cycle - length[chain]] ^ parity[chain];",
              "            checked[chain]++;",
              "            if (seen !== want) begin",
              "                if (mismatches[chain] == 0) begin",
              "                    first_bad[chain]  = cycle;",
              "                    first_seen[chain] = seen;",
              "                    first_want[chain] = want;",
              "                end",
              "                mismatches[chain]++;",
              "            end",
              "        end",
              "        scan_in[chain] = bits[chain][cycle];",
              "    endtask", ""]
    for clock in clocks:
        members = [str(i) for i in range(count) if by_index[i]["clock"] == clock]
        if not members:
            continue
        lines += ["    initial begin : shift_%s" % clock,
                  "        static int members [] = '{%s};" % ", ".join(members),
                  "        for (int cycle = 0; cycle < CYCLES; cycle++) begin",
                  "            @(negedge %s);" % clock,
                  "            foreach (members[m]) shift_cycle(members[m], cycle);",
                  "        end",
                  "        domains_done++;",
                  "    end", ""]
    used = len({by_index[i]["clock"] for i in range(count)})

    # verdict
    lines += ["    initial begin",
              "        int failed;",
              "        wait (domains_done == %d);" % used,
              "        for (int chain = 0; chain < CHAINS; chain++) begin",
              "            if (mismatches[chain] == 0 && early[chain] == 0 && checked[chain] == CYCLES - length[chain]) begin",
              "                $display(\"scan shift: chain %2d  %s  %4d flops  parity %0d  %0d bits  pass%s\",",
              "                         chain, clock_name[chain], length[chain], parity[chain], checked[chain], through[chain]);",
              "            end else begin",
              "                failed++;",
              "                $display(\"scan shift: chain %2d  %s  %4d flops  parity %0d  FAIL: %0d of %0d bits wrong, first at cycle %0d (scan_out %b, expected %b), %0d known before the chain filled%s\",",
              "                         chain, clock_name[chain], length[chain], parity[chain], mismatches[chain], checked[chain],",
              "                         first_bad[chain], first_seen[chain], first_want[chain], early[chain], through[chain]);",
              "            end",
              "        end",
              "        if (failed) begin",
              "            $error(\"scan shift: %0d of %0d chains FAIL\", failed, CHAINS);",
              "        end else begin",
              "            $display(\"scan shift: all %%0d chains PASS, %%0d cycles at %.1f ns\", CHAINS, CYCLES);" % PERIOD_NS,
              "        end",
              "        $finish;",
              "    end", "",
              "    initial begin",
              "        #(%d);" % int((cycles + 8) * PERIOD_NS),
              "        $error(\"scan shift: watchdog, the shift did not end\");",
              "        $finish;",
              "    end", "",
              "endmodule"]
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")
    return cycles


# ----------------------------------------------------------------------------
# Broken link
# ----------------------------------------------------------------------------
def break_link(netlist, module, chain, out_path):
    """Copy of the netlist in which the middle flop of a chain takes its
    scan input from a constant."""
    flop_name = chain["flops"][chain["length"] // 2]
    flop = next(instance for instance in module.instances if instance.name == flop_name)
    start, end, _ = flop.pins["SI"]
    with open(out_path, "w") as f:
        f.write(gate_sim.rewrite(netlist.text, [(start, end, "1'b0")]))
    return flop_name


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan shift testbench")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the top module")
    parser.add_argument("--chains", required=True, help="chain file of the top module")
    parser.add_argument("--domains", help="clock of each chain, else the first clock")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--partition", help="module name of a partition whose chains pass through the top")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-chains")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--break-chain", type=int, help="break one link of this chain of the top module")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    netlist = gate_sim.Netlist(args.netlist)
    module = netlist.modules[args.top]
    chains = read_chains(args.chains)
    check_flops(module, chains, args.top)
    domains = read_domains(args.domains) if args.domains else {}
    for chain in chains:
        chain["clock"] = domains.get(chain["index"], args.clock[0])

    sources = [args.cells] + gate_sim.MACRO_MODELS
    if args.partition:
        inner = read_chains(args.partition_chains)
        directions = gate_sim.cell_directions(sources + [args.partition_netlist])
        graph = gate_sim.Graph(module, directions)
        through = partition_chains(module, graph, args.partition, inner, args.clock[0])
        print("scan shift: %d chains pass through %d instances of %s"
              % (len(through), len({c["through"].split()[0] for c in through}), args.partition))
        chains += through
        sources.append(args.partition_netlist)

    design = args.netlist
    if args.break_chain is not None:
        design = os.path.join(args.out, "broken_%s.v" % args.top)
        chain = next(c for c in chains if c["index"] == args.break_chain)
        flop = break_link(netlist, module, chain, design)
        print("scan shift: chain %d broken at %s, its scan input held low" % (args.break_chain, flop))
    sources.append(design)

    cycles = write_testbench(os.path.join(args.out, "scan_shift_tb.sv"), args.top, module, chains,
                             args.clock, args.reset)
    with open(os.path.join(args.out, "files.f"), "w") as f:
        f.write("\n".join(sources + [os.path.join(args.out, "scan_shift_tb.sv")]) + "\n")

    lengths = sorted({chain["length"] for chain in chains})
    print("scan shift: %s, %d chains of %s flops, %d cycles" % (args.top, len(chains),
          " to ".join(str(n) for n in (lengths[0], lengths[-1])) if len(lengths) > 1 else lengths[0], cycles))


if __name__ == "__main__":
    sys.exit(main())
