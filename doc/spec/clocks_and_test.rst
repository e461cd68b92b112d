Clocks, resets and test
=======================

The chip has three clock pins (``clk_core``, ``adc_clk``, ``jtag_tck``) that are
asynchronous to each other. ``clock_reset`` derives the link clock from
``clk_core``, forwards it to the host, inverts ``adc_clk`` for the falling-edge
capture flops, and releases ``rst_n`` separately in each domain. The TAP sets
test mode and runs the memory BIST. Every clock cell that the constraints or
the layout scripts name is an instantiated kit cell marked ``keep``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - in test mode
   * - ``clk_core``
     - pad ``u_pad_clk_core``
     - 8.51 ns or 8.0 ns, by speed grade
     - 40 ns from the tester, high from 20 to 30 ns
   * - ``adc_clk``
     - pad ``u_pad_adc_clk``
     - 20 ns
     - 40 ns from the tester, in phase with ``clk_core``
   * - ``adc_clk_fall``
     - ``adc_clk`` inverted
     - 20 ns
     - ``adc_clk`` itself
   * - ``link_clk``
     - divider register, core/4
     - 4 core periods
     - ``clk_core``
   * - ``host_clk``
     - ``link_clk`` through a clock gate, to pad ``u_pad_host_clk``
     - 4 core periods
     - follows ``link_clk``
   * - capture port A
     - ``adc_clk``, or ``clk_core`` while BIST runs
     - 20 ns
     - ``adc_clk``
   * - ``jtag_tck``
     - pad ``u_pad_jtag_tck``
     - 50 ns, high for 25 ns
     - 50 ns from the tester, high from 20 to 45 ns, TAP idle in scan

Clock cells
~~~~~~~~~~~

Instance paths are below ``u_core``.

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - function
   * - ``u_clock_reset/u_link_clock_root``
     - ``sg13g2_buf_4``
     - buffers the divider register ``divider_count[1]``. ``link_clk`` is
       defined on its output ``X`` in function.
   * - ``u_clock_reset/u_link_clock_mux/u_mux``
     - ``sg13g2_mux2_1``
     - ``A0`` divided clock, ``A1`` ``clk_core``, ``S`` test mode. Its ``X``
       is ``link_clk``.
   * - ``u_clock_reset/u_host_clock_gate/u_gate``
     - ``sg13g2_slgcp_1``
     - ``CLK`` ``link_clk``, ``GATE`` the host clock enable, ``SCE``
       ``scan_en``. Its ``GCLK`` drives the ``host_clk`` pad.
   * - ``u_clock_reset/u_adc_clock_inv``
     - ``sg13g2_inv_2``
     - inverts ``adc_clk`` for the falling-edge capture flops
   * - ``u_clock_reset/u_adc_fall_mux/u_mux``
     - ``sg13g2_mux2_1``
     - ``A0`` inverted ``adc_clk``, ``A1`` ``adc_clk``, ``S`` test mode. Its
       ``X`` is ``adc_clk_fall``.
   * - ``u_capture/u_write_clock_mux/u_mux``
     - ``sg13g2_mux2_1``
     - ``A0`` ``adc_clk``, ``A1`` ``clk_core``, ``S`` ``bist_clock_select``.
       Its ``X`` clocks port A of the capture SRAM, ``A_CLK`` and
       ``A_BIST_CLK`` alike, and the wrapper's port A registers.
   * - ``u_capture/u_clock_gate_port_a_collar/u_gate``,
       ``u_capture/u_clock_gate_port_a_input/u_gate``,
       ``u_capture/u_clock_gate_port_a_read_data/u_gate``
     - ``sg13g2_slgcp_1``
     - ``CLK`` the ``X`` of ``u_capture/u_write_clock_mux/u_mux``, ``GATE``
       the gate's enable, ``SCE`` ``scan_en``. Each ``GCLK`` clocks one bank
       of port A registers (see Clock gating).
   * - ``u_capture/u_clock_gate_port_b_collar/u_gate``,
       ``u_capture/u_clock_gate_port_b_address/u_gate``,
       ``u_capture/u_clock_gate_port_b_read_data/u_gate``
     - ``sg13g2_slgcp_1``
     - ``CLK`` ``clk_core``, ``GATE`` the gate's enable, ``SCE``
       ``scan_en``. Each ``GCLK`` clocks one bank of port B registers.
   * - ``u_clock_gate_collar/u_gate``, ``u_clock_gate_address/u_gate``,
       ``u_clock_gate_write_data/u_gate`` and ``u_clock_gate_read_data/u_gate``
       in each of ``u_bank_a0`` to ``u_bank_a3``, ``u_bank_b0`` to
       ``u_bank_b3``, ``u_input0``, ``u_input1``, ``u_twiddle`` and
       ``u_window``
     - ``sg13g2_slgcp_1``
     - ``CLK`` ``clk_core``, ``GATE`` the gate's enable, ``SCE``
       ``scan_en``. Each ``GCLK`` clocks one bank of the wrapper's
       registers.
   * - ``u_clock_reset/u_test_mode_buf``
     - ``sg13g2_buf_2``
     - carries test mode from the TAP. Its ``X`` is the pin each mode's
       constraints set by case analysis (0 in ``func`` and ``bist``, 1 in
       the scan modes).

The three clock muxes are static. Test mode changes only with the functional
clocks stopped, and ``bist_clock_select`` changes only while capture is off
and acknowledged, so port A's enable is low and its registers hold the same
value across any short pulse at the switch. The three port A gates are shut
at both switches (see Clock gating).

