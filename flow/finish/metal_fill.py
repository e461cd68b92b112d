import klayout.db as db

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
EDGE_SEAL = (39, 0)


def micron(layout, value):
    return round(value / layout.dbu)


def flat(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))


# A metal-only change fills its own layers again, given as -rd layers=Metal1,Metal2,Metal3.
chosen = layers.split(",") if "layers" in globals() else list(METALS)  # noqa: F821

layout = db.Layout()
layout.read(input)  # noqa: F821
top = layout.top_cell()
die = top.bbox()
die_area = die.area()
inside = flat(layout, top, *EDGE_SEAL).merged().holes().sized(-micron(layout, 2.0))
keep_out = flat(layout, top, *TRANS).sized(micron(layout, 1.0)) + flat(layout, top, *NO_METAL_FILL)

# DENSE METAL FILL
# The kit's metal fill keeps its squares 2 um apart and well away from routing, which leaves the
# routed standard-cell areas between the SRAM rows under the local minimum of 25% in 800 um windows.
# On Metal1 and Metal3 to Metal5, what room it leaves gets 1 um filler squares on a 1.42 um grid:
# the rules' least width, and their least space to metal and to other filler.
for name in [name for name in ["Metal1", "Metal3", "Metal4", "Metal5"] if name in chosen]:
    layer = METALS[name]
    before = (flat(layout, top, layer, 0) + flat(layout, top, layer, 22)).merged().area() / die_area
    square = layout.create_cell(f"callanish_{name.lower()}_fill")
    square.shapes(layout.layer(layer, 22)).insert(db.Box(0, 0, micron(layout, 1.0), micron(layout, 1.0)))
    metal = flat(layout, top, layer, 0) + flat(layout, top, layer, 2) + flat(layout, top, layer, 22)
    blocked = metal.sized(micron(layout, 0.42)) + flat(layout, top, layer, 23) + flat(layout, top, layer, 24)
    room = inside - blocked - keep_out
    top.fill_region(room, square.cell_index(), db.Box(0, 0, micron(layout, 1.42), micron(layout, 1.42)),
                    db.Point(0, 0))
    after = (flat(layout, top, layer, 0) + flat(layout, top, layer, 22)).merged().area() / die_area
    print(f"{name} density {before:.1%} before, {after:.1%} after")

# METAL2 GAP FILL
# Metal2's vertical routes leave gaps too narrow for squares on a grid. Its room is cut by a grid of
# 5 um tiles 0.42 um apart instead, so that no piece is over the filler's largest size and pieces in
# neighbouring tiles keep the filler space, and an opening by 0.5 um removes what is under the least
# width of 1 um. A piece that still breaks the width or space rule is dropped. The same fill on the
# upper metals took them over the global maximum of 60%.
if "Metal2" in chosen:
    width = micron(layout, 1.0)
    space = micron(layout, 0.42)
    tile = micron(layout, 5.0)
    pitch = tile + space
    tiles = db.Region()
    for x in range(die.left, die.right, pitch):
        for y in range(die.bottom, die.top, pitch):
            tiles.insert(db.Box(x, y, x + tile, y + tile))

    layer = METALS["Metal2"]
    before = (flat(layout, top, layer, 0) + flat(layout, top, layer, 22)).merged().area() / die_area
    metal = flat(layout, top, layer, 0) + flat(layout, top, layer, 2) + flat(layout, top, layer, 22)
    blocked = metal.sized(space) + flat(layout, top, layer, 23) + flat(layout, top, layer, 24)
    room = inside - blocked - keep_out
    pieces = (room & tiles).sized(-width // 2).sized(width // 2)
    faults = pieces.width_check(width).polygons() + pieces.space_check(space).polygons()
    dropped = pieces.interacting(faults)
    pieces -= dropped
    top.shapes(layout.layer(layer, 22)).insert(pieces)
    after = (flat(layout, top, layer, 0) + flat(layout, top, layer, 22)).merged().area() / die_area
    print(f"Metal2 density {before:.1%} before, {after:.1%} after, {pieces.count()} pieces, {dropped.count()} dropped")

layout.write(output)  # noqa: F821
