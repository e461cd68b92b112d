Callanish-ADM integration notes
===============================

Callanish-ADM is a single die with its own 65-pad ring. It takes a dual ADC on
the south edge, talks to a host processor over an 8-bit forwarded-clock link on
the same edge, and takes its clock, reset, sweep start and JTAG port on the
west edge. The north and east edges carry supplies only. The pins and
registers are defined in the interface note (*Callanish-ADM
interface*), and the design behind them in the specification
(*Callanish-ADM specification*). We refer to both by section rather than
repeat their figures.

Pad ring
--------

Positions count along each edge in the direction named in its table, and each
signal pad is named after its port. The south order is the board's order carried over from the previous
part, and we keep it fixed. Its 40 pads abut from corner to corner. The pads of
the other edges are spread evenly with I/O fillers between them. The die of the
released layout is 3,840 x 1,832 um (7,034,880 um2), seal ring included. The
die size and pad geometry are derived in the specification, section
*Floorplan, pad ring and power*.

.. list-table:: South edge, west to east
   :header-rows: 1

   * - position
     - pad
   * - 1
     - IOVDD
   * - 2 to 8
     - ``adc_data[0]`` to ``adc_data[6]``
   * - 9
     - ``adc_clk``
   * - 10 to 16
     - ``adc_data[7]`` to ``adc_data[13]``
   * - 17 to 20
     - IOVSS, VDD, VSS, IOVDD
   * - 21 to 28
     - ``host_in_data[0]`` to ``host_in_data[7]``
   * - 29
     - ``host_in_valid``
   * - 30
     - ``host_clk``
   * - 31
     - ``host_out_valid``
   * - 32 to 39
     - ``host_out_data[0]`` to ``host_out_data[7]``
   * - 40
     - IOVSS

.. list-table:: West edge, south to north
   :header-rows: 1

   * - position
     - pad
   * - 1 to 4
     - IOVDD, VSS, ``clk_core``, VDD
   * - 5 to 7
     - ``rst_n``, ``sweep_sync``, ``scan_en``
   * - 8
     - IOVSS
   * - 9 to 13
     - ``jtag_trst_n``, ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``

.. list-table:: North edge (west to east) and east edge (south to north)
   :header-rows: 1

   * - edge
     - pads
   * - north
     - IOVDD, VDD, VSS, IOVSS, IOVDD, VDD, VSS, IOVSS
   * - east
     - IOVDD, VDD, VSS, IOVSS

.. list-table:: Supplies
   :header-rows: 1

   * - supply
     - use
     - pads
     - south, west, north, east
   * - VDD
     - core, 1.2 V nominal
     - 5
     - 1, 1, 2, 1
   * - VSS
     - core ground
     - 5
     - 1, 1, 2, 1
   * - IOVDD
     - pad ring, 3.3 V nominal
     - 6
     - 2, 1, 2, 1
   * - IOVSS
     - pad ring ground
     - 6
     - 2, 1, 2, 1

That leaves 43 signal pads, 34 on the south edge and 9 on the west. The signal
pads switch at the IOVDD level. The core ring takes all five VDD and five VSS
pads, one or two on every edge, and the static IR-drop budget was set with all
of them in use, so every supply pad must be bonded and connected on the board.
Timing is analysed with the core at 1.08 V and 125 C (slow corner) and at
1.32 V and -40 C (fast corner), and with the pad ring at 3.0 V and 3.6 V.

Power-up and reset
------------------

No input pad has a pull resistor, so the board must drive or tie every input.

.. list-table:: Inputs that are not driven in function
   :header-rows: 1

   * - pin
     - on the board
   * - ``scan_en``
     - tied low
   * - ``jtag_trst_n``
     - pulled low, so that the TAP is held in reset whenever no JTAG probe or
       tester drives it
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``
     - tied to a fixed level through resistors that a probe can override

