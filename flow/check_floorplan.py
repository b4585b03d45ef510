#!/usr/bin/env python3
"""Holds a placed level (DEF) and its flow settings to the floorplan and scan targets."""
import argparse
import glob
import os
import re
import sys

# Targets by level
PIN_SIDES = {
    "cts_channel": [
        ("phy_*", "S"),
        ("unit_*", "E"),
        ("req_*", "E"),
        ("event_*", "E"),
        ("slot_*", "E"),
        ("cfg_*", "E"),
        ("clk_core", "N"),
        ("rst_n", "N"),
        ("test_mode", "N"),
        ("scan_en", "N"),
        ("scan_in*", "N"),
        ("scan_out*", "N"),
    ],
    "cts_group": [
        ("phy?_*", "S"),
        ("dec_*", "S"),
        ("ftl_*", "S"),
        ("clk_core", "N"),
        ("scan_clk", "N"),
        ("rst_n", "N"),
        ("rst_dec_n", "N"),
        ("test_mode", "N"),
        ("scan_en", "N"),
        ("scan_in*", "N"),
        ("scan_out*", "N"),
    ],
}
SOUTH_ORDER = {
    "cts_group": ["phy0_*", "phy1_*", "dec_*", "phy2_*", "phy3_*", "ftl_*"],
}
MAX_LAYER = {"cts_channel": "M5", "cts_group": "M7"}
SUPPLY_MAX_LAYER = {"cts_channel": "M5", "cts_group": "M9"}
UTILIZATION = {"cts_channel": (0.64, 0.05)}
MIN_HALO_PIN_SIDE = 2.0
MIN_HALO_OTHER = 1.0
LOGIC_DEPTH = 10.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Unreadable(Exception):
    pass


def glob_match(pattern, name):
    regex = "^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$"
    return re.match(regex, name) is not None


def read_config(path):
    settings = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read config {path}: {error}")
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(lef_dirs):
    """Sizes of every macro and cell, the site height, and the pin edge of block macros."""
    sizes = {}
    classes = {}
    pin_edges = {}
    site_height = None
    files = []
    for lef_dir in lef_dirs:
        found = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
        if not found:
            raise Unreadable(f"no LEF files in {lef_dir}")
        files += found
    for path in files:
        macro = None
        site = None
        pin = None
        pin_use = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "MACRO":
                macro = words[1]
                pin_edges[macro] = set()
            elif words[0] == "SIZE" and len(words) >= 4:
                if macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif site is not None and site_height is None:
                    site_height = float(words[3])
            elif words[0] == "CLASS" and macro is not None and pin is None:
                classes[macro] = words[1]
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
                pin_use = "SIGNAL"
            elif words[0] == "USE" and pin is not None:
                pin_use = words[1]
            elif words[0] == "RECT" and pin is not None and pin_use == "SIGNAL" and macro in sizes:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                width, height = sizes[macro]
                if x1 <= 0.001:
                    pin_edges[macro].add("W")
                elif x2 >= width - 0.001:
                    pin_edges[macro].add("E")
                elif y1 <= 0.001:
                    pin_edges[macro].add("S")
                elif y2 >= height - 0.001:
                    pin_edges[macro].add("N")
                else:
                    pin_edges[macro].add("inside")
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
                elif words[1] == site:
                    site = None
    if site_height is None:
        raise Unreadable("no SITE size in the LEF files")
    return sizes, classes, pin_edges, site_height


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"no {section} section in the DEF")
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read DEF {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise Unreadable("no UNITS or DIEAREA in the DEF")
    scale = float(units.group(1))
    design = {
        "die": tuple(int(value) / scale for value in die.groups()),
        "rows": [],
        "components": [],
        "pins": [],
        "supply_layers": set(),
    }

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = int(match.group(2)) / scale, int(match.group(3)) / scale
        count_x, count_y = int(match.group(5)), int(match.group(6))
        step_x = int(match.group(7)) / scale
        design["rows"].append((x, y, x + count_x * step_x, count_y))

    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise Unreadable(f"cannot read component: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            raise Unreadable(f"component {name} is not placed")
        design["components"].append({
            "name": name,
            "master": master,
            "x": int(place.group(2)) / scale,
            "y": int(place.group(3)) / scale,
            "orient": place.group(4),
        })

    for statement in statements(text, "PINS"):
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            raise Unreadable(f"cannot read pin: {statement[:80]}")
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        if not place or not layer:
            raise Unreadable(f"pin {match.group(1)} has no placement or layer")
        design["pins"].append({
            "name": match.group(1),
            "x": int(place.group(2)) / scale,
            "y": int(place.group(3)) / scale,
            "layer": layer.group(1),
        })

    design["nets"] = {}
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if nets:
        for statement in nets.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if match:
                design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))

    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", special.group(1)):
            design["supply_layers"].add(layer)
    return design


