Project checks
--------------

Sign-off measures timing, electrical rules, layout and the testbench. Six
targets fall outside it, and we measure them with short scripts of
our own in ``checks/``. Each script exits non-zero with a line starting
``FAIL:`` when its rule is broken, and also when it cannot run (a missing file,
tool or model, a line it cannot read, a crash or a time-out). Each is run once
on a bad input from ``tests/cases/checks/`` and must reject it with the message
that names the fault.

.. list-table::
   :header-rows: 1

   * - check
     - target in ``checks/checks.mk``
     - reads
     - passes when
   * - scan shift
     - ``check-scan-shift``
     - routed DEF, else placed DEF
     - every chain returns its pattern after exactly its traced length
   * - reset with four states
     - ``check-reset-known``
     - RTL and synthesized netlist
     - no control output is unknown after reset
   * - clock skew
     - ``check-clock-skew``
     - routed DEF, sign-off's SPEF, ``func.sdc``
     - skew is at most 0.6 ns in every clock domain
   * - hold-buffer area
     - ``check-hold-area``
     - routed DEF
     - hold buffers take under 10% of the cell area
   * - chain balance
     - ``check-chain-balance``
     - routed DEF, else placed DEF
     - the chain rules below all hold
   * - pad ring DRC
     - ``check-ring-drc``
     - final GDS, routed DEF for the core box
     - the kit's main deck with its recommended rules and its maximal deck find
       nothing in the band outside the core that a lone pad does not show, and
       no two wide lines are closer than the kit's wide-line spacing

``make -f checks/checks.mk checks`` runs the six and the clock gate pin check,
and ``make -f checks/checks.mk checks-bad`` runs every bad case and the good
cases beside them.
The layouts are taken from the flow's results folder, and ``ROUTED_LAYOUT``,
``ROUTED_SPEF``, ``ROUTED_SPEF_125``, ``HOLD_BEFORE`` and ``HOLD_NAMES`` can point
elsewhere.

Chain trace
~~~~~~~~~~~

Both scan checks read the chains from the netlist itself, never from the table
that the stitching step writes. The DEF is written out as a flat netlist, and
each chain is followed from the ``p2c`` net of ``u_pad_adc_data_<i>`` through
``SCD`` pins and lockup latches to ``u_scan_out_buf_<i>``. Buffers and
inverters that repair may add on the way are passed, and the inversions are
counted. Exactly one scan input must follow each stage. A stage with none is a
broken chain, and a stage with two is a fork.

Scan shift
~~~~~~~~~~

The bench drives the chip pins only. It resets the TAP, loads instruction
``TEST_MODE`` (``0100``) and sets its data bit, then holds ``rst_n`` and
``scan_en`` high and gives ``clk_core`` and ``adc_clk`` the same 40 ns clock.
Chain i gets ``0011`` repeated with a 12-bit marker that holds i, so a length
that is wrong by any amount, two swapped chains and a lost inversion all show.
After the longest chain plus 53 shifts, every output bit from the chain's
traced length on must equal the input bit that many shifts earlier. The bench
also reports the shift count at which the pattern was actually seen.

The traced lengths must be within one flop of each other. Cell models are made
from the kit's Liberty, and the clock gate, which that leaves out, has its own
model in ``checks/clock_gate_cell.v``. SRAM and pad models are the kit's.

