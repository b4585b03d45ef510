#!/usr/bin/env python3
"""Layout targets that sign-off does not measure: SLVT share, partition
utilization and channel widths, read from DEF and LEF (doc/layout_metrics.rst)."""
import argparse
import math
import re
import sys

SLVT_LIMIT = 0.32
UTILIZATION = (0.64, 0.02)
CHANNEL_LIMIT = 12.0
ROTATED = ("E", "W", "FE", "FW")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
PHYSICAL_CLASSES = ("SPACER", "WELLTAP")
PHYSICAL_NAMES = ("TAPCELL", "FILLER", "DECAP")
SPACER_NAMES = ("FILLER", "DECAP")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")


class Unreadable(Exception):
    pass


def read_lefs(paths):
    """Size and class of every macro and cell: {name: (width, height, class)}."""
    masters = {}
    for path in paths:
        try:
            lines = open(path, errors="replace").read().splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read LEF {path}: {error}")
        macro, size, kind, site = None, None, None, None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                masters[("SITE", site)] = float(words[1]) * float(words[3])
                site = None
            elif words[0] == "MACRO" and len(words) == 2:
                macro, size, kind = words[1], None, None
            elif macro and words[0] == "CLASS" and kind is None:
                kind = " ".join(words[1:])
            elif macro and words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and words[1:] == [macro]:
                if size is None or kind is None:
                    raise Unreadable(f"{path}: macro {macro} has no SIZE or CLASS")
                masters[macro] = (size[0], size[1], kind)
                macro = None
    return masters


def read_def(path, masters):
    """Die, rows and every component of a DEF; anything not understood is an error."""
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        raise Unreadable(f"cannot read DEF {path}: {error}")
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise Unreadable(f"{path}: no END DESIGN (truncated?)")
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not design or not units or not die:
        raise Unreadable(f"{path}: no DESIGN, UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) -?\d+ -?\d+ \S+ DO (\d+) BY (\d+)", text, re.M):
        if ("SITE", match.group(1)) not in masters:
            raise Unreadable(f"{path}: site {match.group(1)} is in no LEF")
        rows.append(int(match.group(2)) * int(match.group(3)) * masters[("SITE", match.group(1))])
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS\s*$", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"{path}: cannot read component '{statement.strip()[:80]}'")
        name, master = words[1], words[2]
        if master not in masters:
            raise Unreadable(f"{path}: master {master} of {name} is in no LEF")
        component = {"name": name, "master": master, "status": None, "halo": None}
        i = 3
        while i < len(words):
            key = words[i + 1] if words[i] == "+" and i + 1 < len(words) else None
            if key in ("PLACED", "FIXED", "COVER", "FIRM") and words[i + 2] == "(" and words[i + 5] == ")":
                if words[i + 6] not in ORIENTS:
                    raise Unreadable(f"{path}: {name} has orientation {words[i + 6]}")
                component.update(status=key, x=int(words[i + 3]) / scale, y=int(words[i + 4]) / scale,
                                 orient=words[i + 6])
                i += 7
            elif key == "UNPLACED":
                component["status"] = key
                i += 2
            elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
                i += 3
            elif key == "HALO":
                soft = words[i + 2] == "SOFT"
                component["halo"] = [int(value) / scale for value in words[i + 2 + soft:i + 6 + soft]]
                i += 6 + soft
            else:
                raise Unreadable(f"{path}: cannot read '{' '.join(words[i:i + 3])}' in component {name}")
        if component["status"] in (None, "UNPLACED"):
            raise Unreadable(f"{path}: component {name} is not placed")
        width, height, kind = masters[master]
        if component["orient"] in ROTATED:
            width, height = height, width
        component.update(box=(component["x"], component["y"], component["x"] + width, component["y"] + height),
                         area=width * height, kind=kind)
        components.append(component)
    if len(components) != int(section.group(1)):
        raise Unreadable(f"{path}: COMPONENTS says {section.group(1)}, {len(components)} read")
    return {"design": design.group(1), "die": tuple(int(v) / scale for v in die.groups()),
            "rows": rows, "components": components, "path": path}