Link clock and strobe
~~~~~~~~~~~~~~~~~~~~~

A two-bit counter on ``clk_core`` runs from the release of the core reset, and
its upper bit is the divided clock, high for two core cycles and low for two.
``link_clk`` therefore rises one clock-to-output delay after every fourth
``clk_core`` edge, and paths between the two clocks are timed as
single-cycle paths.

``link_strobe`` is a register in the ``clk_core`` domain. It is high in exactly
the core cycle that ends with a rising edge of ``link_clk`` (the counter is 1
in that cycle), so core logic can take a value from the link domain or hand
one to it on the same edge. The first strobe is in the first cycle after the
core reset is released.

Host clock
~~~~~~~~~~

The gate's enable is a register on ``link_clk``, cleared by the link reset and
set at the first link edge at which both the core and the link resets are
released. The gate latches it while ``link_clk`` is low, so ``host_clk``
starts with a full high phase and never shows a runt pulse. When ``rst_n``
falls, the enable and the divider clear at once. A high phase in progress can
be cut short, and ``host_clk`` then stays low.

Speed grades
------------

The chip has two speed grades, 117.5 MHz and 125 MHz. They are the same
layout, built with the 125 MHz constraints and signed off once at each core
clock rate, so only the constraints and the figures below differ.

.. list-table::
   :header-rows: 1

   * - item
     - 117.5 MHz
     - 125 MHz
   * - ``clk_core`` period in ``func`` and ``bist``
     - 8.51 ns
     - 8.0 ns
   * - ``link_clk`` and ``host_clk`` period
     - 34.04 ns
     - 32.0 ns
   * - host output delay
     - 22.04 ns
     - 20.0 ns
   * - 5 kHz sweep
     - 23,500 cycles
     - 25,000 cycles
   * - FFT cycles, pass turnaround, record latency
     - at most 11,400, 10 and 23,500 cycles
     - at most 11,400, 10 and 23,500 cycles
   * - power at the workload
     - 57.8 mW
     - 60.5 mW
   * - static IR drop at workload power (limit 1.6%)
     - 0.49%
     - 0.51%
   * - grade file
     - ``constraints/grade_117p5.tcl``
     - ``constraints/grade_125.tcl``
   * - sign-off level
     - ``callanish``
     - ``callanish_125``

We derived the figures as follows.

- The grade sets the core period alone. ``link_clk`` divides ``clk_core`` by
  4, so the link and host periods are four core periods.
- Host outputs must be valid 12 ns after the ``host_clk`` edge at the pin, and
  the host has the rest of the link cycle. The output delay in the constraints
  is therefore the link period less 12 ns.
- Every crossing between asynchronous clocks, and the wire from ``rst_n`` and
  ``sweep_sync`` to its first register, is bounded by one core period. These
  bounds tighten with the grade as well.
- A 5 kHz sweep lasts 200 us. The FFT, turnaround and latency bounds are
  counted in core cycles and stay the same at both grades, which leaves the
  125 MHz grade more cycles in each sweep.
- ``adc_clk`` (20 ns), ``jtag_tck`` (50 ns) and the tester cycles (40 ns and
  50 ns) do not depend on the core clock, nor do the ADC and host input
  windows. The uncertainty (0.25 ns setup, 0.05 ns hold), the 5% OCV and the
  corners are the same at both grades.
- Power and IR drop are sign-off's figures on the 2.0 layout at each grade's
  workload. Scaling release 1.1's 58.1 mW with the clock gave 61.8 mW and
  about 0.52% for 125 MHz. The measured 60.5 mW is lower, because the sample
  rate and the work of a sweep do not change with the clock. The
  IR-drop limit is 1.6% at workload power (2% at 1.25 times that power) for
  both grades.

The constraints take their numbers from the grade files. Each sets
``::core_period``, and ``constraints/grade.tcl``, which every mode's SDC reads,
derives the link period and the host output delay from it. Each sign-off
configuration reads its grade file ahead of the mode SDCs. Where no grade file
was read, as in the flow and the hand-off views, the grade is taken from
``SPEED_GRADE`` (``117p5`` or ``125``). The Makefile sets it to ``125`` for the
flow, and a step that reads the mode SDCs at 117.5 MHz sets ``117p5`` on its
own command. The timing limits of each grade are the specification's limits of
its sign-off level, ``callanish`` (``signoff/callanish.limits.toml``) and
``callanish_125`` (``signoff/callanish_125.limits.toml``). They differ only in
the core, link and host periods and the host output window.

Resets
------

Each domain has a ``reset_sync``: two flops cleared asynchronously by the pin,
which release the domain's reset at the second rising edge of its clock after
the pin rises. In test mode the synchronizer is bypassed and the domain reset
follows the pin, so the tester controls every reset flop directly. The bypass
is a kept ``sg13g2_mux2_1`` (``u_bypass_mux``), since a synthesized one carried
the raw pin to the domain's resets in function through a consensus term.

.. list-table::
   :header-rows: 1

   * - reset
     - instance
     - clock
     - released
   * - ``core_rst_n``
     - ``u_clock_reset/u_core_reset_sync``
     - ``clk_core``
     - at core edge 2 after the pin
   * - ``link_rst_n``
     - ``u_clock_reset/u_link_reset_sync``
     - ``link_clk``
     - at the second link edge, core edge 8
   * - ``adc_rst_n``
     - ``u_clock_reset/u_adc_reset_sync``
     - ``adc_clk`` rising
     - at ADC edge 2
   * - TAP
     - ``jtag_trst_n`` pin, asynchronous
     - ``jtag_tck``
     - at once, and by Test-Logic-Reset

