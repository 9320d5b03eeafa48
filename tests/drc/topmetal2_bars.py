#!/usr/bin/env python3
# ============================================================================
# topmetal2_bars.py
# A small GDS of two wide TopMetal2 lines for the TopMetal2 DRC check
# ============================================================================
"""Write a GDS whose top cell holds two TopMetal2 lines, 200 um long, side
by side at the gap given in microns.

The first line is 12 um wide, and the second is too unless --second-width
says otherwise. The pair of 12 um lines is drawn like the north and south
sides of the core ring: at a gap under 5 um it breaks the kit's recommended
rule TM2.bR (5 um beside a line wider than 5 um over a run of more than
50 um), and at 5 um it meets it.
"""

import argparse

import klayout.db as db

TOPMETAL2 = (134, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gap", type=float, help="space between the lines in um")
    parser.add_argument("gds")
    parser.add_argument("--second-width", type=float, default=12.0, help="width of the second line in um")
    parser.add_argument("--top", default="crowley")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(args.top)
    layer = layout.layer(*TOPMETAL2)
    width, length = 12.0, 200.0
    top.shapes(layer).insert(db.DBox(0.0, 0.0, length, width))
    second = width + args.gap
    top.shapes(layer).insert(db.DBox(0.0, second, length, second + args.second_width))
    layout.write(args.gds)


if __name__ == "__main__":
    main()
