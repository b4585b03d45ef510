#!/usr/bin/env python3
"""Turns output ports of a flat Verilog netlist's top module into plain wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"drop_ports: {port} is not a port of {args.top}")
    kept = [name for name in names if name not in args.port]
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(kept) + text[end:]

    body_start = start + len(",\n    ".join(kept))
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in args.port:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: found {count} declarations of output {port}")
    sys.stdout.write(text[:body_start] + body + text[body_end:])


if __name__ == "__main__":
    main()
