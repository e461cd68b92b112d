# Callanish-ADM

Callanish-ADM is the ranging processor of a comb-referenced FMCW absolute
distance meter. It takes the target and marker channels of a 50 MSPS dual ADC
on one DDR bus, resamples the target onto a uniform optical-frequency axis (two
points per comb tooth, five-tap Farrow filter, Hann window), transforms each
sweep with a 2,048-point block-floating-point FFT, interpolates the peak, takes
its phase by CORDIC and sends one 16-byte range record per sweep over an 8-bit
host link. A JTAG TAP sets up scan and runs March C- BIST on all 13 SRAMs.

The chip is one flat level, `callanish` (top `callanish_chip` with 65 pads,
core `callanish_core`), in IHP SG13G2: 33,235 logic cells and 13 SRAMs on a
3.84 x 1.83 mm die, with 1,089 spare cells in 99 clusters, a
metal-programmable IDCODE version and, from release 2.2, 80 clock gates. It
comes in two speed grades, 117.5 MHz and 125 MHz, which are one layout signed
off twice, as `callanish` and `callanish_125`.

![Final layout](runs/callanish.png)

## Targets and results

The last release that is signed off is 2.1. Release 2.4 is the current
design: the 2.3 RTL on a layout whose pad ring and supply ring keep rules of
the kit that sign-off's DRC does not report.

| release | commit | `signoff run` at 117.5 and 125 MHz | `--release` at both grades | left open |
|---|---|---|---|---|
| 2.1 | 911c6e9 | SIGNOFF PASS, 32 passed | SIGNOFF PASS | nothing |
| 2.2 | 348a2d0 | SIGNOFF OPEN, 30 of 31 | SIGNOFF FAIL on `mutants` | `mutants`; the equivalence of the 2.2 netlist with the 2.1 RTL |
| 2.2.1 | b8f8bd4 | SIGNOFF OPEN, 31 passed, `mutants` open | SIGNOFF FAIL on `mutants` | `mutants`; the proof against the 2.1 RTL for four of the eight gated units |
| 2.2.2 | e70518a | SIGNOFF OPEN, 31 passed, `mutants` open | not run; a release run admits no pending row, so `mutants` fails it as in 2.2.1 | `mutants`, 24 of 30, which no bench within the interface note can raise to the bar (review J4); the proof against 2.1 for four units; one RTL miss of the stopped ADC clock bench |
| 2.3 | 772383c | SIGNOFF OPEN, 30 of 31 in the record runs, `mutants` open | not run, for the same reason | `mutants`, 23 of 30 (review J4); one RTL miss of the stopped ADC clock bench |
| 2.4 | 2ca595a | SIGNOFF OPEN, 30 of 31 in the record runs, `mutants` open | not run, for the same reason | as 2.3; and Pad.d1R, a recommended rule of the kit at the bond pads (known issue) |

Figures come from the release 2.4 layout, built at 125 MHz: the two
`--record` runs of the sign-off command in one `make signoff` of commit
2ca595a from an empty build folder, and the own checks, read-backs and
hand-off runs of that same `make signoff`
([runs/release_2_4.rst](runs/release_2_4.rst)). The layout picture shows this
layout. Its chain description and spare cell list are those of 2.3 byte for
byte, and its timing, power and IR figures came out as in 2.3. The 2.2 figure
stands beside each figure that moved since 2.2.

