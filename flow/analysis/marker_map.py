#!/usr/bin/env python3
"""Router markers against placement density.

marker_map.py CELLS_TSV DRC_RPT [--bin UM]
CELLS_TSV comes from dump_cells.tcl, DRC_RPT from detailed_route -output_drc. Prints the markers of
each density class of BIN x BIN um squares (macros left out of the cell area), the squares with most
markers, and where the hold buffers (instances named hold*) lie.
"""
import argparse
import collections
import re
import sys

MARKER = re.compile(r"violation type: (.*?)\n.*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("drc")
    parser.add_argument("--bin", type=float, default=10.0)
    args = parser.parse_args()
    size = args.bin
    area = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    hold = collections.Counter()
    cells = 0
    with open(args.cells) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                sys.exit(f"marker_map: unreadable cell line: {line.strip()}")
            name, master, x0, y0, x1, y1, _, kind = fields
            if kind == "BLOCK":
                continue
            x0, y0, x1, y1 = (int(v) / 1000.0 for v in (x0, y0, x1, y1))
            square = (int((x0 + x1) / 2 // size), int((y0 + y1) / 2 // size))
            area[square] += (x1 - x0) * (y1 - y0)
            units[square][name.split(".")[0]] += 1
            if name.startswith("hold"):
                hold[square] += 1
            cells += 1
    if cells == 0:
        sys.exit("marker_map: no cells read")
    text = open(args.drc).read()
    markers = collections.Counter()
    kinds = collections.defaultdict(collections.Counter)
    blocks = text.count("violation type:")
    for match in MARKER.finditer(text):
        x = (float(match.group(2)) + float(match.group(4))) / 2
        y = (float(match.group(3)) + float(match.group(5))) / 2
        square = (int(x // size), int(y // size))
        markers[square] += 1
        kinds[square][f"{match.group(1)} {match.group(6)}"] += 1
    if sum(markers.values()) != blocks:
        sys.exit(f"marker_map: read {sum(markers.values())} of {blocks} markers")
    print(f"cells {cells}, markers {blocks}, hold buffers {sum(hold.values())}, squares of {size:g} um")
    classes = collections.defaultdict(lambda: [0, 0])
    for square in set(area) | set(markers):
        density = area[square] / (size * size)
        key = min(int(density * 10), 9)
        classes[key][0] += 1
        classes[key][1] += markers[square]
    print("cell density   squares   markers   markers/square")
    for key in sorted(classes):
        count, total = classes[key]
        print(f"{key / 10:.1f}-{(key + 1) / 10:.1f}      {count:7d}   {total:7d}   {total / count:8.1f}")
    print("squares with most markers (x y um: markers, density, hold buffers, units, marker kinds)")
    for square, count in markers.most_common(12):
        print(f"{square[0] * size:5.0f} {square[1] * size:5.0f}: {count:4d}  {area[square] / size / size:.2f}  "
              f"{hold[square]:4d}  {dict(units[square].most_common(2))}  {dict(kinds[square].most_common(2))}")


if __name__ == "__main__":
    main()
