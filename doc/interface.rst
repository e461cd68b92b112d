Callanish-ADM interface
=======================

Callanish-ADM is seen from outside through four groups of pins: the ADC bus, the
host link, the JTAG port and the chip-level clock, reset and sweep inputs. This
note gives what is seen at those pins and in the registers behind them, fully
enough to build a testbench from. All multi-byte fields are sent least
significant byte first.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``adc_data[13:0]``
     - in
     - ``adc_clk``, both edges
     - target sample on the rising edge, marker sample on the falling edge,
       two's complement. ``adc_data[7:0]`` are the scan inputs in test mode.
   * - ``adc_clk``
     - in
     -
     - 50 MHz, forwarded by the ADC
   * - ``host_in_data[7:0]``, ``host_in_valid``
     - in
     - ``host_clk`` rising
     - one byte per link cycle while ``host_in_valid`` is high
   * - ``host_out_data[7:0]``, ``host_out_valid``
     - out
     - ``host_clk`` rising
     - one byte per link cycle while ``host_out_valid`` is high.
       ``host_out_data[7:0]`` are the scan outputs in test mode.
   * - ``host_clk``
     - out
     -
     - link clock, core clock divided by 4 (29.375 MHz or 31.25 MHz), held
       low while the link is in reset
   * - ``clk_core``
     - in
     -
     - core clock, 117.5 MHz or 125 MHz by speed grade
   * - ``rst_n``
     - in
     - async
     - chip reset, active low. The TAP is not reset by it.
   * - ``sweep_sync``
     - in
     - async
     - rising edge marks the start of a laser sweep
   * - ``scan_en``
     - in
     -
     - scan shift enable, used only in test mode. Tie low in function.
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``
     - in
     - ``jtag_tck``
     - IEEE 1149.1 test access port
   * - ``jtag_tdo``
     - out
     - ``jtag_tck`` falling
     - driven on the falling edge of ``jtag_tck``, low when not shifting
   * - ``jtag_trst_n``
     - in
     - async
     - TAP reset, active low. It must be held low on the board whenever the
       TAP is not in use.

The chip has two speed grades, 117.5 MHz and 125 MHz. They differ only in the
``clk_core`` frequency, and with it that of ``host_clk`` and the minimum
``rst_n`` length. Every other figure in this note holds for both.

Timing at the pins
------------------

.. list-table::
   :header-rows: 1

   * - interface
     - requirement
   * - ADC data
     - valid from 4.5 ns after each ``adc_clk`` edge to 0.8 ns after the next
   * - host inputs
     - change no sooner than 0 ns and settle no later than 15 ns after the
       rising edge of ``host_clk`` at the pin
   * - host outputs
     - valid no later than 12 ns after the rising edge of ``host_clk`` at the
       pin, into 10 pF, held at least 0 ns after it
   * - JTAG
     - ``jtag_tck`` at most 20 MHz. TDI and TMS are sampled on the rising edge,
       TDO changes on the falling edge.

Marker channel
--------------

A marker pulse is a run of samples above ``THRESHOLD``. Pulses must be at most
100 samples long and at most 240 samples apart within a sweep, and must start
at least 9 samples apart. The target channel is held in the capture FIFO until
the marker after it is known, so a longer gap or pulse, or closer pulses, can
fill the FIFO's 256 words. Dropped words set the
``overflow`` flag and the ``overflow`` bit of the sweep's record.

Reset and start-up
------------------

``rst_n`` is asserted asynchronously and released separately in each clock
domain. It must be held low for at least 16 cycles of ``clk_core`` and four
cycles of ``adc_clk``, with both clocks running. The core cycles are the longer
of the two, so the minimum is 136.2 ns at 117.5 MHz and 128 ns at 125 MHz.
``host_clk`` stays low while ``rst_n`` is low and for a short time after it
rises. The host must not drive ``host_in_valid`` high before it has
seen the first rising edge after reset. It may drive its first byte right
after that edge, and the chip takes it at the next one.

``jtag_trst_n`` resets the TAP alone. It must be low for at least 100 ns. The TAP
can also be reset by holding ``jtag_tms`` high for five ``jtag_tck`` cycles.

After ``rst_n`` the chip is stopped: the run bit is clear, capture is disabled,
both tables are marked invalid and keep their words, and every sticky flag
is clear.

Host link framing
-----------------

