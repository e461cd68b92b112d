include = ["signoff/callanish_125.limits.toml", "signoff/logic.toml", "signoff/chip.toml"]
design = "designs/eco_trial.json"

# METAL CHANGE
# The trial is never released. Its RTL, model and bench are the patched copies in build/eco-trial, and
# its layout is the variant that the metal-only ECO stage writes from the 2.2 layout.
[vars]
variant = "build/flow/results/ihp-sg13g2/callanish/metal_eco"

[files]
synth = "build/eco-trial/synth/callanish.v"
odb = "$variant/callanish.odb"
gds = "$variant/callanish.gds"

# RELEASE 2.2 LAYOUT
# Every cell, filler and pin stays where the 2.2 layout has it, and only Metal1 to Metal3 with Via1
# and Via2 may change.
[frozen]
start = "build/flow/results/ihp-sg13g2/callanish/base/callanish.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/grade_125.tcl", "constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/grade_125.tcl", "constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/grade_125.tcl", "constraints/scan_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/grade_125.tcl", "constraints/bist.sdc"]
