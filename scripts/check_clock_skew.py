#!/usr/bin/env python3
# ============================================================================
# check_clock_skew.py : clock means of the top and its partition copies
# ============================================================================

import argparse
import re
import sys

# Bound on the gap between the top's mean register arrival and a partition
# copy's. The partition's port budgets (450 ps outside in func) count from
# its own registers' mean, and the top's from the top's, so every path
# across the edge gains the gap at setup and loses it at hold, or the other
# way round, against what each level was timed with alone. The gap may be
# at most 5% of the period: 45.45 ps at core_clk's 909 ps, 41.65 ps at the
# grade's 833 ps and 200 ps at fabric_clk's 4 ns. Sign-off's floor of 30 ps
# for the registers at the ports is not applied to the means.
BOUND_SHARE = 0.05

LINES = {
    "session": re.compile(r"session (func|shift) (SS|TT|FF)$"),
    "partitions": re.compile(r"partitions((?: \S+)+)$"),
    "unannotated": re.compile(r"unannotated (\d+)$"),
    "clock": re.compile(r"clock (\S+) period ([\d.]+)$"),
    "unreached": re.compile(r"unreached (\S+) (\d+)$"),
    "sinks": re.compile(r"sinks (\S+) (\S+) (register|sram) count (\d+) min (-?[\d.]+) max (-?[\d.]+) "
                        r"mean (-?[\d.]+)$"),
    "port": re.compile(r"port (\S+) (\S+) latency (-?[\d.]+)$"),
    "end": re.compile(r"end$"),
}


def read_summary(path):
    """Facts of one corner; ValueError where the file is cut or a line is unknown."""
    facts = {"clocks": {}, "sinks": {}, "ports": {}, "unreached": {}}
    with open(path) as f:
        lines = [line.rstrip("\n") for line in f if line.strip()]
    for line in lines:
        kind = line.split(" ", 1)[0]
        found = LINES.get(kind) and LINES[kind].match(line)
        if not found:
            raise ValueError(f"{path}: line not understood: {line}")
        if kind == "session":
            facts["mode"], facts["corner"] = found.groups()
        elif kind == "partitions":
            facts["partitions"] = found.group(1).split()
        elif kind == "unannotated":
            facts["unannotated"] = int(found.group(1))
        elif kind == "clock":
            facts["clocks"][found.group(1)] = float(found.group(2))
        elif kind == "unreached":
            facts["unreached"][found.group(1)] = int(found.group(2))
        elif kind == "sinks":
            clock, level, sink, count, low, high, mean = found.groups()
            facts["sinks"][(clock, level, sink)] = (int(count), float(low), float(high), float(mean))
        elif kind == "port":
            facts["ports"][(found.group(1), found.group(2))] = float(found.group(3))
        elif kind == "end":
            facts["end"] = True
    for key in ("mode", "partitions", "unannotated", "end"):
        if key not in facts:
            raise ValueError(f"{path}: no '{key}' line, the session did not finish its summary")
    if not facts["clocks"]:
        raise ValueError(f"{path}: no clock")
    return facts


def main():
    parser = argparse.ArgumentParser(description="clock means of the top and its partition copies")
    parser.add_argument("summaries", nargs="+", help="skew.summary of each corner")
    args = parser.parse_args()

    try:
        corners = [read_summary(path) for path in args.summaries]
    except (OSError, ValueError) as error:
        print(f"clock-skew: could not judge: {error}")
        return 2

    failures = []
    for facts in corners:
        corner = facts["corner"]
        if facts["unannotated"]:
            failures.append(f"{corner}: {facts['unannotated']} nets or partition pins without parasitics "
                            "(annotation.rpt)")
        for clock, period in facts["clocks"].items():
            bound = BOUND_SHARE * period
            print(f"{clock} at {corner}: latency from the clock's edge at its port, period {period:.1f} ps, "
                  f"bound on the means {bound:.2f} ps")
            print(f"  {'level':<11}  {'sinks':<8}  {'count':>6}  {'min (ps)':>9}  {'max (ps)':>9}  {'mean (ps)':>9}  "
                  f"{'skew (ps)':>9}  {'port (ps)':>9}  {'inside (ps)':>11}")
            top = facts["sinks"].get((clock, "top", "register"))
            if facts["unreached"].get(clock):
                failures.append(f"{clock} at {corner}: {facts['unreached'][clock]} register clock pins without "
                                "an arrival")
            for level in ["top"] + facts["partitions"]:
                for sink in ("register", "sram"):
                    row = facts["sinks"].get((clock, level, sink))
                    if not row:
                        continue
                    count, low, high, mean = row
                    skew = port = inside = ""
                    if top and level != "top":
                        skew = f"{mean - top[3]:+.2f}"
                    if (clock, level) in facts["ports"]:
                        port = facts["ports"][(clock, level)]
                        inside = f"{mean - port:.2f}"
                        port = f"{port:.2f}"
                    print(f"  {level:<11}  {sink:<8}  {count:>6d}  {low:>9.2f}  {high:>9.2f}  {mean:>9.2f}  "
                          f"{skew:>9}  {port:>9}  {inside:>11}")
                    if sink != "register" or level == "top":
                        continue
                    if not top:
                        failures.append(f"{clock} at {corner}: {level} has registers and the top none to compare")
                    elif abs(mean - top[3]) > bound:
                        failures.append(f"{clock} at {corner}: {level} mean {mean:.2f} ps is {mean - top[3]:+.2f} ps "
                                        f"from the top's {top[3]:.2f} ps, over the {bound:.2f} ps bound")
            if not any(key[0] == clock and key[1] != "top" for key in facts["sinks"]):
                print(f"  {clock} reaches no partition register, so only its figures are given")

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"clock-skew: {'FAILED' if failures else 'passed'} ({len(corners)} corners)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