We hold ``jtag_trst_n`` low because a TAP left to power up at random could
otherwise start the chip in test mode, and ``rst_n`` does not reset the TAP.
Test mode needs the ``TEST_MODE`` instruction and its data bit together, so a
single flop at a random value cannot enter it, but the board must not rely on
that alone.

At power-up the board holds ``rst_n`` low until the supplies are stable and
both ``clk_core`` and ``adc_clk`` have run for the minimum reset length of the
interface note, section *Reset and start-up*. If the ADC starts its clock
later than the core clock, ``rst_n`` must be held, or asserted again, until
``adc_clk`` has run for that length as well. The same section gives the
minimum low time of ``jtag_trst_n``.

``host_clk`` stays low during reset and for a short time after ``rst_n``
rises. Its first rising edge is the first link cycle in which both sides of
the link run. The host must wait for that edge before it drives
``host_in_valid``, and the rule for its first byte is in the interface note,
section *Reset and start-up*. A host that counts time from ``rst_n`` instead
of waiting for the edge can lose its first header byte.

After reset the chip is stopped, with both tables invalid and every flag
clear, and it waits for the host's configuration.

Clocks
------

The frequencies of ``clk_core``, ``adc_clk`` and ``host_clk`` are given in the
interface note, section *Ports*, and the limit on ``jtag_tck`` in section
*Timing at the pins*.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - what the board must provide
   * - ``clk_core``
     - board oscillator
     - a free-running clock from power-up on, never stopped in function
   * - ``adc_clk``
     - forwarded by the ADC with its data
     - ``adc_clk`` and ``adc_data[13:0]`` routed as one matched group, since
       the data window is counted from each ``adc_clk`` edge at the pin. It is
       asynchronous to ``clk_core``.
   * - ``jtag_tck``
     - JTAG probe or tester
     - any rate up to the interface note's limit, asynchronous to the others
   * - ``host_clk``
     - output, divided from ``clk_core``
     - a host that clocks its link logic from this pin. Both directions of the
       link count from its rising edge at the pin.

The ADC sends the target channel on the rising edge of ``adc_clk`` and the
marker channel on the falling edge, and the chip captures each on the opposite
edge. The valid window of the data is in the interface note, section *Timing
at the pins*.

``adc_clk`` must run whenever the host starts or stops processing or requests a
capture reset, because each of these waits for an acknowledge from the ADC
clock domain. With ``adc_clk`` stopped, a cleared run bit never reaches the
stopped state, configuration writes stay refused, and only ``rst_n`` recovers
the chip.

``sweep_sync`` is asynchronous. Its rising edge marks a sweep start, and it is
taken into the ``adc_clk`` domain through a two-flop synchronizer, so we hold
it high and then low for at least two ``adc_clk`` cycles each. A level that is
already high when ``rst_n`` rises does not count as a sweep start.

Speed grades
------------

Release 2.0 adds a 125 MHz speed grade to the 117.5 MHz part. Both grades are
the same die in the same package, with the same pad ring, pin order, supplies
and power-up sequence, so a part of either grade fits a board made for release
1.x. The board supplies ``clk_core`` at the rate of the grade, and ``host_clk``
follows at a quarter of it. The minimum ``rst_n`` length also depends on the
grade (interface note, section *Reset and start-up*). Every other pin budget is
the same at both.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk_core`` period
     - constraints, one per mode
   * - 117.5 MHz
     - 8.51 ns
     - ``callanish_MODE.sdc``
   * - 125 MHz
     - 8.0 ns
     - ``callanish_125_MODE.sdc``

The layout is one, so the GDS, LEF, Liberty, netlist and SPEF are common to
both grades, and only the constraints differ. The chip is timed with the set
of its grade. Memory BIST runs at speed at the grade's core period, 8.51 ns or
8.0 ns. The march itself takes 5,144 core cycles at both, and the wait from
the request through the TAP's synchronizers differs by a few core cycles.

Power
~~~~~

