Design review
=============

The plan was reviewed against the requirements before design work started, and
again later by a second reading. Each row below is a case that was worked
through the plan and broke it, with the fix that went into the specification
and the test or run that shows it is gone. Rows R1 to R8 come from the first
review, rows S1 to S5 from the second. Rows E1 to E5 come from a reading of
the release 1.1 work order (the BIST status ECO and the tester waveform)
against the released files.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The capture reset cleared only the ADC side. With the write pointer at
       200 and the reader at 198, the Gray pointer jumps to 0 with four bits
       changing, the core can sample a pointer far ahead, and stale words are
       taken as about 300 fresh samples with no flag.
     - high
     - The capture reset is a handshake over both clocks. The core stops and
       clears its reader, resets the ADC side, waits for a synchronized
       acknowledge that the write pointer is zero, and then releases both. The
       partial sweep is dropped and flagged.
     - bench resets run, capture reset in mid-traffic at each Gray transition;
       capture unit test
   * - R2
     - BIST started on an edge of a TAP toggle. ``rst_n`` alone cleared the
       core's synchronizer but not the TAP, so the core saw an edge and ran
       BIST during function, and a TAP reset turned the toggle back, which
       was also seen as an edge.
     - high
     - BIST runs on a level held in a TAP register that Test-Logic-Reset
       clears. The core's edge detector is loaded with the synchronized level
       during reset. BIST starts only while the chip is stopped.
     - bench resets run, ``rst_n`` and ``jtag_trst_n`` alone in each cycle of
       the request handshake
   * - R3
     - The 2P macro's read data is timed only from ``A_CLK``. With ``A_CLK`` on
       ``adc_clk`` and the BIST port on ``clk_core``, the BIST read of port A
       becomes an untimed 32-bit crossing.
     - medium
     - A clock mux in the 2P wrapper puts ``clk_core`` on port A in BIST, and
       ``A_BIST_CLK`` shares that net. The ``bist`` constraints select it by
       case analysis. Capture is off and acknowledged before ``A_BIST_EN``
       changes.
     - ``bist`` timing at both corners; BIST bench run
   * - R4
     - A table load arrived while the FFT read the single-port twiddle table
       almost every cycle. The link has no ready, so words were lost or
       displaced FFT reads, and a window load during a sweep mixed two windows
       in one transform.
     - medium
     - Tables and configuration are written only while the chip is stopped. A
       write at any other time is refused and flagged and takes no memory
       cycle. Every record carries the configuration count.
     - bench run with writes refused while running
   * - R5
     - With ``jtag_trst_n`` floating high and TCK still, the TAP powers up at
       random. One flop at 1 put the chip in test mode, which moves the clocks
       and bypasses the reset synchronizers, and ``rst_n`` cannot clear it.
     - medium
     - Test mode needs both the test-mode instruction and its data bit. The
       integration notes require ``jtag_trst_n`` to be held low whenever the
       TAP is unused, since the pads have no pull resistors.
     - bench TAP run from a random TAP state
   * - R6
     - Sweeps of 900 teeth give 1,800 points. Words 1,800 to 2,047 of the
       input buffer are never written and pass 1 transforms stale data, and a
       window mirrored at 1,023.5 ends at 0.138 instead of zero.
     - medium
     - Pass 1 takes zero for every point at or above P = 2K. The window is
       mirrored about a length L that the host sets with the table.
     - bench runs with 800, 1,000 and 1,024 teeth against the model
   * - R7
     - The kit's pad ring sits 140 um inside the die edge for the bond pads
       and the seal ring. A 3.6 mm die held 37 of the 40 south pads.
     - high
     - The die is the pads plus 2 x (180 + 140) um on each axis, at least
       3,840 x 1,680 um, with the core sized for 52% utilization.
     - floorplan check in CI; DRC with the seal ring
   * - R8
     - The input pad rises in 0.14 ns and falls in 0.83 ns at the slow corner.
       The falling-edge capture clock reached its flops about 1.5 ns after the
       pin edge and missed hold by about 0.46 ns, and the two ADC sink groups
       were about 1 ns apart.
     - medium
     - The capture is budgeted from the I/O Liberty with a stated input
       transition. Delay cells on the late branch's data meet hold, and
       insertion on the early branch keeps both groups within 0.6 ns.
     - ``func`` timing on the ADC inputs at both corners; skew script on both
       groups
   * - S1
     - The three-bin Hann formula is exact only for a 2,048-point window. With
       512 teeth (L = 1,024) and a target 0.25 bin off the peak it returns
       0.077, so the range is off by 0.17 bin, and a model using the same
       formula agrees.
     - medium
     - The estimator applies a correction that depends on L, with
       coefficients the host computes with the window table. The phase is
       referred to the window's own centre.
     - estimator model test against the known delay for L = 2,048, 1,600 and
       1,024; bench run with 800 teeth
   * - S2
     - Clearing the run bit in mid-sweep and setting it again later joined two
       unrelated pieces into one sweep, and a normal-looking record was sent.
       The first start after ``rst_n`` in mid-sweep gave a truncated record.
     - medium
     - Every stop clears the capture FIFO and the marker, tooth and
       resampler state. After every start, samples are discarded up to the
       first sweep start, and no record is made for the discarded part.
     - bench run stopping and restarting in mid-sweep
   * - S3
     - "Stopped" left out the resampler and the estimator. A configuration
       write 100 cycles after pass 11 was accepted while the estimator still
       read set A, and a window write could meet a resampler read on the
       single-port table.
     - medium
     - Stopped means run bit clear, capture off and acknowledged, and every
       unit from the capture reader to the record output idle. That one
       signal governs configuration writes, table writes and the start of
       BIST.
     - bench run with writes refused while running; host link unit test
   * - S4
     - During a BIST run the processing was stopped, so table writes were
       accepted while the macros ignored their functional ports, and setting
       the run bit started capture with the SRAMs under BIST.
     - medium
     - From the accepted BIST request until BIST ends, configuration writes
       are refused and setting the run bit is refused and flagged. The tables
       are marked invalid when BIST ends.
     - bench run with writes refused while BIST runs
   * - S5
     - ``host_clk`` ran while the link logic was still in reset, so a host
       that sent a packet from the first edge lost its header byte.
     - medium
     - ``host_clk`` is held low until the link and core resets have been
       released, and is then started by a glitch-free clock gate. Its first
       edge is the first usable link cycle.
     - bench run sending a packet from the first edge after reset
   * - E1
     - Release 1.1 edits the RTL and the scan and TAP constraints in place.
       The tree, routing and repair stages read every mode's constraints, so
       a 1.1 checkout builds a routed database other than the 1.0 one, and
       the ECO has no true start.
     - high
     - The start database is rebuilt from the release 1.0 commit's own
       files in a folder of its own and checked against the MD5 of the
       release build. Only the ECO stage reads the 1.1 netlist and
       constraints.
     - ``make start``, which fails on a different MD5
   * - E2
     - A ``[frozen]`` start that names the router's database cannot be read
       by sign-off.
     - medium
     - The start is the 1.0 layout's DEF, written beside the rebuilt
       database.
     - sign-off's frozen check in the release 1.1 run
   * - E3
     - New cells need free sites, so the ECO removes fillers, and each is a
       removed start cell. A resized cell can move its neighbours at
       legalization.
     - medium
     - Repair is limited to inserted buffers, every start cell is locked
       while new cells are placed, and removed fillers and swept gates are
       named in ``except`` with their reason.
     - sign-off's frozen check in the release 1.1 run
   * - E4
     - The planned failing test raised the second BIST request with the chip
       stopped. The first status capture comes about eleven TCK edges after
       the request, and by then 1.0 has started the run and shows running, so
       the test passes on the 1.0 RTL.
     - high
     - The test raises the second request while a sweep runs, polls status
       from the earliest capture that the TAP allows, and forces a stuck bit
       in one memory during the second run only.
     - bench run ``bist_again``, seen to fail on the 1.0 RTL
   * - E5
     - The shared TAP constraints serve every mode. With the tester's TCK
       (high 40 to 45 ns of 50) in them, function mode would time TDO from a
       falling edge 20 ns later than the board's 50% TCK gives, and a 12 ns
       TDO path would pass sign-off and fail on the board.
     - high
     - Function and BIST keep the board's TCK and JTAG windows. The tester's
       TAP cycle is timed in the scan modes only, with budgets limited to
       them, and its TCK keeps the board's period and high time.
     - sign-off's timing and port budgets in every mode

