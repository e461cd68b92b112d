import klayout.db as db

ACTIV = (1, 0)
ACTIV_FILLER = (1, 22)
GATPOLY = (5, 0)
GATPOLY_FILLER = (5, 22)
EDGE_SEAL = (39, 0)


def micron_box(layout, left, bottom, right, top):
    return db.Box(*(round(value / layout.dbu) for value in (left, bottom, right, top)))


def density(layout, top, layers, area):
    region = db.Region()
    for layer in layers:
        index = layout.find_layer(*layer)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    return region.merged().area() / area


layout = db.Layout()
layout.read(input)  # noqa: F821
top = layout.top_cell()
die_area = top.bbox().area()

# ROOM FOR FILL
# Inside the seal ring with 2 um to spare, and 1.2 um off every cell outline, which keeps the fill
# beyond the reach of the filler rules to a cell's Activ, GatPoly, Cont and NWell. Routing vias, the
# metal fill and the seal ring are no cells here.
seal_index = layout.find_layer(*EDGE_SEAL)
inside = db.Region(top.begin_shapes_rec(seal_index)).merged().holes()
inside = inside.sized(-round(2.0 / layout.dbu))
outlines = db.Region()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith("VIA_") or name.endswith("_FILL_CELL") or name.startswith("sealring"):
        continue
    outlines.insert(instance.bbox())
room = inside - outlines.merged().sized(round(1.2 / layout.dbu))

# FILL TILE
# An 8.6 um tile holds a 5 um Activ:filler square and an L of 1.4 um GatPoly:filler, 1.1 um from
# the square and from the next tile's square. Tiles on one grid keep every filler width, space and
# mutual spacing rule with their neighbours.
tile_pitch = 8.6
tile = layout.create_cell("callanish_device_fill")
tile.shapes(layout.layer(*ACTIV_FILLER)).insert(micron_box(layout, 0.0, 0.0, 5.0, 5.0))
gatpoly = db.Region()
gatpoly.insert(micron_box(layout, 6.1, 0.0, 7.5, 7.5))
gatpoly.insert(micron_box(layout, 0.0, 6.1, 7.5, 7.5))
tile.shapes(layout.layer(*GATPOLY_FILLER)).insert(gatpoly.merged())

activ_before = density(layout, top, [ACTIV, ACTIV_FILLER], die_area)
gatpoly_before = density(layout, top, [GATPOLY, GATPOLY_FILLER], die_area)
top.fill_region(room, tile.cell_index(), micron_box(layout, 0.0, 0.0, tile_pitch, tile_pitch), db.Point(0, 0))
activ_after = density(layout, top, [ACTIV, ACTIV_FILLER], die_area)
gatpoly_after = density(layout, top, [GATPOLY, GATPOLY_FILLER], die_area)

print(f"room for fill {room.area() * layout.dbu ** 2 / 1e6:.3f} mm2")
print(f"Activ density {activ_before:.1%} before, {activ_after:.1%} after")
print(f"GatPoly density {gatpoly_before:.1%} before, {gatpoly_after:.1%} after")
layout.write(output)  # noqa: F821
