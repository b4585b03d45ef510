#!/usr/bin/env python3
"""Inputs and verdict of the top's static IR drop with each partition's current
fed along its own M5 straps, for flow/common/ir_spread.tcl."""
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

NETS = ("VDD", "VSS")
TOLERANCE = 0.0005
FEED_HEIGHT = 0.048


class Unreadable(Exception):
    pass


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {what} {path}: {error}")


def read_toml(path):
    try:
        return tomllib.loads(read_text(path, "settings"))
    except tomllib.TOMLDecodeError as error:
        raise Unreadable(f"{path}: {error}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")
    if value != value or value < 0:
        raise Unreadable(f"{where}: '{text}' is not a power or current")
    return value


def block_power(report_path):
    """A hardened block's power in watts, from its own whole sign-off."""
    try:
        report = json.loads(read_text(report_path, "block report"))
        return float(report["figures"]["power_mw"]) * 1e-3
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise Unreadable(f"{report_path}: no power_mw figure ({error})")


def block_drops(report_path):
    """Each rail's drop in percent from the block's own ir check."""
    report = json.loads(read_text(report_path, "block report"))
    try:
        items = report["checks"]["ir"]["items"]
    except (KeyError, TypeError):
        raise Unreadable(f"{report_path}: no ir check")
    drops = {}
    for item in items:
        found = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"\s*([\d.]+) %", item.get("text", ""))
        if found and value:
            drops[found[1]] = float(value[1])
    if set(drops) != set(NETS):
        raise Unreadable(f"{report_path}: ir check gives drops for {sorted(drops)}, not {list(NETS)}")
    return drops


# Power of every instance
# Sign-off adds power.macro_mw to each SRAM, and to a hardened block the
# power of its own run; power/instances.tsv holds neither.
def write_watts(args):
    limits = read_toml(args.limits)
    adders = {name: value * 1e-3 for name, value in limits.get("power", {}).get("macro_mw", {}).items()}
    for entry in args.block:
        name, _, report = entry.partition("=")
        adders[name] = block_power(report)
    rows = read_text(args.instances, "power report").splitlines()
    if not rows or rows[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Unreadable(f"{args.instances}: not a power report (header '{rows[0] if rows else ''}')")
    watts, counted = {}, {name: 0 for name in adders}
    for line_number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != 6:
            raise Unreadable(f"{args.instances} line {line_number}: {len(fields)} fields")
        name, cell = fields[0], fields[1]
        value = number(fields[5], f"{args.instances} line {line_number}")
        if cell in adders:
            value += adders[cell]
            counted[cell] += 1
        watts[name] = value
    if missing := [name for name, count in counted.items() if count == 0]:
        raise Unreadable(f"{args.instances}: no instance of {', '.join(missing)}")
    with open(args.out, "w") as stream:
        for name, value in watts.items():
            stream.write(f"{name}\t{value:.9e}\n")
    blocks = [entry.partition("=")[0] for entry in args.block]
    print(f"watts: {len(watts)} instances, {sum(watts.values()) * 1e3:.3f} mW in all")
    for cell, count in counted.items():
        print(f"  {count} x {cell}, {adders[cell] * 1e3:.3f} mW added to each"
              + (" (its own run)" if cell in blocks else " (power.macro_mw)"))


# Sources and limits
def write_settings(args):
    config = read_toml(args.config)
    limits = read_toml(args.limits)
    block_limits = read_toml(args.block_limits)
    power = config.get("power", {}) | limits.get("power", {})
    if power.get("sources"):
        raise Unreadable(f"{args.config}: power.sources is given, and this check feeds only at block pins")
    if "volts" in power:
        raise Unreadable(f"{args.config}: power.volts is given, and this check knows one supply only")
    try:
        top_limit = float(limits["limits"]["ir_drop_pct"])
        block_limit = float(block_limits["limits"]["ir_drop_pct"])
    except (KeyError, ValueError) as error:
        raise Unreadable(f"no [limits] ir_drop_pct ({error})")
    with open(args.out, "w") as stream:
        stream.write(f"sources pins\ntop_limit {top_limit}\nblock_limit {block_limit}\n")
    print(f"settings: fed over the block pins on their highest layer, limits {top_limit}% top, {block_limit}% partition")


def lef_pins(path, master):
    """{net: [(layer, x0, y0, x1, y1)]} of the master's supply pins."""
    text = read_text(path, "LEF")
    body = re.search(rf"^MACRO {re.escape(master)}\s*$(.*?)^END {re.escape(master)}\s*$", text, re.M | re.S)
    if not body:
        raise Unreadable(f"{path}: no MACRO {master}")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body[1], re.M | re.S):
        use = re.search(r"^\s*USE (\w+)", pin, re.M)
        if not use or use[1] not in ("POWER", "GROUND"):
            continue
        layer, rects = None, []
        for line in pin.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 5:
                    raise Unreadable(f"{path}: pin {name} has a RECT that is not read: '{line.strip()}'")
                rects.append((layer, *(float(word) for word in words[1:])))
        pins[name] = rects
    if set(pins) != set(NETS) or not all(pins.values()):
        raise Unreadable(f"{path}: {master} has supply pins {sorted(pins)}, not {list(NETS)} with shapes")
    return pins