Not covered: capture cycles, scan timing (sign-off's ``scan_shift`` mode), and
hold races between clock trees, since the run has no delays.

Reset with four states
~~~~~~~~~~~~~~~~~~~~~~

The four-state simulator runs the chip from an all-unknown start. Both resets
fall 1 ns after time zero, so every asynchronous reset sees an edge. ``rst_n``
is low for the grade's minimum (136.2 ns at 8.51 ns, 128.0 ns at 8.0 ns) and
``jtag_trst_n`` for 200 ns, with ``clk_core``,
``adc_clk`` and ``jtag_tck`` running. From 1 us after ``rst_n`` rises, for 4 us,
``host_out_valid``, ``host_clk``, ``jtag_tdo`` and all of ``host_out_data``
(with valid low or high) are sampled at every falling edge of ``clk_core``. One
unknown or high-impedance bit fails. The run must also see ``host_clk`` rise,
so a chip that never leaves reset cannot pass. The netlist runs with the kit's
cell models and their timing switched off.

Not covered: outputs during reset, states reached only by traffic, and the
SRAM contents, which stay unknown.

Clock skew
~~~~~~~~~~

OpenROAD reads the routed DEF, the slow-corner Liberty files, ``func.sdc`` and
sign-off's own slow-corner SPEF, and propagates every clock. The flow's stock
SPEF is not used, because its extraction counts the pin shapes of each pad cell
as about 1.5 pF of wire on the port net. On ``adc_clk`` and ``jtag_tck`` that
slows the pad's input ramp to about 3 ns, and the pad's falling output then
comes about 1.9 ns after its rising one. Sign-off's extraction leaves the port
nets at the pads' Liberty pin capacitance, as its timing checks do. The sinks of a clock are the clock pins
of its registers, latches and SRAMs that the clock reaches. The insertion of
each sink is the arrival of its capturing edge less the time of the source
edge that launched it. The ADC's falling-edge group, fed through an inverter,
is thus counted with its rising group, and the JTAG TDO flop with the other
TAP flops. The skew of a clock is the largest insertion less the smallest, and
the generated ``link_clk`` is a domain of its own. A clock pin that no clock
reaches fails. The check runs on each grade's sign-off extraction, and the
insertion of every sink is written to ``build/checks/skew/sinks.tsv`` (117.5 MHz)
and ``build/checks/skew_125/sinks.tsv`` (125 MHz).

The SDC's 5% late derate applies to every arrival, so the figures are about 5%
above those without derate. Without a SPEF the script estimates parasitics from
placement, which only serves to test it.

Not covered: the other modes, the fast corner, and skew between domains.

Hold-buffer area
~~~~~~~~~~~~~~~~

The area of every logic cell in the DEF is summed from the LEF sizes, leaving
out fill, decap, taps, pads and SRAMs. Hold buffers are the instances whose
names match ``HOLD_NAMES`` (``hold*`` by default). When ``HOLD_BEFORE`` names
the layout just before hold repair, every buffer or delay cell added since is
counted as well. The check fails at 10% of the cell area or more. It also fails
when no name matches and no earlier layout is given, since a layout after hold
repair at both corners is expected to hold some hold buffers.

Not covered: cells that hold repair resized rather than added, and other
buffers added in the same step when the comparison is used, which are counted
as hold buffers.

Chain balance
~~~~~~~~~~~~~

From the traced chains:

- there are eight, and their lengths in flops differ by at most one
- a chain changes clock tree only through a lockup latch clocked by the tree of
  the flop before it, where a tree is the port, clock mux or clock gate found
  by looking back from the clock pin through buffers
- no chain ends on a synchronizer's first stage (``meta`` in ``sync_2ff``,
  ``stage`` in ``reset_sync``, with the instance names taken from the RTL)
- no flop of the TAP is in a chain
- every scan flop of the netlist is in a chain

Not covered: placement order along a chain and scan timing.

Pad ring DRC
~~~~~~~~~~~~

``checks/ring_drc.py`` cuts the band from the die edge to 2.5 um outside the
core rows and runs the kit's two decks on it, side by side with a layout of each
kind of pad alone with its bond pad and with ``checks/wide_space.drc`` on the
whole die (specification, *Clock trees, routing and hand-off*, section *Pad ring
rules*). Every marker is taken to the top's coordinates through each placement
of the cell that the deck reports it in. A deck that ends non-zero or writes no
report, and a marker it cannot read, fail the check. ``make ring-drc-cases`` (in
the CI check step) builds two kit pads with their bond pads and two 10 um
TopMetal2 lines, and the check must reject an unflipped IOVdd pad abutted to an
input pad (Cnt.b), reject the lines 3 um apart (own TM2.bR), and pass the
flipped pad with the lines 5 um apart.

Not covered: the core beyond the wide-line rules, and any rule that a lone pad
breaks in the same place, which is listed but does not fail.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - layout or netlist
     - result
   * - chain balance
     - placed
     - pass: 6,244 flops in chains of 781, 781, 781, 781, 780, 780, 780 and
       780, 4 lockup latches, 5 clock trees
   * - scan shift
     - placed
     - pass: every chain returned its pattern after exactly its traced length
       in 834 shifts
   * - reset with four states
     - RTL, synthesized, placed
     - pass: 470 samples each, none unknown, 118 ``host_clk`` edges
   * - clock skew
     - routed
     - not run yet, no routed layout
   * - hold-buffer area
     - routed
     - not run yet, no routed layout
