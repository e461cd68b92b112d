# Callanish-ADM

Callanish-ADM is the ranging processor of a comb-referenced FMCW absolute
distance meter. It takes the target and marker channels of a 50 MSPS dual ADC
on one DDR bus, resamples the target onto a uniform optical-frequency axis (two
points per comb tooth, five-tap Farrow filter, Hann window), transforms each
sweep with a 2,048-point block-floating-point FFT, interpolates the peak, takes
its phase by CORDIC and sends one 16-byte range record per sweep over an 8-bit
host link. A JTAG TAP sets up scan and runs March C- BIST on all 13 SRAMs.

The chip is one flat level, `callanish` (top `callanish_chip` with 65 pads,
core `callanish_core`), in IHP SG13G2: 32,369 logic cells and 13 SRAMs on a
3.84 x 1.83 mm die, with 1,089 spare cells in 99 clusters and a
metal-programmable IDCODE version. It comes in two speed grades, 117.5 MHz and
125 MHz, which are one layout signed off twice, as `callanish` and
`callanish_125`.

![Final layout](runs/callanish.png)

## Targets and results

Figures come from the release 2.1 layout, built at 125 MHz: two `--record`
runs of the sign-off command on the build of commit 5dd03eb, one for each
grade, and the own checks and read-backs on that build
([runs/release_2_1.rst](runs/release_2_1.rst)). The release commit 911c6e9
holds the same design files; its clean run is described below. The layout
picture shows this layout.

| target | required | 117.5 MHz (`callanish`) | 125 MHz (`callanish_125`) | state |
|---|---|---|---|---|
| setup, func and bist, slow corner, 5% OCV, 0.25 ns uncertainty | >= 0 | +1.058 ns | +0.548 ns | met |
| setup, scan modes, tester cycle | >= 0 | +6.397 ns | +5.887 ns | met |
| hold, every mode, fast corner, 50 ps uncertainty | >= 0 | +0.112 ns | +0.112 ns | met |
| electrical (slew, capacitance, fanout) | clean | 37 of 37 | 37 of 37 | met |
| FFT cycles per sweep | <= 11,400 | 11,352 | 11,352 | met |
| pass turnaround | <= 10 cycles | 10 | 10 | met |
| record latency after the sweep | <= 23,500 cycles | 11,704 | 11,647 | met |
| BIST, all 13 SRAMs through the TAP | pass | pass at 8.51 ns, two-run sequence too | pass at 8.0 ns, two-run sequence too | met |
| scan chains | 8, within one flop | 845, 845, 844 x 6; 4 lockup latches; flush and capture pass | same layout | met |
| skew per domain, SRAM clock pins counted | <= 0.6 ns | clk_core 0.402, adc_clk 0.297, jtag_tck 0.047, link_clk 0.024 ns | same | met |
| SRAM clock against its readers | not later | +0.006 ns worst (fast corner, flow's report) | same | met |
| hold buffers | < 10% of cell area | 4.45% | same layout | met |
| core utilization | 52% | 54.5% after the tree and repair, spares in | same layout | met at floorplan |
| spare cells | about 100 clusters, about 150 um away | 99 clusters, 1,089 cells, 2.17% of cell area; 140 um worst over the netlist's cells, 125 um 99th percentile | same layout | met |
| die area | <= 7,060,000 um2 | 7,034,880 um2 | same | met |
| static IR drop at workload power | <= 1.6% | 0.492% at 59.09 mW | 0.515% at 61.90 mW | met |
| routing | Metal1 to Metal5, no violation | 0 router violations, 0 antenna faults, no signal wire on TopMetal1 and TopMetal2 | same layout | met |
| LVS, DRC with seal ring and fill | clean | 26 of 26, 3 of 3 | same GDS | met |
| pads, pins, pin order, outline against 1.0 | unchanged | frozen check passed | passed | met |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | met |
| coverage | 90% lines and branches | 99.4% lines, 98.9% branches | same | met |
| equivalence, crossings, gate simulation | pass | pass | pass | met |
| logic cells | nearest 32,000 with FARROW_TAPS in 2 to 6 | 32,369 at 5 taps | same netlist | met |

Both grades are **signed off**. In a clean checkout of the release commit
911c6e9, `make signoff` gave SIGNOFF PASS (32 passed, frozen, lock, rebuilt
and record included) for `callanish` and for `callanish_125`, with the same
routed DEF as the record build and every own check, read-back and hand-off
run passing. On that build `signoff run ... --release` then gave SIGNOFF PASS (32 passed) for both.

## Status

- Closed: RTL, bench and reference model; constraints for `func`,
  `scan_shift`, `scan_capture` and `bist` at both grades; floorplan, pad ring,
  power grid, scan, revision cells, spare clusters, clock trees, routing,
  routed repair, seal ring and fill; timing, electrical, power and IR at all
  corners and both grades; DRC and LVS; the logic group; the hand-off views
  with an SDC set for each grade, the chain description, STIL protocol, TAP
  description and spare cell list in `doc/handoff/`, and the scan and BIST
  runs on the hand-off netlist at both grades; the metal-only ECO stage and
  its trial.
- Open: nothing in `signoff/pending`.
- Weaknesses found and not fixed:
  - Five mutants survive, each with its reason in the test plan
    (specification, *Verification*).
  - No pattern generator has read the STIL file. Its cycles are those of the
    tester timing table, which sign-off times in the scan modes.
  - The chain description's length counts the lockup latches (849 on chain
    0), while a chain shifts in as many cycles as it has flops (845).
  - The `bist_again` runs take the stuck bit from a model of the one-port
    SRAM that the bench names. Sign-off's gate simulation uses the same
    model, and the hand-off BIST run forces the bit in the netlist.
  - The hand-off BIST bench's TAP latency check counts the bench's own TCK
    pulses, so it tests the bench's polling pace more than the netlist.
  - Chain 0's head keeps hold cells for the ADC input window in `func`, and is
    the scan-in end with the least setup margin at 125 MHz (+0.548 ns in
    `bist`).
  - The worst SRAM clock margin is +0.006 ns, at the fast corner on
    `u_bank_b2`, which the tree left as it was.
  - Repair buffers added after the spare stage lie up to 240 um from a
    cluster. The metal-ECO stage picks no antenna diode by itself, and it
    refuses a change whose net loses a pin where that net is routed on Metal4
    or above.
  - The trial's same-cycle set and clear of `record_seen` is reached exactly
    only at 125 MHz; at 117.5 MHz the bench's search is approximate.