Release 2.0 plan
----------------

The plan of release 2.0, which signs off the same layout at 125 MHz as well as
at 117.5 MHz, was read against the requirements, the 125 MHz limits, the
locked chip bench and the released files by two independent readings. Rows F1
to F5 are what they found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The hand-off BIST bench toggles ``clk_core`` every 4.255 ns and checks
       the first ``BIST_STATUS`` capture as its cycle count times 8.51 ns
       against 12 TAP cycles. At 8.0 ns that capture comes 71 core cycles, about
       570 ns, after the request, which the bench counts as 604 ns and fails
       against 600 ns on a correct netlist. The four-state reset check has the
       same period typed in.
     - medium
     - Both benches take the core period as a plusarg, compare cycle counts
       times the run's period, and run at both grades.
     - ``make handoff-runs`` and the reset check of the project checks
       (``check-reset-known``), each at 8.51 ns and 8.0 ns
   * - F2
     - Chain 0's head, ``u_capture/bist_a_read_data[31]``, is clocked by
       ``clk_core`` through the write clock mux in ``bist``. Its path from
       ``adc_data[0]`` to the SCD pin is under the one-period crossing bound,
       and at 8.0 ns the 3.25 ns left after the 4.5 ns input delay and the
       uncertainty must hold the falling pad (0.83 ns), the wire, the scan
       hold cell and the setup. Release 1.1 had a few tenths of a nanosecond
       to spare at 8.51 ns. The register must stay within 100 um of the SRAM,
       and a retiming flop on ``clk_core`` is the same path under the same
       bound.
     - medium
     - No exception and no restitching. An exception of their own was tried
       first, and sign-off's constrained check refused it, because a false
       path leaves the ``adc_clk`` to ``clk_core`` crossing unbounded. The
       1.1 ends were slow because of hold cells that the 1.0 repair had added
       for the scan timing of 1.0 (1.47 ns on the worst end). Under the tester
       timing table the 2.0 repair adds hold cells only to chain 0's head,
       which in ``func`` runs on ``adc_clk`` behind the write clock mux and
       must hold the ADC input's 0.8 ns minimum. The head is now
       ``u_capture/a_address_q[1]``. All eight ends meet the one-period bound
       at 8.0 ns: chain 0's head by +0.33 ns in ``bist``, the other seven by
       +1.09 ns or more.
     - slack of ``callanish_125`` in ``func`` and ``bist`` and of both
       levels in ``scan_shift``, with the eight ends by name in
       ``runs/release_2_0.rst``
   * - F3
     - The plan projected every path at its 1.1 slack less 0.51 ns. Paths on
       ``link_clk``, the host inputs among them, lose four times that,
       2.04 ns. Their 1.1 worst of +6.21 ns leaves +4.17 ns, but the flat
       projection could have hidden a link path between +0.7 and +2.0 ns.
     - low
     - Slack is projected by path class: ``clk_core`` paths and one-period
       crossing bounds lose 0.51 ns, half-cycle paths 0.255 ns, ``link_clk``
       paths 2.04 ns, and ADC and scan-mode paths nothing.
     - the placed-timing table by path class, projection beside measurement
       (``runs/release_2_0.rst``)
   * - F4
     - The specification fixed ``rst_n`` low for 136 ns, 16 ``clk_core``
       cycles at 8.51 ns. The locked bench holds the reset for 16 core periods
       and 0.1 ns, so at 8.0 ns it tests 128.1 ns, below the stated minimum,
       while every reset must be tested at its minimum length.
     - low
     - The specification and the interface note give the minimum per grade,
       16 ``clk_core`` cycles and at least four ``adc_clk`` cycles, which is
       136.2 ns at 117.5 MHz and 128 ns at 125 MHz.
     - the chip bench's ``resets`` runs at 8.0 ns; the per-grade minimum in
       *Clocks, resets and test*, section *Minimum lengths*
   * - F5
     - The locked bench for release 2.0 carries a pending list with the single
       row ``*``, which the released bench did not have and which would let
       any open item of the bench stand.
     - low
     - The project keeps one list of open items, ``signoff/pending``, and adds
       none to ``tb/``. The release needs that list empty, with every bench run
       passing at both grades.
     - ``signoff/pending`` at the release of ``callanish`` and
       ``callanish_125``

