#!/usr/bin/env python3
"""GDS of a level for the hand-off, and the integrator's checks on it."""

import argparse
import fnmatch
import re
import sys

import klayout.db as db


def kit_layers(path):
    with open(path) as handle:
        text = handle.read()
    pairs = {(int(layer), int(datatype))
             for layer, datatype in re.findall(r"<source>(\d+)/(\d+)@\d+</source>", text)}
    if not pairs:
        sys.exit(f"{path}: no layer read from the layer table")
    return pairs


def used_layers(layout):
    """(layer, datatype) of every layer that holds a shape in some cell."""
    used = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            used[(info.layer, info.datatype)] = index
    return used


def def_regions(path):
    """Rectangles of the DEF's REGIONS, in microns."""
    boxes = []
    scale = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[:1] == ["REGIONS"]:
                inside = True
            elif words[:2] == ["END", "REGIONS"]:
                break
            elif inside:
                for x1, y1, x2, y2 in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line):
                    boxes.append(tuple(float(value) / scale for value in (x1, y1, x2, y2)))
    return boxes


def write_gds(layout, path):
    # The file name may not end in .gds (a temporary name), so the format is named.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(path, options)


def write(args):
    layout = db.Layout()
    layout.read(args.gds)
    known = kit_layers(args.layer_table)
    regions = {tuple(round(value, 3) for value in box) for box in def_regions(args.def_file)}

    # The merge writes the DEF's placement regions as outlines on a layer of
    # its own, which no mask uses. Such a layer is dropped only when every
    # shape on it is one of the DEF's region rectangles in the top cell.
    for (layer, datatype), index in sorted(used_layers(layout).items()):
        if (layer, datatype) in known:
            continue
        shapes = []
        elsewhere = False
        for cell in layout.each_cell():
            if cell.shapes(index).is_empty():
                continue
            if cell.name != args.level:
                elsewhere = True
            shapes.extend(cell.shapes(index).each())
        outlines = {tuple(round(value, 3) for value in (box.left, box.bottom, box.right, box.top))
                    for box in (shape.dbox for shape in shapes if shape.is_box())}
        if not elsewhere and len(shapes) == len(outlines) and outlines <= regions:
            layout.delete_layer(index)
            print(f"dropped {layer}/{datatype}: {len(shapes)} placement region outline(s) of the DEF")
        else:
            print(f"kept {layer}/{datatype}: not the DEF's region outlines ({len(shapes)} shapes)")

    write_gds(layout, args.out)
    print(f"wrote {args.out}")


def check(args):
    layout = db.Layout()
    layout.read(args.gds)
    known = kit_layers(args.layer_table)
    faults = []

    # Top cell
    tops = [cell.name for cell in layout.top_cells()]
    print(f"top cells: {' '.join(tops)}")
    if tops != [args.level]:
        faults.append(f"{len(tops)} top cells ({' '.join(tops[:5])}), not exactly one named {args.level}")

    # Layers against the kit's layer table
    used = used_layers(layout)
    print(f"layers: {' '.join(f'{layer}/{datatype}' for layer, datatype in sorted(used))}")
    unknown = sorted(set(used) - known)
    for layer, datatype in unknown:
        faults.append(f"layer {layer}/{datatype} is not in the ASAP7 layer table")

    # Merge: every placed cell has its layout, apart from the macros that the
    # kit ships as abstracts only
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() and cell.name not in tops)
    allowed = [name for name in empty if any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty)]
    for name in sorted(set(empty) - set(allowed)):
        faults.append(f"cell {name} has no layout")
    if allowed:
        print(f"empty as the kit ships them: {' '.join(allowed)}")
    print(f"cells: {layout.cells()}")

    # A partition must be the partition's own layout
    for expected in args.same_cell:
        name, path = expected.split("=", 1)
        cell = layout.cell(name)
        if cell is None or cell.is_empty():
            faults.append(f"cell {name} is missing or empty")
            continue
        own = db.Layout()
        own.read(path)
        reference = own.cell(name)
        if reference is None:
            faults.append(f"{path} has no cell {name}")
            continue
        here = (cell.dbbox().to_s(), cell.child_instances(), layout.cell(name).hierarchy_levels())
        there = (reference.dbbox().to_s(), reference.child_instances(), reference.hierarchy_levels())
        print(f"cell {name}: box {here[0]}, {here[1]} instances; in {path}: box {there[0]}, {there[1]} instances")
        if here != there:
            faults.append(f"cell {name} differs from {path}")

    for fault in faults:
        print(f"FAIL: {fault}")
    status = "FAIL" if faults else "PASS"
    print(f"handoff GDS {args.level}: {status}")
    return 1 if faults else 0


def edit(args):
    """Apply a bad-input case to a copy of a GDS."""
    layout = db.Layout()
    layout.read(args.gds)
    with open(args.case) as handle:
        exec(compile(handle.read(), args.case, "exec"), {"db": db, "layout": layout})
    write_gds(layout, args.out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("write", help="hand-off GDS from the flow's final GDS")
    command.add_argument("--gds", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--level", required=True)
    command.add_argument("--layer-table", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("check", help="top cell, layers and merge of a hand-off GDS")
    command.add_argument("--gds", required=True)
    command.add_argument("--level", required=True)
    command.add_argument("--layer-table", required=True)
    command.add_argument("--allow-empty", action="append", default=[])
    command.add_argument("--same-cell", action="append", default=[], metavar="CELL=GDS")

    command = commands.add_parser("edit", help="apply a bad-input case")
    command.add_argument("--gds", required=True)
    command.add_argument("--case", required=True)
    command.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "write":
        write(args)
    elif args.command == "check":
        sys.exit(check(args))
    else:
        edit(args)


if __name__ == "__main__":
    main()