# Feed points of a partition
# The partition's own ir check holds its M5 pins at the supply and reports
# the current of every via from M4 to M5. Those vias are where its cells
# draw from the straps, so each feed point takes that via's share.
def write_feeds(args):
    pins = lef_pins(args.lef, args.master)
    write_feed_lef(args.feed_lef, pins)
    with open(args.out, "w") as stream:
        for net in NETS:
            rects = pins[net]
            layer = rects[0][0]
            if any(rect[0] != layer for rect in rects):
                raise Unreadable(f"{args.lef}: pin {net} spans several layers")
            for rect in rects:
                stream.write(f"rect {net} {' '.join(str(value) for value in rect)}\n")
            points = via_currents(args.currents.replace("NET", net), layer)
            total = sum(current for _, _, current in points)
            if total <= 0:
                raise Unreadable(f"{net}: the partition's vias carry no current")
            outside = [(x, y) for x, y, _ in points
                       if not any(x0 - TOLERANCE <= x <= x1 + TOLERANCE and y0 - TOLERANCE <= y <= y1 + TOLERANCE
                                  for _, x0, y0, x1, y1 in rects)]
            if outside:
                raise Unreadable(f"{net}: {len(outside)} via points lie on no {layer} pin shape of {args.lef},"
                                 f" the first at {outside[0]}")
            # Each pin shape is one strap of the partition's grid
            columns = {x for x, _, _ in points}
            for _, x0, y0, x1, y1 in rects:
                held = [x for x in columns if x0 - TOLERANCE <= x <= x1 + TOLERANCE]
                if len(held) != 1:
                    raise Unreadable(f"{net}: the pin shape ({x0}, {y0}) ({x1}, {y1}) of {args.lef} covers"
                                     f" {len(held)} via columns of the partition's grid, not one strap")
            for x, y, current in points:
                share = 1 / len(points) if args.uniform else current / total
                stream.write(f"feed {net} {x:.4f} {y:.4f} {share:.9e}\n")
            print(f"feeds {net}: {len(points)} points on {len(rects)} {layer} shapes, {total * 1e3:.3f} mA in the partition's run")


# One feed cell per net, a pin as wide as a strap and FEED_HEIGHT tall
def write_feed_lef(path, pins):
    lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", ""]
    for net in NETS:
        widths = {round(x1 - x0, 4) for _, x0, _, x1, _ in pins[net]}
        if len(widths) != 1:
            raise Unreadable(f"the {net} straps differ in width: {sorted(widths)}")
        width, layer = widths.pop(), pins[net][0][0]
        lines += [f"MACRO ir_feed_{net}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {width} BY {FEED_HEIGHT} ;",
                  f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {'POWER' if net == 'VDD' else 'GROUND'} ;",
                  "    PORT", f"      LAYER {layer} ;", f"        RECT 0 0 {width} {FEED_HEIGHT} ;", "    END",
                  f"  END {net}", f"END ir_feed_{net}", ""]
    lines.append("END LIBRARY")
    Path(path).write_text("\n".join(lines) + "\n")


def via_currents(path, layer):
    """(x, y, amperes) of each via that ends on layer, merged per point."""
    lower = f"M{int(layer[1:]) - 1}"
    points = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) != 7 or header[-1] != "Current":
            raise Unreadable(f"{path}: not a current report")
        for line, row in enumerate(reader, 2):
            if len(row) != 7:
                raise Unreadable(f"{path} line {line}: {len(row)} fields")
            if {row[0], row[3]} != {lower, layer}:
                continue
            end = 1 if row[0] == layer else 4
            key = (round(float(row[end]), 4), round(float(row[end + 1]), 4))
            points[key] = points.get(key, 0.0) + number(row[6], f"{path} line {line}")
    if not points:
        raise Unreadable(f"{path}: no via from {lower} to {layer}")
    return [(x, y, current) for (x, y), current in sorted(points.items())]


