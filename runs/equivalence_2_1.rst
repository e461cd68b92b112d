Proof of the clock gates against release 2.1
=============================================

Release 2.2 stops the clock of a register group in the cycles where its
registers keep their value, or hold a value that nothing reads before their
next load. The function must not change, cycle for cycle. Until release 2.2.1
the only proof was the equivalence job of the 2.2 netlist against the 2.1 RTL,
which ended NOT-EQUIVALENT at ``u_bank_a0/u_sram/A_DIN[31]``: the checker
compares an SRAM macro's input pins in every cycle, while 2.2 loads a
wrapper's address and data registers only on an access. This record covers
the SRAM interface shell that removes that false difference, the host bytes
that the functional job had left out, and the four attempts at the proof.

The proof is decided for all eight units that release 2.2 gates, four of them
only since invariants that relate the two copies' registers were written for
each unit (fourth attempt). The whole-chip jobs still give no answer, so the
equivalence of the 2.2 chip with 2.1 rests on the eight unit proofs.

.. list-table::
   :header-rows: 1

   * - unit
     - proof against its 2.1 copy
   * - ``sram_1p_512x32`` (12 wrappers), ``sram_2p_256x32`` (capture)
     - proved by the model checker, in 3 to 6 s
   * - ``marker_detector``, ``host_link``
     - proved by the equivalence checker, in about 1 s
   * - ``fft_engine``, the estimator with the FFT engine, ``mbist``,
       ``resampler``
     - no answer from either, within 600 s and 1,800 s

Every one of the eleven faulty copies of the plan was found to differ from
2.1 by the proof of its unit, and nine of them by the whole-chip job.

SRAM interface shell
--------------------

Both designs see each SRAM macro through one shell for its type
(``checks/equivalence/sram_1p_512x32_shell.v`` and
``sram_2p_256x32_shell.v``). The shell replaces the macro's Liberty box in
both designs alike: its source is synthesized once for each job, the
synthesized shell is proved against its source in the same job, and that one
file is read by both designs. Each rule follows the kit's behavioural model of
the one-port macro (module ``SRAM_1P_behavioral_bm_bist``) and the timing
checks of the macro's own model (module ``RM_IHPSG13_1P_512x32_c2_bm_bist``).
The two-port model (``SRAM_2P_behavioral_bm_bist``) has the same lines for
each port.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - rule of the shell
     - line of the behavioural model
     - line of the macro's model
   * - The effective port is the BIST port, clock included, while
       ``A_BIST_EN`` is high, else the functional port.
     - ``ADDR_MUX`` to ``CLK_MUX``, lines 78 to 84
     -
   * - Each pin is sampled at the rising edge of the effective clock.
     - ``always @(posedge CLK_MUX)``, line 86
     - ``$setuphold(posedge A_CLK ...)``, lines 140 to 152
   * - ``MEN``, and with it ``WEN`` and ``REN``, count at every edge.
     - lines 87 and 93
     - lines 140 to 145, conditioned on ``A_MEN``
   * - The address counts with ``MEN & (WEN | REN)``.
     - ``memory[ADDR_MUX]``, lines 88 to 94
     - ``A_RW_ACCESS``, lines 105, 146 and 147
   * - The mask, and the data bits that it writes, count with ``MEN & WEN``.
     - ``(DIN_MUX & BM_MUX)``, line 88
     - ``A_W_ACCESS``, lines 106 and 149 to 152
   * - The output loads on each read, write-through included, and holds
       otherwise.
     - ``dr_r``, lines 89 to 95, and ``assign A_DOUT = dr_r``, line 98
     -

At each edge of its own effective clock the shell keeps what the macro reads,
with every pin that the macro ignores at that edge kept as 0, and a toggle
that counts the edges. A box (``checks/equivalence/shell_boxes.v``) takes
these 79 bits (78 for each port of the two-port macro), so the checker
compares them in every cycle. A design that drops or adds a macro clock edge
differs in the toggle even where the pins agree (design review, row I3).

``A_DOUT`` is a register of the shell in both designs. It loads the output of
a second box on each effective read (``MEN & REN``), and that output is one
free value per macro, of the same name in both designs. Accesses that agree in
every cycle leave equal contents, so a shared free read value covers every
content the memory can hold. Because the output holds between reads, a 2.1
read register that reloads it in every cycle stays equal to a 2.2 one that
loads once after the read.

