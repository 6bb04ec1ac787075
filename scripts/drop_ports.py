#!/usr/bin/env python3
# ============================================================================
# drop_ports.py : copy of a gate netlist without some ports
# ============================================================================

import argparse
import re
import sys


def drop_ports(text, top, ports):
    headers = re.finditer(r"^[ \t]*module\s+(\S+?)\s*\((.*?)\);", text, re.M | re.S)
    module = next((m for m in headers if top in (None, m.group(1))), None)
    if not module:
        raise ValueError(f"no module {top or ''} with a port list")
    end = text.find("endmodule", module.end())
    if end < 0:
        raise ValueError(f"module {module.group(1)} has no endmodule")

    # Port list of the header
    names = [name.strip() for name in module.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"module {module.group(1)} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    header = f"module {module.group(1)} ({(',' + chr(10) + '    ').join(kept)});"

    # Direction lines become wires, unless a wire is declared already
    body = text[module.end():end]
    for port in ports:
        name = re.escape(port)
        direction = re.compile(rf"^(\s*)(?:input|output|inout)\b(\s*(?:\[[^\]]*\]\s*)?){name}\s*;", re.M)
        if not direction.search(body):
            raise ValueError(f"port {port} has no direction line of its own")
        if re.search(rf"^\s*wire\b\s*(?:\[[^\]]*\]\s*)?{name}\s*;", body, re.M):
            body = direction.sub("", body, count=1)
        else:
            body = direction.sub(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", body, count=1)

    return text[:module.start()] + header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="copy of a gate netlist without some ports")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--port", action="append", required=True, help="port to drop, repeated")
    parser.add_argument("--top", help="module to change, else the first")
    args = parser.parse_args()

    try:
        with open(args.netlist) as f:
            text = f.read()
        text = drop_ports(text, args.top, args.port)
    except (OSError, ValueError) as error:
        print(f"drop_ports: {error}", file=sys.stderr)
        return 2
    with open(args.out, "w") as f:
        f.write(text)
    print(f"drop_ports: {args.out} without {', '.join(args.port)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
