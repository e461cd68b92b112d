# Callanish-ADM

Callanish-ADM is the ranging processor of a comb-referenced FMCW absolute
distance meter. It takes the target and marker channels of a 50 MSPS dual ADC
on one DDR bus, resamples the target onto a uniform optical-frequency axis (two
points per comb tooth, five-tap Farrow filter, Hann window), transforms each
sweep with a 2,048-point block-floating-point FFT, interpolates the peak, takes
its phase by CORDIC and sends one 16-byte range record per sweep over an 8-bit
host link. A JTAG TAP sets up scan and runs March C- BIST on all 13 SRAMs.

The chip is one flat level, `callanish` (top `callanish_chip` with 65 pads,
core `callanish_core`), in IHP SG13G2 at 117.5 MHz: 32,242 logic cells and 13
SRAMs on a 3.84 x 1.83 mm die.

![Final layout](runs/callanish.png)

## Targets and results

Figures come from the release 1.1 run: one `make signoff` in a clean checkout
of commit 3e9d32a, which ended SIGNOFF PASS with the frozen, lock and record
checks passed and every own check passing
([runs/release_1_1.rst](runs/release_1_1.rst)). Its layout is the function ECO
on the routed 1.0 layout ([runs/eco_function.rst](runs/eco_function.rst)), and
the layout picture shows it. The SRAM figures rest on the kit's Liberty views
of the macros.

| target | required | measured | state |
|---|---|---|---|
| setup, every mode, slow corner, 5% OCV, 0.25 ns uncertainty | >= 0 | +0.197 ns (func and bist), +6.50 ns (scan, tester waveforms) | met |
| hold, every mode, fast corner, 50 ps uncertainty | >= 0 | +0.110 ns (every mode) | met |
| electrical (slew, capacitance, fanout) | clean | 37 of 37 | met |
| FFT cycles per sweep | <= 11,400 | 11,352 | met |
| pass turnaround | <= 10 cycles | 10 | met |
| record latency after the sweep | <= 23,500 cycles | 11,704 | met |
| BIST, all 13 SRAMs through the TAP | pass | pass; 5,144 cycles on the hand-off netlist, a stuck bit flags its memory alone, a second request reads no done until its own run ends | met |
| scan chains | 8, within one flop | 845, 845, 844 x 6; 4 lockup latches; flush and capture pass on the hand-off netlist | met |
| skew per domain | <= 0.6 ns | clk_core 0.303, adc_clk 0.168, jtag_tck 0.107, link_clk 0.052 ns (own check, sign-off's extraction) | met |
| hold buffers | < 10% of cell area | 5.14% | met |
| core utilization | 52% | 52.4% placed, 54.2% after the tree and repair | met at floorplan |
| die area | <= 7,060,000 um2 | 7,034,880 um2 | met |
| static IR drop at workload power (2% at 1.25 x) | <= 1.6% | 0.49% at 58.1 mW | met |
| routing | Metal1 to Metal5, no violation | 0 router violations, 0 antenna faults, 0 um of signal wire on TopMetal1 and TopMetal2 | met |
| LVS | clean | 26 of 26 | met |
| DRC with seal ring and fill | clean | 3 of 3; worst Metal2 window 40.1% | met |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | met |
| coverage | 90% lines and branches | 99.4% lines, 98.9% branches | met |
| equivalence (patched layout against the 1.1 netlist), frozen against 1.0, crossings, gate simulation | pass | pass | met |
| logic cells | nearest 32,000 with FARROW_TAPS in 2 to 6 | 32,242 at 5 taps (1.1 synthesis; the layout keeps 1.0's cells) | met |

The design is **signed off**: the release 1.1 `make signoff` gave SIGNOFF
PASS with the record check passed against the figures of release 1.0, and on
the same build `signoff run signoff/callanish.toml --release` gave SIGNOFF
PASS (32 passed). A `--record` run then wrote `runs/signoff.csv`.

## Status

- Closed: RTL, bench and reference model; constraints for `func`,
  `scan_shift`, `scan_capture` and `bist`; floorplan, pad ring, power grid,
  scan, clock trees, routing, routed repair, seal ring and fill; timing,
  electrical, power and IR at all corners; DRC and LVS; the logic group; the
  hand-off views with their read-back ([runs/handoff_views.rst](runs/handoff_views.rst)),
  the chain description, STIL protocol and TAP description in `doc/handoff/`,
  and the scan and BIST runs on the hand-off netlist
  ([runs/handoff_scan_bist.rst](runs/handoff_scan_bist.rst)).
- Open: nothing in `signoff/pending`.
- Weaknesses found and not fixed:
  - Five mutants survive in the 1.1 draw, each with its reason in the test
    plan (specification, *Verification*).
  - No pattern generator has read the STIL file. Its cycles are those of the
    tester timing table, which sign-off times in the scan modes.
  - The chain description's length counts the lockup latches (849 on chain
    0), while a chain shifts in as many cycles as it has flops (845).
  - The function ECO's router moved 9 nets whose pins did not change,
    including two `clk_core` leaf nets ([runs/eco_function.rst](runs/eco_function.rst)).
  - The `bist_again` runs take the stuck bit from a model of the one-port
    SRAM that the bench names. Sign-off's gate simulation uses the same
    model, and the hand-off BIST run forces the bit in the netlist.
- RTL freeze is at commit 1f5fb2d. The one change after it, the BIST status
  fix of release 1.1, came from a review finding and a failing test.

## Release 1.1

Release 1.1 fixes `BIST_STATUS`, which in 1.0 kept the previous run's done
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

It runs the bench, mutant and lock checks of the sign-off command, the unit
benches, synthesis to placement, the floorplan check, the flow failure cases,
the equivalence proof and the early sign-off on the placed design.

    make signoff                   # every stage to GDS, views and descriptions, whole sign-off run, own checks, read-backs, hand-off runs
    make signoff_db picture        # synthesis to the filled GDS and the sign-off database
    make views                     # GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode
    make views-check               # read-back of every view; views-check-bad shows each fault rejected
    make -f checks/checks.mk checks   # the project's own checks
    make handoff-runs              # scan shift, scan capture against the RTL and BIST on the hand-off netlist
    make handoff-files-check       # chain description, STIL and TAP description rebuilt and read back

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
