Clock gates
-----------

In release 2.1 almost every register was clocked in every cycle, and
registers and clock tree took 48.4 of the 61.9 mW at 125 MHz
(``runs/power_2_1.rst``). Release 2.2 stops the clock of a register group in
the cycles where its registers would keep their value, or hold a value that
nothing reads before they are next loaded. Function does not change, cycle
for cycle.

Every gate is a ``clock_gate`` instance in the RTL: the kit's
``sg13g2_slgcp_1`` with its test pin on ``scan_en``. There are two kinds.

- Coarse gates stop an idle unit or group. Their enables are listed in the
  unit sections.
- Bank gates stop a bank of registers that share one load enable, such as a
  Farrow stage on its valid bit or an SRAM wrapper's read register after a
  read. A bank gate serves at least 8 bits. Narrower banks keep a plain load
  enable.

Synthesis is set to infer gates for banks of 8 bits or more as well, but it
infers none in this design. Every core register is cleared by a domain reset
that passes the reset synchronizer's bypass multiplexer, whose select is the
TAP's test-mode bit on ``jtag_tck``, and synthesis then takes no enable for a
gate. The banks are therefore gated in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 30 10 36

   * - unit
     - gates
     - count
     - enable
   * - ``fft_engine``
     - ``u_clock_gate_butterfly``
     - 1
     - ``sweep_start | running | (valid_pipe != 0)``
   * - ``estimator``
     - ``u_clock_gate_estimator``
     - 1
     - from the first ``snoop_valid`` of the last pass until the record
       handshake, and on ``clear``
   * - ``mbist``
     - ``u_clock_gate_sequencer``
     - 1
     - ``start | bist_active | after_reset``
   * - SRAM wrappers
     - collar, address, write data and read data gates
     - 4 each, 6 on ``u_capture``
     - ``bist_enable``, the access enables, and the registered read flags
   * - ``resampler``
     - stage gates of the Farrow filter and the window, and the output slots
     - 20
     - the stages' valid bits
   * - ``marker_detector``
     - ``u_clock_gate_divider``
     - 1
     - ``busy | load | ~rst_n``
   * - ``host_link``
     - ``u_clock_gate_configuration``
     - 1
     - a configuration write or a table write, and ``~rst_n``

The units hold 79 gates, and the host clock gate of ``clock_reset`` makes 80.

Rules
~~~~~

- A gate's enable covers every cycle in which one of its registers would load
  a new value in release 2.1. The only exceptions are the registers that the
  unit's section lists as unread until their next load.
- Registers that carry a request, a handshake, a done or held flag or a clear
  that another unit sees stay on the ungated clock, as does each gate's own
  enable register.
- An enable comes from a register or from a few gates after one, because it
  must be set up at the gate before the clock reaches the registers below it.
- In simulation a reset that is low from time zero gives no clock edge, so a
  register behind a closed gate would keep its start value. Where a gated
  register's reset value is read, the enable includes ``~rst_n``. The reset
  is the synchronized domain reset, so that path is timed.
- Never gated: synchronizers and reset synchronizers, the TAP, the
  ``adc_clk`` domain outside BIST, the ``link_clk`` side of the host link,
  the clock divider and muxes, and the spare flops.

Scan and layout
~~~~~~~~~~~~~~~

Every gate passes the clock while ``scan_en`` is high, so the chains shift
through every gated register. In ``scan_capture`` the functional enables act,
and sign-off times them. A gated branch of ``clk_core`` belongs to the
``clk_core`` tree, so chains need no lockup latch between gated and ungated
flops. ``checks/clock_gate_pins.py`` fails on any gate whose test pin is not
driven from ``scan_en``.

After global placement each gate is moved to the centre of the registers that
it clocks, and the tree is built through the gates with the gated and ungated
sinks of each domain balanced. Spare flops are clocked from the ungated
``clk_core`` net, so a metal change can use one whatever the units are doing.

Gating benches
~~~~~~~~~~~~~~

Each gated unit has a gating bench that runs it beside its release 2.1 copy
(``tests/unit/reference_2_1``) on the same stimulus. The bench compares the
outputs and the internal registers of the two copies in every cycle. The
registers on a unit's unread list are left out of that compare, and the
``infra`` and ``resampler`` benches compare them in the cycles in which they
are read. In every cycle with a gate or load enable off, each register behind
it must keep its value in the 2.1 copy, except the unread list, and each gate
is asserted off in the idle state that its unit's section names.

``make gate-faults`` forces a named enable low, high, and shut one cycle
early, that is enable(t) & enable(t+1) taken from a trace of the passing run.
Every fault run must fail. These enables are forced:

.. list-table::
   :header-rows: 1

   * - bench
     - enables forced
   * - ``fft_engine``
     - ``butterfly_clock_enable``
   * - ``estimator``
     - ``estimator_clock_enable``
   * - ``capture``
     - ``u_divider.divider_clock_enable``
   * - ``host_link``
     - ``u_registers.configuration_clock_enable``
   * - ``infra``
     - ``u_mbist.sequencer_clock_enable``, and in ``u_bank_a0``
       ``collar_clock_enable``, ``read_return``, ``address_clock_enable`` and
       ``write_data_clock_enable``, and in ``u_capture``
       ``port_a_collar_clock_enable``, ``a_read_return``,
       ``port_a_input_clock_enable``, ``port_b_collar_clock_enable``,
       ``b_read_return`` and ``port_b_address_clock_enable``
   * - ``resampler``
     - the filter's twelve and the window's seven ``stage_valid`` bits at 5
       taps, the window's ``line_advance`` and the four ``slot_clock_enable``
       bits

A register behind an SRAM input gate loads in every cycle in release 2.1, so
with the gate stuck on it still equals the 2.1 copy, and only the idle check
fails. The other eleven 1P wrappers have the same gates and are checked but
not forced. Where a gate opens for one cycle at a time, as each slot gate
does, an early shut is the same run as a gate forced low. The host clock gate
of ``clock_reset`` is unchanged from release 2.1 and has no fault run.
