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


layout = db.Layout()
layout.read(input)  # noqa: F821
top = layout.top_cell()
die_area = top.bbox().area()
inside = flat(layout, top, *EDGE_SEAL).merged().holes().sized(-micron(layout, 2.0))
keep_out = flat(layout, top, *TRANS).sized(micron(layout, 1.0)) + flat(layout, top, *NO_METAL_FILL)

# DENSE METAL FILL
# The kit's metal fill sets its squares 2 um apart, which leaves the routed standard-cell areas
# between the SRAM rows under the local minimum of 25% in 800 um windows. What room it leaves gets
# 1 um Metal:filler squares on a 1.42 um grid: the rules' least width, and their least space to
# metal and to other filler. Metal2, whose vertical routes leave the narrowest gaps, gets three
# more passes on grids shifted by half a step, each into the room that the passes before left.
OFFSETS = {"Metal2": [(0.0, 0.0), (0.71, 0.0), (0.0, 0.71), (0.71, 0.71)]}
for name, layer in METALS.items():
    before = (flat(layout, top, layer, 0) + flat(layout, top, layer, 22)).merged().area() / die_area
    square = layout.create_cell(f"callanish_{name.lower()}_fill")
    square.shapes(layout.layer(layer, 22)).insert(db.Box(0, 0, micron(layout, 1.0), micron(layout, 1.0)))
    for x, y in OFFSETS.get(name, [(0.0, 0.0)]):
        metal = flat(layout, top, layer, 0) + flat(layout, top, layer, 2) + flat(layout, top, layer, 22)
        blocked = metal.sized(micron(layout, 0.42)) + flat(layout, top, layer, 23) + flat(layout, top, layer, 24)
        room = inside - blocked - keep_out
        top.fill_region(room, square.cell_index(), db.Box(0, 0, micron(layout, 1.42), micron(layout, 1.42)),
                        db.Point(micron(layout, x), micron(layout, y)))
    after = (flat(layout, top, layer, 0) + flat(layout, top, layer, 22)).merged().area() / die_area
    print(f"{name} density {before:.1%} before, {after:.1%} after")

layout.write(output)  # noqa: F821
