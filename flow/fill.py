#!/usr/bin/env python3
# ============================================================================
# fill.py
# Activ, GatPoly, Metal1 and Metal2 fill outside the placed cells and wires
# ============================================================================

import os
import sys

import klayout.db as db

ACTIV_FILLER = (1, 22)
GATPOLY_FILLER = (5, 22)

# Activ squares of 3.6 um and GatPoly bars of 5.0 x 3.0 um, packed closer
# than the kit's own grids: on those the layouts reached 34.8% Activ and
# 14.0% GatPoly against global minima of 35% and 15%, with 3.4 um squares
# and 5.0 x 1.4 um bars route3 reached 35.3% and 14.85% inside the seal
# ring, and with 5.0 x 2.2 um bars route4 reached 15.16% and route5 stayed
# just under 15% GatPoly (GFil.g). The squares stand
# 1.0 um apart (AFil.b), the bars at the least filler spacing of 0.8 um
# (GFil.c), and neither is wider than 5 um (AFil.a, GFil.a).
ACTIV_BOX = (3.6, 3.6)
ACTIV_PITCH = (4.6, 4.8)
GATPOLY_BOX = (5.0, 3.0)
GATPOLY_PITCH = (5.8, 3.8)

# Cells are kept clear by their outlines grown by the widest of the spacing
# rules to Activ, GatPoly, Cont and NWell inside them (AFil.c, GFil.d/e).
CELL_CLEARANCE_UM = 1.5

# Fill stays this far inside the seal ring's inner edge.
SEAL_CLEARANCE_UM = 2.0

# Metal1 and Metal2. The router's fill over the core (5 x 2 um bars at 1 um
# from any wire) left 30.4% Metal1 and 21.0% Metal2 on route3 against the
# global minimum of 35% (M1.j, M2.j): the pad ring, the strip between pads
# and core and the gaps between bars hold little of either. Squares of 4 um
# at a 4.6 um pitch go wherever they stand 0.6 um from any drawn metal (rule
# MFil.c asks 0.42) and 0.5 um from other fill (MFil.b asks 0.42), and 1 um
# squares at a 1.5 um pitch fill what the large ones leave. Widths of 1 to
# 5 um keep to MFil.a1 and MFil.a2; TRANS, the layers' no-fill and slit
# marks and NoMetFiller keep fill out as in the kit's fill rules, and the
# memory banks are left as drawn. On route3, 3 um squares at 4.2 um with
# 0.8 um from metal reached 34.5% Metal2.
METAL_FILL = (
    ("Metal1", 8),
    ("Metal2", 10),
)
METAL_LARGE = (4.0, 4.6)
METAL_SMALL = (1.0, 1.5)
METAL_CLEARANCE_UM = 0.6
FILL_CLEARANCE_UM = 0.5
TRANS_CLEARANCE_UM = 1.0
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)
BANK_PREFIX = "RM_IHPSG13_"


def fill_cell(layout, name, layer, box):
    cell = layout.create_cell(name)
    width, height = box
    cell.shapes(layout.layer(*layer)).insert(db.DBox(0, 0, width, height))
    return cell


