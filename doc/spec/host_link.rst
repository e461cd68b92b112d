Host link
---------

The host link turns host packets into register accesses and table writes, and
sends register replies and range records back to the host as frames. Framing,
the register map and the record format are given in the interface note. This
section gives the design behind them.

Only the pin registers run on ``link_clk``: an input register for
``host_in_data`` and ``host_in_valid``, and an output register for
``host_out_data`` and ``host_out_valid``. Everything else runs on ``clk_core``
in three submodules:

- ``host_receiver`` parses headers, counts and words, and issues one-cycle
  write and read requests.
- ``host_registers`` holds the register file, the sticky flags, the stopped
  condition and the table write port, and makes the read value.
- ``host_transmitter`` holds one reply and one record and sends them byte by
  byte.

An open synthesis of the unit for the slow corner gave 1,317 cells, 394 of
them flops, against 2,500 in the plan's estimate.

Link clock and transfers
~~~~~~~~~~~~~~~~~~~~~~~~

``link_clk`` is ``clk_core`` divided by 4 in ``clock_reset``, so every rising
edge of ``link_clk`` falls on a rising edge of ``clk_core``. Paths between the
two are timed as single-cycle paths with no synchronizer. ``clock_reset`` also
supplies ``link_strobe``, a ``clk_core`` level that is high in the core cycle
that ends at a rising edge of ``link_clk``. A core register enabled by
``link_strobe`` therefore changes at the same instant as the link registers.

We name the core edges of one link cycle after the link edge L they follow:
L itself, L+1, L+2 and L+3 core cycles. The two transfers are:

.. list-table::
   :header-rows: 1

   * - transfer
     - launched at
     - taken at
     - stable
   * - input register to receiver
     - link edge L
     - core edge L+4 (the next link edge), enabled by ``link_strobe``
     - the whole link cycle from L to L+4
   * - transmitter send register to output register
     - core edge L+2 (the send step)
     - link edge L+4
     - two core cycles before and two after the taking edge

The receiver takes the input register at the same instant as the next link
edge, and sees the byte of the link cycle that this edge ends, as any register
on a common edge does. The divided clock arrives later than ``clk_core``, so
this direction has hold margin by construction.

The other direction is moved off the shared edge on purpose. The send register
changes two core cycles after a link edge, so the output register never samples
a value that changes at its own edge. On silicon this keeps the late divided
clock from racing the core launch. In simulation it avoids a scheduling race,
because the divided clock is an event after ``clk_core`` and would see a value
changed at the shared edge. The send step is ``link_strobe`` delayed by two
core registers in the transmitter. Static timing still checks both transfers as
single-cycle paths of one core period, which is pessimistic by three core
cycles for the input register and two for the send register.

Receiver
~~~~~~~~

The receiver advances only at a ``link_strobe`` edge when the input register
holds a valid byte, so gaps of any length leave it where it is.

.. list-table::
   :header-rows: 1

   * - state
     - byte taken
     - action
     - next state
   * - ``HEADER``
     - ``01aaaaaa``
     - address a held
     - ``COUNT``
   * - ``HEADER``
     - ``10aaaaaa``
     - address a held, read request
     - ``HEADER``
   * - ``HEADER``
     - ``00xxxxxx``, ``11xxxxxx``
     - ``bad_header`` event, byte dropped
     - ``HEADER``
   * - ``COUNT``
     - N
     - N words left after the first
     - ``DATA``
   * - ``DATA``
     - bytes 0 to 2 of a word
     - shifted into the word, least significant first
     - ``DATA``
   * - ``DATA``
     - byte 3 of a word
     - write request with the word and the held address
     - ``HEADER`` after word N+1, else ``DATA``

Requests are one-cycle pulses in the core cycle after the strobe edge. Bytes
come at most one per link cycle, so a read request can follow another after
four core cycles, and write requests are at least 16 core cycles apart. The
write word stays in its register until the next word is complete, and it
drives ``table_data`` directly.

Registers
~~~~~~~~~

A write request is decoded in the cycle of its pulse, and the register changes
at the end of that cycle. Counted from the link edge n that loads the last
byte into the input register, the receiver takes it at link edge n+1 and the
register changes one core cycle later, five core cycles after edge n. A read
request selects the value in the cycle of its pulse and loads it into the
reply slot at the end of that cycle, so the reply holds the register as it was
one core cycle after link edge n+1.