The core reset comes first, since the divider runs only from its release.
The first ``host_clk`` edge follows at core edge 16 after the pin rises, one
link cycle after the link reset is released, so both sides of the host link
are running before the host sees any edge. The falling-edge capture flops use ``adc_rst_n``, released half an
ADC cycle before their first edge.

Minimum lengths
~~~~~~~~~~~~~~~

Every register in these domains, the synchronizers included, is cleared
asynchronously. No register in ``clock_reset``, the wrappers or ``mbist``
needs a clock edge while a reset is low, and the clock gate's latch is cleared
through its enable because the divider holds ``link_clk`` low in reset. A
reset only has to reach every flop of its tree and exceed the flops' minimum
reset pulse width, a few nanoseconds.

We keep the figures of the interface note as the chip's minimum. ``rst_n`` is
held low for 16 ``clk_core`` cycles and at least four ``adc_clk`` cycles with
both clocks running, which is 136.2 ns at 117.5 MHz and 128 ns at 125 MHz.
``jtag_trst_n`` is held low for 100 ns. The clock and reset bench runs
``clk_core`` at 8.51 ns and asserts ``rst_n`` for 136 ns from a random phase of
both clocks and in mid-traffic. It checks that all three domain resets go low
at once, that they are released in order, and that no ``host_clk`` edge
appears while either the core or the link reset is low.

ADC clock stopped
~~~~~~~~~~~~~~~~~

The ADC forwards ``adc_clk``, and a board may hold the ADC in power-down while
it resets this chip. Both flops of ``u_adc_reset_sync`` and every register on
``adc_clk`` and ``adc_clk_fall`` are cleared by the pin with no clock edge, so
a reset does the same in two more cases:

- ``adc_clk`` has no edge while ``rst_n`` is low, and starts again some time
  after ``rst_n`` rises.
- ``adc_clk`` has not run since power-up and starts only after ``rst_n`` has
  risen.

In both, the core and link domains are released as usual, and the ADC domain
stays in reset until its clock starts. It leaves reset at ADC edge 2 after the
clock starts, with capture idle, and ``STATUS`` shows the chip stopped with
``capture_on`` low before and after that edge. The stopped-clock bench checks this on the RTL
and on the final netlist (see *Verification*). The interface note still asks
for both clocks running during ``rst_n``, because that bench has a miss on the
RTL from some random start states.

Port A of the capture SRAM belongs to the ADC domain's reset, so a BIST run
with the ADC domain still in reset writes nothing through port A. BIST must
not be requested until ``adc_clk`` has run since ``rst_n``; until then the
capture SRAM reads as failed.

Test access port
----------------

``jtag_tap`` is an IEEE 1149.1 controller on ``jtag_tck`` with a 4-bit
instruction register that captures ``0001``. It is reset by ``jtag_trst_n``
and by Test-Logic-Reset, never by ``rst_n``, and it is kept out of the scan
chains. TDI and TMS are taken on the rising edge. ``jtag_tdo`` is a register on
the falling edge that shows the shift register's low bit in Shift-IR and
Shift-DR and is low in every other state. The instruction, the test mode bit
and the request level are registers on the falling edge too, loaded within
Update-IR, Update-DR and Test-Logic-Reset as IEEE 1149.1 asks, so each takes
its new value half a TCK cycle before the controller leaves the state.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - capture
     - update
   * - ``0001``
     - ``IDCODE``, after reset
     - 32 bits
     - ``0x1CA1A001``
     -
   * - ``1111`` and unused codes
     - ``BYPASS``
     - 1 bit
     - 0
     -
   * - ``0100``
     - ``TEST_MODE``
     - 1 bit
     - the test mode bit
     - sets the test mode bit
   * - ``0101``
     - ``BIST_CONTROL``
     - 1 bit
     - the request level
     - sets the request level
   * - ``0110``
     - ``BIST_STATUS``
     - 16 bits
     - status below
     -

IDCODE is the 4-bit version followed by part number ``0xCA1A`` and
manufacturer ``0x000`` with the fixed low bit, ``{version, 28'hCA1A001}``. The
version comes from the four revision cells of ``revision_id`` (instance
``u_revision_id``, beside the TAP), which the TAP loads at Capture-DR. Each bit
joins either its tie-high or its tie-low cell.

.. list-table::
   :header-rows: 1

   * - release
     - version
     - IDCODE
     - bits on their tie-high cell
   * - 2.1
     - 1
     - ``0x1CA1A001``
     - 0

A later version is set by a metal change that moves a bit's net from one cell
of its pair to the other, in Metal1 and Metal2, beside the TAP. The base layers
stay as they are.

Test mode is on while the instruction is ``TEST_MODE`` and its bit is set, so
one flop at a random power-up value cannot enter it. Test-Logic-Reset clears
the bit, the request level and the instruction. In test mode:

- ``link_clk`` and ``host_clk`` carry ``clk_core``, and ``adc_clk_fall``
  carries ``adc_clk``.
- The three domain resets follow ``rst_n``.
- ``host_out_data[7:0]`` carries the scan outputs.

The BIST status register reads as follows:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - done: the run that the last request started has ended
   * - 1
     - all 13 memories passed (0 unless done)
   * - 14:2
     - pass of each memory in the BIST order of the memory table (0 unless
       done)
   * - 15
     - running: a request waits for the chip to stop, or a run goes on

Running and done come from core registers (running is the request or the
BIST state registered once, ``bist_running``) through a two-flop synchronizer on
``jtag_tck``. The core changes the pass bits only as done rises at the end of
a run, or with ``rst_n``, which clears done as well. The TAP holds its own
copy in ``jtag_tck`` registers that load while the synchronized done is low
and keep their value while it is high, and the copy is masked by that done
bit. A capture near ``rst_n`` therefore reads the result or the cleared
value, never old done with cleared pass bits.

Memory BIST
-----------

``mbist`` runs March C- with solid backgrounds (all zeros, all ones) on all 13
SRAMs at once through their BIST ports, one operation a cycle:

  up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0)