Release 2.1 plan
----------------

The release 2.1 plan (spare cells, a metal-programmable revision and a
metal-only ECO stage) was read against the requirements, the whole plan, the
kit's Liberty and the sign-off command's notes on frozen checks, structure and
spares. Rows G1 to G5 are what that reading found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The spare stage marks about 100 ``sg13g2_sdfrbp_1`` spares
       ``dont_touch`` after global placement. The tree builder then stops
       (ODB-0370) on the first of them, and in ``make eco_metal`` the database
       refuses to connect a pin of a ``dont_touch`` instance.
     - high
     - Spare gates, ties and diodes are ``dont_touch``, spare flops are not.
       The metal-ECO stage clears ``dont_touch`` on the spares that it uses,
       and on the tie nets that it changes, before it reconnects them.
     - the 2.1 flow through the tree with 99 spare flops in; the trial's
       reconnections (``runs/metal_eco_trial.rst``)
   * - G2
     - The trial uses a spare flop whose clock and reset are tied. The leaves
       of the tree and the repaired reset nets hold up to 8 loads, the
       Liberty fanout limit, so the nearest leaf takes a ninth and fails the
       electrical check, and a metal change cannot add a clock buffer.
     - medium
     - Each spare flop is a counted, balanced sink of the ``clk_core`` tree,
       with its reset on the core domain's reset and D, SCD and SCE tied low,
       so a metal change joins only D and Q.
     - the clock-tree report of the 2.1 layout (6,603 ``clk_core`` sinks
       within the domain's skew) and the trial's electrical and skew figures
       on the flop that it uses
   * - G3
     - The revision cells are kept by synthesis alone. The floorplan's tie
       repair gives bit 28 a new ``tiehi`` at the TAP's capture logic, removes
       the kept one and leaves the unused ``tielo`` without a net, so
       placement puts it anywhere, and revision 2 then needs a long wire or
       a new cell, which fails ``[frozen] base_layers``.
     - medium
     - The eight revision cells and their nets are ``dont_touch`` ahead of the
       tie repair, and a script places each pair abutting next to the TAP's
       capture logic. The layout check holds the adjacency.
     - the layout check on the 2.1 layout and its bad case (a pair moved
       apart); the trial's revision change
   * - G4
     - 650 spares in clusters of 11 make 59 clusters, a 194 um pitch and up
       to 194 um of routed distance on about 2.2 mm2 of rows, while the plan
       asked for about 150 um. Its 110 um was a straight-line figure, and an
       ECO wire on Metal1 to Metal3 cannot cross an SRAM.
     - medium
     - About 100 clusters on a 150 um pitch, about 1,100 cells and 18,000 um2
       (2.2% of cell area). A script measures each logic cell's routed
       distance to its nearest cluster around the macros and halos.
     - ``make spare-report`` in the CI check step: 99 clusters, 1,089 cells,
       140 um worst over the netlist's cells and 125 um 99th percentile on the
       2.1 layout
   * - G5
     - The trial changes one function but patches only the bench's expected
       IDCODE. If the locked bench sees the change, its reference model fails
       the patched netlist, and if it does not, nothing checks that the new
       function is right.
     - medium
     - The trial's patches in ``eco/`` cover the RTL, the reference model, the
       expected IDCODE and a bench case that exercises the changed function,
       and the trial must end SIGNOFF PASS.
     - the trial's own sign-off configuration, run in full at 125 MHz
       (``runs/metal_eco_trial.rst``)

Release 2.2 plan
----------------

The release 2.2 plan (clock gates and load enables for power at 125 MHz) was
read against the requirements, the whole plan, the specification and the RTL
as built. Each finding was checked against the RTL before the work started.
Rows H1 to H5 are what that reading found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The FFT gate follows ``busy``. When the transform ends the gate shuts,
       and the estimator's bin reads through set A's port return one frozen
       word, the release pulse is lost and ``set_a_held`` stays set, so every
       later sweep end is dropped. The next sweep's points complete their
       handshake against a frozen ``point_held`` and are never written, and
       a stop or capture reset leaves ``point_held`` set.
     - high
     - Only the butterfly, the slot and pass counters and the control
       pipeline sit behind ``u_clock_gate_butterfly``, enabled by
       ``sweep_start | running | (valid_pipe != 0)``. The intake, set A's
       port and the estimator's read path, and the hand-off registers stay
       on the ungated clock.
     - the locked chip bench's back-to-back sweeps, stop and restart and
       capture reset runs on the RTL and both netlists; the FFT gating bench
       (``tests/unit/fft_engine``, ``make gating`` and ``make gate-faults``)
   * - H2
     - The Farrow and window stages and the SRAM wrappers' input and read
       registers load in every cycle, so no load enable exists for a gate and
       the coarse gates alone reach only 46 to 47 mW.
     - high
     - The stages load on their own valid bits and the wrapper registers on
       an access. Synthesis infers no gate from them on this chip (its
       bypassed resets, see ``tools/README.rst``), so each bank of eight bits
       or more has a ``clock_gate`` instance in the RTL.
     - sign-off's power by group and the per-unit table of the 2.2 layout
       (``runs/release_2_2.rst``); the resampler and wrapper gating benches
   * - H3
     - BIST runs with every functional enable low. With the read register
       gated on functional reads only, ``read_data`` keeps its last word, r0
       and r1 fail, and all 13 fail bits are set on a good chip.
     - high
     - Each read register loads in the cycle after a functional or a BIST
       read, through a registered flag that comes out of reset set.
     - the locked bench's ``bist`` and ``bist_again`` runs on the RTL and both
       netlists; the hand-off BIST run at both grades; the BIST gating bench
       (``tests/unit/infra``), which fails on a wrapper that loads on
       functional reads only
   * - H4
     - A gate on the whole BIST sequencer hides the request's rising edge, so
       BIST never starts. With only the detector kept on, ``bist_done`` stays
       set, the table-loaded flags keep clearing and every record carries
       ``tables_invalid``, and a second request does not clear
       ``result_valid``.
     - high
     - The request detector, ``state``, ``bist_done``, ``result_valid`` and
       ``result_pass`` stay ungated. The counters, access registers and
       compare pipeline sit behind ``u_clock_gate_sequencer``, enabled by
       ``start | bist_active | after_reset``.
     - the locked bench's ``bist`` and ``bist_again`` runs; the hand-off BIST
       run; the BIST gating bench
   * - H5
     - With the FFT gate's enable forced to 0 no register behind it changes,
       so a check for "on in every cycle in which a register changes" has no
       cycle to check, and "off in idle" still holds. The faults of H1, H3 and
       H4 then fail no unit test.
     - medium
     - In every cycle with a gate off, every register behind it keeps its
       value in the 2.1 copy of the unit, except the registers that the
       specification lists as unread until their next load. Each gated unit
       runs beside its 2.1 copy with outputs compared in every cycle, and each
       gate is asserted off in its named idle state.
     - the six gating benches, and ``make gate-faults`` in each unit, which
       fails unless every run with an enable forced low, forced high or shut
       one cycle early fails

Release 2.2.1 plan
------------------

The release 2.2.1 plan (the proof of the 2.2 clock gates against 2.1, through
an interface shell for each SRAM macro type) was read against the
requirements, the whole plan, the kit's SRAM model, the SRAM wrappers and the
project's equivalence jobs, to look for a false pass or a false fail of the
proof. Rows I1 to I4 are what that reading found. Each cover is a project
check that was seen to fail once.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The functional equivalence job leaves ``host_out_data`` out, because
       test mode carries the chains there, and the TAP-reset job never runs
       BIST. A copy that keeps the tables-valid flags through a BIST run
       (case f) shows its fault only in STATUS and in every later record's
       ``flags[0]``, which reach only the host bytes, so both jobs pass it.
     - high
     - Every functional job reads the eight kept ``u_scan_out_mux_*`` cells
       through ``scan_out_shell`` in both designs and compares their A0 input
       and select while test mode is off.
     - ``make equivalence``, ``views-equivalence`` and ``equivalence-2.1``;
       case f, which the host link's proofs find (``make
       equivalence-2.1-unit-cases`` and ``make proof-2.1-cases``), and ``make
       equivalence-host-bytes``, where the old job passes it and the new one
       does not (``runs/equivalence_2_1.rst``). The whole-chip job reaches no
       end of a BIST run and gives no answer on it.
   * - I2
     - In the unit-by-unit fallback, the FFT engine's bank write data follow
       the input buffer's read data in 2.1 in the first cycle after the
       butterfly gate shuts, with every bank enable low, so a proof that
       compares every output in every cycle fails on a correct design.
     - medium
     - The proof wrapper compares the banks' write data only with the bank's
       enable and write, the twiddle address only with its enable and the
       snoop outputs only with ``snoop_valid``, in both designs.
     - the FFT engine's unit proofs (``make equivalence-2.1-units`` and
       ``make proof-2.1``), which find case e; the model checker proves the
       2.2 RTL with the unit's invariants, and the equivalence checker gives
       no answer on it (``runs/equivalence_2_1.rst``)
   * - I3
     - A copy whose bank a0 macro clock passes a gate enabled by
       ``read_q | bist_read_q`` gets every read edge, so the shared read
       value loads alike, and loses every write edge while the pins agree.
       Pins compared at the job's clock ticks pass it.
     - medium
     - The shell samples its pins at each edge of each design's own
       effective macro clock and compares an edge toggle, so a dropped or
       added edge differs.
     - case g of ``make equivalence-2.1-cases`` and ``make proof-2.1-cases``
   * - I4
     - A shell that masks the BIST pins in every cycle, or samples capture
       port A on ``clk_core``, passes cases a to e, and also a collar gate
       that shuts early, since the free read values make the BIST result
       independent of any write.
     - medium
     - Cases h to k: a BIST write data bit, the collar gate following
       ``bist_access``, a capture port A write data bit and a capture port B
       read address.
     - cases h to k of ``make equivalence-2.1-unit-cases`` and ``make
       proof-2.1-cases``, and h, j and k of ``make equivalence-2.1-cases``;
       the whole-chip job reaches no end of a BIST run and gives no answer
       on i

