include = ["signoff/callanish.limits.toml", "signoff/logic.toml", "signoff/chip.toml"]
design = "design.json"

[files]
synth = "build/synth/callanish.v"
odb = "build/flow/results/ihp-sg13g2/callanish/base/callanish.odb"
gds = "build/flow/results/ihp-sg13g2/callanish/base/callanish.gds"

# RELEASE 1.0 PINS
# Both speed grades are one layout, built anew in release 2.0 on the die of release 1.0. The pads,
# their pins and order and the core outline are kept against the 1.0 layout that make start
# rebuilds, which release 1.1 kept too. Placement, tree and wires are new.
[frozen]
start = "build/start-1.0/start.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/grade_117p5.tcl", "constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/grade_117p5.tcl", "constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/grade_117p5.tcl", "constraints/scan_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/grade_117p5.tcl", "constraints/bist.sdc"]


# POWER
# Release 2.2 takes a quarter off the release 2.1 power at this grade, on the same workload run.
[[goal]]
figure = "power_mw"
max = 44.3