The address runs over 512 words, 10 operations per word, so the march takes
5,120 cycles. The capture SRAM takes the accesses to words 0 to 255 only and
is tested on both ports. Port A takes every write and read through
``bist_a_*``, and port B reads the same word in the same cycle as each port A
read, so both read paths are checked against the same expected value.

Start
~~~~~

The TAP's request level crosses into ``clk_core`` through a ``sync_2ff``. Its
two flops and the edge register after it are preset to 1 by ``core_rst_n``,
so a level that is high when a reset ends looks already seen and starts
nothing. A TAP reset only lowers the level, which is never a start.

- A rising edge of the synchronized level sets ``bist_request``. It stays set
  until BIST starts or the level falls.
- BIST starts while ``bist_request`` is set, the processing is stopped (run
  bit clear and every unit from the capture reader to the record output
  idle), and ``capture_on`` is low.
- The host link refuses configuration writes and the run bit from the first
  cycle of ``bist_request`` until BIST ends, and marks the tables invalid on
  ``bist_done``.

The processing condition is the host link's ``stopped`` term without its two
BIST inputs, formed in ``callanish_core``, since ``stopped`` itself is low while
BIST is requested.

Result
~~~~~~

``result_valid`` (done) clears in the cycle that sets ``bist_request``, so a
request that waits for the chip to stop never shows an earlier result. At the
end of the drain phase the pass bits are loaded and ``result_valid`` is set,
unless a newer request already waits. That run's result is then dropped, and
done rises at the end of the run that the newer request starts. The pass bits
change only as done rises, which is what lets the TAP take them under its
synchronized done flag. The register ``bist_running`` that the TAP reads is
``bist_active`` or ``bist_request``, so it is high from the request on.

Sequence
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
     - action
   * - select clock
     - 4
     - ``bist_clock_select`` high, capture port A moves to ``clk_core``; the
       fail flags clear
   * - enable ports
     - 4
     - ``bist_enable`` high at every wrapper
   * - march
     - 5,120
     - one access a cycle
   * - drain
     - 8
     - the last compares complete; pass bits and done are loaded
   * - disable ports
     - 4
     - ``bist_enable`` low
   * - release clock
     - 4
     - ``bist_clock_select`` low, then a one-cycle ``bist_done``

``bist_active`` is high for 5,144 cycles, as measured in the bench (43.8 us at
8.51 ns and 41.2 us at 8.0 ns). The wrappers register ``bist_enable`` like the
access signals, and it changes at least four cycles away from any access, while
every functional enable is low.

Compare
~~~~~~~

An access leaves ``mbist``'s registers in cycle c, and its read data is at the
wrapper's output register in cycle c+3. A three-stage shift register carries
the read flag and the expected background alongside. In c+3 each memory's
``mbist_compare`` registers a mismatch of its 32 bits against the background,
and in c+4 it adds the mismatch to a sticky fail flag. Port A and port B of the
capture SRAM have a compare each, and their flags are joined.

A reset during a run ends it at once. Every BIST output and wrapper collar
register clears, no done pulse or result follows, and the held request does
not start again after the reset.

SRAM wrappers
-------------

The wrappers register the functional and BIST inputs at the macro and
``DOUT`` straight after it, with no logic in between. ``A_DLY`` and ``B_DLY``
are tied high, the bit masks are all ones, and ``A_BIST_CLK`` is on the
``A_CLK`` net. The macro instance in each wrapper is ``u_sram``. Each wrapper
also has a reset input for its registers (``rst_n`` in ``sram_1p_512x32``,
``write_rst_n`` and ``core_rst_n`` in ``sram_2p_256x32``) and a ``scan_en``
input for the test pins of its collar gates (see Clock gating). The 2P
wrapper's BIST ports are:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``bist_clock_select``
     - in
     - port A clock to ``core_clock``
   * - ``bist_enable``
     - in
     - selects the BIST inputs of both ports
   * - ``bist_a_access``, ``bist_a_write``, ``bist_a_address[7:0]``,
       ``bist_a_write_data[31:0]``
     - in
     - port A access
   * - ``bist_a_read_data[31:0]``
     - out
     - port A ``DOUT`` registered on the port A clock
   * - ``bist_b_access``, ``bist_b_address[7:0]``
     - in
     - port B read; its data is ``read_data``

Clock gating
------------