Sign-off's power of release 2.2 on the workload run is below, at the
typical corner with the extracted wiring. It is the average over the run's
sweeps and records. Clock gates stop idle register groups, so the
power follows the work: table loads and idle time draw less than a sweep.

.. list-table::
   :header-rows: 1

   * - grade
     - total
     - registers
     - clock tree
     - SRAMs
     - pads
     - other logic
   * - 117.5 MHz
     - 34.21 mW
     - 14.87 mW
     - 6.70 mW
     - 5.08 mW
     - 4.73 mW
     - 2.83 mW
   * - 125 MHz
     - 35.32 mW
     - 15.42 mW
     - 7.05 mW
     - 4.96 mW
     - 5.03 mW
     - 2.87 mW

Release 2.1 drew 59.09 and 61.90 mW on the same run. Static IR drop at these
figures is 0.29% and 0.30% of the core supply.

I/O timing and loads
--------------------

Every budget counts from the clock edge at the pin. The hand-off constraints
model each input as driven by a strong buffer, with the input transition at
the pad that the specification states (*Floorplan, pad ring and power*,
section *Budgets*). A board whose edges are much slower than that must be
checked against the ADC window, which has the least margin.

.. list-table::
   :header-rows: 1

   * - pins
     - pad cell
     - budget
   * - ``adc_data[13:0]``
     - input
     - interface note, *Timing at the pins*
   * - ``host_in_data[7:0]``, ``host_in_valid``
     - input
     - interface note, *Timing at the pins*
   * - ``host_out_data[7:0]``, ``host_out_valid``
     - 30 mA output
     - interface note, *Timing at the pins*, with its board load
   * - ``host_clk``
     - 30 mA output
     - same load as the host outputs
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
     - input, 16 mA output (TDO)
     - specification, *Floorplan, pad ring and power*, section *Port budgets
       of the test modes*
   * - ``rst_n``, ``sweep_sync``, ``jtag_trst_n``
     - input
     - asynchronous

The output pads were timed into the board load of the interface note and no
more, so a heavier load on any output, ``host_clk`` and ``jtag_tdo`` included,
is outside what the views cover. The link has no flow control in either
direction. The chip takes every byte while ``host_in_valid`` is high, and the
host must take every byte while ``host_out_valid`` is high.

``jtag_tdo`` is always driven and is low outside Shift-IR and Shift-DR, so it
suits a daisy chain but cannot share a wire with another TDO.

Host start-up sequence
----------------------

The host configures the chip only while it is stopped, then sets the run bit.
The registers, packets and table formats are in the interface note, sections
*Host link framing*, *Register map* and *Table formats*.

.. list-table::
   :header-rows: 1

   * - step
     - host action
     - check
   * - 1
     - read ``CHIP_ID`` and ``STATUS``
     - ``stopped`` set, ``tables_valid`` clear, no flag set
   * - 2
     - write ``THRESHOLD``, ``WINDOW_LENGTH``, ``INTERP_GAIN`` and
       ``START_TOOTH``
     - the ``INTERP_GAIN`` word matches the window length (specification,
       *Estimator*, section *Window-length correction*)
   * - 3
     - write ``TABLE_ADDRESS`` to word 0 of the window table, then all 512
       words through ``TABLE_DATA``
     - a packet carries at most 256 words, so a table takes two packets or more
   * - 4
     - the same for the twiddle table
     -
   * - 5
     - read ``STATUS`` and ``CONFIG_COUNT``
     - ``tables_valid`` set, ``write_refused`` clear, and the count equal to
       the number of configuration words written since reset
   * - 6
     - write ``CONTROL.run``
     - ``STATUS.running`` set once capture is acknowledged

After ``run`` is set, the chip discards samples up to the next rising edge of
``sweep_sync`` and sends one range record for each full sweep after it. To
change the configuration, the host clears ``run``, waits until
``STATUS.stopped`` is set, writes, and sets ``run`` again. Clearing ``run``
drops the sweep being captured. The configuration count in each record shows
which configuration produced it.