def layer_region(layout, top, store, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def fill_grid(top, region, cell, pitch, dbu, origin, remaining=None):
    step_x = db.Vector(int(round(pitch / dbu)), 0)
    step_y = db.Vector(0, int(round(pitch / dbu)))
    cell_box = db.Box(0, 0, step_x.x, step_y.y)
    top.fill_region(region, cell.cell_index(), cell_box, step_x, step_y, origin, remaining,
                    db.Vector(), None)


def metal_fill(layout, top, frame, banks, store):
    dbu = layout.dbu
    um = lambda value: int(round(value / dbu))
    trans = layer_region(layout, top, store, *TRANS).sized(um(TRANS_CLEARANCE_UM))
    blocked_all = layer_region(layout, top, store, *NO_METAL_FILLER)
    for name, layer in METAL_FILL:
        drawn = layer_region(layout, top, store, layer, 0) + layer_region(layout, top, store, layer, 2)
        filler = layer_region(layout, top, store, layer, 22)
        marks = layer_region(layout, top, store, layer, 23) + layer_region(layout, top, store, layer, 24)
        blocked = (drawn.sized(um(METAL_CLEARANCE_UM)) + filler.sized(um(FILL_CLEARANCE_UM))
                   + marks + trans + blocked_all)
        free = frame - banks
        free -= blocked
        free.merge()
        before = free.area() * dbu * dbu / 1e6
        large = fill_cell(layout, f"{name.lower()}_fill_large", (layer, 22), (METAL_LARGE[0],) * 2)
        small = fill_cell(layout, f"{name.lower()}_fill_small", (layer, 22), (METAL_SMALL[0],) * 2)
        left = db.Region()
        fill_grid(top, free, large, METAL_LARGE[1], dbu, frame.bbox().p1, left)
        # What the large squares leave, less their spacing to every filler.
        fillers = db.Region(top.begin_shapes_rec(layout.layer(layer, 22)))
        rest = left - fillers.sized(um(FILL_CLEARANCE_UM))
        fill_grid(top, rest, small, METAL_SMALL[1], dbu, frame.bbox().p1)
        added = 0.0
        for cell, (side, _) in ((large, METAL_LARGE), (small, METAL_SMALL)):
            count = 0
            for instance in top.each_inst():
                if instance.cell_index == cell.cell_index():
                    count += instance.size() if instance.is_regular_array() else 1
            added += count * side * side / 1e6
        print(f"fill: {name} free area {before:.3f} mm2, fill added {added:.3f} mm2")


def main():
    source, output = sys.argv[1:3]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    dbu = layout.dbu
    die = top.bbox()

    # Cells by their outlines. The seal ring spans the die, so it counts by
    # its own shapes.
    keep_out = db.Region()
    seal = db.Region()
    banks = db.Region()
    for instance in top.each_inst():
        box = instance.bbox()
        if box.width() >= 0.9 * die.width() and box.height() >= 0.9 * die.height():
            for layer in layout.layer_indexes():
                seal.insert(db.Region(instance.cell.begin_shapes_rec(layer)).transformed(instance.cplx_trans))
            continue
        keep_out.insert(box)
        if instance.cell.name.startswith(BANK_PREFIX):
            banks.insert(box)
    keep_out.merge()
    keep_out.size(int(CELL_CLEARANCE_UM / dbu))
    banks.merge()

    # Inside the seal ring only, as the kit's own fill does.
    seal.merge()
    holes = sorted(seal.holes().each(), key=lambda polygon: polygon.area(), reverse=True)
    frame = db.Region(holes[0]) if holes else db.Region(die).sized(-int(75.0 / dbu))
    frame.size(-int(SEAL_CLEARANCE_UM / dbu))

    # Metal fill first, from the drawn layout alone.
    store = db.DeepShapeStore()
    store.threads = int(os.environ.get("THREADS", "4"))
    metal_fill(layout, top, frame, banks, store)

    free = frame - keep_out
    for name, layer, box, pitch in (("activ_fill", ACTIV_FILLER, ACTIV_BOX, ACTIV_PITCH),
                                    ("gatpoly_fill", GATPOLY_FILLER, GATPOLY_BOX, GATPOLY_PITCH)):
        cell = fill_cell(layout, name, layer, box)
        step_x = db.Vector(int(round(pitch[0] / dbu)), 0)
        step_y = db.Vector(0, int(round(pitch[1] / dbu)))
        cell_box = db.Box(0, 0, step_x.x, step_y.y)
        top.fill_region(free, cell.cell_index(), cell_box, step_x, step_y, die.p1, None, db.Vector(), None)

    layout.write(output)
    filled = sum(1 for _ in top.each_inst() if _.cell.name in ("activ_fill", "gatpoly_fill"))
    print(f"fill: Activ and GatPoly free area {free.area() * dbu * dbu / 1e6:.3f} mm2, {filled} fill arrays")


if __name__ == "__main__":
    main()