BIST runs only on request through the TAP, so in ``func`` the sequencer's
counters and compares and the wrappers' collars have no work. The wrappers'
input and read registers have work only in the cycles of an access. The
release 2.1 power table at 125 MHz gives ``mbist`` 91 registers and 0.52 mW,
and the 13 SRAM wrappers 1,620 registers and 8.45 mW. We gate them with three
kinds of gate.

- One coarse gate in ``mbist`` for its counters, access registers and compare
  pipeline.
- One coarse gate on the BIST collar of each wrapper, two in the capture
  wrapper, one per port clock.
- One gate on each bank of a wrapper's input and read registers that shares a
  load enable (review findings H2 and H3).

Synthesis infers no gate from a load enable on this chip, since every
register's clear passes the reset bypass multiplexer whose select is the
TAP's test-mode bit, so the RTL instantiates every one of these gates. Each
gate is an instance of ``clock_gate`` on the kit's ``sg13g2_slgcp_1`` with its
test pin on the unit's ``scan_en`` input, so the gate passes the clock in
``scan_shift``. Each enable comes from a register or a few gates after one.
The enable value in a cycle decides the edge that ends that cycle.

Sequencer gate
~~~~~~~~~~~~~~

``u_mbist/u_clock_gate_sequencer`` drives ``sequencer_clock`` from ``clk``.
Its enable is

    sequencer_clock_enable = start | bist_active | after_reset

``start`` and ``bist_active`` are the sequencer's own terms, a few gates after
``bist_request``, ``state`` and the processing condition. ``after_reset`` is a
register that reset sets and the first clock edge after reset clears. It
stays on ``clk`` as the gate's own enable register.

.. list-table::
   :header-rows: 1

   * - group
     - registers behind the gate
     - bits
   * - wait counter
     - ``wait_count``
     - 3
   * - march counters
     - ``element``, ``address``, ``second_operation``
     - 13
   * - access registers
     - ``bist_access``, ``bist_write``, ``bist_address``, ``access_data``,
       ``capture_access``, ``capture_read``
     - 14
   * - compare pipeline
     - ``memory_compare``, ``capture_compare``, ``compare_expected``
     - 9
   * - compares
     - ``mismatch`` and ``fail`` of ``u_compare_capture_a``,
       ``u_compare_capture_b`` and ``g_compare[1..12].u_compare``
     - 28

The enable covers every cycle in which one of these registers loads a new
value in release 2.1. We checked each group against the RTL.

- In ``IDLE`` without ``start`` the march counters load zero, which they
  already hold from reset or from the first ``DRAIN`` edge of the last run.
- The access registers load the idle values of the counters. Those are zero
  for all but ``bist_write``, which loads 1 because element 0 writes. Reset
  clears it, so it changes at the first edge after reset, which
  ``after_reset`` covers. The compare pipeline empties within the eight
  ``DRAIN`` cycles.
- ``mismatch`` loads zero without a compare flag and ``fail`` holds its value
  without a mismatch or a clear. The clear is the ``SELECT_CLOCK`` state.
- The run's first change is at the ``start`` edge, which loads the wait
  counter, and its last is in ``RELEASE_CLOCK``, while ``bist_active`` is
  still high.

``wait_count`` is the one register unread until its next load. In release
2.1 it counts down in every ``IDLE`` cycle, and here it holds there. Only
states other than ``IDLE`` read it, and each run leaves ``IDLE`` at a
``start`` edge, which loads it with 3.

Registers kept on ``clk``:

.. list-table::
   :header-rows: 1

   * - registers
     - why they stay on ``clk``
   * - ``u_request_sync``, ``request_previous``, ``bist_request``
     - a synchronizer and the request edge detector, which must see a request
       while the gate is off (H4)
   * - ``state``, ``bist_done``
     - the state starts a run and ends it, and ``bist_done`` must fall in the
       cycle after its pulse (H4)
   * - ``result_valid``, ``result_pass``
     - done clears on a request while no run is active (H4)
   * - ``bist_clock_select``, ``bist_enable``
     - they move port A's clock and are the collar gates' enable
   * - ``after_reset``
     - the gate's own enable register

The gate is off in ``IDLE`` whenever ``start`` is low, from the second edge
after reset on. This is the whole of ``func`` and also covers a request that
waits for the chip to stop.

Collar gates
~~~~~~~~~~~~

Each wrapper's collar registers take ``mbist``'s access registers one cycle
late. Their enable is ``bist_enable``, a register in ``mbist`` that is high
from the enable ports phase to the end of the drain phase.

.. list-table::
   :header-rows: 1

   * - gate
     - clock
     - registers behind it
     - bits
   * - ``u_clock_gate_collar`` in each ``sram_1p_512x32``
     - ``clock``
     - ``bist_access_q``, ``bist_write_q``, ``bist_read_q``,
       ``bist_address_q``, ``bist_write_data_q``
     - 44
   * - ``u_capture/u_clock_gate_port_a_collar``
     - ``port_a_clock``
     - ``a_bist_access_q``, ``a_bist_write_q``, ``a_bist_read_q``,
       ``a_bist_address_q``, ``a_bist_write_data_q``
     - 43
   * - ``u_capture/u_clock_gate_port_b_collar``
     - ``core_clock``
     - ``b_bist_access_q``, ``b_bist_address_q``
     - 9