Release 2.2.2 plan
------------------

A plan for a release 2.3 that would raise the chip bench's mutant count for
the gated design to its bar by a stronger chip bench was read against the
requirements, the whole plan, the chip bench, the survivors' pending rows,
the specification's clocks, resets and verification sections, and the RTL of
the reset synchronizer, marker divider, capture, clock mux and BIST compare.
The reading looked for a false pass, an unreachable goal or a requirement left
unmet. The plan could not reach its goal, so it was dropped before any work
started, and the release 2.2.2 plan took its place: every reset in each cycle
of every transfer between clocks, and a reset with the ADC clock stopped.
Rows J1 to J5 are what that reading found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - ``rst_n`` falls mid-sweep for its minimum length with both clocks
       running. With mutant 24 the ADC synchronizer's ``released`` flop has no
       asynchronous clear, but its ``stage`` flop clears, so the ADC domain
       enters reset at the next ``adc_clk`` edge, within 20 ns, and leaves it
       at ADC edge 2 after the pin rises like the correct design. The first
       STATUS and record match the model. The mutant shows only if
       ``adc_clk`` has no edge while ``rst_n`` is low.
     - high
     - Nothing is counted for it in the locked bench. A reset with
       ``adc_clk`` stopped is specified and tested on its own merits, since a
       board may hold the ADC in power-down while it resets this chip.
     - the stopped ADC clock bench (``tests/resets/adc_clock_stop``) on the
       RTL and on the final netlist, and its faulty copy of the ADC
       synchronizer
   * - J2
     - Mutant 26 makes the divider gate's enable ``busy | load | rst_n``.
       While ``rst_n`` is high the gate is open, and the registers behind it
       change only on ``load`` or while ``busy``, so no output differs. Every
       run starts with ``rst_n`` high and drops it later, so no run within the
       interface note fails. A run that fails on it needs a reset that is low
       from time zero, which a simulator does not see as an edge.
     - high
     - No run relies on a reset that is low from time zero. The mutant
       changes power alone, and the capture gating bench catches it.
     - the survivor table of the specification's *Verification* section, the
       pending row of ``mutants``, and every new reset bench, which starts
       with both resets high
   * - J3
     - The requirements ask for resets in each cycle of a transfer between
       clocks. The benches apply ``rst_n`` at each link phase and in each
       cycle of the BIST request handshake, and the capture reset at each
       Gray transition. No bench applies ``rst_n`` or both pin resets in each
       cycle of the capture enable and acknowledge, of each step of the
       capture reset handshake or of the Gray pointer transfer, nor
       ``jtag_trst_n`` at each edge of the BIST result synchronizer.
     - medium
     - A table of crossings against resets. Each cell is a test that steps
       the reset through one whole transfer and across one period of the
       other clock, outside the locked bench.
     - the crossing table of the specification's *Verification* section and
       its runs
   * - J4
     - The specification's survivor table shows that mutants 5, 12, 25 and
       32 change nothing that a run within the interface note can see, and
       J1 and J2 add 24 and 26. The best count is 24 of 30, or 25 with a
       reset with ``adc_clk`` stopped, against a bar of 26. At exactly 26 the
       count would rest on sign-off's replacement proofs, whose answers
       change between runs.
     - high
     - The goal is dropped. ``mutants`` stays open for the gated design at 24
       of 30 with each survivor's cause, and 2.1 stays the last release
       signed off.
     - the README's release table and the pending rows of ``mutants``
   * - J5
     - The chip bench's ``pulse_rst_n`` deletes every expected record and
       queued reply. A reset step added after the ``jtag_trst_n`` loop of the
       ``resets`` run deletes the slot-1 record that the 1.1 check expects,
       and every later 1.1 line still passes, so "adding lines only" would
       weaken the locked checks.
     - high
     - The chip bench is not changed. New reset tests go into unit benches
       or into the project's own chip-level benches outside sign-off.
     - sign-off's ``lock`` check on every run