The host sends packets and the chip sends frames, byte by byte, one byte in each
link cycle in which the valid signal is high. Gaps of any length may occur
between bytes, and inside packets. A packet's first byte is its header.

.. list-table:: Host packets
   :header-rows: 1

   * - header
     - name
     - bytes after the header
   * - ``0x40 | address``
     - register write
     - count byte N, then N+1 words of four bytes each
   * - ``0x80 | address``
     - register read
     - none
   * - other
     - invalid
     - none. The byte is dropped and the ``bad_header`` flag is set.

A register write of N+1 words writes every word to the same register address,
in order. This is how the tables are loaded through ``TABLE_DATA``. The six
address bits reach 0x00 to 0x3F. A write to a read-only or unused address is
ignored: it is neither refused nor counted. A read of an unused address replies
with zero.

The receiver has no time-out, since gaps of any length are allowed. A packet
that the host abandons part way is completed by whatever bytes follow, and
only ``rst_n`` brings the receiver back to a header.

.. list-table:: Chip frames
   :header-rows: 1

   * - first byte
     - name
     - length in bytes
   * - ``0x40 | address``
     - register reply
     - 5: header, then the 32-bit value
   * - ``0xA5``
     - range record
     - 16

Frames never interleave, and the bytes of a frame are sent in consecutive link
cycles. The chip holds one reply and one record. Each is held from the moment it
is made until its last byte has been sent, so a frame being sent still counts
as waiting. When a reply and a record are both waiting as the link becomes
free, the reply is sent first. A frame that waits behind another follows its
last byte with no idle cycle.

A read request that arrives while a reply is still waiting is dropped and sets
the ``read_overrun`` flag. A host that waits for each reply before sending the
next read never sees this. A record that is ready while the previous record is
still waiting replaces nothing: the new record is dropped and sets
``record_overrun``. It is still counted in ``SWEEP_COUNT``, so the sequence
numbers of the records that arrive show the gap.

.. list-table:: Link timing, counted in rising edges of ``host_clk``
   :header-rows: 1

   * - event
     - timing
   * - register write
     - the last byte is taken at edge n, and the register (or the table word)
       changes at the core clock edge that follows edge n+1
   * - register read
     - the header is taken at edge n, and the reply's first byte is driven
       after edge n+2. The value is read at the core clock edge that follows
       edge n+1.
   * - record
     - its first byte is driven after the first link edge that comes at
       least three core cycles after the estimator hands it over, or after
       the frame in progress

Register map
------------

Registers are 32 bits wide. Unused bits read as zero and are ignored on write.
"Configuration" registers accept a write only while the chip is stopped (see
below). A refused write changes nothing, takes no memory cycle, and sets the
``write_refused`` flag. Every accepted write to a configuration register adds
one to ``CONFIG_COUNT``, and each word of a write of several words counts once.
The values after reset are zero except ``WINDOW_LENGTH``, which is 2,048.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ``CHIP_ID``
     - read
     - constant ``0x43414C31``
   * - 0x01
     - ``CONTROL``
     - read, write
     - bit 0 ``run``. Bit 1 ``capture_reset`` (write 1 to start the capture
       reset, reads 0). Bit 2 ``flag_clear`` (write 1 to clear every sticky
       flag, reads 0).
   * - 0x02
     - ``STATUS``
     - read
     - bit 0 ``running`` (run bit set and capture on), bit 1 ``stopped``,
       bit 2 ``capture_on`` (capture enable acknowledged by the ADC domain),
       bit 3 ``tables_valid``, bit 4 ``bist_active``, bit 5
       ``capture_reset_busy``. Sticky flags: bit 8
       ``overflow``, bit 9 ``sweep_dropped``, bit 10 ``write_refused``, bit 11
       ``teeth_clipped``, bit 12 ``read_overrun``, bit 13 ``record_overrun``,
       bit 14 ``bad_header``, bit 15 ``run_refused``
   * - 0x03
     - ``THRESHOLD``
     - configuration
     - bits 13:0, marker threshold, two's complement
   * - 0x04
     - ``WINDOW_LENGTH``
     - configuration
     - bits 11:0, window length L, 2 to 2,048
   * - 0x05
     - ``INTERP_GAIN``
     - configuration
     - interpolation correction for L, two signed 16-bit coefficients (see
       the specification, estimator)
   * - 0x06
     - ``START_TOOTH``
     - configuration
     - bits 19:0, comb tooth number of the first marker of every sweep
   * - 0x07
     - ``TABLE_ADDRESS``
     - configuration
     - bits 8:0 word address, bit 12 table (0 window, 1 twiddle). Reads give
       the address of the next table word.
   * - 0x08
     - ``TABLE_DATA``
     - configuration, write
     - writes the word at ``TABLE_ADDRESS`` and then adds one to the address
       (from 511 it wraps to 0). Reads as zero.
   * - 0x09
     - ``CONFIG_COUNT``
     - read
     - bits 15:0, accepted configuration writes since reset, wrapping at
       65,536
   * - 0x0A
     - ``SWEEP_COUNT``
     - read
     - bits 15:0, records produced since reset, wrapping at 65,536
   * - 0x0B
     - ``FFT_STATS``
     - read
     - bits 13:0 cycle count of the last transform, bits 19:16 the largest
       pass turnaround of that transform, in core cycles

