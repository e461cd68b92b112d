Capture and marker detection
============================

The capture front end takes both ADC channels off the DDR bus, stores them as
one 32-bit word per ADC cycle in the two-port capture SRAM, and reads them back
in the core clock domain as two streams: a marker stream that runs ahead, and a
target stream that lags behind it. ``adc_capture`` owns port A and the
``adc_clk`` side. ``capture_reader`` owns port B, the pointers seen from the
core, run control and the capture reset handshake. ``marker_detector`` turns
the marker stream into tooth timestamps for the resampler.

The FIFO is 256 words deep. Both pointers are 9 bits (eight address bits and a
wrap bit) and cross between the clocks in Gray code through ``sync_2ff``. The
write pointer counts words written, and the read pointer counts words whose
target sample has been read, so a word is freed only after its target read.

The marker pulse timing is defined bit for bit by the marker model (function
``detect``), and the RTL is checked against it.

Capture words
-------------

Sample n is the target launched at rising edge n of ``adc_clk`` together with
the marker launched at the falling edge half a cycle later. The target is
captured on that falling edge (``posedge adc_clk_fall``) and the marker on the
following rising edge, so both are sampled in the middle of their 6.3 ns valid
windows.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - target sample, two's complement
   * - 27:14
     - marker sample, two's complement
   * - 28
     - sweep start
   * - 31:29
     - zero

The model builds words with ``capture_words(target, marker, sweep_start_flags)``.

ADC side
--------

``adc_data`` is registered on ``adc_clk_fall`` (target) and on ``adc_clk``
(marker). The target register is copied into the rising-edge domain on the
next rising edge, which is a half-cycle path of 10 ns. ``sweep_sync`` passes
through ``sync_2ff``, and a word is flagged as a sweep start when the
synchronized level is high and was low one cycle earlier. Both flops of that
synchronizer and the edge register reset high, so a ``sweep_sync`` already high
after ``rst_n`` does not flag a word. A ``sweep_sync`` first sampled high on
rising edge m flags sample m+1.

.. list-table:: Write pipeline, in ``adc_clk`` cycles
   :header-rows: 1

   * - edge
     - event
   * - falling edge k
     - target k registered
   * - rising edge k+1
     - marker k registered, target k copied, sweep flag formed
   * - rising edge k+2
     - write decision: ``capture_write_enable``, address and data registered,
       binary write pointer advanced
   * - rising edge k+3
     - wrapper input register, Gray code of the new pointer formed
   * - rising edge k+4
     - the macro stores the word, and the Gray pointer is published in the
       same edge

A word is written when capture is enabled and either a sweep start has been
written since the enable or the word itself is a sweep start. After every
enable and every capture reset the FIFO therefore begins with a sweep-start
word. The FIFO is full when the write pointer and the synchronized read pointer
differ only in the wrap bit. A word that meets a full FIFO is dropped and
``overflow_toggle`` changes state, once per dropped word.

Read side
---------

The reader keeps three binary pointers: the synchronized write pointer
(converted from Gray and registered), the marker pointer and the target
pointer. It makes at most one read a cycle on port B.

* A marker read needs a word that the marker pointer has not read, a marker
  pointer at most 254 words ahead of the target pointer (255 after the read),
  and ``marker_hold`` low.
* A target read needs a word already read by the marker pointer, and room in
  the four-entry target buffer counting reads in flight.
* When both can read, they take turns.

Read data arrives three cycles after the read. A marker word goes to a register
and is shown for one cycle on ``marker_valid``, five cycles after the cycle in
which the reader chose it. A target word goes into the target buffer, whose
head drives ``target_valid``. ``read_pointer_gray`` is the Gray code of the
target pointer, registered one cycle after the read is issued. The macro reads
the word one core cycle after that, while the ADC side needs at least three
``adc_clk`` edges to see the new pointer and write the freed word.

Port B serves 100 million of its 117.5 or 125 million cycles a second in steady
state, 50 million for each stream. Turn-taking guarantees each stream half of
the cycles in which both want to read, and a stream alone can read every cycle
(the target stream about four reads in five, limited by its buffer). In the
unit bench at 50 MSPS with the target taken at full rate the FIFO never held
more than one unread word.

The marker stream runs at most 255 words ahead of the target stream. Since the
resampler waits for the next tooth event before it takes target samples past
the current tooth, tooth spacing must stay below about 240 samples (a sweep of
10,000 samples needs at least about 42 teeth).

Marker hold
-----------

