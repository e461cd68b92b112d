import klayout.db as db

# An Activ square, a Metal4 strip and a Metal2 strip in the core, as a moved cell or stray wires
# would leave.
layout = db.Layout()
layout.read(input)  # noqa: F821
top = layout.top_cell()
top.shapes(layout.layer(1, 0)).insert(db.Box(1000000, 1000000, 1005000, 1005000))
top.shapes(layout.layer(50, 0)).insert(db.Box(1000000, 1010000, 1000200, 1020000))
top.shapes(layout.layer(10, 0)).insert(db.Box(1000000, 1030000, 1000200, 1040000))
layout.write(output)  # noqa: F821