``CONTROL`` is not a configuration register and is written at any time. Its
``capture_reset`` bit gives a one-cycle ``capture_reset_request``, and its
``flag_clear`` bit clears the sticky flags in the same cycle. A flag whose
event comes in that cycle stays set. Writing ``run`` as 1 is refused, with
``run_refused``, only when ``run`` is clear and ``bist_request`` or
``bist_active`` is high.

``STATUS.running`` is the run bit and ``capture_on`` together. The sweep
dropped flag takes both ``capture_dropped_event`` and ``fft_dropped_event``,
and ``teeth_clipped`` takes bit 2 of the flags of every record handed over.
``FFT_STATS`` reads ``fft_cycles`` and ``turnaround_cycles`` as they stand,
and the FFT engine holds them from the end of one transform to the end of the
next.

Configuration writes and refusal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``stopped`` register is set when the run bit is clear, ``capture_on`` is
low, the five unit idle inputs are high, the record path is idle, and
``bist_request`` and ``bist_active`` are low. It is one cycle behind its
inputs. A configuration write (``THRESHOLD`` to ``TABLE_DATA``) is accepted
when ``stopped`` is set and ``bist_request`` and ``bist_active`` are low in the
cycle of the write pulse. Otherwise it sets ``write_refused`` and changes no
register, no count and no table address, and no table cycle is issued.

- The lag of ``stopped`` after the host's own ``run`` write cannot let a write
  through, since the next write pulse is at least 16 core cycles later.
- The BIST inputs are used directly as well, because ``mbist`` can start in
  the first cycle of its request, while ``stopped`` still shows the cycle
  before. A write is therefore refused from that first cycle on. A table write issued
  one cycle earlier is clocked into the SRAM at the end of the next cycle,
  and ``mbist`` switches the wrapper's ``bist_enable`` at least four cycles
  after it starts.
- No unit leaves idle while the run bit is clear, so the idle inputs cannot
  change between the check and the write.

An accepted ``TABLE_DATA`` write raises ``table_write`` for one core cycle with
``table_select`` and ``table_address`` from ``TABLE_ADDRESS`` and the word on
``table_data``. The core's table mux passes it to the wrapper of the window or
twiddle table, which writes the word at the end of the following cycle. The
address register advances during the write pulse, wrapping from 511 to 0, so
it reads as the next word's address. ``tables_valid`` is the AND of two bits,
one per table, each set by a write to word 511 of its table and both cleared
by ``bist_done``. When ``bist_done`` meets such a write, the clear wins.

Frames
~~~~~~