.. list-table:: What is refused or dropped
   :header-rows: 1

   * - host action
     - when
     - outcome
     - flag
   * - configuration or table write
     - the chip is not stopped, or BIST is requested or running
     - nothing changes, nothing is counted, no memory cycle is taken
     - ``write_refused``
   * - set ``run``
     - BIST is requested or running
     - ``run`` stays clear
     - ``run_refused``
   * - a header of neither form
     - any time
     - the byte is dropped
     - ``bad_header``
   * - a read while a reply is still waiting
     - any time
     - the read is dropped
     - ``read_overrun``
   * - a write to a read-only or unused address
     - any time
     - ignored
     - none

A record that is ready while the previous one still waits is dropped and sets
``record_overrun``, and the gap shows in the sequence numbers. A host that
waits for each reply before the next read and takes every byte never sees
either overrun. The sticky flags stay set until ``CONTROL.flag_clear`` or
``rst_n``.

Test modes
----------

Test mode and BIST are reached only through the TAP, with the instructions of
the interface note, section *JTAG*. Neither can be entered from the host link
or from a pin alone.

Scan
~~~~

The scan chains run at 25 MHz (40 ns) in shift and capture, with ``clk_core``
and ``adc_clk`` driven by the tester from one clock, in phase.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - chains
     - 8, lengths within one flop of each other
   * - scan-in of chain i
     - ``adc_data[i]``, i from 0 to 7
   * - scan-out of chain i
     - ``host_out_data[i]``
   * - shift enable
     - ``scan_en``, high for shift, low for the capture cycle
   * - resets
     - every reset flop follows ``rst_n`` directly, which the tester holds
       high in shift
   * - TAP
     - not in any chain

The test program enters test mode as follows:

- Stop ``clk_core`` and ``adc_clk``. The clock muxes that test mode switches
  are static and are changed only with the functional clocks stopped.
- Drive ``jtag_trst_n`` high, load the ``TEST_MODE`` instruction and shift a
  1 into its data register. Test mode is on only while both hold, so the TAP
  stays on that instruction (in Run-Test/Idle, with ``jtag_tck`` stopped if
  wanted) for the whole scan test.
- Start the tester clock on ``clk_core`` and ``adc_clk``. In test mode
  ``host_clk`` carries ``clk_core``, and the falling-edge ADC flops use the
  rising edge.
- Hold ``sweep_sync`` steady, and shift and capture with ``scan_en``.

The drive and strobe windows of the scan pins are in the specification,
*Floorplan, pad ring and power*, section *Port budgets of the test modes*. To
leave test mode, the program stops the clocks, resets the TAP with
``jtag_trst_n`` and then asserts ``rst_n``, since the scan state is not a
reset state. The project generates no test patterns. They are made from the
scan-inserted netlist and the chain description below.

Clock gates
~~~~~~~~~~~

Release 2.2 stops the clock of idle register groups with 80 clock gates, all
the kit's ``sg13g2_slgcp_1`` with the test pin ``SCE`` on ``scan_en``. While
``scan_en`` is high every gate passes the clock, so every gated flop shifts.
In the capture cycle the functional enables act, as in function. The pattern
generator must therefore model the gate cell with its latch and test pin, and
capture through gates that the loaded state may close. ``make
clock-gate-pins`` checks the test pins of the hand-off netlist.