def orient_edge(edge, orient):
    """Where an R0 edge of a macro ends up under a DEF orientation."""
    turn = {"N": 0, "W": 90, "S": 180, "E": 270, "FN": 0, "FW": 90, "FS": 180, "FE": 270}
    if orient not in turn:
        raise Unreadable(f"unknown orientation {orient}")
    if orient.startswith("F"):
        edge = {"W": "E", "E": "W"}.get(edge, edge)
    sides = ["N", "W", "S", "E"]
    return sides[(sides.index(edge) + turn[orient] // 90) % 4]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(level, design, settings, lefs):
    sizes, classes, pin_edges, row_height = lefs
    misses = []
    notes = []

    # Layers
    want = MAX_LAYER[level]
    if settings.get("MAX_ROUTING_LAYER") != want:
        misses.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {want}")
    for pin in design["pins"]:
        if pin["layer"] not in LAYERS:
            raise Unreadable(f"pin {pin['name']} on unknown layer {pin['layer']}")
        if LAYERS.index(pin["layer"]) > LAYERS.index(want):
            misses.append(f"pin {pin['name']} on {pin['layer']}, above {want}")
    supply_limit = SUPPLY_MAX_LAYER[level]
    for layer in sorted(design["supply_layers"]):
        if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(supply_limit):
            misses.append(f"supply wires on {layer}, above {supply_limit}")
    if not design["supply_layers"]:
        misses.append("no supply wires in SPECIALNETS")

    # Cells
    core = [float(value) for value in settings.get("CORE_AREA", "").split()]
    if len(core) != 4:
        raise Unreadable("CORE_AREA is not four numbers in the config")
    macros = []
    cells = []
    for component in design["components"]:
        if component["master"] not in sizes:
            raise Unreadable(f"master {component['master']} of {component['name']} is in no LEF")
        width, height = sizes[component["master"]]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        entry = dict(component, box=box, area=width * height)
        if classes.get(component["master"]) == "BLOCK":
            macros.append(entry)
        else:
            cells.append(entry)

    # Utilization
    # Cells, taps and macros over the whole core, as sign-off counts it
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(macro["area"] for macro in macros)
    cell_area = sum(cell["area"] for cell in cells)
    utilization = (cell_area + macro_area) / core_area
    notes.append(f"utilization {100 * utilization:.1f}% ({cell_area:.0f} um2 of cells and "
                 f"{macro_area:.0f} um2 of macros in {core_area:.0f} um2 of core)")
    if level in UTILIZATION:
        target, margin = UTILIZATION[level]
        if abs(utilization - target) > margin:
            misses.append(f"utilization {100 * utilization:.1f}% is outside "
                          f"{100 * target:.0f} +/- {100 * margin:.0f}%")

    # Macros: keep-outs and pin edge
    logic_cells = [cell for cell in cells if not cell["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
    for macro in macros:
        edges = pin_edges.get(macro["master"], set())
        if not edges or "inside" in edges:
            raise Unreadable(f"{macro['master']} has no pins on its edges in its LEF ({sorted(edges)})")
        # A hardened partition has pins on several edges and no single side to face
        partition = len(edges) > 1
        edge = None if partition else orient_edge(next(iter(edges)), macro["orient"])
        x1, y1, x2, y2 = macro["box"]
        halo = {side: MIN_HALO_OTHER for side in "NSEW"}
        if edge:
            halo[edge] = MIN_HALO_PIN_SIDE
        keep_out = (max(x1 - halo["W"], core[0]), max(y1 - halo["S"], core[1]),
                    min(x2 + halo["E"], core[2]), min(y2 + halo["N"], core[3]))
        for row in design["rows"]:
            row_box = (row[0], row[1], row[2], row[1] + row[3] * row_height)
            if overlaps(row_box, keep_out):
                misses.append(f"{macro['name']}: a cell row reaches into its keep-out "
                              f"(row at y {row[1]:.2f})")
                break
        intruders = [cell["name"] for cell in cells if overlaps(cell["box"], keep_out)]
        if intruders:
            misses.append(f"{macro['name']}: {len(intruders)} cells in its keep-out, first {intruders[0]}")

        if partition:
            notes.append(f"{macro['name']}: partition with pins on {''.join(sorted(edges))} ({macro['orient']})")
            continue
        depth = halo[edge] + LOGIC_DEPTH
        front = {
            "E": (x2 + halo["E"], y1, x2 + depth, y2),
            "W": (x1 - depth, y1, x1 - halo["W"], y2),
            "N": (x1, y2 + halo["N"], x2, y2 + depth),
            "S": (x1, y1 - depth, x2, y1 - halo["S"]),
        }[edge]
        inside = front[0] >= core[0] and front[1] >= core[1] and front[2] <= core[2] and front[3] <= core[3]
        facing = sum(1 for cell in logic_cells if overlaps(cell["box"], front))
        blocked = [other["name"] for other in macros if other is not macro and overlaps(other["box"], front)]
        if not inside or blocked or facing == 0:
            misses.append(f"{macro['name']}: pin edge {edge} ({macro['orient']}) does not face the logic")
        else:
            notes.append(f"{macro['name']}: pin edge {edge} ({macro['orient']}) faces {facing} cells")

    # Pin sides
    die = design["die"]
    tolerance = 1.0
    sides = {}
    for pin in design["pins"]:
        if abs(pin["y"] - die[1]) <= tolerance:
            side = "S"
        elif abs(pin["y"] - die[3]) <= tolerance:
            side = "N"
        elif abs(pin["x"] - die[0]) <= tolerance:
            side = "W"
        elif abs(pin["x"] - die[2]) <= tolerance:
            side = "E"
        else:
            side = "inside"
        sides[pin["name"]] = side
        rule = next((want for pattern, want in PIN_SIDES[level] if glob_match(pattern, pin["name"])), None)
        if rule is None:
            misses.append(f"pin {pin['name']} has no side in the targets")
        elif side != rule:
            misses.append(f"pin {pin['name']} is on side {side}, not {rule}")

    pins = {pin["name"]: pin for pin in design["pins"]}

    def group(pattern):
        return [pin for name, pin in pins.items() if glob_match(pattern, name)]

    if level == "cts_channel":
        unit_pins, req_pins = group("unit_*"), group("req_*")
        near_pins = group("event_*") + group("slot_*") + group("cfg_*")
        if not unit_pins or not req_pins or not near_pins:
            raise Unreadable("unit_, req_, event_, slot_ or cfg_ pins missing")
        middle = (die[1] + die[3]) / 2
        if max(pin["y"] for pin in unit_pins) >= middle:
            misses.append("unit_ pins reach above the middle of the east side")
        if min(pin["y"] for pin in req_pins) <= max(pin["y"] for pin in unit_pins):
            misses.append("req_ pins are not above the unit_ pins")
        req_low = min(pin["y"] for pin in req_pins)
        req_high = max(pin["y"] for pin in req_pins)
        far = [pin["name"] for pin in near_pins if pin["y"] < req_low - 40 or pin["y"] > req_high + 40]
        if far:
            misses.append(f"{len(far)} event_/slot_/cfg_ pins lie over 40 um from the req_ pins, first {far[0]}")
        clock = pins.get("clk_core")
        if clock is None:
            raise Unreadable("no clk_core pin")
        centre = (die[0] + die[2]) / 2
        if abs(clock["x"] - centre) > 0.05 * (die[2] - die[0]):
            misses.append(f"clk_core at x {clock['x']:.2f}, not at the middle of the north edge")

    for level_name, order in SOUTH_ORDER.items():
        if level != level_name:
            continue
        previous = None
        for pattern in order:
            members = group(pattern)
            if not members:
                raise Unreadable(f"no pins {pattern} for the south-edge order")
            low = min(pin["x"] for pin in members)
            high = max(pin["x"] for pin in members)
            if previous and low <= previous[1]:
                misses.append(f"south edge: {pattern} starts at x {low:.2f}, west of the end of {previous[0]}")
            previous = (pattern, high)

    # Scan flops
    scan = [cell for cell in cells if cell["master"].startswith("SDFH")]
    plain = [cell for cell in cells if re.match(r"^DFFHQNx\d", cell["master"]) and "divider" not in cell["name"]]
    if not scan:
        misses.append("no scan flops (SDFH) in the placed design")
    if plain:
        misses.append(f"{len(plain)} plain DFFHQN flops outside the clock dividers, first {plain[0]['name']}")
    notes.append(f"{len(scan)} scan flops, {len(macros)} macros, {len(cells)} other cells")

    check_chains(design, scan, macros, misses, notes)
    return misses, notes


# Chains
CHAIN_COUNT = 8
CHAIN_SPREAD = 0.10
PASS_THROUGH = {"BUF": ("A", "Y", 0), "HB": ("A", "Y", 0), "INV": ("A", "Y", 1), "CKINV": ("A", "Y", 1)}


def sync_first_stage(name):
    return "reset_sync" in name or re.search(r"sync.*(stage1|meta|first)", name) is not None


def check_chains(design, scan, macros, misses, notes):
    """Follows scan_in[k] to scan_out[k] through flops, lockups, buffers and partitions."""
    masters = {component["name"]: component["master"] for component in design["components"]}
    blocks = {macro["name"] for macro in macros}
    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net

    def family(master):
        return next((key for key in PASS_THROUGH if master.startswith(key)), None)

    def next_hops(net, inverted, seen):
        """Scan loads reached from a net through buffers and inverters."""
        hops = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    hops.append((inst, pin, inverted))
                continue
            master = masters.get(inst, "")
            kind = family(master)
            if master.startswith("SDFH") and pin == "SI":
                hops.append((inst, pin, inverted))
            elif master.startswith("DLL") and pin == "D":
                hops.append((inst, pin, inverted))
            elif inst in blocks and pin.startswith("scan_in"):
                hops.append((inst, pin, inverted))
            elif kind and pin == PASS_THROUGH[kind][0] and inst not in seen:
                seen.add(inst)
                out = net_of.get((inst, PASS_THROUGH[kind][1]))
                if out:
                    hops += next_hops(out, inverted ^ PASS_THROUGH[kind][2], seen)
        return hops

    visits = {}
    lengths = []
    for k in range(CHAIN_COUNT):
        port = f"scan_in[{k}]"
        net = net_of.get(("PIN", port))
        if net is None:
            misses.append(f"chain {k}: {port} drives no net")
            continue
        flops, lockups, partitions, inverted = [], 0, [], 0
        last_flop = None
        ended = False
        while not ended:
            hops = next_hops(net, inverted, set())
            after = last_flop or port
            if len(hops) != 1:
                what = "breaks" if not hops else f"forks into {len(hops)} loads"
                misses.append(f"chain {k} {what} after {after}")
                break
            inst, pin, inverted = hops[0]
            if inst == "PIN":
                if pin != f"scan_out[{k}]":
                    misses.append(f"chain {k} ends on {pin}")
                ended = True
            elif pin == "SI":
                if inst in visits or len(flops) > len(scan):
                    misses.append(f"chain {k} meets {inst} again (chain {visits.get(inst)})")
                    break
                visits[inst] = k
                flops.append(inst)
                last_flop = inst
                inverted ^= 1
                net = net_of.get((inst, "QN"))
            elif pin == "D":
                lockups += 1
                net = net_of.get((inst, "Q"))
            else:
                if pin != f"scan_in[{k}]":
                    misses.append(f"chain {k} enters {inst} at {pin}")
                    break
                partitions.append(inst)
                net = net_of.get((inst, f"scan_out[{k}]"))
            if net is None and not ended:
                misses.append(f"chain {k} breaks at {inst}, whose output is open")
                break
        if not ended:
            continue
        lengths.append(len(flops))
        if flops and sync_first_stage(flops[-1].replace("\\", "")):
            misses.append(f"chain {k} ends on a synchronizer's first stage, {flops[-1]}")
        if partitions and partitions != sorted(partitions):
            misses.append(f"chain {k} passes the partitions in the order {', '.join(partitions)}")
        through = f", through {', '.join(partitions)}" if partitions else ""
        notes.append(f"chain {k}: {len(flops)} flops, {lockups} lockups, "
                     f"{'inverting' if inverted else 'not inverting'}{through}")

    loose = [cell["name"] for cell in scan if cell["name"] not in visits]
    if loose:
        misses.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")
    if lengths and len(lengths) == CHAIN_COUNT:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        if spread > CHAIN_SPREAD:
            misses.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.0f}%, "
                          f"over {100 * CHAIN_SPREAD:.0f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(PIN_SIDES))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef-dir", action="append", required=True)
    args = parser.parse_args()
    try:
        settings = read_config(args.config)
        lefs = read_lefs(args.lef_dir)
        design = read_def(args.def_file)
        misses, notes = check(args.level, design, settings, lefs)
    except (Unreadable, ValueError, IndexError) as error:
        print(f"check_floorplan: cannot judge {args.level}: {error}")
        return 2
    for note in notes:
        print(f"note: {note}")
    for miss in misses:
        print(f"MISS: {miss}")
    verdict = "FAIL" if misses else "PASS"
    print(f"check_floorplan {args.level}: {verdict} ({len(misses)} misses)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
