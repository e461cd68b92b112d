import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TECH = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
LAYER_PROPERTIES = os.path.join(TECH, "sg13g2.lyp")
DECKS = os.path.join(TECH, "drc", "rule_decks")
DECK = os.path.join(DECKS, "antenna.drc")
RULE_VALUES = os.path.join(DECKS, "sg13g2_tech_default.json")

# Layer name in the kit's layer table, and the deck's own name for it
LAYERS = {
    "activ": ("Activ.drawing", "activ_drw"),
    "poly": ("GatPoly.drawing", "gatpoly_drw"),
    "contact": ("Cont.drawing", "cont_drw"),
    "metal1": ("Metal1.drawing", "metal1_drw"),
    "via1": ("Via1.drawing", "via1_drw"),
    "metal2": ("Metal2.drawing", "metal2_drw"),
    "diode_marker": ("Recog.diode", "recog_diode"),
}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# LAYER NUMBERS
def kit_layers():
    table = {}
    for entry in ElementTree.parse(LAYER_PROPERTIES).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if name and source:
            table[name] = tuple(int(number) for number in source.split("/"))
    deck = dict((name, (int(layer), int(datatype))) for name, layer, datatype in
                re.findall(r"^(\w+) = get_polygons\((\d+), (\d+)\)", open(DECK).read(), re.M))
    numbers = {}
    for key, (kit_name, deck_name) in LAYERS.items():
        if kit_name not in table:
            fail(f"{kit_name} is not in {LAYER_PROPERTIES}")
        if deck.get(deck_name) != table[kit_name]:
            fail(f"the deck reads {deck_name} as {deck.get(deck_name)}, the layer table {kit_name} as {table[kit_name]}")
        numbers[key] = table[kit_name]
    return numbers


# SHAPES
# Boxes in nanometres, so every edge is on the 5 nm grid
GATE = [("activ", (0, 0, 2000, 1000)), ("poly", (750, -300, 1250, 2000)),
        ("contact", (920, 1720, 1080, 1880)), ("metal1", (850, 1650, 1150, 3000))]
PLATE = [("metal1", (0, 3000, 20000, 23000))]
DIODE = [("activ", (3000, 0, 3800, 800)), ("diode_marker", (2900, -100, 3900, 900)),
         ("contact", (3320, 320, 3480, 480))]
DIODE_ON_PLATE = [("metal1", (3250, 250, 3550, 3000))]

# The diode's Metal1 stops 0.7 um short of the plate, and Metal2 joins the two.
DIODE_THROUGH_METAL2 = [("metal1", (3250, 250, 3550, 2300)), ("via1", (3305, 2005, 3495, 2195)),
                        ("metal2", (3250, 1950, 3550, 3550)), ("via1", (3305, 3305, 3495, 3495))]

CASES = {
    "plate": GATE + PLATE,
    "diode_high": GATE + PLATE + DIODE + DIODE_THROUGH_METAL2,
    "diode_on_net": GATE + PLATE + DIODE + DIODE_ON_PLATE,
}


def region(boxes, layer):
    shapes = db.Region()
    for name, box in boxes:
        if name == layer:
            shapes.insert(db.Box(*box))
    return shapes.merged()


# RATIOS AGAINST THE DECK'S LIMITS
def check_sizes():
    rules = json.load(open(RULE_VALUES))["drc_rules"]
    gate_area = (region(GATE, "activ") & region(GATE, "poly")).area() * 1e-6
    ratio = region(GATE + PLATE, "metal1").area() * 1e-6 / gate_area
    diode_area = region(DIODE, "activ").area() * 1e-6
    if not 2 * rules["Ant_b"] < ratio < rules["Ant_e"]:
        fail(f"Metal1 ratio {ratio:.1f} is not between twice Ant_b ({rules['Ant_b']}) and Ant_e ({rules['Ant_e']})")
    if diode_area <= 2 * rules["Ant_g"]:
        fail(f"diode area {diode_area:.3f} um2 is not well above Ant_g ({rules['Ant_g']})")
    print(f"gate {gate_area} um2, Metal1 ratio {ratio:.1f} (Ant_b {rules['Ant_b']}, Ant_e {rules['Ant_e']}), "
          f"diode {diode_area:.3f} um2 (Ant_g {rules['Ant_g']})")


# GDS
def write(folder, name, boxes, numbers):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    for layer in sorted(set(layer for layer, _ in boxes)):
        top.shapes(layout.layer(*numbers[layer])).insert(region(boxes, layer))
    path = os.path.join(folder, f"{name}.gds")
    layout.write(path)
    print(f"wrote {path}")


if len(sys.argv) != 2:
    fail("usage: make_cases.py FOLDER")
numbers = kit_layers()
print(", ".join(f"{LAYERS[key][0]} {layer}/{datatype}" for key, (layer, datatype) in numbers.items()))
check_sizes()
os.makedirs(sys.argv[1], exist_ok=True)
for name, boxes in CASES.items():
    write(sys.argv[1], name, boxes, numbers)
