#!/usr/bin/env python3
"""Writes each chain's length and inversion from a chain report as SystemVerilog parameters."""
import re
import sys

lengths = {}
inverted = {}
for line in open(sys.argv[1]):
    match = re.match(r"^(\d+)\s+(\d+)\s+(\d+)\s+(yes|no)\s+\d+\s", line)
    if match:
        chain = int(match.group(1))
        lengths[chain] = int(match.group(3))
        inverted[chain] = 1 if match.group(4) == "yes" else 0
if sorted(lengths) != list(range(8)):
    sys.exit(f"chain_header: {sys.argv[1]} does not list chains 0 to 7")
with open(sys.argv[2], "w") as out:
    out.write("localparam int CHAIN_LENGTH [8] = '{%s};\n" % ", ".join(str(lengths[k]) for k in range(8)))
    out.write("localparam bit CHAIN_INVERTED [8] = '{%s};\n" % ", ".join(str(inverted[k]) for k in range(8)))