The enables are ``collar_clock_enable``, ``port_a_collar_clock_enable`` and
``port_b_collar_clock_enable``, each equal to ``bist_enable``. The access
registers of ``mbist`` change only from the end of the first march cycle to
the end of the second drain cycle, and the collars copy them one cycle later.
``bist_enable`` is high for five cycles before the first edge at which a
collar register changes in a run and for five cycles after the last, so it
covers every cycle in which a collar register loads a new value in release
2.1. Outside a run the inputs hold their idle values, which the collars
already hold from reset or from the end of the last run. The collars have no register
unread until its next load.

``bist_enable_q``, ``a_bist_enable_q`` and ``b_bist_enable_q`` stay on the
port clock, since they take the fall of ``bist_enable`` in the cycle after
the gate has shut. On port A, ``bist_enable`` rises four cycles after port A
moves to ``clk_core`` and falls four cycles before it moves back, so the
gate's enable never changes while ``adc_clk`` runs through it, and the short
pulse at the clock switch finds the gate shut.

The collar gates are off whenever ``bist_enable`` is low. This is the whole
of ``func``, and the select clock, disable ports and release clock phases of
a run.

Load enable gates
~~~~~~~~~~~~~~~~~

The functional input registers load only on an access, and the read
registers only in the cycle after a read. ``mbist`` compares the wrappers'
read registers while every functional enable is low, so a read register
loads after a BIST read as well as after a functional read (H3). Every bank
of eight bits or more that shares one load enable has its own gate. Gate
paths are from the wrapper.

.. list-table::
   :header-rows: 1

   * - wrapper
     - gate
     - clock
     - enable
     - registers behind it
     - bits
   * - ``sram_1p_512x32``
     - ``u_clock_gate_address``
     - ``clock``
     - ``address_clock_enable``, equal to ``enable``
     - ``address_q``
     - 9
   * - ``sram_1p_512x32``
     - ``u_clock_gate_write_data``
     - ``clock``
     - ``write_data_clock_enable``, equal to ``enable & write``
     - ``write_data_q``
     - 32
   * - ``sram_1p_512x32``
     - ``u_clock_gate_read_data``
     - ``clock``
     - ``read_data_clock_enable``, equal to ``read_return``
     - ``read_data``
     - 32
   * - ``sram_2p_256x32``
     - ``u_clock_gate_port_a_input``
     - ``port_a_clock``
     - ``port_a_input_clock_enable``, equal to ``write_enable``
     - ``a_address_q``, ``a_write_data_q``
     - 40
   * - ``sram_2p_256x32``
     - ``u_clock_gate_port_a_read_data``
     - ``port_a_clock``
     - ``port_a_read_data_clock_enable``, equal to ``a_read_return``
     - ``bist_a_read_data``
     - 32
   * - ``sram_2p_256x32``
     - ``u_clock_gate_port_b_address``
     - ``core_clock``
     - ``port_b_address_clock_enable``, equal to ``read_enable``
     - ``b_address_q``
     - 8
   * - ``sram_2p_256x32``
     - ``u_clock_gate_port_b_read_data``
     - ``core_clock``
     - ``port_b_read_data_clock_enable``, equal to ``b_read_return``
     - ``read_data``
     - 32

Each gated clock has the name of its enable without ``_enable``. The chip has
three of these gates in each of the twelve 1P wrappers and four in
``u_capture``, 40 gates over 988 bits. The two port A gates sit after
``u_write_clock_mux``, like the port A collar gate, so they run on
``adc_clk`` in ``func`` and on ``clk_core`` in BIST.

The read flags are registers of the wrapper.

- ``read_return`` is ``read_q | bist_read_q`` registered.
- ``a_read_return`` is ``a_bist_read_q`` registered.
- ``b_read_return`` is ``b_enable_q | b_bist_access_q`` registered.

The macro changes ``DOUT`` only at an edge that reads, and holds it
otherwise. A read flag set by the edge that reads therefore opens the gate for
the next edge, the one at which 2.1 first took the new word. Port A reads
only in BIST, since its functional read enable is tied low. The read
registers thus equal release 2.1 in every cycle, and any unit that samples
read data after the cycle of its read sees the same word.

Enables
~~~~~~~

The input gates take the wrapper's own ``enable``, ``write``,
``write_enable`` and ``read_enable`` inputs, so each gate's enable must be
early at the wrapper. Each of these inputs is a register in the unit that
drives it, or at most two gates after registers.

.. list-table::
   :header-rows: 1

   * - wrappers
     - inputs
     - source
   * - ``u_bank_a0`` to ``u_bank_a3``
     - ``enable``, ``write``
     - registers ``set_a_enable[i]`` and ``set_a_write`` of
       ``u_fft_engine/u_sequencer``
   * - ``u_bank_b0`` to ``u_bank_b3``
     - ``enable``, ``write``
     - registers ``set_b_enable[i]`` and ``set_b_write`` of
       ``u_fft_engine/u_sequencer``
   * - ``u_input0``, ``u_input1``
     - ``enable``, ``write``
     - registers ``input0_enable``, ``input0_write``, ``input1_enable`` and
       ``input1_write`` of ``u_fft_engine/u_intake``
   * - ``u_twiddle``
     - ``enable``, ``write``
     - register ``twiddle_enable`` of ``u_fft_engine/u_sequencer``, ORed in
       ``callanish_core`` with the table write, the AND of the registers
       ``table_write`` and ``table_select`` of ``u_host_link/u_registers``
   * - ``u_window``
     - ``enable``, ``write``
     - register ``window_enable`` of ``u_resampler/u_window``, ORed with the
       table write, ``table_write`` and not ``table_select``
   * - ``u_capture``
     - ``write_enable``
     - register ``capture_write_enable`` of ``u_adc_capture``, on ``adc_clk``
   * - ``u_capture``
     - ``read_enable``
     - register ``capture_read_enable`` of ``u_capture_reader``

