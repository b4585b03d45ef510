#!/usr/bin/env python3
"""Check that each clock divider's state register takes run from a register.

The divided clock is the state register's output, so run must change only just
after a clk edge. In a gate-level netlist we follow the run input of every
next-state gate of a divider back through buffers and inverters. It passes
only when the first other cell is a flip-flop without asynchronous set or
clear, on the same clock root as the state register.
"""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
ASYNC_PINS = {"SETN", "RESETN", "SET", "RESET", "CLR", "PRE"}
# Next-state gates of each ratio and their run pin
RUN_GATES = {r"\.g_ratio4\.u_next0$": "B", r"\.g_ratio4\.u_next1$": "B", r"\.g_ratio2\.u_next$": "B"}
STATE_FLOPS = r"\.g_ratio[24]\.u_state\d?$"


def read_netlist(path):
    text = open(path).read()
    body = text.split("endmodule")
    cells = {}
    for block in body:
        for master, name, pins in CELL.findall(block):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            connections = dict(PIN.findall(pins))
            if not connections:
                continue
            cells[name.lstrip("\\")] = (master, connections)
    return cells


def is_buffer(master):
    return re.match(r"^(BUF|HB|INV|CKINV)", master) is not None


def drivers(cells):
    table = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                table[net] = (name, pin)
    return table


def trace(net, cells, driver_of, limit=64):
    """Cells passed and the first driver that is not a buffer or inverter."""
    passed = []
    for _ in range(limit):
        if net not in driver_of:
            return passed, None, net
        name, pin = driver_of[net]
        master, pins = cells[name]
        if not is_buffer(master):
            return passed, name, net
        passed.append(name)
        net = pins.get("A")
        if net is None:
            return passed, name, net
    raise SystemExit(f"divider run: trace of {net} longer than {limit} cells")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+")
    args = parser.parse_args()
    failures = 0
    for path in args.netlist:
        cells = read_netlist(path)
        driver_of = drivers(cells)
        gates = [(name, pin) for name in cells for pattern, pin in RUN_GATES.items() if re.search(pattern, name)]
        if not gates:
            print(f"FAIL {path}: no divider next-state gate found")
            failures += 1
            continue
        for gate, pin in sorted(gates):
            prefix = gate.rsplit(".g_ratio", 1)[0]
            master, pins = cells[gate]
            net = pins.get(pin)
            if net is None:
                print(f"FAIL {path}: {gate} has no pin {pin}")
                failures += 1
                continue
            passed, source, source_net = trace(net, cells, driver_of)
            chain = " <- ".join(passed) if passed else "direct"
            if source is None:
                print(f"FAIL {path}: {gate}/{pin} net {net}: no driver found ({chain})")
                failures += 1
                continue
            source_master, source_pins = cells[source]
            state = [name for name in cells if name.startswith(prefix + ".") and re.search(STATE_FLOPS, name)]
            problems = []
            if not source_master.startswith("DFF") and not source_master.startswith("SDF"):
                problems.append(f"driven by {source_master}, not a flip-flop")
            async_pins = sorted(ASYNC_PINS & set(source_pins))
            if async_pins:
                problems.append(f"the source register has asynchronous set or clear ({', '.join(async_pins)})")
            if not state:
                problems.append(f"no state register under {prefix}")
            elif "CLK" in source_pins:
                root = trace(source_pins["CLK"], cells, driver_of)[2]
                state_root = trace(cells[state[0]][1]["CLK"], cells, driver_of)[2]
                if root != state_root:
                    problems.append(f"source clock root {root} is not the state register's {state_root}")
            verdict = "FAIL" if problems else "PASS"
            failures += bool(problems)
            print(f"{verdict} {path}: {gate}/{pin} <- {chain} <- {source} ({source_master}/{driver_of[source_net][1]})"
                  + ("" if not problems else ": " + "; ".join(problems)))
    print("divider run: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
