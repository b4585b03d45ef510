#!/usr/bin/env python3
"""Writes Verilog models of the kit cells that a netlist uses, from the Liberty functions."""
import argparse
import gzip
import re
import sys

# Sequential and tie cells map onto the models in cells.sv
SEQUENTIAL = [
    (r"^SDFH", "scan_cell_sdfh", "QN", ["D", "SE", "SI", "CLK"]),
    (r"^DFFHQN", "scan_cell_dffhqn", "QN", ["D", "CLK"]),
    (r"^DFFASRHQN", "scan_cell_dffasrhqn", "QN", ["D", "RESETN", "SETN", "CLK"]),
    (r"^DLL", "scan_cell_dll", "Q", ["D", "CLK"]),
    (r"^ICG", "scan_cell_icg", "GCLK", ["ENA", "SE", "CLK"]),
]
TIES = {"TIEHI": ("H", "1'b1"), "TIELO": ("L", "1'b0")}


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    cell = pin = None
    with opener(path, "rt") as lines:
        for line in lines:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}})
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match and cell is not None:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell is not None and pin is not None:
                if match.group(1) == "input" and pin not in cell["inputs"]:
                    cell["inputs"].append(pin)
                elif match.group(1) == "output":
                    cell["outputs"].setdefault(pin, None)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell is not None and pin in cell["outputs"]:
                cell["outputs"][pin] = match.group(1)
    return cells


def verilog_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z]\w*)\b", r"\1", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--skip", action="append", default=[])
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    used = set()
    defined = set()
    for path in args.netlist:
        text = open(path).read()
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        used.update(re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", text, re.M))
    used -= defined | set(args.skip) | {"module", "input", "output", "wire", "assign"}

    cells = {}
    for path in args.lib:
        cells.update(read_liberty(path))

    models = []
    missing = []
    for name in sorted(used):
        sequential = next((entry for entry in SEQUENTIAL if re.match(entry[0], name)), None)
        tie = next((TIES[key] for key in TIES if name.startswith(key)), None)
        if sequential:
            _, model, output, inputs = sequential
            ports = ", ".join([f"output wire {output}"] + [f"input wire {pin}" for pin in inputs])
            connections = ", ".join(f".{pin}({pin})" for pin in [output] + inputs)
            models.append(f"module {name} ({ports});\n  {model} u_model ({connections});\nendmodule\n")
        elif tie:
            models.append(f"module {name} (output wire {tie[0]});\n  assign {tie[0]} = {tie[1]};\nendmodule\n")
        elif name.startswith("TAPCELL"):
            models.append(f"module {name} ();\nendmodule\n")
        elif name in cells and cells[name]["outputs"] and all(cells[name]["outputs"].values()):
            cell = cells[name]
            ports = [f"input wire {pin}" for pin in cell["inputs"]]
            ports += [f"output wire {pin}" for pin in cell["outputs"]]
            body = "".join(f"  assign {pin} = {verilog_expression(function)};\n"
                           for pin, function in cell["outputs"].items())
            models.append(f"module {name} ({', '.join(ports)});\n{body}endmodule\n")
        else:
            missing.append(name)
    if missing:
        print(f"cell_models: no model for {', '.join(missing)}", file=sys.stderr)
        return 1
    with open(args.out, "w") as out:
        out.write("// Cell models written from the Liberty functions\n\n")
        out.write("\n".join(models))
    print(f"cell_models: {len(models)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