# Verdict
# The top's drop at a partition's terminal adds to the partition's own drop
# from its pins, so those terminals are judged on the sum as well.
def verdict(args):
    settings = dict(line.split() for line in read_text(args.settings, "settings").splitlines())
    top_limit, block_limit = float(settings["top_limit"]), float(settings["block_limit"])
    block = block_drops(args.block_report)
    rows, failed = [], False
    for entry in args.voltages:
        net, _, path = entry.partition("=")
        partitions = set(read_text(path.replace(".voltage.csv", ".partitions.txt"), "terminal list").split())
        if not partitions:
            raise Unreadable(f"{net}: no partition terminal")
        worst = worst_nodes(path, net, args.volts, partitions)
        for where, own in (("top cells", None), ("partitions", block[net])):
            if where not in worst:
                raise Unreadable(f"{path}: no terminal of the {where}")
            volts, node = worst[where]
            drop = 100 * volts / args.volts
            total = drop + (own or 0.0)
            over = drop > top_limit or (own is not None and total > top_limit + block_limit)
            failed |= over
            rows.append((net, where, drop, volts * 1e3, node, "" if own is None else f"{own:.3f}",
                         "" if own is None else f"{total:.3f}", "FAIL" if over else "PASS"))
    print(f"{'rail':4} {'terminals':10} {'top %':>7} {'top mV':>7}  {'worst node':44} {'own %':>6} {'sum %':>6}  status")
    for net, where, drop, volts, node, own, total, status in rows:
        print(f"{net:4} {where:10} {drop:7.3f} {volts:7.2f}  {node:44} {own:>6} {total:>6}  {status}")
    print(f"(own: the partition's drop from its pins in its own run; limits: top {top_limit}%,"
          f" partition {block_limit}%, both levels {top_limit + block_limit:g}% per rail)")
    print(f"ir-spread: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def worst_nodes(path, net, volts, partitions):
    """{'top cells' | 'partitions': (drop in volts, 'instance (x, y)')} of the worst terminals."""
    supply = volts if net == "VDD" else 0.0
    worst = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or header[-1] != "Voltage":
            raise Unreadable(f"{path}: not a voltage report")
        for line, row in enumerate(reader, 2):
            if len(row) != 6:
                raise Unreadable(f"{path} line {line}: {len(row)} fields")
            drop = abs(float(row[5]) - supply)
            group = "partitions" if row[0] in partitions else "top cells"
            if group not in worst or drop > worst[group][0]:
                worst[group] = (drop, f"{row[0]} ({float(row[3]):g}, {float(row[4]):g})")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    watts = commands.add_parser("watts")
    watts.add_argument("--instances", required=True)
    watts.add_argument("--limits", required=True)
    watts.add_argument("--block", action="append", default=[], help="MASTER=REPORT.json")
    watts.add_argument("--out", required=True)
    settings = commands.add_parser("settings")
    settings.add_argument("--config", required=True)
    settings.add_argument("--limits", required=True)
    settings.add_argument("--block-limits", required=True)
    settings.add_argument("--out", required=True)
    feeds = commands.add_parser("feeds")
    feeds.add_argument("--lef", required=True)
    feeds.add_argument("--master", required=True)
    feeds.add_argument("--currents", required=True, help="the partition's NET.current.csv, NET standing for the net")
    feeds.add_argument("--uniform", action="store_true", help="equal shares at every via")
    feeds.add_argument("--out", required=True)
    feeds.add_argument("--feed-lef", required=True)
    judge = commands.add_parser("verdict")
    judge.add_argument("--settings", required=True)
    judge.add_argument("--block-report", required=True)
    judge.add_argument("--voltages", action="append", required=True, help="NET=NET.voltage.csv")
    judge.add_argument("--volts", type=float, required=True)
    args = parser.parse_args()
    try:
        if args.command == "watts":
            write_watts(args)
        elif args.command == "settings":
            write_settings(args)
        elif args.command == "feeds":
            write_feeds(args)
        else:
            return verdict(args)
    except (Unreadable, OSError, ValueError) as error:
        print(f"ir-spread: cannot judge: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