The marker stream has no ready. The detector raises ``marker_hold`` while its
input queue holds three or more samples, and the reader makes no marker read in
a cycle in which ``marker_hold`` is high. Samples already chosen still arrive,
at most five of them, and the eight-entry queue takes them. ``marker_hold`` is
driven from registers, and the reader uses it in the same cycle.

Run control
-----------

``capture_enable`` is the registered ``run`` input. The ADC side synchronizes
it, and ``capture_enable_ack`` is its registered copy. ``capture_on`` is the
acknowledge synchronized back. It rises at most 4 core cycles and 4
``adc_clk`` cycles after ``run`` rises, which is 13 core cycles at 8.51 ns and
14 at 8.0 ns (9 seen in the unit bench).

Every stop (``run`` falling) and every ``capture_reset_request`` pulse starts
the capture reset handshake below. Stops and capture resets therefore leave
the FIFO empty, with both pointers at zero, and no word from before them is
ever read. ``front_clear`` is a one-cycle pulse in the first cycle of each
handshake. The marker detector and the resampler clear their state on it, and
the reader's outputs are already cleared in that cycle. ``sweep_dropped`` is a
one-cycle pulse for each ``capture_reset_request`` that arrives while ``run``
is set.

Capture reset handshake
-----------------------

The handshake clears both sides without ever letting either side act on a
pointer that is changing in more than one bit.

.. list-table::
   :header-rows: 1

   * - step
     - core side
     - ADC side
   * - 1
     - The request (or stop) sets a pending flag. The reader makes no new read.
     -
   * - 2
     - Next cycle: ``capture_reset`` rises, ``front_clear`` pulses, reader
       pointers, buffer and reads in flight are cleared, and the read pointer
       Gray code goes to zero.
     -
   * - 3
     -
     - ``capture_reset`` arrives through ``sync_2ff``. The write pointer, write
       enable and capture state are cleared, and no word is written.
   * - 4
     -
     - ``capture_reset_ack`` rises once the binary write pointer, both Gray
       registers and the synchronized read pointer are all zero.
   * - 5
     - The acknowledge arrives through ``sync_2ff``. ``capture_reset`` falls.
     -
   * - 6
     -
     - The release arrives. ``capture_reset_ack`` falls, and the ADC side waits
       for a sweep start if capture is enabled.
   * - 7
     - The acknowledge low arrives. The reader runs again.
     -

``capture_reset_busy`` is high from step 1 to step 7. The core side takes
eight core edges in all: two to raise ``capture_reset``, three to take the
acknowledge and three to take its release. The ADC side takes at most six
``adc_clk`` edges to raise the acknowledge when the pointers were moving, and
three to drop it. Counted from the request pulse, a handshake therefore lasts at
most 8 core cycles and 9 ``adc_clk`` cycles, which is 29 core cycles at 8.51 ns
and 30 at 8.0 ns. With the pointers moving, the unit bench saw 23 to 28 cycles
at 8.51 ns and 25 to 29 at 8.0 ns, and a stop was idle after at most 28 and 29
cycles. The ADC side is held in reset from step 3 to step 6, at least five
``adc_clk`` cycles, which covers its two-stage write pipeline and two-stage
Gray pipeline.

The read pointer Gray code may jump to zero in step 2 before the ADC side has
seen the request, so for up to three ``adc_clk`` cycles the ADC side can see a
wrong read pointer. It can then overwrite a word or drop one and change
``overflow_toggle``. Every word is discarded anyway, and the reader reports no
overflow from step 1 to step 7.

Overflow
--------

``overflow_event`` is a one-cycle pulse for each change of the synchronized
``overflow_toggle``, so one pulse for each dropped word. The toggle changes at
most once every 20 ns, which is more than two core cycles, so no change is
lost. The sticky flag lives in ``host_link``.

Resets
------

Every register of the three units resets asynchronously on ``rst_n`` and needs
no clock edge while ``rst_n`` is low, so the units add nothing to the minimum
``rst_n`` length of the interface note. After ``rst_n`` the reader is idle,
capture is off and both pointers are zero on both sides, whichever domain is
released first. ``overflow_toggle`` and the core's copy of it are cleared only
by ``rst_n``, never by the capture reset, so the handshake never produces a
false overflow pulse.

The capture reset has no minimum length from the host. A one-cycle
``capture_reset_request`` starts the whole handshake.