So no bank stays on a plain load enable. The port A input gate runs on
``clk_core`` during BIST and still takes ``write_enable`` from the
``adc_clk`` domain, as the load enable of release 2.1 did. The host link
refuses a run while BIST is requested or active, so capture is off and
``write_enable`` is low for the whole run and at both clock switches. The
read flags are registers next to their gates.

Each enable is the load enable of its bank, so the gate passes exactly the
edges at which the bank loads. The registers without a gate are single bits,
``enable_q``, ``write_q``, ``read_q``, ``a_enable_q``, ``b_enable_q``, the
read flags and the ``bist_enable_q`` copies, and they load in every cycle.

Reset
~~~~~

A register behind a closed gate takes no reset in simulation when the reset
is low from time zero, since the simulator then sees no falling edge. The read
flags are set by the first edge in reset, so the read gates pass every later
edge in reset and the read registers take their reset value there. The input
gates have no reset term. In such a simulation their registers keep their
initial value through reset, and the macro never reads that value, since the edge that first sets ``enable_q``, ``write_q``, ``a_enable_q``
or ``b_enable_q`` after reset also loads them (see below). Leaving the reset
out also keeps ``write_rst_n``, a register of the ``adc_clk`` domain, out of
the port A input gate's enable while port A runs on ``clk_core``.

Registers unread until their next load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - why it is unread until its next load
   * - ``address_q``
     - the macro takes it only with ``enable_q`` set and ``bist_enable_q``
       low, and the edge that sets ``enable_q`` loads it
   * - ``write_data_q``
     - the macro takes it only with ``write_q`` set and ``bist_enable_q`` low,
       and the edge that sets ``write_q`` loads it
   * - ``a_address_q``, ``a_write_data_q``
     - the macro takes them only with ``a_enable_q`` set and
       ``a_bist_enable_q`` low, and the edge that sets ``a_enable_q`` loads
       them
   * - ``b_address_q``
     - the macro takes it only with ``b_enable_q`` set and ``b_bist_enable_q``
       low, and the edge that sets ``b_enable_q`` loads it

These registers drive only the macro's pins, so no wrapper output differs
from release 2.1 in any cycle. The read registers are not on the list.

Idle state
~~~~~~~~~~

Every gate of a wrapper is off in ``func`` in a cycle without an access whose
second cycle before held no read either. In terms of the wrapper's signals
this is ``bist_enable`` and the access enables low with the read flags low.

- In a 1P wrapper, ``bist_enable``, ``enable`` and ``read_return`` low. The
  flag is low when ``enable & ~write`` was low two cycles before, and
  ``bist_read_q`` is low outside a run.
- In ``u_capture``, ``bist_enable``, ``write_enable``, ``read_enable``,
  ``a_read_return`` and ``b_read_return`` low. ``a_read_return`` is low in
  all of ``func`` from the first port A edge after reset on, and
  ``b_read_return`` is low when ``read_enable`` was low two cycles before.

The read gates are on in the first cycle after reset, which loads
``DOUT`` as release 2.1 does.

Table writes
------------

The host link's table writes reach ``u_window`` (``table_select`` 0) and
``u_twiddle`` (``table_select`` 1) through a mux in ``callanish_core`` on the
functional port. A write pulse takes the port for its cycle. Table writes are
accepted only while the chip is stopped, so they never meet a resampler or
FFT read.

Scan hooks
----------

Eight kept ``sg13g2_buf_1`` cells, ``u_core/u_scan_out_buf_0`` to ``_7``,
drive ``scan_out[7:0]``. In the RTL each takes its input from ``scan_in[i]``,
a chain of zero length, so synthesis cannot fold it into the output mux. The
stitching step puts the chain's flops between ``scan_in[i]`` and the buffer.
Kept ``sg13g2_mux2_1`` cells, ``u_core/u_scan_out_mux_0`` to ``_7``, give
``host_out_data[i]`` as ``scan_out[i]`` in test mode and the link's data
otherwise. They are kept so that case analysis on the test mode blocks the
scan path in function, which a synthesized mux with a consensus term did not.
The TAP and the first stage of every synchronizer stay out of the chains, so
no chain or lockup latch follows a first stage. The chains start
at the ``p2c`` nets of ``u_pad_adc_data_0`` to ``_7``, which also enter the
core as ``scan_in[7:0]``. The clock gate takes ``scan_en`` on its test pin.

Tester timing
-------------

The tester applies every scan cycle and every TAP cycle with the timing below,
in ns from the start of the cycle. Each clock is one pulse inside its cycle,
and data forced in a cycle is taken by that cycle's rising edge. Outputs are
strobed before the pulse, so each strobe sees what the previous pulse
launched. The scan modes' constraints take their clock waveforms and port
delays from this table, and the STIL protocol in the hand-off gives the same
figures.

.. list-table::
   :header-rows: 1

   * - cycle
     - period
     - force
     - strobe
     - clock
     - rise
     - fall
   * - scan
     - 40 ns
     - 0 ns
     - 10 ns
     - ``clk_core``, ``adc_clk``
     - 20 ns
     - 30 ns
   * - TAP
     - 50 ns
     - 0 ns
     - 15 ns
     - ``jtag_tck``
     - 20 ns
     - 45 ns