def is_cell(component):
    return component["kind"].split()[0] == "CORE"


def is_physical(component):
    kind = component["kind"].split()
    return (len(kind) > 1 and kind[1] in PHYSICAL_CLASSES) or component["master"].startswith(PHYSICAL_NAMES)


def is_spacer(component):
    kind = component["kind"].split()
    return (len(kind) > 1 and kind[1] == "SPACER") or component["master"].startswith(SPACER_NAMES)


def verdict(name, passed, figure, limit):
    print(f"metrics {name}: {'PASS' if passed else 'FAIL'} {figure} ({limit})")
    return 0 if passed else 1


# SLVT share
def slvt_counts(design):
    counts = {"cells": 0, "slvt": 0, "area": 0.0, "slvt_area": 0.0, "physical": 0}
    for component in design["components"]:
        if not is_cell(component):
            continue
        if is_physical(component):
            counts["physical"] += 1
            continue
        vt = VT_SUFFIX.search(component["master"])
        if not vt:
            raise Unreadable(f"{design['path']}: no threshold suffix on {component['master']}")
        sl = vt.group(1) == "SL"
        counts["cells"] += 1
        counts["slvt"] += sl
        counts["area"] += component["area"]
        counts["slvt_area"] += component["area"] * sl
    if counts["cells"] == 0:
        raise Unreadable(f"{design['path']}: no logic cells")
    return counts


def slvt(args, masters):
    partition = read_def(args.partition, masters)
    top = read_def(args.top, masters)
    copies = sum(1 for c in top["components"] if c["master"] == partition["design"])
    if copies == 0:
        raise Unreadable(f"{args.top}: no instance of {partition['design']}")
    part, upper = slvt_counts(partition), slvt_counts(top)
    whole = {key: upper[key] + copies * part[key] for key in part}
    shares = []
    for label, counts in ((partition["design"], part), (top["design"], upper),
                          (f"whole ({top['design']} + {copies} x {partition['design']})", whole)):
        share = counts["slvt"] / counts["cells"]
        shares.append((label.split()[0], share))
        print(f"note: {label}: {counts['slvt']} of {counts['cells']} logic cells SLVT ({100 * share:.1f}%), "
              f"by area {100 * counts['slvt_area'] / counts['area']:.1f}%; "
              f"{counts['physical']} physical-only cells left out")
    worst = max(share for _, share in shares)
    figure = ", ".join(f"{label} {100 * share:.1f}%" for label, share in shares)
    return verdict("slvt", worst <= SLVT_LIMIT, figure, f"at most {100 * SLVT_LIMIT:.0f}% each")


