import os
import sys

import klayout.db as db

PLATFORM_GDS = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/gds")
TOPMETAL2 = (134, 0)
METAL1 = (8, 0)

# CASES
# pad_seam: the IOVdd pad abutted east to an input pad, which brings contacts 0.18 um apart.
# ring_space: the pads flipped as in the flow, beside two 10 um TopMetal2 lines 3 um apart.
# clean: the flipped pads beside two such lines 5 um apart.
CASES = {
    "pad_seam": {"flip": False, "space": 5.0},
    "ring_space": {"flip": True, "space": 3.0},
    "clean": {"flip": True, "space": 5.0},
}


def make_case(name, flip, space, folder):
    layout = db.Layout()
    layout.read(os.path.join(PLATFORM_GDS, "sg13g2_io.gds"))
    layout.read(os.path.join(PLATFORM_GDS, "bondpad_70x70.gds"))
    top = layout.create_cell(name)
    bond = layout.cell("bondpad_70x70").cell_index()

    # Pads and bond pads
    for position, master, mirrored in ((0.0, "sg13g2_IOPadIOVdd", flip), (80.0, "sg13g2_IOPadIn", False)):
        if mirrored:
            place = db.DCplxTrans(1.0, 180.0, True, position + 80.0, 0.0)
        else:
            place = db.DCplxTrans(db.DVector(position, 0.0))
        top.insert(db.DCellInstArray(layout.cell(master).cell_index(), place))
        top.insert(db.DCellInstArray(bond, place * db.DCplxTrans(db.DVector(5.0, -70.0))))

    # Supply ring lines
    metal = layout.layer(*TOPMETAL2)
    top.shapes(metal).insert(db.DBox(0.0, 300.0, 160.0, 310.0))
    top.shapes(metal).insert(db.DBox(0.0, 310.0 + space, 160.0, 320.0 + space))

    # A Metal1 corner mark widens the die past the empty core box
    top.shapes(layout.layer(*METAL1)).insert(db.DBox(300.0, 500.0, 302.0, 502.0))

    options = db.SaveLayoutOptions()
    options.add_cell(top.cell_index())
    layout.write(os.path.join(folder, f"{name}.gds"), options)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for name, case in CASES.items():
        make_case(name, case["flip"], case["space"], folder)


if __name__ == "__main__":
    main()