The chip is stopped when the run bit is clear, the ADC domain has acknowledged
that capture is off, and the capture reader, marker detector, resampler, FFT,
estimator and record output are all idle, and no BIST is running or requested.
``STATUS.stopped`` shows this one condition, and it governs configuration
writes, table writes and the start of BIST. A configuration write is also
refused in any cycle in which a BIST request is high, so a table write and the
start of BIST never meet.

Setting ``run`` while BIST is requested or running is refused: ``run`` stays
clear and ``run_refused`` is set. Writing ``run`` as 1 while it is already set
is no change and is not refused. Clearing ``run`` is always accepted. Capture
stops at once, and every sweep not yet reported is dropped without a record:
the sweep being captured and any transform or estimate in progress. A record
already handed to the link is still sent. The capture FIFO, marker, tooth,
resampler, FFT and estimator state is cleared on every stop. After every start, samples are discarded up to the first sweep
start, and no record is produced for that part.

``STATUS.capture_on`` is set at most 13 core cycles (14 at 125 MHz) after the
core clock edge at which a write sets ``run``: one core cycle to pass the bit
to the ADC domain, four ``adc_clk`` cycles to synchronize and acknowledge it,
and three core cycles to take the acknowledge. ``STATUS.stopped`` is set at
most 30 core cycles (31 at 125 MHz) after the edge at which a write clears
``run``: the stop's capture reset handshake takes at most 8 core cycles and 9
``adc_clk`` cycles, and ``stopped`` follows one cycle later. A record already
handed to the link is sent first. It can delay ``stopped`` to 96 core cycles
after the write at either grade, with a reply before it: one link cycle to
start, 5 bytes of reply and 16 of record, one link cycle for the last byte, at
4 core cycles a link cycle, and three core cycles for the handover.

The tables are marked invalid at reset and by every BIST run. ``tables_valid``
is set once word 511 of both tables has been written since. A record produced
while it is clear carries the ``tables_invalid`` flag.

A sticky flag is set by its event and cleared only by ``flag_clear`` or
``rst_n``. When an event meets ``flag_clear`` in the same core cycle, the flag
is left set.

Table formats
-------------

.. list-table::
   :header-rows: 1

   * - table
     - word
     - contents
   * - window
     - w, 0 to 511
     - bits 15:0 coefficient 2w, bits 31:16 coefficient 2w+1, unsigned
       Q0.16, for window index 0 to 1,023
   * - twiddle
     - e, 0 to 511
     - bits 15:0 cos(2 pi e / 2048), bits 31:16 -sin(2 pi e / 2048), signed
       Q1.15 (1.0 is written as 0x7FFF)

For a window of length L, point p is multiplied by coefficient p for p below
L/2, by coefficient L-1-p from L/2 to L-1, and by zero from L on. The host
writes coefficient i as the Hann value 0.5 - 0.5 cos(2 pi i / (L - 1)), rounded
to Q0.16 and limited to 0xFFFF.