``idle`` is high when ``run`` has been clear for a cycle, ``capture_on`` is
low, no handshake is pending or running, and no read, buffered target word or
marker word is in flight.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``capture_reset_request`` or a stop during a handshake
     - a second handshake runs after the first, and each request still gives
       its own ``sweep_dropped`` pulse
   * - ``run`` rises during a handshake
     - ``capture_enable`` rises at once, and the ADC side starts at the first
       sweep start after its release
   * - ``run`` falls and rises within a few cycles
     - the stop handshake runs, and capture restarts at the next sweep start
   * - a word arrives at a full FIFO
     - the word is dropped and one overflow event is given
   * - ``sweep_sync`` rises while capture waits for a sweep start
     - that word is the first word written
   * - marker and target stream both ready to read
     - they take turns, one read a cycle

Marker detector
---------------

A sample is above the threshold when ``x > threshold`` (both signed 14 bits).
A pulse is a run of consecutive samples above the threshold within one sweep.
For each sample of a pulse the excess ``d = x - threshold`` (1 to 16,383) is
accumulated:

* ``M0 = sum(d)``, 22 bits
* ``M1 = sum(i * d)``, with i counted from 0 at the pulse's first sample

The centroid is ``c = first + M1 / M0`` in samples, where ``first`` is the
index of the pulse's first sample counted from the sweep-start word (index 0).
The event time is the centroid in unsigned Q16.8, rounded to nearest with
halves rounded up:

``time = 256 * first + floor((512 * M1 + M0) / (2 * M0))``

Sample indexes count up from the sweep-start word and stop at 65,535.

A run gives no event when:

* it includes the sweep-start sample, since it may have begun before the sweep
  or before capture started,
* it is still open when the next sweep-start word arrives, even if that word
  is below the threshold,
* it would reach a 256th sample,
* it reaches index 65,535, or
* it is still open when both streams wait on it (see *Giving up a run*).

Every sweep-start word gives an event of kind 1 with time 0, after the events
of all pulses closed before it. Words before the first sweep start after a
clear give nothing.

The RTL avoids a multiplier. It accumulates the running sums
``S_k = d_0 + ... + d_k`` and their total ``U = S_0 + ... + S_(n-1)``
(30 bits), since ``M1 = n * M0 - U``. With ``end = first + n`` (the index of
the sample that closes the pulse) the rounding above becomes

``time = 256 * end - ((w + (w[0] and r != 0)) >> 1)``

where ``w = floor(512 * U / M0)`` (17 bits, below 2^17 since ``U < 256 * M0``)
and r is the remainder. The divider is a restoring divider that makes one
quotient bit a cycle. It starts with ``U >> 8`` as the partial remainder,
shifts in the low 8 bits of U and then nine zeros, and needs 17 cycles. It
takes 19 cycles from one pulse to the next, and pulses at least 9 samples apart
arrive at least 21 core cycles apart at 50 MSPS.

.. list-table:: Detector pipeline
   :header-rows: 1

   * - stage
     - work
   * - queue
     - eight-entry input queue, always written when ``marker_valid`` is high
   * - B
     - excess and comparison against the threshold (15-bit subtract)
   * - C
     - sample index, run tracking, ``S`` (22-bit add), length and first index
   * - D
     - ``U`` (30-bit add), pulse close into the divider, sweep-start event
       into the event queue
   * - divider
     - 17 quotient cycles and one cycle for the rounded subtract (24 bits)
   * - event queue
     - two entries, drives the event stream

A pulse that closes while the divider is busy, or a sweep-start event that
finds the divider busy or the event queue full, stops stages B to D until it
can move. The input queue then fills and raises ``marker_hold``, so no sample
is lost. The unit bench filled the queue to its eight entries and no further.

Horizon
-------

``horizon_index`` bounds every tooth event still to come in the current sweep:
each has a time at or above ``256 * horizon_index``. It is the first of these
that applies, oldest first:

* 0 before the first sweep start after a clear,
* the head of the event queue: its time divided by 256 for a tooth, 65,535 for
  a sweep start (no tooth of this sweep can follow),
* the first index of the pulse in the divider,
* 65,535 for a sweep start waiting in stage D,
* the first index of a pulse waiting in stage D or still open,
* otherwise the index after the last sample examined (at most 65,535).

The value 65,535 says that no tooth of the sweep can follow. It is driven while
a sweep start waits and once the index has reached 65,534, since a run that
reaches index 65,535 gives no event.

It is registered, so it shows the state one cycle earlier, which is safe since
the bound only rises within a sweep. In the cycle after a sweep-start event is
taken, and after ``clear``, it is 0, and from then on it refers to the new
sweep. Within a sweep it never falls.

