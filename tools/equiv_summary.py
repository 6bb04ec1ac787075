#!/usr/bin/env python3
# ============================================================================
# equiv_summary.py : verdict and figures of an eqcheck report
# ============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="verdict and figures of an eqcheck report")
    parser.add_argument("report")
    parser.add_argument("--name", required=True, help="prefix of every line")
    args = parser.parse_args()

    try:
        with open(args.report) as f:
            report = json.load(f)
    except (OSError, ValueError) as error:
        print(f"{args.name}: no report ({error})")
        return 2

    resources = report.get("resources") or {}
    counted = report.get("counted") or {}
    stores = counted.get("stores") or ["?", "?"]
    print(f"{args.name}: {report.get('verdict')} (exit {report.get('exit_code')}), "
          f"{resources.get('wall_s', 0):.1f} s wall, {resources.get('cpu_s', 0):.0f} s CPU, "
          f"{resources.get('peak_rss_mb', 0)} MB peak")
    print(f"{args.name}: {counted.get('outputs_compared', 0)} outputs and "
          f"{counted.get('box_pins_compared', 0)} box pins compared, "
          f"registers {stores[0]} in the RTL and {stores[-1]} in the netlist")
    for assumption in report.get("assumes") or []:
        print(f"{args.name}: assumes {assumption}")
    if report.get("why"):
        print(f"{args.name}: {report['why']}")
    for reason in report.get("reasons") or []:
        print(f"{args.name}: {reason.get('code')}: {reason.get('detail')}")
    for difference in (report.get("comparison") or {}).get("differences") or []:
        print(f"{args.name}: differs at {difference.get('golden')} "
              f"(netlist {difference.get('candidate')}) in frame {difference.get('frames')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