Range record
------------

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - format
   * - 0
     - header
     - ``0xA5``
   * - 1
     - sequence
     - low 8 bits of ``SWEEP_COUNT`` counting this record, so the first
       record after reset has sequence 1
   * - 2
     - flags
     - bit 0 ``tables_invalid``, bit 1 ``overflow`` (capture words were
       dropped while the sweep was being resampled), bit 2
       ``teeth_clipped``, bit 3 ``no_peak`` (bins 1 to 1,023 all zero)
   * - 3
     - configuration count
     - low 8 bits of ``CONFIG_COUNT`` when the sweep started. Configuration
       writes are refused until the record has been sent, so this is also the
       count when the record is made.
   * - 4, 5
     - teeth
     - tooth count K of the sweep, 0 to 1,024. A sweep with fewer than two
       markers has teeth 0 and ``no_peak``
   * - 6
     - exponent
     - total block-floating-point shift of the transform, 0 to 22
   * - 7 to 9
     - bin position
     - peak bin plus interpolated offset, unsigned Q11.10 (bits 20:0)
   * - 10, 11
     - phase
     - phase at the first point of the sweep, in turns, unsigned Q0.16
   * - 12 to 15
     - range
     - optical delay in cycles of the first tooth's frequency, unsigned
       Q20.12

JTAG
----

The instruction register has 4 bits and captures ``0001``.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - ``0001``
     - ``IDCODE`` (loaded at reset)
     - 32 bits, ``0x1CA1A001``; bits 31:28 are the version (1), which a
       metal change can set
   * - ``1111``
     - ``BYPASS``
     - 1 bit
   * - ``0100``
     - ``TEST_MODE``
     - 1 bit, test mode enable
   * - ``0101``
     - ``BIST_CONTROL``
     - 1 bit, BIST request level
   * - ``0110``
     - ``BIST_STATUS``
     - 16 bits, read only: bit 0 done, bit 1 all passed, bits 14:2 pass of
       each memory in the order of the memory table in the specification,
       bit 15 running
   * - other
     -
     - ``BYPASS``

Test mode is on only while the instruction is ``TEST_MODE`` and its data bit is
set. BIST starts on a rising edge of the request level, seen in the core clock
domain, if the chip is stopped. The request must be cleared before another BIST
can start. Test-Logic-Reset clears the request and the test mode bit. The
instruction, the test mode bit and the request take their new values at the
falling TCK edge in Update-IR, Update-DR or Test-Logic-Reset.

BIST status
~~~~~~~~~~~

``BIST_STATUS`` captures the state of the core through a two-flop
synchronizer on ``jtag_tck``, so every bit reaches the register two TCK
rising edges after it changes in the core. The pass bits read 0 while done
is 0. Running is high while a request waits for the chip to stop and while a
run goes on.

The request level rises at the TCK falling edge U in Update-DR of
``BIST_CONTROL``. Running rises in the core three to five ``clk_core`` cycles
later, before the second rising edge after U. The table gives what a
Capture-DR of ``BIST_STATUS`` reads when the register loads at rising edge
U+n, the n-th rising edge after U.

.. list-table::
   :header-rows: 1

   * - capture at
     - done
     - all passed
     - pass bits
     - running
   * - U+2 and earlier
     - as before the request
     - as before the request
     - as before the request
     - as before the request
   * - U+3
     - as before, or as the next row
     - as before, or as the next row
     - as before, or as the next row
     - as before, or as the next row
   * - U+4 until two edges after the run ends
     - 0
     - 0
     - 0
     - 1
   * - from two edges after the run ends
     - 1
     - result
     - result
     - 1 for at most two more edges, then 0

Loading ``BIST_STATUS`` takes an instruction scan after the update, so the
first capture is at U+12 at the earliest, with Update-DR followed straight by
Select-DR-Scan. Every read after a request
therefore shows no done until the run that this request started has ended.
The run lasts 5,144 ``clk_core`` cycles from its start.

- A request made while a sweep runs waits until the chip is stopped. It reads
  running and no done all that time, and the run starts as soon as the chip
  is stopped.
- A request made while a run goes on (the level lowered and raised again)
  lets that run finish but drops its result. The second run starts once the
  first has released the clock, and done rises only at the end of the second.
- Lowering the level while a request waits withdraws it. Done stays 0 and
  running falls.
- ``jtag_trst_n`` and Test-Logic-Reset clear the level, so a waiting request
  is withdrawn. A run in progress goes on and loads its result. The
  synchronizer clears too, and reads 0 for two TCK edges after the reset ends.
- ``rst_n`` clears done, the pass bits and running, and ends a run. A capture
  within two TCK edges of it reads either the result or the cleared value. A
  level still high when the reset ends starts nothing until it is lowered and
  raised again.