We derived the figures as follows.

- The rising edge at 20 ns gives a forced input 20 ns to its first register.
  In the constraints an input changes 20 ns after the previous rising edge.
- At the slow corner the last ``host_out`` pin settles 11.7 ns after the
  ``clk_core`` pin rises, and at the fast corner the first one changes 3.6 ns
  after it. What a pulse launches is therefore valid from 8.3 ns before the
  next cycle starts until 23.6 ns into it. The strobe at 10 ns leaves 18.3 ns
  and 13.6 ns on either side. In the constraints an output is strobed 10 ns
  before the next rising edge.
- A lockup latch is closed while its own clock is high, so the high phase must
  cover the difference between its tree and the next one. The four latches
  join the ``adc_clk``, ``clk_core`` and ``link_clk`` trees, whose edges at the
  latch and at the next flop differ by 0.2 to 0.8 ns at the slow corner. The
  10 ns high phase covers that many times over and leaves a 30 ns low phase
  for the latch to pass its bit.
- TCK keeps the board's 50 ns period and 25 ns high phase, and its rising edge
  comes 20 ns after TMS and TDI are forced. TDO leaves on the falling edge at
  45 ns. At the slow corner it settles 7.2 ns after that edge, and at the fast
  corner it changes no sooner than 2.4 ns after it, so it is valid from 2.2 ns
  to 47.4 ns of the next cycle. The strobe at 15 ns leaves 12.8 ns after the
  earliest valid time. In the constraints TMS and TDI change 30 ns after a
  rising edge, and TDO is strobed 5 ns before one.

The output delays come from sign-off's extraction of the release 1.0 layout.
Function and BIST keep the board's TCK, rising at 0 ns and high for 25 ns,
and its JTAG windows. The tester's TAP cycle is timed in the scan modes only,
and its port budgets are limited to those modes. It keeps the board's period
and high time, so the TDO flop on the falling edge sees the same half period in
every mode.

Pads
----

``callanish_chip`` holds the 65 pads around ``u_core``: ``sg13g2_IOPadIn`` for
inputs, ``sg13g2_IOPadOut30mA`` for the host outputs and ``host_clk``,
``sg13g2_IOPadOut16mA`` for ``jtag_tdo``, and kept supply pads whose supply
pins are joined by the floorplan's global connections. A signal pad is
``u_pad_<port>``, or ``u_pad_<port>_<bit>`` for a bus bit.

.. list-table::
   :header-rows: 1

   * - edge
     - order
     - pads
   * - south
     - west to east
     - ``iovdd_0``, ``adc_data_0`` to ``adc_data_6``, ``adc_clk``,
       ``adc_data_7`` to ``adc_data_13``, ``iovss_0``, ``vdd_0``,
       ``vss_0``, ``iovdd_1``, ``host_in_data_0`` to ``host_in_data_7``,
       ``host_in_valid``, ``host_clk``, ``host_out_valid``,
       ``host_out_data_0`` to ``host_out_data_7``, ``iovss_1`` (40)
   * - west
     - south to north
     - ``iovdd_2``, ``vss_1``, ``clk_core``, ``vdd_1``, ``rst_n``,
       ``sweep_sync``, ``scan_en``, ``iovss_2``, ``jtag_trst_n``,
       ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo`` (13)
   * - north
     - west to east
     - ``iovdd_3``, ``vdd_2``, ``vss_2``, ``iovss_3``, ``iovdd_4``,
       ``vdd_3``, ``vss_3``, ``iovss_4`` (8)
   * - east
     - south to north
     - ``iovdd_5``, ``vdd_4``, ``vss_4``, ``iovss_5`` (4)

Verification
------------

The benches in ``tests/unit/infra`` run in Verilator with the kit's cell, pad
and SRAM models (``make test`` there):

.. list-table::
   :header-rows: 1

   * - bench
     - checks
   * - whole-chip lint
     - every unit present, no warning in these files
   * - ``tb_jtag_tap``
     - IDCODE, instruction capture, BYPASS and unused codes, test mode needing
       both instruction and bit, Test-Logic-Reset and ``jtag_trst_n``
       clearing, BIST registers, TDO changing only on the falling edge (27)
   * - ``tb_clock_reset``
     - reset assertion, release order, host clock start, link strobe against
       every link edge, falling-edge branch, test mode (23)
   * - ``tb_mbist``
     - request held through reset, waiting for stopped and capture off, run
       length, access counts, pass bits, one run per request, reset during a
       run, ``rst_n`` alone and a TAP reset alone in each of the first eight
       cycles of a request (45), then the same with a stuck bit in
       ``u_twiddle`` and in port B of ``u_capture``, each failing that memory
       alone
   * - ``tb_mbist_gating``
     - ``mbist`` and the 13 wrappers beside their release 2.1 copies through
       functional traffic, three BIST runs with a stuck bit in ``u_window``
       and a run cut by reset: outputs, registers and memory contents against
       2.1, every register behind a gate that is off held in 2.1 except the
       unread list, and every gate off in the wrapper's idle state
   * - ``tb_chip``
     - host clock after reset, IDCODE and a full BIST through the pins (status
       ``0x7FFF``), test mode at the host pins (5)

The stuck-bit runs use copies of the kit's behavioural SRAM models, patched
at build time by ``make_faulty_models.py`` and never kept in the tree.