- RTL freeze is at commit 1f5fb2d. The changes after it are the BIST status
  fix of release 1.1, from a review finding and a failing test, and the
  revision field of release 2.1, which the plan asks for.

## Release 2.1

Release 2.1 is commit 911c6e9. It readies the chip for a metal-only change
(specification, *Floorplan, pad ring and power*, sections *Revision cells* and
*Spare cells*, and integration notes, *Metal-only ECO procedure*):

- `revision_id` beside the TAP gives IDCODE bits 31:28 from four tie-cell
  pairs, version 1 in this release, so IDCODE stays `0x1CA1A001`.
- 99 spare clusters are placed after global placement. Their flops are
  balanced sinks of the `clk_core` tree on the core reset. `make spare-report`
  in the CI check step holds their count and reach.
- The SRAM read registers sit at their data pins, which removed the load
  buffers of the 2.0 worst path and raised the 125 MHz setup margin from
  +0.275 to +0.548 ns. Late SRAM clocks get a clock buffer of their own.
- `make eco_metal` applies a patch of spare connections and a revision value
  to the routed layout, routes only the changed nets on Metal1 to Metal3 and
  writes the variant's database, DEF and GDS. `checks/gds_masks.py` says which
  masks changed.
- `make eco-trial` repeats the trial of the stage, revision 2 and a sticky
  STATUS bit 6, from the patches in `eco/`. It is not part of the release
  run ([runs/metal_eco_trial.rst](runs/metal_eco_trial.rst)).
- Releases 2.0 (e9cb922), 1.1 (3e9d32a) and 1.0 (db22633) stay buildable from
  their commits.

## Release 2.0

Release 2.0 is commit e9cb922. It adds the 125 MHz grade (specification, *Clocks, resets and test*,
section *Speed grades*). The die, pads, pin order and core outline of 1.0
stay, and the chip is placed, clocked and routed anew at 125 MHz:

- One set of mode SDCs serves both grades. `constraints/grade_117p5.tcl` and
  `constraints/grade_125.tcl` set the core period, and every derived figure
  follows from it. At 117.5 MHz the SDCs that sign-off writes equal release
  1.1's byte for byte.
- `signoff/callanish.toml` and `signoff/callanish_125.toml` share
  `signoff/chip.toml` and read their grade file ahead of each mode.
  `make signoff` builds once and runs both side by side.