| target | required | 117.5 MHz (`callanish`) | 125 MHz (`callanish_125`) | state |
|---|---|---|---|---|
| power on the workload run (goal) | <= 44.3 / 46.4 mW | 35.08 mW (2.2: 34.21) | 36.23 mW (2.2: 35.32) | met |
| setup, func and bist, slow corner, 5% OCV, 0.25 ns uncertainty | >= 0, and +0.45 ns at 125 MHz | +1.024 ns (2.2: +1.163) | +0.514 ns (2.2: +0.653) | met |
| setup, scan modes, tester cycle | >= 0 | +6.626 ns | +6.116 ns | met |
| hold, every mode, fast corner, 50 ps uncertainty | >= 0.10 ns | +0.111 ns | +0.111 ns | met |
| electrical (slew, capacitance, fanout) | clean | 37 of 37 | 37 of 37 | met |
| FFT cycles per sweep | <= 11,400 | 11,352 | 11,352 | met |
| pass turnaround | <= 10 cycles | 10 | 10 | met |
| record latency after the sweep | <= 23,500 cycles | 11,704 | 11,647 | met |
| BIST, all 13 SRAMs through the TAP | pass | pass at 8.51 ns, 5,320 cycles, two-run sequence too | pass at 8.0 ns, 5,266 cycles (2.2: 5,459), two-run sequence too | met |
| records go on after a marker pulse over 100 samples or a sweep over 65,535 samples | a record for every sweep | `tb_stream_stall` passes on the RTL and the final netlist | same | met |
| TAP updates on the falling TCK edge; `BIST_STATUS` near `rst_n` reads the result or 0 | IEEE 1149.1, interface note | `tb_tap_update` passes on the RTL and the final netlist | same | met |
| scan chains | 8, within one flop | 847 x 5, 846 x 3 shift cycles; 4 lockup latches; flush and capture pass | same layout | met |
| skew per domain, every gated register and the SRAM clock pins counted | <= 0.6 ns | clk_core 0.358, adc_clk 0.232, jtag_tck 0.025, link_clk 0.109 ns | same | met |
| SRAM clock against its readers | not later | +0.037 ns worst (fast corner, capture port A, flow's report) | same | met |
| clock gate test pins | on `scan_en` | 80 of 80 | same netlist | met |
| hold buffers | < 10% of cell area | 5.67% (2.2: 5.21%) | same layout | met |
| core utilization | 52% | 55.2% after the tree and repair, spares in | same layout | met at floorplan |
| spare cells | about 100 clusters, about 150 um away | 99 clusters, 1,089 cells; 135 um worst over the netlist's cells | same layout | met |
| die area | <= 7,060,000 um2 | 7,034,880 um2 | same | met |
| static IR drop at workload power | <= 1.6% | 0.307% at 35.08 mW | 0.320% at 36.23 mW | met |
| routing | Metal1 to Metal5, no violation | 0 router violations, 0 antenna faults, no signal wire on TopMetal1 and TopMetal2 | same layout | met |
| LVS, DRC with seal ring and fill | clean | 26 of 26, 3 of 3 | same GDS | met |
| the kit's main deck with recommended rules and its maximal deck on the pad ring band; wide-line spacing on the die (`check-ring-drc`) | clean | Cnt.b 0, wide lines 0 (TM2.bR among them); **22 Pad.d1R** (recommended) counted, 1,607 markers listed as on a lone kit pad | same GDS | **open** (known issue) |
| strict antenna deck (diode on the net only) | clean | 0 markers in 2,811 s, outside CI | same GDS | met |
| pads, pins, pin order, outline against 1.0 | unchanged | frozen check passed | passed | met |
| mutants | 26 of 30, 14 of 20 | **23 of 30**, 17 of 20 | **23 of 30**, 17 of 20 | **open** (pending): of the seven survivors, two change nothing a run can see, two only a start state or a gate's power, and three need inputs that the interface note does not describe (review J4) |
| resets in each cycle of every transfer between clocks, alone and together, from a random start | every crossing | every applicable cell passed on the RTL, the chip-level cells also on the final netlist | same | met |
| reset with `adc_clk` stopped | specified | final netlist passes from random and all-ones starts; RTL misses from random seed 4 of seeds 1 to 4 | same | **open** |
| coverage | 90% lines and branches | 99.1% lines, 98.4% branches | same | met |
| equivalence with the 2.3 RTL, crossings, gate simulation | pass | pass | pass | met |
| equivalence of the gated units with the 2.1 RTL | proved | proved unit by unit for the 2.2 RTL (79ce016); 2.3 changes the marker detector and the resampler by design ([runs/equivalence_2_1.rst](runs/equivalence_2_1.rst)) | same | not applicable to 2.3 |
| logic cells | nearest 32,000 with FARROW_TAPS in 2 to 6 | 33,235 at 5 taps (2.2: 32,342) | same netlist | met |

Both grades end **SIGNOFF OPEN**, not signed off: every check passes but
`mutants`, which stands in `signoff/pending` for both grades (30 of 31 in the
record runs, where `record` is written and not compared).

## Status

- Closed: RTL, bench and reference model; clock gates with their gating
  benches; constraints for `func`, `scan_shift`, `scan_capture` and `bist` at
  both grades; floorplan, pad ring, power grid, scan, revision cells, spare
  clusters, clock trees through the gates, routing, routed repair, seal ring
  and fill; timing, electrical, power and IR at all corners and both grades;
  DRC and LVS; the hand-off views, the chain description, STIL protocol, TAP
  description and spare cell list in `doc/handoff/`, and the scan, BIST and
  chip-level bench runs on the hand-off netlist.
- Closed in 2.4: the IOVdd pads of the abutted south row no longer break
  the kit's contact spacing (Cnt.b) at their east edge, and the supply
  ring's lines keep the 5 um of TM2.bR (*Release 2.4* below).
- Closed in 2.3: records go on after a marker pulse of any length and a
  sweep of any length, the TAP updates on the falling TCK edge, and
  `BIST_STATUS` read within two TCK edges of `rst_n` gives the result or the
  cleared value (*Release 2.3* below).
- Closed in 2.2.2: the table of crossings against resets (specification,
  *Verification*). Every cell that applies has a run that steps its reset
  through each cycle of one whole transfer and across one period of the other
  clock, and every such run passes on the RTL at both grades from a random
  start. The chip-level cells (`tb_tap_resets`, `tb_pin_resets`) also pass
  on the final netlist from random and all-ones starts in the hand-off runs.
  Each bench fails on faulty RTL copies (`make reset-faults`, `make -C
  tests/unit/capture reset-faults`).
- Open:
  - Pad.d1R at the bond pads, a recommended rule of the kit's maximal deck
    (*Known issues* below). `check-ring-drc` fails on it, so `make signoff`
    ends with status 2.
  - `mutants` of both grades (`signoff/pending`): the 2.3 RTL draws a new
    set, and the locked chip bench catches 23 of 30 against 26. Each
    survivor's row says what sign-off's prover showed for it and which unit
    bench, stream bench or hand-off run catches it. Two are caught by none: a
    Horner bit that reaches no register, and `word_wanted` in a state that
    the reader ignores. The two new survivors sit in the marker detector's
    stall, which acts only on inputs that the interface note does not
    describe; the stream bench catches both. The chip bench stays locked at
    its 1.1 content, and the design and the draw stay as they are.
  - A reset with `adc_clk` stopped (`tb_adc_clock_stop`, review J1) passes
    on the final netlist at both grades from random and all-ones starts, and
    on the RTL from the all-ones start and random seeds 1 to 3. From random
    seed 4 at both grades the RTL run fails 5 of 113 checks. That seed draws
    the ADC synchronizer's `released` flop at 0, a reset low from time zero
    that the RTL's edge-written clears never see while `adc_clk` does not
    run. The kit's cell models clear on the level, as silicon does, and the
    netlist run that draws the same state passes. The failing seed stays in
    `make resets-rtl` as a listed miss, and the interface note keeps both
    clocks running during `rst_n`.
  - The proof against the 2.1 RTL covers the 2.2 RTL. Each of the eight
    gated units was proved equal to its 2.1 copy unit by unit at 79ce016
    ([runs/equivalence_2_1.rst](runs/equivalence_2_1.rst)); the whole-chip
    jobs gave no answer, and `make proof-2.1-cases` does not pass (case n
    without an answer in its budget). 2.3 changes the function of the marker
    detector and the resampler, and those two proofs were not run on it; the
    other gated units' files are unchanged, or changed in a comment (`mbist`).
    The targets `equivalence-2.1*` and `proof-2.1*` run at 79ce016.
- ECOs that the 2.3 layout no longer needs stay in the tree, outside the
  build and CI, and run at the commit of the layout they were made on: the
  metal-only ECO trial (`make eco-trial`, revision 2 and STATUS bit 6 from
  spare cells of the 2.2 layout) at 79ce016, and the function ECO of 1.1 on
  the 1.0 database (`make eco_function`, `make eco-patch`) at 3e9d32a. The
  metal-only ECO stage itself (`make eco_metal ECO_METAL_PATCH=FILE`) works
  on the current layout, and was not tried on 2.3
  ([runs/metal_eco_trial.rst](runs/metal_eco_trial.rst)).
- Weaknesses found and not fixed:
  - The stream bench places its `adc_clk` pause four samples after a
    pulse's middle sample, where the capture path has passed the open run to
    the detector. That offset comes from the RTL's capture pipeline, not from
    the interface note, so a longer pipeline would turn the in-pulse cases
    into between-pulse cases without a failure.
  - A marker run that both streams wait on is given up from about 126
    samples on, where the specification's rule alone gives up a run only at
    its 256th sample. Runs within the interface note's 100 samples are never
    given up.
  - `tb_tap_update` leaves out its scan pass-through check of
    `host_out_data` on the netlist, whose chains have flops; `host_clk` is
    checked on both.
  - `tb_pin_resets` checks `capture_on` within 7 to 13 core cycles of `run`
    at both grades, while the interface note's bound is 14 cycles at
    125 MHz.
  - Synthesis gives 893 more logic cells than for the 2.2 RTL. The four
    changed units add 66 generic cells in a unit-by-unit synthesis by Yosys,
    and where the rest of the flat synthesis moved was not traced.
  - The FFT model's error bounds of 6.5 LSB and 2.1 LSB rms rest on a
    survey of 30,000 tones, not on a proof.
  - The kit's maximal deck and its recommended rules run on the pad ring
    band only. The core has sign-off's DRC, which leaves out the maximal
    deck, and the own wide-line rules. One run of the maximal deck on the
    whole final GDS was stopped after an hour without a result.
  - `check-ring-drc` lists a marker that a lone kit pad with its bond pad
    shows at the same place within 1 um, and does not count it. Markers
    within 0.5 um of the band's inner edge, where the top's shapes are cut,
    are not judged (15 on the final GDS, slivers of cut wires on Metal4 and
    Metal5).
  - Five faults of the reset benches' faulty copies are seen only by
    internal checks, not at the pins: the TAP's status synchronizer without
    its reset, the test mode bit not cleared by `jtag_trst_n`, either
    capture acknowledge kept through `rst_n`, and the ADC synchronizer's
    first flop without its clear. Three capture faults are seen
    by nothing, since the running clocks clear them during a reset of minimum
    length or the reader ignores them during a handshake
    (`tests/cases/capture_resets/unseen`).
  - With both pin resets together, the read pointer's transfer is reached
    only inside the write pointer's 32 resets of `tb_pin_resets`, not stepped
    on its own core cycles. At the units, both pin resets are `rst_n` alone,
    which `tb_capture_resets` steps in full.
  - The chip-level reset benches run on the RTL (`make resets-rtl`) outside
    CI, and `tb_pin_resets` uses half its offsets on the netlist.
  - The older unit benches start with their reset low from time zero and
    rely on clock edges during the reset. Only the reset benches of 2.2.2
    start with every reset high.
  - The unit proofs against 2.1 take every input of a unit free. The model
    checker takes the RTL's own assertions on its inputs as assumptions in
    both copies and starts both with every register at 0, which gives the
    shells' output registers the same start. A difference that needs the
    rest of the chip's protocol to be ruled out shows as a false difference
    (the estimator alone, which is therefore proved with the FFT engine) or
    may keep a proof from closing.
  - The whole-chip job reaches no end of a BIST run, so it misses cases f and
    i, which their units find. The equivalence checker's unit cases leave out
    case g, which sets a wrapper parameter that its proof wrapper does not
    pass on.
  - The plan states that five mutant survivors have empty proof logs and that
    no RTL bench can see the sixth. Sign-off's records differ: in the
    `--release` runs of 2.2 some of those five logs hold an answer, the
    sixth's prover shows a difference, and the clock and reset unit bench
    catches it. `signoff/pending` states what the records show.
  - Synthesis infers no clock gate in this design, because every core
    register's clear passes the reset bypass multiplexer whose select is the
    TAP's test-mode bit (`tools/README.rst`). The bank gates stand in the RTL.
  - Gate enables of the divider and the configuration registers include
    `~rst_n`, only so that a simulation whose reset starts low resets the
    registers behind them.
  - The gating benches force the named enable of every release 2.2 gate
    low, high and shut one cycle early (119 fault runs in `make
    gate-faults`), the SRAM wrappers' gates in `u_bank_a0` and `u_capture`
    only. Where a gate opens for one cycle at a time, as each resampler slot
    gate does, the early-shut fault is the same run as the forced-low one. An
    SRAM input gate stuck on leaves its registers equal to 2.1, so only the
    bench's idle check sees it.
  - Five mutants of 2.1 survive as before, each with its reason in the test
    plan (specification, *Verification*).
  - No pattern generator has read the STIL file, and it does not yet model
    the clock gates' latches for capture.
  - The `bist_again` runs take the stuck bit from a model of the one-port
    SRAM that the bench names.
  - The worst SRAM clock margin is +0.037 ns (capture port A, fast corner).
  - The metal-ECO stage picks no antenna diode by itself, and refuses a
    change whose net loses a pin where that net is routed on Metal4 or above.
  - The strict antenna copy drops the deck's rules for nets that have a
    diode (ratio 20,000 and the via rule), so on such a net it is more
    lenient than the kit's deck, which sign-off runs. `make
    strict-antenna-cases` (in the CI check step) shows it failing on a
    plate without a diode and on one whose diode only Metal2 joins, which
    the kit's deck passes.
- RTL freeze is at commit 1f5fb2d. The changes after it are the BIST status
  fix of release 1.1, the revision field of release 2.1, the clock gates of
  release 2.2 and the mends of release 2.3, which the plans ask for.

## Known issues

These break a rule of the kit that the sign-off command does not report, and
the project's own check finds them. They are not in `signoff/pending`.

- `callanish:drc:rule/Pad.d1R` and `callanish_125:drc:rule/Pad.d1R` (one
  GDS): the kit's maximal deck recommends 11.2 um from a pad opening to Activ
  inside the chip. The opening of each bond pad lies 8.14 um from the Activ
  of the pad ring's guard line, which runs through every I/O cell and filler.
  `check-ring-drc` counts 22 markers, where the guard line of a neighbouring
  I/O filler comes within 10.97 um of an opening's corner, and lists 17 more
  that a lone pad with its bond pad shows too. The bond pads abut their I/O
  cells as the kit's flow places them, and the `[frozen]` pins of 1.0 hold
  them there, so the rule cannot be met on this die.
- Inside the kit's cells, listed by `check-ring-drc` as on a lone pad and not
  counted: 858 Pad.fR (the recommended 7 um of exit metal where a bond pad
  meets its I/O cell, which sign-off also notes), 720 Pad.kR (TopVia2 under
  the opening, inside the bond pad cell) and 12 metal1_pin_Offgrid (inside
  the clamp cells of the 30 mA output pad).

## Release 2.4

Release 2.4 keeps the 2.3 RTL and mends two faults of the layout that
sign-off's DRC does not report, since it reads no contact inside a pad, and
since the kit's wide-line rule compares a layer with its wide part and never
sees two wide lines side by side ([runs/release_2_4.rst](runs/release_2_4.rst),
design review rows L1 to L3):

- `callanish:drc:rule/Cnt.b`: in the abutted south row, the contacts along
  the IOVdd pad's east edge lay within 0.18 um of the next input pad's, 41
  contact pairs at each of `u_pad_iovdd_0` and `u_pad_iovdd_1`. The row leaves no
  room for an I/O filler on the 1.0 die, so the IOVdd pads of an abutted row
  are placed flipped (specification, *Floorplan, pad ring and power*). The
  bond pad and its pin are symmetric, and the `[frozen]` pins pass.
- `callanish:drc:rule/TM2.bR` and `callanish_125:drc:rule/TM2.bR`: the supply
  ring's two 10 um TopMetal2 lines ran 3 um apart along the north and south
  edges, where the kit asks 5 um. They are now 5 um apart.

The own check `check-ring-drc` (`checks/ring_drc.py`, in `make signoff`) runs
the kit's main deck with its recommended rules and its maximal deck on the
band between the die edge and the core rows, beside a layout of each kind of
pad alone with its bond pad, and `checks/wide_space.drc` measures two wide
lines against each other on the whole die for M1.e, M1.f, M2.e to M5.f and
TM2.bR (specification, *Clock trees, routing and hand-off*, *Pad ring
rules*). `make ring-drc-cases`, in the CI check step, shows it failing on an
unflipped IOVdd pad abutted to an input pad and on ring lines 3 um apart, and
passing on the mended pair. On the final GDS it finds neither fault and fails
on Pad.d1R alone (*Known issues*).

One `make signoff` of 2ca595a from an empty build folder, with `--record` on
both sign-off runs, took 107 minutes. Both grades gave SIGNOFF OPEN with 30
passed and only `mutants` open (23 of 30), with setup +1.024 and +0.514 ns,
hold +0.111 ns, power 35.08 and 36.23 mW and IR drop 0.307 and 0.320%, as in
2.3. The `frozen` check passed against the 1.0 layout, DRC and LVS 3 of 3 and
26 of 26. The own checks other than `check-ring-drc`, the read-backs and the
32 hand-off runs on the final netlist passed, and the chain description and
spare cell list came out byte for byte as committed. `make signoff` ended with
status 2, from `check-ring-drc` on Pad.d1R alone. The strict antenna deck
found 0 markers on the final GDS in 2,811 s, outside CI. CI passed on 2ca595a
in 18 min 3 s, beside the release build's flow stages, and on 916af2f in 20
min 0 s (its changes since 2ca595a are in comments, documents and records).

## Release 2.3

Release 2.3 mends three faults of the RTL that showed at the chip's pins, on a
new layout built from synthesis on the 1.0 die, pads, pin order and outline
([runs/release_2_3.rst](runs/release_2_3.rst), design review rows K1 to K4):

- A marker pulse of about 250 samples or more, or a sweep of more than about
  65,800 samples, stopped every record until `run` was cleared, since the
  marker stream waited at its 255-word lead on the target stream and the
  target stream on the marker horizon. A horizon of 65,535 now means that no
  tooth of the sweep can follow and opens the resampler's bound, and the
  marker detector gives up a run that both streams wait on (specification,
  *Capture*, *Giving up a run*, and *Resampler*, *No deadlock*).
- The TAP loaded the instruction, the test mode bit and the BIST request on
  the rising TCK edge that leaves Update-IR or Update-DR, or follows
  Test-Logic-Reset. They now load on the falling edge in the state, as IEEE
  1149.1 asks, and the interface note counts the BIST status timing from it.
- `BIST_STATUS` read 0x0001 when `rst_n` fell within two TCK edges of its
  capture. The TAP now holds the pass bits in `jtag_tck` registers that load
  only while its synchronized done is low.
- The crossing entries of the pass bits and of the ADC reset in BIST give the
  reasons that now hold, the second resting on the rule that BIST is not
  requested until `adc_clk` has run since `rst_n`.

Two chip-level benches of the project's own, `tb_stream_stall` and
`tb_tap_update` (`tests/streams/`, `make streams-rtl` in CI, `make
streams-faults`), fail on the 2.2 RTL at both grades (20 of 185 and 166 of
2,573 checks) and pass on the 2.3 RTL, and each faulty copy that undoes a part
of a mend, eight in all, fails them. The stream bench also pauses `adc_clk`
inside a marker pulse, which catches sign-off's surviving mutant 13 of the 2.3
draw.

The first build of the new layout failed sign-off on two checks. A spare
tie-low net lost part of its extraction, since the router writes a net's vias
after its wires, and the link clock divider, a scan flop on the `scan_en`
port path, lay 1.25 ns ahead of the mean where 1.2 ns is allowed. The sign-off
database now reads each net's vias first, and the routed repair buffers the
divider's clock. The second build met every check but `mutants`, with hold at
+0.0985 ns against the budget of +0.10 ns, and the routed repair now keeps
0.12 ns of hold in hand. In the third build, `make signoff` gave SIGNOFF OPEN
at both grades with 30 passed and only `mutants` open (23 of 30): setup
+1.024 and +0.514 ns, hold +0.111 ns, power 35.08 and 36.23 mW
([runs/release_2_3.rst](runs/release_2_3.rst)). Every own check, read-back and
hand-off run passed, among them the twenty chip-level bench runs on the final
netlist (five benches, two grades, random and all-ones starts), and the strict
antenna deck found 0 markers on the final GDS in 3,601 s, outside CI. CI
passed on 772383c in 22 min 13 s, with the hand-off runs beside it. The
specification and interface note also correct the FFT model's error figure
to a measured one and the meaning of `no_peak`, and give the rule for BIST
after `rst_n` with the ADC clock stopped, the table words after reset, the
closest marker pulses, the run control latencies and sweeps with fewer than
two markers, with no change to a design file.

## Release 2.2.2

Release 2.2.2 changes no RTL, netlist or layout. It tests every reset in each
cycle of every transfer between clocks, and a reset with `adc_clk` stopped:

- The specification's *Verification* section has a table of the chip's
  crossings (the capture buffer's Gray pointers, the capture enable and its
  acknowledge, each step of the capture reset handshake, the overflow
  toggle, the BIST request and test mode, the BIST results and the link)
  against `rst_n` alone, `jtag_trst_n` alone, the capture reset and both pin
  resets together. Each cell names its bench and run, or why it does not
  apply.
- `tb_capture_resets` (unit, in CI) steps `rst_n` and the capture reset
  through every FIFO crossing: 1,568 resets at 8.51 ns and 1,536 at 8.0 ns.
  `tb_tap_resets`, `tb_pin_resets` and `tb_adc_clock_stop` are chip-level
  benches of the project's own (`tests/resets/`), driven at the pins, which
  run on the RTL (`make resets-rtl`) and on the final netlist in `make
  signoff`'s hand-off runs. The locked chip bench is not changed (review J5).
- Every bench is seen to fail on faulty copies of the RTL: 16 of 16 for the
  capture bench, 9 of 9, 8 of 8 and 3 of 3 for the chip-level ones, among
  them the ADC synchronizer whose `released` flop has no clear (review J1).
- The first check of the handshake's length failed at 8.0 ns with 29 cycles
  against the 28 that the specification quoted from a run at 8.51 ns. The
  RTL is right, and the specification now bounds the handshake at 8 core
  cycles and 9 `adc_clk` cycles, 29 and 30 cycles at the two grades.
- The interface note gave the first `BIST_STATUS` capture after a request as
  U+12, and the TAP bench reads it at U+11. The note now says U+11.
- Design review rows J1 to J5 record why the plan to raise the gated
  design's `mutants` count was dropped.

In a clean clone of commit e70518a with an empty build folder, `make
signoff` ended with status 0 in 89 min
([runs/release_2_2_2.rst](runs/release_2_2_2.rst)). Both grades ended SIGNOFF
OPEN with 31 passed and only `mutants` open (24 of 30 caught), at the figures
of 2.2: setup +1.163 and +0.653 ns, hold +0.110 ns, power 34.21 and
35.32 mW. The routed DEF has the MD5 of the 2.2 and 2.2.1 clean runs. Every
own check, the read-backs and the hand-off runs passed, among them the twelve
chip-level reset runs on the final netlist (three benches, two grades, random
and all-ones starts). `--release` was not run. The records of the reset
benches, the handshake bound and the RTL miss are in
[runs/resets_2_2_2.rst](runs/resets_2_2_2.rst). CI passed on e70518a in
17 min 53 s beside the clean run.

After the release commit, the loops of `tb_tap_resets`, which ended with a
BIST run alone, also end with a range record compared with the model, as the
other chip-level benches do. The link and record part of the chip harness
became an include of its own for that. The bench's RTL runs and its four runs
on the release's final netlist (the same file as the clean run's) passed, and
the other two benches gave the same counts as before. CI passed on that
commit, fd7db4b, in 10 min 52 s. A second clean `make signoff`, of 2b6d777,
ended with status 0 in 86 min, with the same verdicts, figures and routed DEF
as the run of e70518a, and every own check, read-back and hand-off run passed
(`tb_tap_resets` 3,890 and 3,958 passed on the final netlist). CI passed on
2b6d777 in 14 min beside it, and on 872a894, which adds the invariant proofs,
in 21 min 40 s with those proofs and the whole-chip equivalence cases running
beside it.

## Release 2.2.1

Release 2.2.1 is commit b8f8bd4. It changes no RTL, netlist or layout, and
works on the one proof that 2.2 left open
([runs/equivalence_2_1.rst](runs/equivalence_2_1.rst)):

- Each SRAM macro type is seen through an interface shell in both designs,
  written from the kit's SRAM model: the effective port, the pins that the
  macro reads at each edge of its own clock, an edge toggle, and a read value
  shared by both designs that the output holds between reads. With the
  shells, the proof of each gated unit against its 2.1 copy is decided for
  both SRAM wrappers (by a model checker, `make proof-2.1`), the marker
  detector and the host link (`make equivalence-2.1-units`). The FFT engine,
  the estimator, the BIST sequencer and the resampler, and the whole chip
  (`make equivalence-2.1`), got no answer in three attempts.
- All eleven faulty copies of the plan are found different from 2.1 by the
  proof of their unit (`make equivalence-2.1-unit-cases`, `make
  proof-2.1-cases`), and nine by the whole-chip job (`make
  equivalence-2.1-cases`).
- Every functional equivalence job compares the link's bytes at the
  scan-out multiplexers while test mode is off. `make equivalence-host-bytes`
  shows that the job of 2.2 passed a copy that keeps the tables-valid flags
  through a BIST run, and that the new job does not.
- The chain description gives each length in shift cycles, as the STIL's
  `ScanLength` does, with the lockup latches in a column of their own, and
  `handoff-files-check` compares the two.
- Each mutant survivor's row in `signoff/pending` and in the specification
  (*Verification*) says what sign-off's prover showed and which bench or run
  catches it. Design review rows I1 to I4 are in the design review.

In a clean clone of commit b8f8bd4 with an empty build folder, `make
signoff` ended with status 0 in 67 min. Both grades ended SIGNOFF OPEN with
31 passed and only `mutants` open (24 of 30 caught), at the figures of 2.2:
setup +1.163 and +0.653 ns, hold +0.110 ns, power 34.21 and 35.32 mW. The
routed DEF has the MD5 of the development build and of the 2.2 clean run.
Every own check, the views' read-back with the new equivalence jobs, the
descriptions' read-back with the chain lengths against `ScanLength`, and the
scan and BIST runs on the hand-off netlist passed. On that build, `signoff run
... --release` ended SIGNOFF FAIL at both grades, 31 passed with `record`
included and only `mutants` failed, since a release run admits no pending row.
The commits after b8f8bd4 add the records, the README and the tools notes,
and change no design, flow or check file. CI passed on commit 2ae02ef in
14 min 24 s, and on 6a0c9eb, whose later commits change one document, in
11 min 51 s.

## Release 2.2

Release 2.2 lowers the power by about 42% at both grades with clock gates, at
the same function, die, pads, pin order and outline
([runs/release_2_2.rst](runs/release_2_2.rst)):

- 80 clock gates, all `sg13g2_slgcp_1` with the test pin on `scan_en`: coarse
  gates on the FFT butterfly, the estimator, the BIST sequencer and collars,
  the marker divider and the host configuration registers, and bank gates on
  the resampler stages and the SRAM wrappers' input and read registers
  (specification, *Clock gates*, and each unit's *Clock gating* section).
- A gating bench beside each gated unit's 2.1 copy (`make gate-faults` in
  CI) fails on every gate enable forced low, forced high or shut a cycle
  early. `checks/clock_gate_pins.py` fails on a gate whose test pin is not on
  `scan_en`. Review rows H1 to H5 are in the design review.
- `checks/power_table.py` gives register and tree power by unit:
  [runs/power_2_1.rst](runs/power_2_1.rst) before and
  [runs/power_2_2.rst](runs/power_2_2.rst) after.
- Each gate is placed at the centre of its registers, a gated branch counts
  with its root's tree in the chains, and spare flops stay on the ungated
  net. The floorplan now takes the die height and core rows of 1.0 as
  settings.
- The power goals (44.3 and 46.4 mW) stand in each grade's configuration.
- Releases 2.1 (911c6e9), 2.0 (e9cb922), 1.1 (3e9d32a) and 1.0 (db22633) stay
  buildable from their commits.

On the development build, `signoff run ... --release` ended SIGNOFF FAIL at
both grades with 31 passed, `record` included, and only `mutants` failed,
since a release run admits no pending row. In a clean clone of commit a2650bd
(the record rows; later commits change the own chain check, the power table
script and the records, not the design or the flow), `make signoff` gave
SIGNOFF OPEN at both grades with 31 passed, `record` included, and the same
routed DEF as the development build. Every own check, read-back and hand-off
run passed but the chain check of that commit, which took each gate's branch
for a tree of its own; the check of the final commit passes on that build.
CI passed on the final commit in 14 min 9 s.

After the release commit, with the design, flow and layout unchanged:

- The metal-only ECO trial ran on the release layout from a layout patch
  derived from its routed netlist. Its own sign-off at 125 MHz ended SIGNOFF
  OPEN, 30 passed with only `mutants` open, with the release's figures, and
  `make eco-trial-bench-cases` shows the patched bench failing the RTL
  without the change ([runs/metal_eco_trial.rst](runs/metal_eco_trial.rst)).
- `make gate-faults` forces the SRAM wrappers' address and write data gates
  and the resampler's slot gates as well, 119 fault runs in all, each caught.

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
Verilator, Yosys with SymbiYosys (for `make proof-2.1`), OpenROAD and
KLayout, and the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst).
`make handoff-files-check`, which `make signoff` runs, installs a STIL reader
(Semi-ATE-STIL 0.3.2) from the Python package index into a virtual environment
under `build/`.

The test command is:

    make ci

It runs the bench and lock checks of the sign-off command at both grades and
the mutants and coverage at 117.5 MHz, the unit benches at both grades, the
stream and TAP update benches at both grades, the gate faults of every gating
bench, synthesis to placement, the floorplan check with the spare report,
strict antenna and pad ring DRC cases, the flow failure cases, the equivalence
proof and the early sign-off of the 125 MHz grade on the placed design.

    make signoff                   # every stage to GDS, views and descriptions, whole sign-off run of each grade, own checks, read-backs, hand-off runs
    make signoff_db picture        # synthesis to the filled GDS and the sign-off database
    make views                     # GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode
    make views-check               # read-back of every view; views-check-bad shows each fault rejected
    make -f checks/checks.mk checks   # the project's own checks
    make handoff-runs              # scan shift, scan capture against the RTL, BIST and the chip-level benches on the hand-off netlist
    make resets-rtl streams-rtl    # the chip-level reset, stream and TAP update benches on the RTL; reset-faults and streams-faults for their faulty copies
    make handoff-files-check       # chain description, STIL, TAP description and spare list rebuilt and read back
    make eco_metal ECO_METAL_PATCH=FILE   # metal-only ECO of the routed layout, its own variant
    make eco-trial                 # the metal-ECO trial and its own sign-off (not released; on the 2.2 layout, at 79ce016)
    make equivalence-2.1           # placed netlist and 2.2 RTL against the 2.1 RTL, SRAMs through their shells (outside CI, at 79ce016)
    make equivalence-2.1-units     # each gated unit against its 2.1 copy; proof-2.1 does the same by a model checker
    make equivalence-2.1-cases     # the faulty copies on the whole chip; equivalence-2.1-unit-cases and proof-2.1-cases by unit

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `tb/` | chip testbench; `tests/unit/` unit benches; `tests/resets/` and `tests/streams/` chip-level benches of the project's own; `tests/handoff/` gate-level runs on the hand-off netlist; `tests/cases/` generated vectors and bad inputs |
| `model/` | bit-exact reference model and case generators |
| `constraints/` | one SDC per mode, their shared parts and a grade file per speed grade |
| `flow/` | floorplan, pads, power grid, scan, revision cells, spare cells, clock tree, routing, ECO and finishing stages |
| `checks/` | own checks: scan shift, four-state reset, skew, hold area, chains, spare report, mask comparison, clock gate test pins, power table, strict antenna deck, pad ring DRC and wide-line spacing; `checks/equivalence/` the SRAM and scan-out shells, the unit proof wrappers and groups, and the model checker's proofs against 2.1 |
| `signoff/` | sign-off configuration of each grade, locked limits and pending rows |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table (`runs/runs.csv`) and run records |
| `tools/` | tool-specific scripts and the tool versions |