Giving up a run
---------------

An open run holds the horizon at its first index. The resampler may then stop
the target stream at that index while the reader stops the marker stream 255
words ahead of it. A run shorter than about 126 samples always closes first
(resampler, *No deadlock*), but a longer one would stop both streams until
``run`` is cleared. The detector therefore gives up a run when
``streams_stopped`` has been high for four cycles while the run is open and
its input queue, stages B to D, divider and event queue are empty. The run
then ends as one that reaches its 256th sample: it gives no event, the rest of
the pulse is discarded and the horizon moves to the index after the last
sample examined. The four cycles let a new horizon reach the resampler's
bound, so a wait that the horizon would end is never taken for a stop.
Meanwhile the capture FIFO fills, so such a sweep's record usually carries
the overflow bit. Pulses within the interface note's 100 samples never meet
this.

Clock gating
------------

The marker detector divides once per marker pulse, and its divider is the
only part of the unit that we gate (``marker_detector`` row of the power
table: 432 registers, 2.08 mW). The divider has one coarse gate,
``u_divider.u_clock_gate_divider``, an instance of the ``clock_gate`` wrapper
on the kit's ``sg13g2_slgcp_1`` cell with its test pin on ``scan_en``, which
the unit takes as a new input after ``rst_n``. The gate is open while the
divider divides and in the cycle that loads it:

    divider_clock_enable = busy | load | ~rst_n

``load`` is ``c_valid & c_close & ~divider_busy & ~clear``, a few gates after
the registers ``c_valid``, ``c_close``, ``busy`` and ``front_clear``. The
``~rst_n`` term opens the gate while reset is held, so the registers below it
reach their reset values in a simulation whose reset is low from time zero and
never shows a falling edge. It changes nothing on silicon, where the reset is
asynchronous.

.. list-table::
   :header-rows: 1

   * - registers
     - clock
     - why
   * - ``count``, ``remainder``, ``divisor``, ``shift``, ``pulse_end``,
       ``first`` (98 bits)
     - ``divider_clock``
     - change only at a load and while ``busy`` is high
   * - ``busy``
     - ``clk``
     - the gate's own enable register. ``clear``, ``load`` and the result
       hand-over act on it
   * - every other register of the unit
     - ``clk``
     - the input queue, stages B to D, the event queue and the horizon take a
       sample or an event in most cycles of a sweep

The enable covers every cycle in which a register behind the gate loads a new
value in release 2.1:

- A load needs ``load``, which is in the enable.
- The 17 quotient steps run while ``busy`` is high.
- ``count`` is zero whenever ``busy`` is low. It is set to 17 only with
  ``busy``, counts down only while ``busy`` is high, and is cleared with it.
  A ``clear`` or a stop therefore changes a gated register only while
  ``busy`` is high.
- The result hand-over changes ``busy`` alone.

No register behind the gate is unread until its next load, so every one keeps
its release 2.1 value in every cycle. The gate is off whenever the detector
is idle (``idle`` high, which has ``c_valid`` and ``busy`` low) and ``rst_n``
is high, for example after reset before the first marker sample.

Ports
-----

.. list-table:: ``adc_capture``
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``adc_clk``, ``adc_clk_fall``
     - in
     -
     - rising-edge clock and the inverted clock for the target register
   * - ``rst_n``
     - in
     - ``adc_clk``
     - reset, synchronized to ``adc_clk``
   * - ``adc_data[13:0]``
     - in
     - both edges
     - target after rising, marker after falling edges
   * - ``sweep_sync``
     - in
     - async
     - sweep start pin
   * - ``capture_enable``, ``capture_reset``
     - in
     - ``clk_core``
     - levels from the reader, synchronized inside
   * - ``read_pointer_gray[8:0]``
     - in
     - ``clk_core``
     - freed-word pointer, synchronized inside
   * - ``capture_enable_ack``, ``capture_reset_ack``
     - out
     - ``adc_clk``
     - acknowledges, from registers
   * - ``write_pointer_gray[8:0]``
     - out
     - ``adc_clk``
     - written-word pointer, from a register
   * - ``overflow_toggle``
     - out
     - ``adc_clk``
     - changes once per dropped word
   * - ``capture_write_enable``, ``capture_write_address[7:0]``,
       ``capture_write_data[31:0]``
     - out
     - ``adc_clk``
     - port A of ``sram_2p_256x32``