.. list-table::
   :header-rows: 1

   * - gates
     - stop the clock of
     - while
   * - ``u_fft_engine/u_clock_gate_butterfly``
     - the butterfly, the slot and pass counters and the control pipeline
     - no transform runs
   * - ``u_estimator/u_clock_gate_estimator``
     - the estimator's datapath and record fields
     - from the record hand-over until the last pass of the next transform
   * - ``u_mbist/u_clock_gate_sequencer``
     - the march counters, access registers and compare pipeline
     - no BIST runs
   * - the wrappers' collar gates
     - the BIST collar of each SRAM
     - no BIST runs
   * - the wrappers' address, write data and read data gates
     - an SRAM's input and read registers
     - there is no access, or no read in the cycle before
   * - the resampler's stage and slot gates
     - each Farrow, window and output slot stage
     - the stage holds no point
   * - ``u_marker_detector/u_divider/u_clock_gate_divider``
     - the tooth divider
     - it does not divide
   * - ``u_host_link/u_registers/u_clock_gate_configuration``
     - the host configuration registers
     - there is no configuration or table write
   * - ``u_clock_reset/u_host_clock_gate``
     - the forwarded ``host_clk``
     - the link or core is in reset

The specification, *Clock gates*, gives the rules.

Memory BIST
~~~~~~~~~~~

BIST runs March C- on all 13 SRAMs at once with ``clk_core`` at the core
period of the grade. The TAP only starts it and reads the result.

- The host clears ``run`` and waits for ``STATUS.stopped``. A request made
  while the chip runs waits, and from that moment configuration writes and
  ``run`` are refused.
- The board releases ``jtag_trst_n``, which it holds low in function.
- Over the TAP, the program loads ``BIST_CONTROL`` and shifts a 1. BIST starts
  on the rising edge of that level and lasts for the cycle count given in the
  specification, *Clocks, resets and test*, section *Memory BIST*.
- It loads ``BIST_STATUS`` and reads it until ``done`` is set. Every read
  from the request on shows ``running`` set and ``done`` clear until the run
  that this request started has ended, including the time a request waits
  for the chip to stop. A pass reads ``0x7FFF``. Otherwise bits 14:2 give the
  pass bit of each memory, in the order of the memory table in the
  specification, section *SRAM wrappers*.
- It loads ``BIST_CONTROL`` and shifts a 0. Another run needs the level
  cleared first. The board then holds ``jtag_trst_n`` low again.

A second run follows the same steps. Its request clears ``done`` at once, so
the first run's result is never read as the second's. A request raised while
a run goes on lets that run finish, drops its result and starts the next run
after it. The interface note, section *BIST status*, gives what each capture
reads from the request to the result. Release 1.0 kept the previous result in
``BIST_STATUS`` while a new request waited for the chip to stop, so a program
written for it must not take ``done`` as the new result before ``running``
has been seen.

A BIST run leaves both tables invalid, and ``STATUS.tables_valid`` stays clear
until the host has written the window and twiddle tables again in full (steps
3 to 5 of the start-up sequence). The configuration registers keep their
values. Records made before the reload carry the ``tables_invalid`` flag. An
``rst_n`` during a run ends it with no result, and the request level must be
cleared and set again to repeat it.

Hand-off views
--------------

