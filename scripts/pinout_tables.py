#!/usr/bin/env python3
# ============================================================================
# pinout_tables.py
# Pad tables of the integration notes from the pad list of the views
# ============================================================================
"""Writes the four pad tables of doc/integration.rst, section 1.

Reads crowley_pads.txt, which make views writes (net, cell, instance and
bond pad centre of each pad), sorts the pads onto the die's sides and
numbers them from south to north on the west and east sides and from west
to east on the north and south sides. Exits 1 if a side does not hold 16
pads or a pad lies off every side.

    python3 scripts/pinout_tables.py build/flow/views/crowley_pads.txt
"""

import argparse
import sys

SUPPLIES = {"VDD", "VSS", "IOVDD", "IOVSS"}
SIDES = (("W", "west"), ("N", "north"), ("E", "east"), ("S", "south"))


def read_pads(path):
    pads = []
    with open(path) as handle:
        header = handle.readline().split()
        if header[:5] != ["net", "cell", "instance", "x_um", "y_um"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise ValueError(f"{path}: cannot read line {line.strip()!r}")
            net, cell, instance, x, y = fields
            pads.append((net, cell, instance, float(x), float(y)))
    return pads


def side_of(x, y, width, height):
    margin = 300.0
    if x < margin:
        return "W"
    if x > width - margin:
        return "E"
    if y > height - margin:
        return "N"
    if y < margin:
        return "S"
    return None


def table(rows):
    lines = ["=====  =================  ====================  ==========  ==========",
             "Pad    Net                Cell                  x (um)      y (um)",
             "=====  =================  ====================  ==========  =========="]
    for name, net, cell, x, y in rows:
        shown = net if net in SUPPLIES else f"``{net}``"
        lines.append(f"{name:<6} {shown:<18} {cell:<21} {x:>10,.1f}  {y:>10,.1f}")
    lines.append(lines[0])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("pads", help="crowley_pads.txt of make views")
    args = parser.parse_args()
    pads = read_pads(args.pads)
    width = max(p[3] for p in pads) + min(p[3] for p in pads)
    height = max(p[4] for p in pads) + min(p[4] for p in pads)
    sides = {key: [] for key, _ in SIDES}
    for net, cell, instance, x, y in pads:
        side = side_of(x, y, width, height)
        if side is None:
            print(f"FAIL: pad {instance} at ({x}, {y}) lies off every side")
            return 1
        sides[side].append((net, cell, x, y))
    for key, name in SIDES:
        if len(sides[key]) != 16:
            print(f"FAIL: {len(sides[key])} pads on the {name} side, not 16")
            return 1
        along = 3 if key in "WE" else 2
        ordered = sorted(sides[key], key=lambda pad: pad[along])
        rows = [(f"{key}{n}", net, cell, x, y) for n, (net, cell, x, y) in enumerate(ordered, 1)]
        print(f".. {name} side\n")
        print(table(rows))
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