The shell's registers have no reset, as the macro has none, so every job with
shells starts from the reset: ``rst_n`` low, and in the functional job also
``jtag_trst_n``, for two ticks.

What is compared and what is held
---------------------------------

.. list-table::
   :header-rows: 1

   * - job
     - held
     - compared
   * - functional
     - ``scan_en`` low; the TAP runs freely, so test mode can be entered
     - every output but ``host_out_data``; the link's bytes at the A0 inputs
       of the kept ``u_scan_out_mux_*`` cells, and their select, while test
       mode is off; every shell's box at every macro edge
   * - TAP reset
     - ``scan_en`` low, ``jtag_trst_n`` low, so test mode stays off
     - every output, ``host_out_data`` included; every shell's box

The host bytes are the chip's only data output. The functional job of
releases 2.0 to 2.2 left ``host_out_data`` out entirely, because test mode
carries the chains there, so a register that only STATUS or a record shows
was compared nowhere (design review, row I1). Every functional job of the
project now reads the eight scan-out multiplexers through
``checks/equivalence/scan_out_shell.v`` in both designs: ``make
equivalence``, ``make views-equivalence`` (part of ``make views-check``),
``make equivalence-2.1`` and the cases. On the release netlist against the
2.2 RTL both jobs still pass, with 21 boxes compared (13 SRAMs and 8
multiplexers).

Budgets
-------

Each script states its wall-clock budget. The whole-chip jobs of ``make
equivalence-2.1`` get 1,800 s each, the faulty copies of ``make
equivalence-2.1-cases`` 400 s each, the unit proofs of ``make
equivalence-2.1-units`` 600 s each, and the model checker of ``make
proof-2.1`` 1,800 s for each unit. None of these runs in CI. An answer of
"no proof" or a budget that runs out is counted as open, never as a pass.

First attempt: the whole chip
-----------------------------

``make equivalence-2.1`` proves the placed 2.2 netlist, and the 2.2 RTL as
synthesized, against the 2.1 RTL taken from commit 911c6e9, with the shells
in both designs. Before the target was final, the same jobs ran by hand on
the placed netlist with other settings, to see whether any of them changes the
answer.

.. list-table::
   :header-rows: 1
   :widths: 22 28 14 36

   * - candidate and job
     - settings
     - budget
     - verdict
   * - placed netlist, functional
     - ``make equivalence-2.1``: mode ``replace``, from the reset
     - 1,800 s
     - no answer, its search budget used up at 1,188 s
   * - placed netlist, TAP reset
     - the same
     - 1,800 s
     - no answer after 1,009 s
   * - 2.2 RTL as synthesized, functional
     - the same
     - 1,800 s
     - no answer, its search budget used up at 1,214 s
   * - 2.2 RTL as synthesized, TAP reset
     - the same
     - 1,800 s
     - no answer after 979 s
   * - placed netlist, functional (by hand)
     - no reset named
     - 900 s
     - no answer after 528 s; the checker asked for the reset
   * - placed netlist, functional (by hand)
     - from the reset
     - 900 s
     - no answer, its search budget used up at 686 s
   * - placed netlist, functional (by hand)
     - from the reset, ``unset_registers: chosen_after_reset``
     - 1,800 s
     - no answer after 1,033 s
   * - placed netlist, functional (by hand)
     - mode ``reset``, ``unset_registers: coupled``
     - 1,800 s
     - no answer after 974 s

In every job the three shells were first proved equal to their sources, in
under a second each. The functional job compared 1,120 box pins, 79 for each
one-port macro, 156 for the two-port macro and 16 for the scan-out
multiplexers.

The checker pairs registers by name or behaviour and then looks for a
relation between them, and in every run it found none.
The gated input and pipeline registers of 2.2 equal their 2.1 partners only
in the cycles where a valid bit or an access reads them, so no one-to-one
pairing holds, and the checker found no conditional one.

Second attempt: unit by unit
----------------------------