The views are written from the sign-off database and the filled GDS that the
DRC and LVS decks passed, each in a session of its own, to ``build/flow/views``.
``make views`` takes these two files from the flow's results folder, or from
wherever ``FINAL_ODB`` and ``FINAL_GDS`` point, and reruns no stage when they
exist. From a clean checkout it builds them first. ``make views-check`` reads
every view back, and the record of a build names the commit of the layout that
it was made from. The views of release 1.0 were built by ``make signoff`` from
commit db22633, those of release 1.1 from commit 3e9d32a, whose layout is the
function ECO on the 1.0 layout, and those of release 2.0 from commit e9cb922,
whose layout is new and serves both speed grades.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
     - target
   * - GDS
     - ``callanish.gds``
     - byte copy of the GDS that DRC and LVS passed, with the kit's seal ring
       and fill
     - ``make views``
   * - LEF
     - ``callanish.lef``
     - abstract of the whole chip: the 43 signal pins and the VDD, VSS, IOVDD
       and IOVSS pins on the bond pads, every layer blocked
     - ``make views``
   * - netlist
     - ``callanish.v``
     - final netlist with the scan chains, lockup latches, repair and hold
       buffers, signal and supply pads and antenna diodes, without core fill,
       pad fillers, corners and bond pads
     - ``make views``
   * - SDC
     - ``callanish_MODE.sdc``, ``callanish_125_MODE.sdc``
     - one per mode (``func``, ``scan_shift``, ``scan_capture``, ``bist``) and
       speed grade, 117.5 MHz and 125 MHz, written flat with propagated clocks
     - ``make views``
   * - SPEF
     - ``callanish_CORNER.spef``
     - one per corner (slow, typ, fast), the extraction that sign-off runs, with
       the capacitance scaled by 1.12 at slow and 0.88 at fast
     - ``make views``
   * - Liberty
     - ``callanish_CORNER.lib``
     - timing model per corner, each written with that corner alone loaded,
       from the function constraints without ``set_driving_cell``
     - ``make views``
   * - chain description
     - ``doc/handoff/scan_chains.tsv``
     - every chain cell in shift order with its clock, edge and tree, lockup
       latches marked, and each chain's length in shift cycles, traced in the
       final layout
     - ``make handoff-files``
   * - STIL test protocol
     - ``doc/handoff/callanish.stil``
     - scan structures, timing, shift and capture procedures, test-mode set-up
       through the TAP
     - ``make handoff-files``
   * - TAP description
     - ``doc/handoff/callanish_tap.icl``
     - IR length, instruction codes, IDCODE and data registers (IEEE 1687 ICL)
     - ``make handoff-files``

Note that the nets from the ports to the pads have no SPEF block. The
extraction counts each pad's pin shapes as about 1.5 pF of wire, so the
``extract_wires`` step of ``flow/eco_wires.tcl`` drops those blocks, and the
timer takes the pads' pin capacitance from their Liberty alone. Sign-off's own
extraction leaves the same nets out.

The timing models give the host link's arcs against ``clk_core``, since
``host_clk`` is generated inside the chip. Their output arcs leave out the 5%
derates of the constraints, so the latest output times read about 5% earlier
and the earliest about 5% later than the netlist with the SPEF gives them
(0.5 ns on ``host_out_valid`` at the slow corner). The models also carry hold
arcs from ``adc_data[7:1]`` into ``clk_core``, the scan inputs' paths to their
chain heads, where the constraints bound a crossing by ``set_max_delay`` and
check no hold. An integrator should cut those arcs as the chip's own
constraints do.

Scan hand-off
-------------

The scan test is described by two generated files in ``doc/handoff``. The
chain description ``scan_chains.tsv`` is traced in the final layout, and the
STIL 1.0 protocol ``callanish.stil`` (IEEE 1450) is written from it and from
the scan constraints. Patterns are generated from these files and the final
netlist.

.. list-table:: Chains in the final layout
   :header-rows: 1

   * - chain
     - scan-in
     - scan-out
     - length (shift cycles)
     - lockup latches
     - shift clocks
   * - 0
     - ``adc_data[0]``
     - ``host_out_data[0]``
     - 847
     - 4
     - ``adc_clk``, ``clk_core``, ``link_clk``
   * - 1
     - ``adc_data[1]``
     - ``host_out_data[1]``
     - 847
     - 0
     - ``clk_core``
   * - 2 to 7
     - ``adc_data[i]``
     - ``host_out_data[i]``
     - 846 each
     - 0
     - ``clk_core``

The chain description lists every stage from the scan-in pad to the scan-out
pad with its instance name in the final netlist, its kind (flop or lockup
latch), the clock that shifts it, the edge at which it captures or closes, and
the root of its clock-tree branch. A lockup latch is open while its clock is
low and passes the bit within the same cycle, so a chain needs one shift cycle
per flop. The summary line of each chain gives its length in shift cycles,
which is its flop count and the STIL file's ``ScanLength``, and beside it the
number of lockup latches (``lockups``). The STIL file lists the flops alone. In
test mode ``link_clk`` carries ``clk_core`` and the falling-edge ADC flops take
the rising edge of ``adc_clk``, so every stage shifts on a rising edge of one
of the two tester clocks. No stage holds its bit inverted against the scan-in
pin.