After release 2.2.2, three faults of the RTL were shown at the chip's pins,
and two crossing entries of sign-off gave reasons that do not hold. Release
2.3 mends them on a new layout. Rows K1 to K4 record them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - A marker pulse of about 250 samples or more, or a sweep of more than
       about 65,800 samples, stops every record until ``run`` is cleared.
       The marker stream waits at its 255-word lead on the target stream,
       which waits on a horizon held by the open run or by the sample index
       stopped at 65,535.
     - high
     - A horizon of 65,535 opens the resampler's bound, and the marker
       detector gives up a run that both streams wait on.
     - ``tb_stream_stall`` and its three faulty copies
   * - K2
     - The TAP loads the instruction, the test mode bit and the BIST request
       on the rising TCK edge that leaves Update-IR or Update-DR, or follows
       Test-Logic-Reset, where IEEE 1149.1 asks for the falling edge in the
       state.
     - medium
     - The three are registers on the falling edge.
     - ``tb_tap_update``, and ``tb_tap_resets`` with U at that edge
   * - K3
     - ``BIST_STATUS`` reads 0x0001 when ``rst_n`` falls within two TCK edges
       of its capture, since the pass bits clear at once and done still
       reads high through its synchronizer.
     - medium
     - The TAP holds the pass bits in ``jtag_tck`` registers that load only
       while the synchronized done is low.
     - ``tb_tap_update``
   * - K4
     - The crossing entries of the pass bits and of the ADC reset in BIST
       rest on reasons that ``rst_n`` and a stopped ``adc_clk`` break.
     - medium
     - Reasons that the mended RTL and the rule that BIST waits for
       ``adc_clk`` after ``rst_n`` make true.
     - sign-off's ``crossings`` check