``make equivalence-2.1-units`` proves each gated unit of the 2.2 RTL, as
synthesized, against the 2.1 copy of that unit, under the same shells and from
the reset. One proof wrapper (``checks/equivalence/unit_proof.py``) gives both
copies the same ports. Where the 2.1 unit has no ``scan_en`` its copy leaves
that port open, and the FFT engine's bank write data, twiddle address and
snoop outputs are compared only with the bank's enable and write, the twiddle
enable and ``snoop_valid`` (design review, row I2). Every output is compared
in every other cycle.

.. list-table::
   :header-rows: 1

   * - unit
     - verdict
     - wall time
   * - ``sram_1p_512x32``
     - no answer
     - 254 s
   * - ``sram_2p_256x32``
     - no answer
     - 83 s
   * - ``fft_engine``
     - no answer, search budget used up
     - 546 s
   * - ``estimator`` alone
     - NOT-EQUIVALENT
     - 1 s
   * - ``fft_estimator`` (the estimator with the FFT engine as its source)
     - no answer, search budget used up
     - 560 s
   * - ``mbist``
     - no answer, search budget used up
     - 433 s
   * - ``resampler``
     - no answer, search budget used up
     - 553 s
   * - ``marker_detector``
     - EQUIVALENT
     - 0 s
   * - ``host_link``
     - EQUIVALENT
     - 1 s

The estimator alone differs on an input sequence that the FFT engine never
gives: the model checker's trace of the same unit raises ``transform_done``
in the first cycle after reset with no ``snoop_valid`` before it. 2.1 loads
``record_exponent`` then, while the 2.2 gate opens only from the first snoop
of the last pass, as the specification states. The estimator is therefore
proved in a group with the FFT engine as its source
(``checks/equivalence/unit_group.py`` joins them as the core does), and that
proof is open.

Third attempt: a model checker on each unit
-------------------------------------------

The records of the first two attempts show why the checker stops: it relates
registers one to one, and the gated registers of 2.2 relate to 2.1 only under
the enable that reads them. A model checker that searches for an inductive
invariant of any form (property-directed reachability) needs no such pairing.
``make proof-2.1`` builds a miter of the 2.1 and 2.2 RTL of each unit with the
open synthesis tool and its SystemVerilog reader, under the same shells, box
outputs shared by name, and proves that every output and every shell's box is
equal in every step after two steps of reset. The kit's latch clock gate is
read from a formal model of its Liberty state table
(``checks/equivalence/formal_cells.v``), every clock is a free input, and the
RTL's own assertions on its inputs are taken as assumptions in both copies.
Both copies power up with every register at 0, which gives the shells'
registers, the only ones that no reset sets, the same start in both.

.. list-table::
   :header-rows: 1

   * - unit
     - ``make proof-2.1`` (1,800 s each, four side by side)
   * - ``sram_1p_512x32``
     - proved in 4 s
   * - ``sram_2p_256x32``
     - proved in 6 s
   * - ``fft_engine``
     - no answer
   * - ``fft_estimator``
     - no answer
   * - ``mbist``
     - no answer
   * - ``resampler``
     - no answer
   * - ``marker_detector``
     - no answer
   * - ``host_link``
     - no answer

The marker detector and the host link, which the equivalence checker proves,
get no answer here. An earlier run of the script, before the RTL's assertions
became assumptions, gave the marker detector a trace within 9 s in which only
the detector's own queue assertion fails in both copies, and gave the
estimator alone a trace within 11 s, the one described above.

Longer budgets did not change the answers. With the scripts called directly,
the equivalence checker gave the FFT engine, the estimator group, the BIST
sequencer and the resampler 2,700 s each (search budget used up at 1,906 to
2,529 s, no answer), and the model checker gave those four, the marker
detector and the host link 3,000 s each, six side by side (no answer).

Hand runs with each clock gate read as a load enable on a single clock, which
halves the FFT engine's state bits (2,073 against 3,813), gave no answer on
the FFT engine in 1,800 s or on the marker detector in 900 s. That reading is
not part of the targets.

Fourth attempt: invariants that relate the copies
-------------------------------------------------