The protocol runs ``clk_core`` and ``adc_clk`` together from one tester clock.
Its cycles are those of the tester timing table (specification, *Clocks,
resets and test*, section *Tester timing*). The scan constraints take their
clock waveforms and port delays from the same table, so sign-off's
``scan_shift`` and ``scan_capture`` timing is that of the tester:

.. list-table:: Tester cycles
   :header-rows: 1

   * - cycle
     - period
     - inputs change
     - outputs strobed
     - clock high
   * - shift and capture
     - 40 ns
     - 0 ns
     - 10 ns
     - 20 to 30 ns (``clk_core``, ``adc_clk``)
   * - TAP set-up
     - 50 ns
     - 0 ns
     - 15 ns (``jtag_tdo``)
     - 20 to 45 ns (``jtag_tck``)

Outputs are strobed before the pulse, so a strobe sees what the previous
cycle's pulse launched. The first shift cycle of ``load_unload`` strobes the
bit that capture left in the last stage of each chain, and ``capture`` strobes
the outputs of the loaded state before its pulse. ``jtag_tdo`` changes on the
falling edge of ``jtag_tck``, so a bit that one TAP cycle places on it is
strobed in the next.

The macro ``test_setup`` brings the chip into test mode through the TAP with
``clk_core`` and ``adc_clk`` stopped and ``scan_en`` low. It holds
``jtag_trst_n`` low for three TAP cycles, loads the ``TEST_MODE`` instruction
(``0100``, shifted least significant bit first), shifts a 1 into its one-bit
data register and leaves the TAP in Run-Test/Idle with ``jtag_tck`` stopped.
It compares ``jtag_tdo`` with the instruction register's capture value
(``0001``, least significant bit first) in the four cycles that shift the
instruction in, and leaves it unstrobed elsewhere.
``load_unload`` holds ``scan_en`` high for one cycle before the first shift
edge, and ``capture`` drives the data inputs with ``scan_en`` low and pulses
both tester clocks once. ``jtag_trst_n`` stays high and ``sweep_sync`` low
throughout.

``make handoff-files`` writes all three hand-off files into
``build/handoff`` from the layout in ``FINAL_DEF`` (by default the flow's
``6_final.def``). The tracer stops on a chain that does not reach its
scan-out pad, on a fork and on a stage reached twice. The STIL generator
stops unless the specification's tester timing table, the one in the
constraints and both scan modes' constraints agree. It runs each scan SDC with
the pieces that it sources in a Tcl interpreter whose SDC commands only record,
and compares every clock's period and waveform and the input or output delay
of every port that the tester drives or strobes with the table.
``make handoff-files-check`` rebuilds the files and fails unless:

- a second trace, in a netlist written from the same layout and read by the
  scan checks' own reader, gives the same stages, clock-tree roots and
  inversions;
- the STIL file reads back and expands in a STIL reader from the package
  index;
- each chain's length in the chain description equals its ``ScanLength`` as
  the STIL reader parses it;
- a bench that applies the expanded ``test_setup`` vectors at the times of
  the TAP cycle and then every instruction code of the ICL file to the TAP's
  RTL sees each strobed ``jtag_tdo`` value, test mode come on and each data
  register with its stated length and capture value;
- every committed copy matches the built one.

The same target shows the length comparison failing on a chain description
whose chain 0 length counts its lockup latches again and on a protocol
whose chain 1 is one shift cycle short.

