#!/usr/bin/env python3
"""Buffers between a functional patch's new loads and the routed nets they hang on."""

import argparse
import re
import sys
from collections import defaultdict

ROUTED_SET = re.compile(r"^set eco_routed\((\d+)\) \[eco_routed_net .*\]$")
ROUTED_TOUCHED = re.compile(r"^lappend eco_touched_nets \$eco_routed\((\d+)\)$")
ROUTED_LOAD = re.compile(r"^eco_connect (.+) \$eco_routed\((\d+)\)$")
SECTION = "# new nets and cells"


def fail(code, message):
    print(f"fanout split: {message}", file=sys.stderr)
    sys.exit(code)


def read_lines(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(2, f"cannot read {path}: {error.strerror}")


def routed_loads(lines, path):
    """Routed nets by index with the line numbers of their new loads."""
    defined = {}
    loads = defaultdict(list)
    for number, line in enumerate(lines):
        match = ROUTED_SET.match(line)
        if match:
            defined[match.group(1)] = line
            continue
        match = ROUTED_LOAD.match(line)
        if match:
            loads[match.group(2)].append(number)
            continue
        if "$eco_routed(" in line and not ROUTED_TOUCHED.match(line):
            fail(2, f"{path}:{number + 1}: routed net used in a way not understood: {line}")
    unknown = sorted(set(loads) - set(defined), key=int)
    if unknown:
        fail(2, f"{path}: loads on routed nets that are never looked up: {', '.join(unknown)}")
    return defined, loads


def driver_name(line):
    return line.split("[eco_routed_net ", 1)[1].rstrip("]")


def split(args):
    lines = read_lines(args.script)
    if SECTION not in lines:
        fail(2, f"{args.script} has no '{SECTION}' line")
    if any(line.startswith("# buffers on routed nets") for line in lines):
        fail(2, f"{args.script} was split already")
    defined, loads = routed_loads(lines, args.script)

    added = []
    summary = []
    buffer_count = 0
    for index in sorted(loads, key=int):
        if len(loads[index]) <= args.limit:
            continue

        # Build the tree from the loads up: each level groups the pins below
        # into buffers of at most --fanout loads until the routed net itself
        # takes no more than --limit.
        pins = [("load", number) for number in loads[index]]
        first = buffer_count
        levels = 0
        while len(pins) > args.limit:
            count = -(-len(pins) // args.fanout)
            size, extra = divmod(len(pins), count)
            grouped = []
            start = 0
            for group in range(count):
                end = start + size + (1 if group < extra else 0)
                name = f"{args.prefix}fanout_{buffer_count}"
                net = f"{args.prefix}fanout_net_{buffer_count}"
                buffer_count += 1
                for kind, item in pins[start:end]:
                    if kind == "load":
                        pin = ROUTED_LOAD.match(lines[item]).group(1)
                        lines[item] = f"eco_connect {pin} $eco_net({net})"
                    else:
                        item["input"] = net
                added.append({"name": name, "net": net, "input": None})
                grouped.append(("buffer", added[-1]))
                start = end
            pins = grouped
            levels += 1
        for kind, item in pins:
            item["routed"] = index
        buffers = buffer_count - first
        summary.append(f"  eco_routed({index}) {driver_name(defined[index])}: {len(loads[index])} new loads, "
                       f"{buffers} buffer{'s' if buffers > 1 else ''} in {levels} level{'s' if levels > 1 else ''}, "
                       f"{len(pins)} left on the net")

    section = [f"# buffers on routed nets with more than {args.limit} new loads (flow/eco/fanout_split.py)"]
    for buffer in added:
        section.append(f"set eco_net({buffer['net']}) [odb::dbNet_create $block {buffer['net']}]")
        section.append(f"lappend eco_touched_nets $eco_net({buffer['net']})")
    for buffer in added:
        source = f"$eco_routed({buffer['routed']})" if buffer["input"] is None else f"$eco_net({buffer['input']})"
        section.append(f"set eco_inst [odb::dbInst_create $block [$db findMaster {args.buffer}] {buffer['name']}]")
        section.append("lappend eco_new_insts $eco_inst")
        section.append(f"eco_connect [$eco_inst findITerm A] {source}")
        section.append(f"[$eco_inst findITerm Y] connect $eco_net({buffer['net']})")
    if added:
        at = lines.index(SECTION)
        lines[at:at] = section

    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    report = [f"buffers on routed nets with more than {args.limit} new loads: {len(added)} {args.buffer}, "
              f"at most {args.fanout} loads each"] + summary
    if args.report:
        with open(args.report, "w", encoding="utf-8") as handle:
            handle.write("\n".join(report) + "\n")
    print("\n".join(report))


def check(args):
    lines = read_lines(args.script)
    defined, loads = routed_loads(lines, args.script)
    heavy = sorted((index for index in loads if len(loads[index]) > args.limit),
                   key=lambda index: -len(loads[index]))
    most = max((len(numbers) for numbers in loads.values()), default=0)
    if heavy:
        for index in heavy:
            print(f"fanout split: {len(loads[index])} new loads on routed net eco_routed({index}) "
                  f"{driver_name(defined[index])}", file=sys.stderr)
        fail(1, f"{args.script}: {len(heavy)} of {len(loads)} loaded routed nets take more than {args.limit} new loads")
    print(f"fanout split: {args.script}: at most {most} new loads on a routed net (limit {args.limit})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    split_parser = commands.add_parser("split")
    split_parser.add_argument("--script", required=True)
    split_parser.add_argument("--out", required=True)
    split_parser.add_argument("--report")
    split_parser.add_argument("--limit", type=int, required=True)
    split_parser.add_argument("--fanout", type=int, required=True)
    split_parser.add_argument("--buffer", required=True)
    split_parser.add_argument("--prefix", required=True)

    check_parser = commands.add_parser("check")
    check_parser.add_argument("--script", required=True)
    check_parser.add_argument("--limit", type=int, required=True)

    args = parser.parse_args()
    if args.command == "split" and (args.limit < 1 or args.fanout < 2):
        fail(2, "--limit must be at least 1 and --fanout at least 2")
    {"split": split, "check": check}[args.command](args)


if __name__ == "__main__":
    main()