The third attempt left the provers to find the relations between the gated
registers and their 2.1 partners, and they found none in the budget. The
relations are known from the gates' own reasons (specification, *Clock
gating*), so we now write them down for each unit and have the model checker
prove them together with the outputs. ``checks/equivalence/invariants/UNIT.sv``
holds one module of inputs and assertions. An input ``gold__u_a__b`` reads the
flattened wire ``u_a.b`` of the 2.1 copy, and ``gate__u_a__b`` that of the 2.2
copy, through a new output of that copy which the miter leaves out of its
compare, so an output that an invariant reads is still compared. The
assertions are proved, never assumed: a wrong relation makes the proof fail
with a trace from the reset, and ``prove_units.sh`` then names the failing
line (``an invariant does not hold``) apart from a difference at the outputs.
A misspelt wire or a wrong width stops the run before the proof. Each failure
mode was seen once on a deliberately wrong file.

Each file states, for every register that the gates change:

- equal in both copies in every cycle, where 2.1 also holds the register
  while the gate is shut (the BIST sequencer's counters in idle, the marker
  divider below its gate, the host link's configuration registers);
- equal while a valid bit, state or reader says that it holds a value (the
  FFT butterfly and multiplier stages, the resampler's Farrow and window
  stages, the BIST wait count outside idle);
- the facts of one copy that make those relations inductive (the divider's
  count is zero while it is idle, the BIST gate's latch is open outside idle,
  the FFT port drives only with the last valid stage, the estimator's
  arithmetic units busy only in their own states).

Plain ``pdr`` closes the BIST sequencer, the marker detector and the host
link. On the FFT engine it still makes no progress on the large relations
between registers, so the FFT engine and the estimator group run ABC's
signal correspondence first (``scorr -F 2 -C 100000; pdr``). For that, a
relation that holds only under a valid bit is written as an equality of the
two values masked by the bit, which gives the correspondence a pair of equal
signals. The resampler's window products are equal in both copies only under
a valid bit. Neither ``pdr`` nor a bit-level SMT solver proved two such
27-bit multipliers equal, and signal correspondence, which proved the unit
once by hand, gave the faulty copy o no answer in 16 minutes. Its invariants
are therefore proved by induction
(``induct_products.sh``): a base case of 24 steps from the reset with the real
products, then one induction step in which every one of the 26 products is an
uninterpreted function of its operands. A step that holds for every function
holds for the product, so the proof stays sound, and the base case is long
enough to give a trace for the faulty copy below.

.. list-table::
   :header-rows: 1

   * - unit
     - method
     - ``make proof-2.1-cases``, copy without a patch
     - hand runs
   * - ``mbist``
     - ``pdr``
     - proved in 17 s
     - proved in 11 to 16 s
   * - ``marker_detector``
     - ``pdr``
     - proved in 326 s
     - proved in 206 to 275 s
   * - ``host_link``
     - ``pdr``
     - proved in 91 s
     - proved in 53 to 79 s
   * - ``fft_engine``
     - ``scorr`` and ``pdr``
     - proved in 1,303 s
     - proved in 914 and 951 s; with ``pdr`` alone no answer in 1,800 s; with
       ``scorr`` and no invariants no answer in 1,800 s
   * - ``fft_estimator``
     - ``scorr`` and ``pdr``
     - no answer in 5,400 s, with the other proofs, the whole-chip cases and
       CI running beside it
     - proved in 3,617 and 4,438 s
   * - ``resampler``
     - induction, products as functions
     - proved in 3,064 s (base case 2,625 s)
     - proved in 1,888 s; with ``pdr`` no answer in 1,200 s; with ``scorr``
       and ``pdr`` on the masked relations proved in 1,122 s, a run outside
       the target
   * - ``sram_1p_512x32``, ``sram_2p_256x32``
     - ``pdr``, no invariants
     - proved in 4 and 6 s
     - as in the third attempt

The hand runs are the same scripts on the same files, alone or two side by
side. The estimator group's two proofs came from ``prove_units.sh`` at a
budget of 5,400 s, the second with the files of the target, but in the
target's own run it used up that budget. The target now gives each unit
7,200 s, and was not run again at that budget. The whole-chip equivalence jobs are unchanged and still give no answer.

Cases e and f and the new cases l to o (one for each unit whose proof first
closed with invariants) run in ``make proof-2.1-cases`` with the invariants,
as the proof itself does. A case passes when the copy differs at the outputs
or breaks an invariant on a trace from the reset. The earlier cases a to k
are unchanged, since the wrappers have no invariants. The column with the
invariants gives runs of ``prove_units.sh`` on each patched copy at the case
budget of 1,200 s, six side by side, as ``prove_cases.sh`` runs them one at a
time. The column without them gives the earlier hand runs with
``PROOF_INVARIANTS=0``.

.. list-table::
   :header-rows: 1

   * - case
     - unit
     - with the invariants
     - without them
   * - e
     - ``fft_engine``
     - invariant at line 174 (``pass_one``), 136 s
     - outputs differ, 68 s
   * - f
     - ``host_link``
     - invariant at line 129 (``twiddle_loaded``), 61 s
     - outputs differ, 88 s
   * - l
     - ``mbist``
     - invariant at line 85 (wait count), 4 s
     - outputs differ (``bist_enable``), 2 s
   * - m
     - ``marker_detector``
     - invariant at line 115 (``count``), 24 s
     - outputs differ (``event_kind``), 29 s
   * - n
     - ``fft_estimator``
     - no answer in 1,200 s, since signal correspondence spends the budget
       before ``pdr`` starts; with ``pdr`` alone (hand run) the ``pass_one``
       invariant fails in 47 s
     - outputs differ (``input0_enable``), 22 s with ``pdr``
   * - o
     - ``resampler``
     - invariant at line 162 (``high_sum``) in the base case, 518 s
     - no answer from ``pdr`` in 900 s; no difference in 18 steps of a
       bounded search (16 minutes)

The equivalence checker's jobs also take the new cases. ``make
equivalence-2.1-unit-cases`` found l to o not equivalent in 0 to 6 s (all 14
cases that it runs passed, in 75 s). ``make equivalence-2.1-cases`` found l to
o not equivalent in the functional job in 162 to 459 s, and ended as before
with three misses: no answer on the copy without a patch and on cases f and i.

Case n is a miss of ``make proof-2.1-cases``: the estimator group's engine
gives it no answer within the case budget, although no run passes it. With
the group's proof also out of budget in that run, the target does not pass.

What the proofs leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Each unit's inputs are free, but for the RTL's own assertions on them,
  which both copies take as assumptions. Those assertions are checked by the
  benches in simulation, not proved in the chip.
- The FFT engine's bank write data, twiddle address and snoop outputs are
  compared only when read (design review, row I2). That the readers ignore
  them otherwise is a fact of the readers, which no proof here covers.
- The eight unit proofs cover every file that release 2.2 changed but
  ``callanish_core.sv``, which only connects ``scan_en`` to the units. They
  are not composed into one proof of the chip, and the whole-chip jobs still
  give no answer.
- Wires inside a generate loop have names with brackets, which an invariant
  cannot read. None was needed.
- A fault that shows only deep into a run may get no answer rather than a
  trace. A hand copy of ``mbist`` whose gate shuts during ``RELEASE_CLOCK``,
  about 5,000 cycles after the start, got no answer in 300 s with and without
  the invariants. No proof passes on such a copy, but none shows its trace.

Faulty copies
-------------

Each case of ``tests/cases/equivalence_2_1`` patches a copy of the 2.2 RTL
(the table there says what each changes and when it differs). The whole-chip
job must end NOT-EQUIVALENT in its functional job (``make
equivalence-2.1-cases``), and each unit proof must find the copy different
(``make equivalence-2.1-unit-cases`` and ``make proof-2.1-cases``).

.. list-table::
   :header-rows: 1
   :widths: 26 12 24 20 18

   * - case
     - unit
     - whole chip, functional job (400 s)
     - equivalence checker on the unit
     - model checker on the unit
   * - a, written data bit
     - 1P wrapper
     - NOT-EQUIVALENT, 32 s
     - NOT-EQUIVALENT, 0 s
     - differs, 2 s
   * - b, read address
     - 1P wrapper
     - NOT-EQUIVALENT, 95 s
     - NOT-EQUIVALENT, 0 s
     - differs, 2 s
   * - c, extra read
     - 1P wrapper
     - NOT-EQUIVALENT, 3 s
     - NOT-EQUIVALENT, 0 s
     - differs, 1 s
   * - d, late read register
     - 1P wrapper
     - NOT-EQUIVALENT, 109 s
     - NOT-EQUIVALENT, 1 s
     - differs, 1 s
   * - e, butterfly gate held low
     - FFT engine
     - NOT-EQUIVALENT, 95 s
     - NOT-EQUIVALENT, 2 s
     - differs, 11 s
   * - f, tables-valid flags kept (I1)
     - host link
     - no answer, 341 s
     - NOT-EQUIVALENT, 18 s
     - differs, 82 s
   * - g, macro clock gated by reads (I3)
     - 1P wrapper
     - NOT-EQUIVALENT, 3 s
     - not run
     - differs, 1 s
   * - h, BIST write data bit (I4)
     - 1P wrapper
     - NOT-EQUIVALENT, 38 s
     - NOT-EQUIVALENT, 0 s
     - differs, 2 s
   * - i, collar gate on ``bist_access`` (I4)
     - 1P wrapper
     - no answer, 359 s
     - NOT-EQUIVALENT, 1 s
     - differs, 2 s
   * - j, capture port A data bit (I4)
     - 2P wrapper
     - NOT-EQUIVALENT, 83 s
     - NOT-EQUIVALENT, 1 s
     - differs, 3 s
   * - k, capture port B address (I4)
     - 2P wrapper
     - NOT-EQUIVALENT, 96 s
     - NOT-EQUIVALENT, 1 s
     - differs, 2 s
   * - none (the 2.2 RTL)
     -
     - no answer, 344 s
     - as the units above
     - as the units above

The wall times are those of the checker's report (whole chip, functional job)
and of each script. The model checker's cases ran with a budget of 900 s per
unit, and in that run the copy without a patch was proved for both wrappers
(3 and 6 s) and had no answer for the FFT engine and the host link.

Cases f and i differ only at the end of a BIST run, thousands of cycles after
reset through the TAP, which the whole-chip search did not reach in its
budget. Their units find them in 1 to 82 s. Case g sets a parameter of the
wrapper, which the equivalence checker's proof wrapper does not pass on, so
only the model checker and the whole-chip job run it.

The host bytes
--------------

``make equivalence-host-bytes`` runs the functional job on the RTL of case f
against the placed 2.2 netlist, once as before release 2.2.1 and once with
the host bytes.

.. list-table::
   :header-rows: 1

   * - job
     - as in release 2.2
     - with the host bytes
   * - functional
     - EQUIVALENT in 49 s, 2,180 box pins compared
     - no answer in 609 s, 2,196 box pins compared (the eight multiplexers'
       A0 and select added)
   * - TAP reset
     - no answer in 483 s
     - no answer in 498 s

The copy passes the functional job of release 2.2 and does not pass the job
with the host bytes. That job shows no trace of the difference, since the
flags part at the end of a BIST run, which the search does not reach. The host
link's own proofs show it: NOT-EQUIVALENT in 18 s, and a trace from the model
checker in 82 s, while the host link without the patch is proved equivalent.

What the result shows
---------------------

- The SRAM wrappers of both types, the marker detector and the host link of
  2.2 act as their 2.1 copies at every output, every macro pin that the
  macro reads and every macro clock edge, from the reset, for every input
  sequence. ``make equivalence`` proves the placed netlist equal to the 2.2
  RTL, and the core joins the units as in 2.1 but for ``scan_en``, which is
  held low.
- The FFT engine, the estimator, the BIST sequencer and the resampler have no
  proof against 2.1. Their gating benches, which run each beside its 2.1 copy
  and compare outputs and registers in every cycle, and the locked chip bench
  at both grades on the RTL and both netlists stand in for it.
- The shells are seen to catch a wrong written bit, a wrong address, an extra
  read, a late read register, a dropped macro clock edge, a BIST write bit, an
  early collar gate and both ports of the capture macro.
- What the proofs hold: ``scan_en`` low, a start from the reset, and in the
  unit proofs every unit input free, so the unit proofs do not lean on the
  rest of the chip. The whole-chip jobs take the TAP free (functional) or in
  reset. The model checker's clocks are free, so its proof holds for every
  order of edges of the two clocks of the capture macro and of the host link.