The transmitter has a reply slot (address and value) and a record slot (the
estimator's fields with sequence, flags and configuration count). A slot is
full from the cycle it is loaded until the send step that loads its last byte
into the send register, so a frame being sent still occupies its slot. The
send register loads one byte at every send step:

- the next byte of the frame in progress, if it has one,
- else the reply header, if the reply slot is full,
- else the record header, if the record slot is full,
- else nothing, and ``host_out_valid`` goes low one link cycle later.

Frames are therefore sent back to back without interleaving, and a reply and
a record that are both full when the link becomes free go out reply first. A
read request while the reply slot is full sets ``read_overrun`` and is
dropped. A record handed over while the record slot is full sets
``record_overrun`` and is dropped.

The record path takes a record in every cycle after reset (``record_ready``
is high except during ``rst_n``). On the handover it counts the record in
``SWEEP_COUNT``, and fills the slot with the new count's low byte as the
sequence, the low byte of ``CONFIG_COUNT``, and the estimator's flags with bit
0 ORed with the inverse of ``tables_valid``. Neither count nor
``tables_valid`` can change during a sweep, since configuration writes and
BIST need the chip stopped and the record path idle. The output ``idle`` is
high when the record slot is empty and no record byte is in the send
register.

Timing of a read, counted in link edges from edge n that loads the read
header into the input register:

.. list-table::
   :header-rows: 1

   * - time
     - event
   * - link edge n
     - header in the input register
   * - link edge n+1
     - receiver takes the header
   * - n+1 plus 1 core cycle
     - value selected, reply slot loaded
   * - n+1 plus 2 core cycles
     - send step, reply header in the send register
   * - link edge n+2
     - reply header in the output register and on the pins
   * - link edges n+3 to n+6
     - value bytes 0 to 3

A record handed over at core edge t is in the output register at the first
link edge at or after t plus three core cycles, when the link is free. A reply
and a record of 5 and 16 link cycles keep the link busy for at most 21 link
cycles, far below the 5,875 link cycles of a sweep (6,250 at 125 MHz), so
``record_overrun`` is a fault condition.

Clock gating
~~~~~~~~~~~~

The configuration registers change only on a write (``host_link`` row of the
power table: 392 registers, 1.91 mW), so they get one coarse gate,
``u_registers.u_clock_gate_configuration``. It is an instance of the
``clock_gate`` wrapper on the kit's ``sg13g2_slgcp_1`` cell with its test pin
on ``scan_en``, which ``host_link`` and ``host_registers`` take as a new input
after ``rst_n``. The gate is on the ``clk_core`` side only. The link_clk side
of the unit is never gated.

    configuration_clock_enable = (write_valid & configuration_address) | table_write | ~rst_n

``write_valid`` and ``address`` are receiver registers, ``table_write`` is a
register of ``host_registers``, and ``configuration_address`` is the decode of
``THRESHOLD`` to ``TABLE_DATA``. The ``~rst_n`` term opens the gate while reset
is held, so ``window_length`` takes 2,048 in a simulation whose reset is low
from time zero and never shows a falling edge. It changes nothing on silicon,
where the reset is asynchronous.

.. list-table::
   :header-rows: 1

   * - registers
     - clock
     - why
   * - ``threshold``, ``window_length``, ``interp_gain``, ``start_tooth``,
       ``config_count``, ``table_select``, ``table_address`` (104 bits)
     - ``configuration_clock``
     - change only in an accepted configuration write or a table write pulse
   * - ``table_write``
     - ``clk``
     - the gate's own enable register and the table write pulse
   * - ``window_loaded``, ``twiddle_loaded``
     - ``clk``
     - ``mbist`` clears them with ``bist_done``, which stays high after a
       BIST run
   * - ``flags``, ``run``, ``capture_reset_request``, ``stopped``,
       ``sweep_count``
     - ``clk``
     - other units set them, clear them or count into them

The enable covers every cycle in which a register behind the gate loads a new
value in release 2.1. The configuration registers and ``config_count`` load
only on ``config_accept``, which needs ``write_valid`` and a configuration
address. ``table_select`` and ``table_address`` load on an accepted write to
``TABLE_ADDRESS`` or while ``table_write`` is high. No clear, BIST event or
other unit changes them. No register behind the gate is unread until its next
load, so every one keeps its release 2.1 value in every cycle. The gate is off
whenever no write is being decoded and no table write pulse is high with
``rst_n`` high, for example after reset while the host sends nothing.

Resets
~~~~~~

``rst_n`` and ``link_rst_n`` both come from the ``rst_n`` pin, are asserted
together without a clock, and are released separately by ``clock_reset``.

- ``rst_n`` clears the whole core side: the receiver returns to ``HEADER``
  with any partial packet lost, the slots and the send register empty, the
  configuration registers take their reset values, the counts and flags
  clear, ``tables_valid`` clears and ``run`` clears. ``record_ready`` is low
  and ``table_write`` is low while it is asserted.
- ``link_rst_n`` clears the input register (no valid byte) and the output
  register (``host_out_valid`` low), so a frame cut by a reset leaves no stray
  byte on the pins.
- ``clock_reset`` holds ``host_clk`` low until both are released, so the host
  sees no edge and sends no byte while either side is in reset. The first
  ``host_clk`` edge after reset is a link edge at which both sides run.

Every register of the unit has an asynchronous reset, so the unit itself
needs no clock edge during reset. The interface note's minimum of 16 core
cycles of ``rst_n`` is set by the synchronizers in ``clock_reset``.

Collisions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - reply and record both full as the link becomes free
     - reply first, the record right after it
   * - read request while the reply slot is full (waiting or being sent)
     - request dropped, ``read_overrun``
   * - record while the record slot is full
     - record dropped and counted, ``record_overrun``
   * - record or read while the other frame is being sent
     - held, sent right after the frame in progress
   * - flag event and ``flag_clear`` in one cycle
     - flag set
   * - ``bist_done`` and a write of word 511 in one cycle
     - ``tables_valid`` clear
   * - configuration write and a new ``bist_request``
     - write refused
   * - ``run`` set and a BIST request or BIST in progress
     - ``run`` stays clear, ``run_refused``

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``clk``, ``rst_n``
     - in
     -
     - ``clk_core`` and its synchronized reset
   * - ``scan_en``
     - in
     -
     - the core's scan enable, on the test pin of the configuration clock gate
   * - ``link_clk``, ``link_rst_n``
     - in
     -
     - divided link clock and its synchronized reset
   * - ``link_strobe``
     - in
     - ``clk``
     - high in the core cycle that ends at a rising edge of ``link_clk``
   * - ``host_in_data[7:0]``, ``host_in_valid``
     - in
     - ``link_clk``
     - host pins, taken into the input register
   * - ``host_out_data[7:0]``, ``host_out_valid``
     - out
     - ``link_clk``
     - output register, straight to the pins
   * - ``run``
     - out
     - ``clk``
     - run bit of ``CONTROL``
   * - ``capture_reset_request``
     - out
     - ``clk``
     - one-cycle pulse on a ``CONTROL`` write with bit 1 set
   * - ``stopped``
     - out
     - ``clk``
     - stopped condition, registered
   * - ``threshold[13:0]``, ``window_length[11:0]``, ``interp_gain[31:0]``,
       ``start_tooth[19:0]``
     - out
     - ``clk``
     - configuration registers
   * - ``capture_on``, ``capture_reset_busy``
     - in
     - ``clk``
     - from ``capture_reader``, shown in ``STATUS``
   * - ``capture_idle``, ``marker_idle``, ``resampler_idle``, ``fft_idle``,
       ``estimator_idle``
     - in
     - ``clk``
     - idle levels of the units, for ``stopped``
   * - ``bist_request``, ``bist_active``, ``bist_done``
     - in
     - ``clk``
     - from ``mbist``. ``bist_done`` is a pulse that marks the tables invalid.
   * - ``overflow_event``, ``capture_dropped_event``, ``fft_dropped_event``
     - in
     - ``clk``
     - one-cycle events for the ``overflow`` and ``sweep_dropped`` flags
   * - ``fft_cycles[13:0]``, ``turnaround_cycles[3:0]``
     - in
     - ``clk``
     - last transform's figures from ``fft_engine``, read in ``FFT_STATS``
   * - ``table_write``, ``table_select``, ``table_address[8:0]``,
       ``table_data[31:0]``
     - out
     - ``clk``
     - table write, one core cycle, select 0 window and 1 twiddle
   * - ``record_valid``, ``record_ready``
     - in, out
     - ``clk``
     - record handshake from the estimator
   * - ``record_teeth[10:0]``, ``record_exponent[4:0]``,
       ``record_position[20:0]``, ``record_phase[15:0]``,
       ``record_range[31:0]``, ``record_flags[3:0]``
     - in
     - ``clk``
     - record fields, taken with ``record_valid``
   * - ``idle``
     - out
     - ``clk``
     - record path idle

Verification
~~~~~~~~~~~~

The unit testbench runs in Verilator with ``clk_core`` at 8.51 ns, a
``link_clk`` divided from it by a counter as in ``clock_reset``, a strobe from
the same counter and a host that drives 5 ns after each ``host_clk`` edge and
samples the pins in the middle of the link cycle. Its vectors come from the
host model: a register session built with the model's packet builders, and 16
records whose bytes the model makes. It checks:

- reads of every register after reset and after writes, with random gaps
  inside packets, and a write of 17 words to one register,
- the write effect five core cycles after the link edge that loads the last
  byte, and the reply header at link edge n+2,
- refusal of the three kinds of configuration write under each of the nine
  conditions that clear ``stopped``, with no table cycle, no count and the
  flag set, and ``run`` refused while BIST is requested or active,
- table writes of 20 words from window word 500, wrapping to 0, a twiddle
  write at word 511, ``tables_valid`` and its clear by ``bist_done``,
- a configuration write refused when ``bist_request`` rises in the cycle of
  its pulse, while ``stopped`` is still set,
- bad headers, a read overrun, each sticky flag and ``flag_clear``, and an
  event in the cycle of ``flag_clear``,
- records against the model's bytes with the tables invalid and valid,
  ``SWEEP_COUNT`` and ``teeth_clipped``,
- a reply and a record meeting in one link cycle, a read during a record, a
  record during a reply, and a record overrun,
- ``rst_n`` in the middle of a write packet, in the middle of a record and in
  each of the four core cycles of a link cycle with a read in flight, each
  followed by an access at the first ``host_clk`` edge after the reset.

The unit test passes with 2,316 checks and no failure.