.. list-table:: ``capture_reader``
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - ``clk_core`` and its reset
   * - ``run``
     - in
     - run bit from ``host_link``
   * - ``capture_reset_request``
     - in
     - one-cycle pulse from ``host_link``
   * - ``capture_on``
     - out
     - capture enable acknowledged by the ADC side
   * - ``capture_reset_busy``
     - out
     - handshake pending or running, for stops and capture resets
   * - ``sweep_dropped``, ``overflow_event``, ``front_clear``
     - out
     - one-cycle pulses
   * - ``idle``
     - out
     - capture off, nothing pending or in flight
   * - ``capture_enable``, ``capture_reset``, ``read_pointer_gray[8:0]``
     - out
     - to ``adc_capture``, from registers
   * - ``capture_enable_ack``, ``capture_reset_ack``,
       ``write_pointer_gray[8:0]``, ``overflow_toggle``
     - in
     - from ``adc_capture``, synchronized inside
   * - ``capture_read_enable``, ``capture_read_address[7:0]``,
       ``capture_read_data[31:0]``
     - out, out, in
     - port B of ``sram_2p_256x32``
   * - ``marker_valid``, ``marker_sample[13:0]``, ``marker_sweep_start``
     - out
     - marker stream, no ready
   * - ``marker_hold``
     - in
     - from ``marker_detector``, no new marker read while high
   * - ``marker_stopped``
     - out
     - marker words wait at the 255-word lead, with no marker read in flight
   * - ``target_valid``, ``target_sample[13:0]``, ``target_sweep_start``,
       ``target_ready``
     - out, in
     - target stream

.. list-table:: ``marker_detector``
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - ``clk_core`` and its reset
   * - ``scan_en``
     - in
     - the core's scan enable, on the test pin of the divider's clock gate
   * - ``clear``
     - in
     - ``front_clear``, empties every stage
   * - ``threshold[13:0]``
     - in
     - signed threshold, changed only while stopped
   * - ``marker_valid``, ``marker_sample[13:0]``, ``marker_sweep_start``
     - in
     - marker stream
   * - ``marker_hold``
     - out
     - input queue holds three or more samples
   * - ``streams_stopped``
     - in
     - ``marker_stopped`` of the reader and ``horizon_wait`` of the resampler
   * - ``event_valid``, ``event_ready``, ``event_kind``, ``event_time[23:0]``
     - out, in, out, out
     - marker events (0 tooth, 1 sweep start with time 0)
   * - ``horizon_index[15:0]``
     - out
     - tooth horizon, a level
   * - ``idle``
     - out
     - no sample, pulse or event held

Verification
------------

The unit tests are run with ``make`` in the capture unit test folder.

* The marker detector bench plays 12 generated cases through an emulated
  reader with the real latency and ``marker_hold``, against a randomly stalled
  event consumer. It checks every event against ``detect``, the horizon against
  every tooth event that follows it, the horizon's rise within a sweep and its
  final value. Cases cover gaussian pulses every 9.7 to 12.5 samples with
  noise, noise across the threshold, samples equal to the threshold, single
  samples, runs of 255 and 256 samples, pulses at and across sweep starts,
  extreme thresholds, pulses every 9 samples with a slow consumer, and a sweep
  past index 65,535. All 12 pass.
* The capture bench runs ``adc_capture`` and ``capture_reader`` with a
  behavioural model of the 2P wrapper that reports any read and write of one
  word closer than 3 ns. Every word carries its sample number, so the bench
  checks order, pairing of the two edges, sweep flags, freshness after every
  clear and the sweep start at the head of every session. It runs nine phases:
  idle after reset, no loss at 50 MSPS with the target at full rate, a 60
  percent target side with ``marker_hold`` bursts, a stall with as many
  overflow events as missing words (388 each), six stops and starts, a capture
  reset at every one of the 511 Gray transitions of the write pointer, a
  capture reset while stopped, four ``rst_n`` pulses of 136 ns in mid-traffic,
  and the collision count. It runs once with ``sync_2ff`` and once with a
  test model whose first flop resolves a cycle late at random when its input
  has just changed. All nine phases pass in both runs.
* The front-end bench joins ``adc_capture``, ``capture_reader`` and
  ``marker_detector`` on a generated pulse train of 7,000 samples with three
  sweep starts. Its target consumer takes a sample only when a tooth event or
  the horizon of the same sweep lies four samples beyond it, as the resampler
  does. All 580 events equal ``detect`` on the words from the first sweep
  start, every target word arrives in order, and there is no overflow. The
  FIFO held at most 19 words and the marker stream ran at most 18 words ahead.
