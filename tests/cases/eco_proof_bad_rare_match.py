#!/usr/bin/env python3
"""Bad input for the ECO search: a routed net that agrees with a net of the
new netlist on every random pattern and differs in one state of a 32-bit key.
The search must refuse that match and copy the gate instead."""

import argparse
import os
import subprocess
import sys

KEY = 0xA5A55A5A


def key_compare(lines, prefix):
    """AND tree of the key register bits against KEY; the registers hold the
    inverse at QN, so a 1 bit takes an inverter."""
    terms = []
    for bit in range(32):
        if KEY >> bit & 1:
            lines.append(f"  INVx1_ASAP7_75t_R {prefix}inv_{bit} (.A(key_qn[{bit}]), .Y({prefix}bit_{bit}));")
        else:
            lines.append(f"  assign {prefix}bit_{bit} = key_qn[{bit}];")
        terms.append(f"{prefix}bit_{bit}")
    level = 0
    while len(terms) > 1:
        grouped = []
        for index in range(0, len(terms), 4):
            group = terms[index:index + 4]
            name = f"{prefix}and_{level}_{index // 4}"
            if len(group) == 4:
                lines.append(f"  AND4x1_ASAP7_75t_R {prefix}g_{level}_{index // 4} (.A({group[0]}), .B({group[1]}), "
                             f".C({group[2]}), .D({group[3]}), .Y({name}));")
            elif len(group) == 2:
                lines.append(f"  AND2x2_ASAP7_75t_R {prefix}g_{level}_{index // 4} (.A({group[0]}), .B({group[1]}), .Y({name}));")
            else:
                lines.append(f"  assign {name} = {group[0]};")
            grouped.append(name)
        terms = grouped
        level += 1
    return terms[0]


def netlist(routed):
    lines = ["module rare (clk, in_a, in_b, out_q, out_key);",
             "  input clk, in_a, in_b;", "  output out_q, out_key;",
             "  wire [31:0] key_qn;", "  wire b0_qn, b1_qn, q_qn, q_d, rare_n, candidate, common, key_hit;"]
    wires = [f"{prefix}bit_{bit}" for prefix in ("k_",) for bit in range(32)]
    wires += [f"k_and_{level}_{index}" for level in range(3) for index in range(8)]
    lines.append("  wire " + ", ".join(wires) + ";")
    for bit in range(32):
        lines.append(f"  DFFHQNx1_ASAP7_75t_R key_reg_{bit} (.CLK(clk), .D(in_a), .QN(key_qn[{bit}]));")
    lines.append("  DFFHQNx1_ASAP7_75t_R b0_reg (.CLK(clk), .D(in_a), .QN(b0_qn));")
    lines.append("  DFFHQNx1_ASAP7_75t_R b1_reg (.CLK(clk), .D(in_b), .QN(b1_qn));")
    lines.append("  DFFHQNx1_ASAP7_75t_R q_reg (.CLK(clk), .D(q_d), .QN(q_qn));")
    hit = key_compare(lines, "k_")
    lines.append(f"  assign key_hit = {hit};")
    lines.append("  assign out_key = key_hit;")
    lines.append("  assign out_q = q_qn;")
    if routed:
        lines.append("  INVx1_ASAP7_75t_R rare_inv (.A(key_hit), .Y(rare_n));")
        lines.append("  AND3x1_ASAP7_75t_R candidate_and (.A(b0_qn), .B(b1_qn), .C(rare_n), .Y(candidate));")
        lines.append("  AND2x2_ASAP7_75t_R sink_and (.A(candidate), .B(in_a), .Y(q_d));")
    else:
        lines.append("  AND2x2_ASAP7_75t_R common_and (.A(b0_qn), .B(b1_qn), .Y(common));")
        lines.append("  OR2x2_ASAP7_75t_R sink_or (.A(common), .B(in_b), .Y(q_d));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--search", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    paths = {name: os.path.join(arguments.out, name) for name in ("routed.v", "new.v", "routed.def", "patch.tcl", "patch.txt")}
    with open(paths["routed.v"], "w") as handle:
        handle.write(netlist(True))
    with open(paths["new.v"], "w") as handle:
        handle.write(netlist(False))
    with open(paths["routed.def"], "w") as handle:
        handle.write("VERSION 5.8 ;\nDESIGN rare ;\nCOMPONENTS 0 ;\nEND COMPONENTS\nEND DESIGN\n")
    command = [sys.executable, arguments.search, "--top", "rare", "--routed", paths["routed.v"],
               "--routed-def", paths["routed.def"], "--new", paths["new.v"], "--prefix", "eco_",
               "--tcl", paths["patch.tcl"], "--report", paths["patch.txt"]]
    for lib in arguments.lib:
        command += ["--lib", lib]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(arguments.out, "search.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        print(f"eco_proof_bad_rare_match: the search failed (exit {result.returncode}), see {arguments.out}/search.log")
        return 1
    report = open(paths["patch.txt"]).read()
    script = open(paths["patch.tcl"]).read()
    refused = "refuted match: new net common against routed net candidate" in report
    used = "eco_routed_net inst {candidate_and}" in script
    if refused and not used:
        print("eco_proof_bad_rare_match: the rare-state match is refused as it must be")
        return 0
    if refused:
        print("eco_proof_bad_rare_match: NOT caught (refuted, but the script still reads candidate_and)")
    else:
        print("eco_proof_bad_rare_match: NOT caught (the match of common to candidate was not refuted)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
