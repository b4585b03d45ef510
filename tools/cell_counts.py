#!/usr/bin/env python3
"""Summary of a gatesyn cell-count report: totals by kind and the share of each Vt."""
import re
import sys

KINDS = [
    ("flops", re.compile(r"^(DFF|SDF|ASYNC_DFF)")),
    ("latches", re.compile(r"^(DHL|DLL)")),
    ("clock gates", re.compile(r"^ICG")),
    ("buffers", re.compile(r"^(BUF|HB)")),
    ("inverters", re.compile(r"^INV")),
    ("taps and fill", re.compile(r"^(TAPCELL|FILLER|DECAP)")),
    ("macros", re.compile(r"^(fakeram|cts_channel)")),
]
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
ROW = re.compile(r"^\s*(\d+)\s+([0-9.eE+-]+)\s+(\S+)\s*$")
TOTAL = re.compile(r"^\s*(\d+)\s+([0-9.eE+-]+)\s+cells\s*$")


def main(path):
    total_count = None
    total_area = None
    rows = []
    with open(path) as report:
        for line in report:
            if not line.strip() or line.startswith("==="):
                continue
            match = TOTAL.match(line)
            if match:
                total_count = int(match.group(1))
                total_area = float(match.group(2))
                continue
            match = ROW.match(line)
            if match:
                rows.append((match.group(3), int(match.group(1)), float(match.group(2))))
                continue
            if line.strip().startswith("Chip area"):
                continue
            sys.exit(f"cell_counts: cannot read line: {line.rstrip()}")

    if total_count is None or not rows:
        sys.exit(f"cell_counts: no totals in {path}")
    if sum(count for _, count, _ in rows) != total_count:
        sys.exit("cell_counts: cell rows do not add up to the total")

    by_kind = {name: [0, 0.0] for name, _ in KINDS}
    by_vt = {}
    for cell, count, area in rows:
        for name, pattern in KINDS:
            if pattern.match(cell):
                by_kind[name][0] += count
                by_kind[name][1] += area
                break
        match = VT_SUFFIX.search(cell)
        vt = match.group(1) if match else "other"
        by_vt[vt] = by_vt.get(vt, 0) + count

    macro_count, macro_area = by_kind["macros"]
    cells = total_count - macro_count
    print(f"{'total cells':<24}{cells:>10}")
    for name, _ in KINDS:
        if name == "macros":
            continue
        print(f"{name:<24}{by_kind[name][0]:>10}{by_kind[name][1]:>14.2f} um2")
    print(f"{'macros':<24}{macro_count:>10}{macro_area:>14.2f} um2")
    print(f"{'cell area':<24}{'':>10}{total_area - macro_area:>14.2f} um2")
    print(f"{'area with macros':<24}{'':>10}{total_area:>14.2f} um2")
    for vt in ("L", "R", "SL", "SRAM", "other"):
        if vt in by_vt and not (vt == "other" and by_vt[vt] == macro_count):
            share = 100.0 * by_vt[vt] / cells if cells else 0.0
            print(f"{'Vt ' + vt:<24}{by_vt[vt]:>10}{share:>13.1f} %")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: cell_counts.py CELLS_REPORT")
    main(sys.argv[1])