After release 2.3, the layout was shown to break rules of the kit that
sign-off's DRC does not report, since it reads no contact inside a pad and
leaves out the kit's maximal deck, and the kit's own wide-line rule misses two
wide lines side by side. Release 2.4 mends two of them. Rows L1 to L3 record
them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - In the abutted south row, the IOVdd pad's contacts along its east edge
       lie within 0.18 um of the next input pad's (Cnt.b, at
       ``u_pad_iovdd_0`` and ``u_pad_iovdd_1``).
     - high
     - The IOVdd pads of an abutted row are placed flipped. The row has no
       room for a filler, and the bond pad and its pin are symmetric.
     - ``check-ring-drc`` on the final GDS; ``ring-drc-cases``
   * - L2
     - The supply ring's two 10 um TopMetal2 lines run 3 um apart along the
       north and south edges, where TM2.bR asks 5 um.
     - medium
     - The ring's lines are 5 um apart.
     - own wide-line rule in ``check-ring-drc``; ``ring-drc-cases``
   * - L3
     - The bond pad opening lies 8.14 um from the Activ of the pad ring's
       guard line, against the 11.2 um that the kit recommends (Pad.d1R).
     - low
     - None. The bond pads abut their I/O cells as the kit's flow places
       them, and the frozen pins of 1.0 hold them there. Listed as a known
       issue.
     - ``check-ring-drc``, which fails on it
