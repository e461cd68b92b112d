# Callanish-ADM

Callanish-ADM is the ranging processor of a comb-referenced FMCW absolute
distance meter. It takes the target and marker channels of a 50 MSPS dual ADC
on one DDR bus, resamples the target onto a uniform optical-frequency axis (two
points per comb tooth, five-tap Farrow filter, Hann window), transforms each
sweep with a 2,048-point block-floating-point FFT, interpolates the peak, takes
its phase by CORDIC and sends one 16-byte range record per sweep over an 8-bit
host link. A JTAG TAP sets up scan and runs March C- BIST on all 13 SRAMs.

The chip is one flat level, `callanish` (top `callanish_chip` with 65 pads,
core `callanish_core`), in IHP SG13G2 at 117.5 MHz: 32,156 logic cells and 13
SRAMs on a 3.84 x 1.83 mm die.

![Final layout](runs/callanish.png)

## Targets and results

Figures come from commit b167655 (RTL as frozen at 1f5fb2d): the sign-off
command's run `--only function,logic,timing,layout,project` and its run
`--only drc,lvs` on the same layout, plus the project's own checks. The SRAM
figures rest on the kit's Liberty views of the macros.

| target | required | measured | state |
|---|---|---|---|
| setup, every mode, slow corner, 5% OCV, 0.25 ns uncertainty | >= 0 | +0.197 ns (func and bist), +2.52 ns (scan) | met |
| hold, every mode, fast corner, 50 ps uncertainty | >= 0 | +0.107 ns | met |
| electrical (slew, capacitance, fanout) | clean | 37 of 37 | met |
| FFT cycles per sweep | <= 11,400 | 11,352 | met |
| pass turnaround | <= 10 cycles | 10 | met |
| record latency after the sweep | <= 23,500 cycles | 11,704 | met |
| BIST, all 13 SRAMs through the TAP | pass | pass, 5,320 cycles (bench and netlist runs) | met |
| scan chains | 8, within one flop | 845, 845, 844 x 6; 4 lockup latches; shift simulation passes | met |
| skew per domain | <= 0.6 ns | clk_core 0.295, link_clk 0.051, adc_clk 1.253, jtag_tck 1.301 ns (own check) | open |
| hold buffers | < 10% of cell area | 5.14% | met |
| core utilization | 52% | 52.4% placed, 54.2% after the tree and repair | met at floorplan |
| static IR drop at workload power (2% at 1.25 x) | <= 1.6% | 0.49% at 58.1 mW | met |
| routing | Metal1 to Metal5, no violation | 0 router violations, 0 antenna faults; pad pins on TopMetal2 | open (tool) |
| LVS | clean | 26 of 26 | met |
| DRC with seal ring and fill | clean | 3 of 4 items; one Metal2 density window at 24.87% against 25% | open |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | met |
| coverage | 90% lines and branches | 99.0% lines, 98.4% branches | met |
| equivalence, crossings, gate simulation | pass | pass | met |
| logic cells | nearest 32,000 with FARROW_TAPS in 2 to 6 | 32,156 at 5 taps | met |

The design is **not signed off**: the whole sign-off run ends SIGNOFF FAIL on
the rows of `signoff/pending`. These are the top-layer check on the pads' bond
pins (a fault of the check, listed with a `tool:` reason), the figures record
that waits for a clean run, the skew of the ADC and JTAG domains, and one Metal2
density window of the filled GDS at 24.87% against the rule's 25%.

## Status

- Closed: RTL, bench and reference model; constraints for `func`,
  `scan_shift`, `scan_capture` and `bist`; floorplan, pad ring, power grid,
  scan, clock trees, routing, routed repair, seal ring and fill; timing,
  electrical, power and IR at both corners; LVS; the logic group.
- Open: the rows of `signoff/pending`; the `record` figures.
- Hand-off views: built and read back on the layout of 5cafe52
  ([runs/handoff_views.rst](runs/handoff_views.rst)). Every slack of the views
  equals sign-off's, and the netlist is proved equal to the RTL.
- Not rerun on the final layout: the whole sign-off as one `make signoff` from
  a clean checkout (it was run as two runs on one layout).
- RTL freeze is at commit 1f5fb2d. After it an RTL change needs a reason from
  a report, a review or a failing test.

## Use

Tools needed: the sign-off command `signoff` (it is the project's sign-off),
the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, Yosys, OpenROAD and KLayout, and the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst).

The test command is:

    make ci

It runs the bench, mutant and lock checks of the sign-off command, the unit
benches, synthesis to placement, the floorplan check, the flow failure cases,
the equivalence proof and the early sign-off on the placed design.

    make signoff                   # every stage to GDS and views, own checks, whole sign-off run
    make signoff_db picture        # synthesis to the filled GDS and the sign-off database
    make views                     # GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode
    make views-check               # read-back of every view; views-check-bad shows each fault rejected
    make -f checks/checks.mk checks   # the project's own checks
    make handoff-runs              # scan shift, scan capture against the RTL and BIST on the hand-off netlist

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `tb/` | chip testbench; `tests/unit/` unit benches; `tests/handoff/` gate-level runs on the hand-off netlist; `tests/cases/` generated vectors and bad inputs |
| `model/` | bit-exact reference model and case generators |
| `constraints/` | one SDC per mode and their shared parts |
| `flow/` | floorplan, pads, power grid, scan, clock tree, routing, ECO and finishing stages |
| `checks/` | own checks: scan shift, four-state reset, skew, hold area, chains |
| `signoff/` | sign-off configuration, locked limits and pending rows |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table (`runs/runs.csv`) and run records |
| `tools/` | tool-specific scripts and the tool versions |