# Utilization
def union_area(boxes):
    """Area of a union of rectangles, by a sweep over x."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, -math.inf
        for low, high in spans:
            if high > top:
                covered += high - max(low, top)
                top = high
        total += covered * (right - left)
    return total


def utilization_of(design, core, halo):
    cells = sum(c["area"] for c in design["components"] if is_cell(c) and not is_spacer(c))
    macros = [c for c in design["components"] if not is_cell(c)]
    blocked = []
    for macro in macros:
        left, bottom, right, top = macro["halo"] or (halo[0], halo[1], halo[0], halo[1])
        x1, y1, x2, y2 = macro["box"]
        box = (max(x1 - left, core[0]), max(y1 - bottom, core[1]), min(x2 + right, core[2]), min(y2 + top, core[3]))
        if box[0] < box[2] and box[1] < box[3]:
            blocked.append(box)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked_area = union_area(blocked)
    rows = sum(design["rows"])
    macro_area = sum(m["area"] for m in macros)
    return {"cells": cells, "core": core_area, "blocked": blocked_area, "macros": macro_area, "rows": rows,
            "count": len(macros), "def_halo": any(m["halo"] for m in macros),
            "value": cells / (core_area - blocked_area)}


def read_config(path):
    settings = {}
    try:
        for line in open(path):
            match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    except OSError as error:
        raise Unreadable(f"cannot read config {path}: {error}")
    try:
        core = [float(v) for v in settings["CORE_AREA"].split()]
        halo = (float(settings.get("MACRO_ROWS_HALO_X", 0)), float(settings.get("MACRO_ROWS_HALO_Y", 0)))
    except (KeyError, ValueError):
        raise Unreadable(f"{path}: CORE_AREA or MACRO_ROWS_HALO_X/Y unreadable")
    if len(core) != 4:
        raise Unreadable(f"{path}: CORE_AREA is not four numbers")
    return core, halo


def utilization(args, masters):
    core, halo = read_config(args.config)
    target, margin = UTILIZATION
    results = []
    for path in [args.def_file] + args.compare:
        design = read_def(path, masters)
        u = utilization_of(design, core, halo)
        results.append((design, u))
        print(f"note: {path}: {u['cells']:.1f} um2 of cells and taps over {u['core']:.1f} um2 of core less "
              f"{u['blocked']:.1f} um2 under {u['count']} macros with their "
              f"{'DEF halos' if u['def_halo'] else f'row keep-outs of {halo[0]:g} x {halo[1]:g} um'}: "
              f"{100 * u['value']:.2f}%")
        print(f"note:   for information: rows hold {u['rows']:.1f} um2 ({100 * u['cells'] / u['rows']:.2f}%); "
              f"cells, taps and macros over the whole core {100 * (u['cells'] + u['macros']) / u['core']:.2f}%")
    design, u = results[0]
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = height / width
    margin_x = (core[0] - die[0]) + (die[2] - core[2])
    margin_y = (core[1] - die[1]) + (die[3] - core[3])

    def die_for(core_area):
        # (w - mx) (r w - my) = core_area
        b = margin_y + ratio * margin_x
        return (b + math.sqrt(b * b - 4 * ratio * (margin_x * margin_y - core_area))) / (2 * ratio)

    w = die_for(u["cells"] / target + u["blocked"])
    print(f"note: die for exactly {100 * target:.0f}% at height/width {ratio:.4f}: {w:.3f} x {ratio * w:.3f} um "
          f"(now {width:g} x {height:g} um; same margins, macros and keep-outs)")
    w_spec = die_for((u["cells"] + u["macros"]) / target)
    print(f"note:   for information: {100 * target:.0f}% of cells, taps and macros over the whole core "
          f"(doc/spec.rst's sizing rule) would take {w_spec:.3f} x {ratio * w_spec:.3f} um")
    gx, gy = round(w / 0.432) * 0.432, round(ratio * w / 2.16) * 2.16
    on_grid = u["cells"] / ((gx - margin_x) * (gy - margin_y) - u["blocked"])
    print(f"note: nearest die on the 0.432 x 2.16 um grid: {gx:.3f} x {gy:.2f} um, {100 * on_grid:.2f}%")
    passed = abs(u["value"] - target) <= margin + 1e-9
    return verdict("utilization", passed, f"{100 * u['value']:.2f}% {design['design']} routed",
                   f"{100 * target:.0f} +/- {100 * margin:.0f}%")


# Channels
def channels(args, masters):
    design = read_def(args.def_file, masters)
    hard = [c for c in design["components"] if not is_cell(c)]
    partitions = [c for c in hard if c["master"] == args.partition_master]
    names = {c["name"] for c in partitions}
    if not partitions:
        raise Unreadable(f"{args.def_file}: no instance of {args.partition_master}")
    regions = []
    for text in args.region:
        try:
            name, span = text.split("=")
            low, high = (float(v) for v in span.split(":"))
        except ValueError:
            raise Unreadable(f"--region {text} is not NAME=X1:X2")
        regions.append({"name": f"{name} column edge", "box": (low, -math.inf, high, math.inf)})
    gaps = {}
    notes = []
    for part in partitions:
        px1, py1, px2, py2 = part["box"]
        for axis, side in (("x", "E"), ("x", "W"), ("y", "N"), ("y", "S")):
            nearest = {True: None, False: None}
            for other in hard + regions:
                if other is part:
                    continue
                ox1, oy1, ox2, oy2 = other["box"]
                if axis == "x":
                    overlap = min(py2, oy2) - max(py1, oy1)
                    gap = ox1 - px2 if side == "E" else px1 - ox2
                else:
                    overlap = min(px2, ox2) - max(px1, ox1)
                    gap = oy1 - py2 if side == "N" else py1 - oy2
                solid = "master" in other
                if overlap <= 0 or gap < 0 and not solid:
                    continue
                if gap < 0 and min(px2, ox2) > max(px1, ox1) and min(py2, oy2) > max(py1, oy1):
                    raise Unreadable(f"{part['name']} overlaps {other['name']}")
                if gap >= 0 and (nearest[solid] is None or gap < nearest[solid][0]):
                    nearest[solid] = (gap, other["name"])
            best = min((n for n in nearest.values() if n), default=None)
            if best is None:
                edge = {"E": design["die"][2] - px2, "W": px1 - design["die"][0],
                        "N": design["die"][3] - py2, "S": py1 - design["die"][1]}[side]
                notes.append(f"note: {part['name']} {side}: nothing hard facing, {edge:.3f} um to the die edge "
                             f"(a margin, not a channel)")
                continue
            if best is nearest[False] and nearest[True]:
                notes.append(f"note: {part['name']} {side}: the {best[1]} comes first; nearest hard object "
                             f"{nearest[True][1]} at {nearest[True][0]:.3f} um (a column of top logic between)")
            key = (axis,) + tuple(sorted((part["name"], best[1]), key=lambda n: (n not in names, n)))
            gaps[key] = best[0]
    for (axis, first, second), gap in sorted(gaps.items(), key=lambda item: item[0]):
        flag = "" if gap <= CHANNEL_LIMIT else "  <- over the limit"
        print(f"channel along {axis}: {first} | {second}: {gap:.3f} um{flag}")
    for line in notes:
        print(line)
    if not gaps:
        raise Unreadable("no channel found")
    widest = max(gaps.values())
    return verdict("channels", widest <= CHANNEL_LIMIT,
                   f"{widest:.3f} um widest of {len(gaps)} channels", f"at most {CHANNEL_LIMIT:g} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="LEF file, repeated")
    commands = parser.add_subparsers(dest="check", required=True)
    p = commands.add_parser("slvt")
    p.add_argument("--partition", required=True, help="partition DEF")
    p.add_argument("--top", required=True, help="top DEF")
    p = commands.add_parser("utilization")
    p.add_argument("--def", dest="def_file", required=True, help="routed partition DEF (judged)")
    p.add_argument("--compare", action="append", default=[], help="another DEF, printed only")
    p.add_argument("--config", required=True, help="level's flow config (CORE_AREA, MACRO_ROWS_HALO_X/Y)")
    p = commands.add_parser("channels")
    p.add_argument("--def", dest="def_file", required=True, help="top DEF")
    p.add_argument("--partition-master", required=True)
    p.add_argument("--region", action="append", default=[],
                   help="NAME=X1:X2, a column of top logic with no hard object at its edge")
    args = parser.parse_args()
    try:
        masters = read_lefs(args.lef)
        return {"slvt": slvt, "utilization": utilization, "channels": channels}[args.check](args, masters)
    except (Unreadable, ValueError, IndexError, KeyError) as error:
        print(f"metrics {args.check}: FAIL cannot judge: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
