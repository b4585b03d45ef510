#!/usr/bin/env python3
"""Worst slack by interface: the router's session against sign-off's.

Reads the table that the routed ECO writes on sign-off's extraction
(signoff_parasitics.txt: mode, corner, min or max, direction, group, slack in
ps) and the endpoint slacks of a sign-off run (OUT/timing/MODE/CORNER/sta.tsv,
rows 'slack', slacks in ns), groups sign-off's endpoints as the router's
table does, and prints both with their difference. It exits 2 when a file is
missing or a line cannot be read, and 1 when a difference exceeds --tolerance
(ps); it is a report for the run records, not one of the project's checks.
"""
import argparse
import os
import re
import sys

CORNERS = {"fast": "FF", "slow": "SS"}


def fault(text):
    print(text, file=sys.stderr)
    sys.exit(2)


def group_of(name):
    match = re.match(r"^(phy\d)_", name)
    if match:
        return match.group(1)
    return re.sub(r"[_\[].*$", "", name)


def read_router(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6:
                fault(f"{path}:{number}: cannot read '{line.rstrip()}'")
            mode, corner, delay, direction, group, slack = fields
            table[(mode, corner, delay, direction, group)] = float(slack)
    return table


def read_signoff(path, delay):
    worst = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fault(f"{path}:{number}: cannot read a slack row of {len(fields)} fields")
            _, side, _, _, slack, end, start = fields
            if side != delay:
                continue
            if "/" not in start:
                key = ("input", group_of(start))
            elif "/" not in end:
                key = ("output", group_of(end))
            else:
                key = ("registers", "-")
            value = float(slack) * 1000.0
            if key not in worst or value < worst[key]:
                worst[key] = value
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--router", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--mode", default="shift")
    parser.add_argument("--corner", default="fast", choices=sorted(CORNERS))
    parser.add_argument("--delay", default="min", choices=["min", "max"])
    parser.add_argument("--tolerance", type=float, default=2.0)
    args = parser.parse_args()
    for path in (args.router, args.signoff):
        if not os.path.exists(path):
            fault(f"missing: {path}")
    router = read_router(args.router)
    tsv = os.path.join(args.signoff, "timing", args.mode, CORNERS[args.corner], "sta.tsv")
    if not os.path.exists(tsv):
        fault(f"missing: {tsv}")
    signoff = read_signoff(tsv, args.delay)
    keys = sorted({key[3:] for key in router if key[:3] == (args.mode, args.corner, args.delay)} | set(signoff))
    check = "hold" if args.delay == "min" else "setup"
    print(f"worst {check} slack in {args.mode} at {CORNERS[args.corner]} (ps)")
    print(f"{'interface':<20} {'router':>9} {'sign-off':>9} {'difference':>10}")
    status = 0
    for key in keys:
        mine = router.get((args.mode, args.corner, args.delay) + key)
        theirs = signoff.get(key)
        label = " ".join(key) if key[1] != "-" else key[0]
        if mine is None or theirs is None:
            print(f"{label:<20} {mine if mine is not None else '-':>9} {theirs if theirs is not None else '-':>9} {'missing':>10}")
            status = 1
            continue
        difference = mine - theirs
        flag = "" if abs(difference) <= args.tolerance else "  over"
        if flag:
            status = 1
        print(f"{label:<20} {mine:9.2f} {theirs:9.2f} {difference:+10.2f}{flag}")
    return status


if __name__ == "__main__":
    sys.exit(main())