- The hand-off views hold `callanish_<mode>.sdc` for 117.5 MHz and
  `callanish_125_<mode>.sdc` for 125 MHz. GDS, LEF, Liberty, netlist and SPEF
  are common.
- The BIST and reset checks take the period from `+period_ns` and run at
  both grades.
- The function ECO of 1.1 stays as a stage (`make eco_function`), and
  release 1.1 stays buildable from commit 3e9d32a.

## Release 1.1

Release 1.1 is commit 3e9d32a. It fixes `BIST_STATUS`, which in 1.0 kept the previous run's done
and pass bits while a new request waited for the chip to stop, and gives the
scan constraints and the STIL protocol one tester timing table
(specification, *Clocks, resets and test*, section *Tester timing*). It is
built as a function ECO on the routed 1.0 database:

- `make start` rebuilds the routed 1.0 database from commit db22633's own
  files and checks its MD5 against the release build.
- The RTL change stands in `eco/` as a patch on the 1.0 RTL, and `make
  eco-patch` checks that it gives `rtl/`.
- `make eco_function` patches the new fan-in cones of the 15 changed BIST
  status registers into that database, sweeps the dead gates, places the new
  cells with every other cell locked and routes only the touched nets again.
  The seal ring, fill and GDS follow as before.
- Sign-off's frozen table holds ports, pins, pin order, outline, placement
  and clock tree to the 1.0 layout, and equivalence proves the patched layout
  against the resynthesized 1.1 netlist.

Release 1.0 stays buildable from its commit.

## Release 1.0

Release 1.0 is commit db22633. In a clean checkout of it, `make signoff`
ended SIGNOFF PASS with every own check, read-back and hand-off run passing,
and `signoff run signoff/callanish.toml --release` then ended SIGNOFF PASS
(31 passed), both recorded in [runs/release_1_0.rst](runs/release_1_0.rst).
The hand-off holds, all built by `make signoff` from that commit:

- the GDS with seal ring and fill that DRC and LVS passed, the LEF abstract,
  the final netlist, SPEF and Liberty at slow, typical and fast, and an SDC for
  each of `func`, `scan_shift`, `scan_capture` and `bist` (`make views`, in
  `build/flow/views`, not committed);
- the chain description, the STIL protocol and the TAP description in ICL,
  committed in `doc/handoff/` with their generators in `flow/handoff/`;
- the integration notes, [doc/integration.rst](doc/integration.rst), with the
  pad ring, power-up, clocks, test procedures and the views' make targets.

## Use

Tools needed: the sign-off command `signoff` (it is the project's sign-off),
the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, Yosys, OpenROAD and KLayout, and the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst).
`make handoff-files-check`, which `make signoff` runs, installs a STIL reader
(Semi-ATE-STIL 0.3.2) from the Python package index into a virtual environment
under `build/`.

The test command is:

    make ci

It runs the bench and lock checks of the sign-off command at both grades and
the mutants and coverage at 117.5 MHz, the unit benches at both grades,
synthesis to placement, the floorplan check, the flow failure cases, the
equivalence proof and the early sign-off of the 125 MHz grade on the placed
design.

    make signoff                   # every stage to GDS, views and descriptions, whole sign-off run of each grade, own checks, read-backs, hand-off runs
    make signoff_db picture        # synthesis to the filled GDS and the sign-off database
    make views                     # GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode
    make views-check               # read-back of every view; views-check-bad shows each fault rejected
    make -f checks/checks.mk checks   # the project's own checks
    make handoff-runs              # scan shift, scan capture against the RTL and BIST on the hand-off netlist
    make handoff-files-check       # chain description, STIL, TAP description and spare list rebuilt and read back
    make eco_metal ECO_METAL_PATCH=FILE   # metal-only ECO of the routed layout, its own variant
    make eco-trial                 # the metal-ECO trial and its own sign-off (not released)

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `tb/` | chip testbench; `tests/unit/` unit benches; `tests/handoff/` gate-level runs on the hand-off netlist; `tests/cases/` generated vectors and bad inputs |
| `model/` | bit-exact reference model and case generators |
| `constraints/` | one SDC per mode, their shared parts and a grade file per speed grade |
| `flow/` | floorplan, pads, power grid, scan, revision cells, spare cells, clock tree, routing, ECO and finishing stages |
| `checks/` | own checks: scan shift, four-state reset, skew, hold area, chains, spare report, mask comparison |
| `signoff/` | sign-off configuration of each grade, locked limits and pending rows |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table (`runs/runs.csv`) and run records |
| `tools/` | tool-specific scripts and the tool versions |