``make handoff-files-bad`` shows a cut chain, a forked chain, a chain table
with a wrong clock-tree root, a stale committed copy, a protocol with an
undefined waveform, a set-up with a wrong instruction code or a wrong
``jtag_tdo`` value, a description with a wrong IDCODE, scan constraints with a
changed clock waveform, ``jtag_tdo`` window or lost tester input, and a
specification whose tester table differs rejected. No pattern generator has
read the STIL file yet.

TAP description
---------------

``doc/handoff/callanish_tap.icl`` describes the TAP in IEEE 1687 ICL. It is
generated from the TAP's RTL and gives the 4-bit instruction register with its
capture value, every instruction code, the IDCODE value, and each data register
with its length, capture source and reset value, with the fields of
``BIST_STATUS`` as aliases. The codes and registers are those of the interface
note, section *JTAG*. The TAP has no boundary-scan register and the pads have
no boundary cells, so no BSDL file applies, and the chip cannot take part in
a board interconnect test. No ICL reader has checked the file's syntax. Its
contents are checked against the RTL by the bench above.

Revision field
--------------

IDCODE bits 31:28 carry the version, 1 in release 2.1, so IDCODE reads
``0x1CA1A001``. The four bits come from revision cells in the base layers
(instance ``u_core/u_revision_id``, cells ``u_bit_<i>_high`` and
``u_bit_<i>_low``), a tie-high and a tie-low for each bit, placed abutting next
to the TAP's capture logic. A bit's net joins one cell of its pair, so any
version can be set by a change to Metal1 and Metal2 beside the TAP, with no
new cell. The TAP description in ``doc/handoff`` gives the version of the
layout that it was written from.

Spare cells
-----------

The base layers hold 99 spare clusters on a pitch of about 150 um, 1,089
cells in all. ``doc/handoff/spare_cells.tsv`` lists each instance with its
type, place and cluster. A cluster holds one each of ``sg13g2_inv_2``,
``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_a21oi_2``, ``sg13g2_mux2_2``,
``sg13g2_xor2_1``, ``sg13g2_buf_4`` and ``sg13g2_sdfrbp_1``, a tie-low and a
tie-high that hold the spare inputs, and one ``sg13g2_antennanp`` diode. The
flop is already a balanced sink of the ``clk_core`` tree with its reset on the
core reset, so a change that uses it joins only D and Q (keep SCD and SCE on
the tie-low). Every cell of the netlist lies within 140 um of routed distance
of a cluster around the SRAMs, and 99% of all cells within 125 um.

Metal-only ECO procedure
------------------------

A fault found after the base layers are made is mended in Metal1 to Metal3
and Via1 and Via2 alone:

1. Change the RTL, the reference model and the bench as patches in ``eco/``,
   and synthesize the patched RTL.
2. Map the change onto spare cells and write a patch for ``make eco_metal``:
   a ``revision`` line, a ``net`` line for each net with the spare pins that
   take it, and a ``move`` line for each existing input pin that changes net
   (``eco/trial_metal.patch`` is an example). A net that loses a pin should
   be routed below Metal4 in the base layout, and a source net must keep to
   the fanout limit of 8.
3. Prove the gate-level change equal to the patched RTL before layout
   (``make eco-trial-netlist`` shows how).
4. Run ``make eco_metal ECO_METAL_PATCH=FILE ECO_METAL_VARIANT=NAME``. The
   stage refuses a cell that is no spare and a change that needs a new cell,
   clears ``dont_touch`` on the spares that it uses, routes the changed nets
   with every other net held, renews fill on Metal1 to Metal3 and writes the
   variant's database, DEF and GDS. It fails if any other net's wiring or any
   mask outside Metal1 to Via2 changes.
5. Sign off the variant with its own configuration, including the
   specification's limits and a ``[frozen]`` table that keeps the base
   layers, ports, pins, pin order, outline and every layer from Via3 up
   against the base layout (``signoff/eco_trial.toml``).

The trial of this procedure on the 2.1 layout is in
``runs/metal_eco_trial.rst``. It is not part of the release.
