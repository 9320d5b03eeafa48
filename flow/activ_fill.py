#!/usr/bin/env python3
# ============================================================================
# activ_fill.py
# Activ and GatPoly fill outside the placed cells
# ============================================================================

import sys

import klayout.db as db

ACTIV_FILLER = (1, 22)
GATPOLY_FILLER = (5, 22)

# The kit's fill shapes, Activ squares of 3.4 um and GatPoly bars of 5.0 x
# 1.4 um, packed closer than the kit's own grids: on those the layouts
# reached 34.8% Activ and 14.0% GatPoly against global minima of 35% and
# 15%. The bars stand at the least filler spacing of 0.8 um (GFil.c).
ACTIV_BOX = (3.4, 3.4)
ACTIV_PITCH = (4.6, 4.8)
GATPOLY_BOX = (5.0, 1.4)
GATPOLY_PITCH = (5.8, 2.2)

# Cells are kept clear by their outlines grown by the widest of the spacing
# rules to Activ, GatPoly, Cont and NWell inside them (AFil.c, GFil.d/e).
CELL_CLEARANCE_UM = 1.5

# Fill stays this far inside the seal ring's inner edge.
SEAL_CLEARANCE_UM = 2.0


def fill_cell(layout, name, layer, box):
    cell = layout.create_cell(name)
    width, height = box
    cell.shapes(layout.layer(*layer)).insert(db.DBox(0, 0, width, height))
    return cell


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
    for instance in top.each_inst():
        box = instance.bbox()
        if box.width() >= 0.9 * die.width() and box.height() >= 0.9 * die.height():
            for layer in layout.layer_indexes():
                seal.insert(db.Region(instance.cell.begin_shapes_rec(layer)).transformed(instance.cplx_trans))
            continue
        keep_out.insert(box)
    keep_out.merge()
    keep_out.size(int(CELL_CLEARANCE_UM / dbu))

    # Inside the seal ring only, as the kit's own fill does.
    seal.merge()
    holes = sorted(seal.holes().each(), key=lambda polygon: polygon.area(), reverse=True)
    frame = db.Region(holes[0]) if holes else db.Region(die).sized(-int(75.0 / dbu))
    frame.size(-int(SEAL_CLEARANCE_UM / dbu))

    free = frame - keep_out

    for name, layer, box, pitch in (("activ_fill", ACTIV_FILLER, ACTIV_BOX, ACTIV_PITCH),
                                    ("gatpoly_fill", GATPOLY_FILLER, GATPOLY_BOX, GATPOLY_PITCH)):
        cell = fill_cell(layout, name, layer, box)
        step_x = db.Vector(int(pitch[0] / dbu), 0)
        step_y = db.Vector(0, int(pitch[1] / dbu))
        cell_box = db.Box(0, 0, int(pitch[0] / dbu), int(pitch[1] / dbu))
        top.fill_region(free, cell.cell_index(), cell_box, step_x, step_y, die.p1, None, db.Vector(), None)

    layout.write(output)
    filled = sum(1 for _ in top.each_inst() if _.cell.name in ("activ_fill", "gatpoly_fill"))
    print(f"activ_fill: free area {free.area() * dbu * dbu / 1e6:.3f} mm2, {filled} fill arrays")


if __name__ == "__main__":
    main()
