Resampler
=========

The resampler turns the target stream into points on a uniform optical
frequency axis. Each comb tooth the laser passes gives two points, one at the
tooth's marker time and one halfway to the next marker. The target is
interpolated at each point time by a streaming Farrow filter, multiplied by a
Hann coefficient from the window table and sent to the FFT as a signed Q1.15
value with its point index. When the next sweep starts, the resampler sends
the sweep end with the point and tooth counts.

The filter taps are a shift register fed by the target stream, so the filter
reads every target sample once and adds nothing to the capture read rate. The
shift register only moves past a sample when no point still needs it, which is
decided from the marker events and the marker horizon (see Flow control).

The function is defined bit for bit by the resampler model (function
``resample``), and the RTL is checked against it for every ``FARROW_TAPS``
from 2 to 6.

Point placement
---------------

Marker times ``t_k`` are unsigned Q16.8 sample indices from the sweep-start
word, which is sample 0. The markers of one sweep are the tooth events between
its sweep-start event and the next one. With M markers the sweep has
K = min(max(M - 1, 0), 1024) teeth and P = 2K points:

* point 2k sits at ``t_k``,
* point 2k+1 sits at ``min(floor((t_k + t_k+1) / 2), t_k + 128.0)``, in Q16.8.

The midpoint is truncated to Q16.8, so a sum with an odd last bit loses half an
LSB. The midpoint is held at most 128 samples after its tooth. This changes
nothing for intervals up to 256 samples (a 10,000-sample sweep meets a longer
one only with fewer than 40 teeth or a missing marker), and it lets the filter place the midpoint
of a longer interval before the next marker is known, which the flow control
needs (see below). A sweep with more than 1,025 markers produces points for the
first 1,024 teeth only and sets ``teeth_clipped``.

A point at time t = n + mu (n integer, mu in 1/256) is interpolated from the
samples n - D to n - D + N - 1, where N is ``FARROW_TAPS`` and D = floor((N -
1) / 2). For even N the point lies in the middle interval of the taps. For odd
N the extra tap is on the early side (3 taps use n - 1, n and n + 1). Samples
before sample 0 and from the next sweep-start word on count as zero.

Marker times are expected to rise. If a point time lies before the previous
point's, the filter is not moved back: it interpolates with mu on the taps it
already holds, whose newest sample is the larger of the two needs. The model
follows the same rule.

Farrow filter
-------------

The Lagrange polynomial through the N taps is written in Farrow form. With the
weights scaled to integers by S (1, 2, 6, 24, 120 for N = 2 to 6), coefficient
``c_i`` of ``mu^i`` is ``sum_j A[i][j] x_j``, where ``x_0`` is the oldest tap.
The model derives A from the Lagrange basis, and ``farrow_coefficients`` holds
the same integers. For the planned 4 taps (S = 6):

.. list-table::
   :header-rows: 1

   * - i
     - A[i][0]
     - A[i][1]
     - A[i][2]
     - A[i][3]
   * - 0
     - 0
     - 6
     - 0
     - 0
   * - 1
     - -2
     - -3
     - 6
     - -1
   * - 2
     - 3
     - -6
     - 3
     - 0
   * - 3
     - -1
     - 3
     - -3
     - 1

The arithmetic, with F = 3 fraction bits below the sample LSB, is exact
integer arithmetic with floor shifts:

#. ``c_i = sum_j A[i][j] x_j``, exact.
#. ``v = c_{N-1} * 2^F``, then for i = N-2 down to 0:
   ``v = floor((v * mu + 128) / 256) + c_i * 2^F``. Each Horner step rounds its
   product half up.
#. ``Y = floor((v * R + 2^(s-1)) / 2^s)`` removes the scale S. Y is in units
   of 2^-16 of full scale (an eighth of a sample LSB).

.. list-table:: Widths and scale removal per tap count
   :header-rows: 1

   * - N
     - S
     - R
     - s
     - ``c_i`` bits
     - v bits
     - largest gain
   * - 2
     - 1
     - 1
     - 0
     - 16
     - 19
     - 1.000
   * - 3
     - 2
     - 1
     - 1
     - 17
     - 20
     - 1.250
   * - 4
     - 6
     - 349,525
     - 21
     - 18
     - 21
     - 1.250
   * - 5
     - 24
     - 349,525
     - 23
     - 21
     - 24
     - 1.391
   * - 6
     - 120
     - 69,905
     - 23
     - 23
     - 26
     - 1.391

R is 2^20 divided by the odd part of S, rounded, and s adds the power of two.
The widths hold the largest value over every tap pattern in the 14-bit range
and every mu, so nothing saturates inside the filter. The largest gain (the sum
of the absolute Lagrange weights, reached at mu near one half) keeps Y within
18 signed bits. Against a floating-point Lagrange evaluation the error of Y is
below one of its LSBs for every N, and the windowed point is within one Q1.15
LSB of the floating-point product.

Window
------

Point p takes coefficient p for p below floor(L / 2), coefficient L - 1 - p
from there up to L - 1, and zero from L on, where L is ``window_length``. The
index is taken modulo 1,024, which only matters for L above 2,048, outside the
register's range. Word w of the table holds coefficient 2w in bits 15:0 and
2w + 1 in bits 31:16, unsigned Q0.16.

The point value is ``clamp(floor((Y * coefficient + 2^16) / 2^17), -32768,
32767)``, signed Q1.15. The interpolated target can exceed full scale by the
filter's gain, so saturation is reached only where the window is near one and
the target is near full scale.

Flow control
------------

The resampler keeps a center index c, the newest tap's sample index minus
floor(N/2). A point with integer part n is issued in the cycle in which c
reaches n, so its taps are exactly samples n - D to n - D + N - 1. The shift
register takes a sample only while c is below a bound on the next point's
integer part:

* the point's own n, once its time is known,
* ``horizon_index`` while the next tooth time is unknown,
* ``floor((floor(t_k) + horizon_index) / 2)`` while the next midpoint is
  unknown, since the next marker lies at or after the horizon.

While a midpoint waits for its marker and the horizon reaches
``t_k + 256.0``, the midpoint is known to be held at ``t_k + 128.0`` and is
placed there.

The horizon is used only in cycles after one in which the event queue was
empty. Any tooth event presented later has a time at or above the horizon
sampled then, so a bound from a stale horizon is still a lower bound. The
bound register is invalid for one cycle after every change of the scheduler's
state. A horizon of 65,535 says that no tooth of the sweep can follow. The
marker detector drives it while a sweep start waits and once its sample index
is full. The bound is then open, so the filter runs to the end of the sweep
(filling zeros once the sweep-start word is at the head), and a midpoint that
waits for its marker is placed at ``t_k + 128.0`` at once. Only points that
the sweep end then drops are placed this way.

When the next sweep-start word reaches the head of the target queue while a
point still needs samples, zeros are shifted in and the word stays. The word is
taken only after the sweep end has been sent and the new sweep has begun.

Points and speculation
~~~~~~~~~~~~~~~~~~~~~~

Point 2k is computed before the next marker is known, because waiting for it
would hold the filter at ``t_k`` while the marker stream runs up to a tooth
ahead. Its output slot is held until tooth k's interval is closed by the next
tooth event, and the same holds for a midpoint placed from the horizon. A
sweep-start event closes the sweep instead. Slots of unclosed teeth are then
dropped, and ``sweep_end_valid`` rises once all four slots are empty. At most
two slots are held this way, so the other two keep the filter going.

No deadlock
~~~~~~~~~~~

The capture reader lets the marker read pointer run at most 255 words ahead of
the target read pointer. Let H be how far the horizon trails the marker read
pointer, which covers the detector's input queue, its pipeline and the longest
open pulse. The target read pointer is always past the newest tap. While the
resampler waits on marker information, the look-ahead is therefore below:

* H words while it waits for a tooth, since the newest tap reaches the
  horizon,
* 128 + H words while it waits for a midpoint's marker, since the bound is
  half-way between ``t_k`` and the horizon, and the midpoint is placed as soon
  as the horizon is 256 samples past ``t_k``.

With H up to 126 samples the look-ahead stays below 255, so the marker stream
keeps moving, the horizon rises or the next event arrives, and the resampler
moves on. Pulses within the interface note (at most 100 samples) keep H below
that. Two inputs outside it would hold the horizon while the marker stream
stands at its lead:

* A pulse of about 126 samples or more holds the horizon at its first index.
  The reader's ``marker_stopped`` and ``horizon_wait`` are then high together,
  and the marker detector gives the run up after four cycles (capture,
  *Giving up a run*). The horizon moves on and both streams run again.
* A sweep that runs past sample 65,535 has its indexes stopped there, so no
  tooth can follow, and the horizon of 65,535 opens the bound. The target
  stream runs on to the sweep-start word, whatever the sweep's length.

No other wait depends on the marker side. A known point waits only
for a free slot, and slots drain to the FFT or close with the next event. The
unit bench releases each event 100 samples after the marker read pointer has
passed it, with the horizon 100 samples behind that pointer, and its largest
look-ahead was 227 words, on a sweep with intervals of 250 to 3,500 samples.
That is the bound above.

Throughput
~~~~~~~~~~

The shift register takes one sample a cycle. A tooth costs about five cycles in
which the register does not move (two issues, the event pop and the bound
refresh after each change). At the worst case of 1,024 teeth in 10,000 samples
that is about 15,200 cycles of the 23,500 in a sweep at 117.5 MHz (25,000 at
125 MHz), while the samples arrive over the whole sweep. The four output slots
limit issue to four points per 2N + 7 cycles, one every 4.75 cycles for 6 taps.
A stall of the point stream stops issue once the slots are full, and then the
target stream. The capture FIFO covers that for about 2.35 cycles per free word
(2.5 at 125 MHz). In the bench a 200-cycle stall in a 1,024-tooth sweep caused
no overflow.

Pipeline
--------

Cycle I is the issue cycle, in which the taps, mu and the point index are
taken. N is ``FARROW_TAPS``.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - I
     - issue: taps and mu into the filter input register, index into a slot
   * - I+1
     - coefficient sums over the older and newer halves of the taps
   * - I+2
     - coefficients ``c_i``
   * - I+2k+1, I+2k+2
     - Horner step k (k = 1 to N-1): two mu nibble products of v, then their
       sum with the rounding constant and ``c_{N-1-k}``
   * - I+2N+1, I+2N+2
     - scale removal: two partial products of v and R, then the rounded sum Y
   * - I+2N-2
     - window index from the slot's point index
   * - I+2N-1
     - table read issued (``window_enable``, ``window_address``)
   * - I+2N+2
     - ``window_read_data`` valid, half-word select
   * - I+2N+3
     - coefficient register, two byte products of Y and the coefficient
   * - I+2N+4
     - rounded sum of the products
   * - I+2N+5
     - saturation, written into the slot at the end of the cycle
   * - I+2N+6
     - ``point_valid`` at the earliest

Every multiply is split over two registered stages. The table read is issued
three cycles before its data is needed, as the wrapper requires, and the
coefficient is registered before the product.

Scheduler
---------

.. list-table::
   :header-rows: 1

   * - state
     - next point
     - leaves on
   * - ``IDLE``
     - none, tooth events dropped
     - sweep-start event
   * - ``WAIT_TOOTH``
     - tooth point, time unknown
     - tooth event (to ``TOOTH_READY``, or ``NO_POINTS`` at the 1,025th
       marker), sweep start
   * - ``TOOTH_READY``
     - point 2k at ``t_k``
     - issue, sweep start (point dropped)
   * - ``WAIT_MID``
     - midpoint, next marker unknown
     - tooth event (``MID_READY``), horizon 256 samples past ``t_k``
       (``MID_GUESS``), sweep start
   * - ``MID_READY``
     - point 2k+1 with tooth k closed
     - issue
   * - ``MID_GUESS``
     - point 2k+1 at ``t_k + 128.0``, tooth k open
     - issue (to ``WAIT_TOOTH``), sweep start
   * - ``NO_POINTS``
     - none, teeth over 1,024 only counted
     - sweep start
   * - ``ENDING``
     - none
     - sweep end accepted, which begins the next sweep

A sweep-start event waiting behind a closed midpoint lets that point issue
first. In every other state it ends the sweep at once.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - ``clk_core`` and its reset
   * - ``clear``
     - in
     - synchronous, abandons the sweep and returns to ``IDLE``
   * - ``window_length[11:0]``
     - in
     - window length L, held while running
   * - ``target_valid``, ``target_ready``, ``target_sample[13:0]``,
       ``target_sweep_start``
     - in, out, in, in
     - target stream, two-entry input queue behind a registered ready
   * - ``event_valid``, ``event_ready``, ``event_kind``, ``event_time[23:0]``
     - in, out, in, in
     - marker events, four-entry queue behind a registered ready
   * - ``horizon_index[15:0]``
     - in
     - marker horizon, registered on entry
   * - ``overflow_event``
     - in
     - one-cycle pulse for each capture word dropped
   * - ``horizon_wait``
     - out
     - waiting for a tooth or midpoint with the newest tap at the bound
   * - ``window_enable``, ``window_address[8:0]``
     - out
     - window table reads, registered, one per point
   * - ``window_read_data[31:0]``
     - in
     - table data, three cycles after the read
   * - ``point_valid``, ``point_ready``, ``point_value[15:0]``,
       ``point_index[10:0]``
     - out, in, out, out
     - points in index order, signed Q1.15
   * - ``sweep_end_valid``, ``sweep_end_ready``, ``point_count[11:0]``,
       ``teeth[10:0]``, ``sweep_flags[3:0]``
     - out, in, out, out, out
     - sweep end: P, K and flags (bit 1 ``overflow``, bit 2
       ``teeth_clipped``, other bits zero)
   * - ``idle``
     - out
     - in ``IDLE`` with every slot empty

``sweep_end_valid`` is raised only with every slot empty, so a point and a
sweep end are never offered together. The next sweep's first point follows the
accepted sweep end.

Reset and clear
---------------

``rst_n`` and ``clear`` put every register of the unit in its reset state: the
scheduler in ``IDLE``, both input queues empty, the slots empty and the
pipeline's valid bits clear. During either, ``target_ready``, ``event_ready``,
``point_valid`` and ``sweep_end_valid`` are low, and both readies stay low for
one cycle after, since they are registered. ``window_enable`` is low in reset.
A table read already on its way can still be issued in the first cycle of a
clear, and its data is ignored. One cycle of
either is enough. A point or sweep end not yet taken is lost, and a clear in
mid-sweep sends no sweep end for that sweep.

After reset or clear the resampler drops target words up to the first
sweep-start word and tooth events up to the first sweep-start event, and pairs
the n-th sweep-start event with the n-th sweep-start word from then on.

Contract notes
--------------

* The horizon is read as a bound on every tooth event not yet presented on the
  event port. The marker detector's horizon meets this, and it returns to zero
  the cycle after its sweep-start event is taken. The resampler begins the new
  sweep at least one cycle after that, and its bound is invalid in the cycle
  of the change.
* Every marker of a sweep lies before that sweep's last sample. A sweep may
  be of any length, and its teeth end at sample 65,535.
* ``horizon_wait`` is high while the scheduler waits for a tooth or a
  midpoint, its bound is valid and not open, and the newest tap has reached
  it. It tells the marker detector that the target stream waits on the
  horizon.
* ``sweep_flags`` bit 0 (``tables_invalid``) is left zero for the host link to
  set.
* ``sweep_flags`` bit 1 is set by ``overflow_event`` from the capture reader
  while a sweep is held, and cleared when the next sweep begins. An overflow
  in the cycle a sweep begins marks the new sweep. Words dropped just before a
  sweep start can still mark the sweep before it, which errs on the safe side.

Clock gating
------------

The resampler has no coarse gate. It issues a point about every 12 cycles
while a sweep runs, so its scheduler, queues and taps stay on ``clk``. Its
cost is in the data stages (``resampler`` row of the power table: 1,759
registers, 7.29 mW). Review finding H2 found that every stage of the Farrow
filter and of the window loaded in every cycle. Each stage now loads only when
the stage before it holds a point, and between points it holds its last
values. Synthesis turns none of these load enables into a gate on this chip,
since every register's reset passes a bypass multiplexer selected by the TAP's
test-mode bit, so the RTL instantiates a ``clock_gate`` for each bank of 8 bits
or more that shares one load enable.

Gates and banks
~~~~~~~~~~~~~~~

Bit s of ``valid_line`` is high while stage s holds a point. Stage 0 is the
filter input register, which loads on ``issue`` as before. The filter takes
``valid_line[2N+1:0]`` as ``stage_valid`` and the window takes
``valid_line[L+6:L]``, where N is ``FARROW_TAPS`` and L = 2N - 3 is the lookup
stage (7 for the chip's 5 taps). Filter gate s clocks the registers that take
the point out of stage s. Paths are from the resampler, and bits are for 5
taps.

.. list-table::
   :header-rows: 1

   * - gate
     - load enable
     - registers behind it
     - bits
   * - ``u_filter.g_stage_gate[0].u_clock_gate_stage``
     - ``valid_line[0]``
     - ``u_filter.low_sum``, ``u_filter.high_sum``, ``u_filter.mu_line[1]``
     - 218
   * - ``u_filter.g_stage_gate[1].u_clock_gate_stage``
     - ``valid_line[1]``
     - ``u_filter.coefficient[2]``, ``u_filter.mu_line[2]``
     - 113
   * - ``u_filter.g_stage_gate[2k].u_clock_gate_stage``, k = 1 to N - 1
     - ``valid_line[2k]``
     - ``u_filter.product_low[k]``, ``u_filter.product_high[k]``,
       ``u_filter.coefficient[2k+1]``, ``u_filter.mu_line[2k+1]`` up to
       k = N - 2
     - 171, 171, 171, 163
   * - ``u_filter.g_stage_gate[2k+1].u_clock_gate_stage``, k = 1 to N - 1
     - ``valid_line[2k+1]``
     - ``u_filter.horner[k]``, and up to k = N - 2
       ``u_filter.coefficient[2k+2]`` and ``u_filter.mu_line[2k+2]``
     - 137, 137, 137, 24
   * - ``u_filter.g_stage_gate[2N].u_clock_gate_stage``
     - ``valid_line[2N]``
     - ``u_filter.scaled_low``, ``u_filter.scaled_high``
     - 90
   * - ``u_filter.g_stage_gate[2N+1].u_clock_gate_stage``
     - ``valid_line[2N+1]``
     - ``u_filter.value``
     - 18
   * - ``u_window.u_clock_gate_line``
     - ``line_advance``, any of ``valid_line[L+3:L]``
     - ``u_window.select_line``, ``u_window.zero_line``
     - 8
   * - ``u_window.u_clock_gate_coefficient``
     - ``valid_line[L+4]``
     - ``u_window.coefficient``
     - 16
   * - ``u_window.u_clock_gate_product``
     - ``valid_line[L+5]``
     - ``u_window.product_low``, ``u_window.product_high``
     - 54
   * - ``u_window.u_clock_gate_rounded``
     - ``valid_line[L+6]``
     - ``u_window.rounded``
     - 19
   * - ``g_slot_gate[i].u_clock_gate_slot``, i = 0 to 3
     - ``valid_line[2N+4]`` with ``fill_pointer[1:0] == i``
     - ``slot_value[i]``
     - 16 each

That is 2N + 2 gates in the filter, four in the window and four on the slots,
over 1,711 bits at 5 taps. The enable signals are
``u_filter.stage_clock_enable[s]``, ``u_window.line_clock_enable``,
``u_window.coefficient_clock_enable``, ``u_window.product_clock_enable``,
``u_window.rounded_clock_enable`` and ``slot_clock_enable[i]``, and the
gated clocks carry the same names with ``_clock`` in place of
``_clock_enable``. Every gate has its test pin on ``scan_en``.

Enables
~~~~~~~

Each enable is a ``valid_line`` bit, the OR of four of them, or a valid bit
with the two-bit compare of ``fill_pointer``, so it settles early in the
cycle. Each is also ORed with ``~rst_n``, so a gate passes the clock while
reset is held. A simulator sees no falling edge on a reset that is low from
time zero, and the registers behind a closed gate would then keep no defined
value. The reset is the synchronized core reset, so this path is timed like
any other.

The pipeline never stalls, so a point in stage s is in stage s + 1 in the next
cycle, and the stage that reads it loads in exactly that cycle. Every stage
reads registers of one stage only. A Horner step reads the product and the
coefficient of its own stage, a product reads the Horner value and ``mu_line``
of the stage before, and the window's product reads the filter's ``value`` in
stage L + 5 = 2N + 2 together with the window coefficient. So whenever a valid
bit is high, the registers of its stage hold the values they had in release
2.1. The two window lines carry the table half and the outside-window bit from
the lookup to the coefficient select. They shift as one bank while any of
their four stages holds a point, so bit j has moved on with its point in each
of the cycles L to L + j, and bit 3 holds the point's bits in stage L + 4,
where the select reads it. A slot's value loads in release 2.1 only in the
cycle in which its own gate is on, so it never differs from release 2.1.

Registers unread until their next load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register behind a filter or window gate is unread until its next load,
and may differ from release 2.1 while its gate is off:

- ``u_filter.low_sum``, ``u_filter.high_sum``,
  ``u_filter.coefficient[2]`` to ``u_filter.coefficient[2N-1]``,
  ``u_filter.mu_line[1]`` to ``u_filter.mu_line[2N-2]``,
  ``u_filter.product_low``, ``u_filter.product_high``, ``u_filter.horner``,
  ``u_filter.scaled_low``, ``u_filter.scaled_high`` and ``u_filter.value``,
- ``u_window.select_line``, ``u_window.zero_line``, ``u_window.coefficient``,
  ``u_window.product_low``, ``u_window.product_high`` and
  ``u_window.rounded``.

Each is read only by the next stage, in a cycle in which that stage's gate is
on. The filter's result and the window's rounded sum are read only in stages
L + 5 and L + 7, the second by the slot write. In release 2.1 the filter
stages change outside their enable only after ``clear`` has emptied
``valid_line`` with a point in flight, since the filter input register changes
only on an issue. The window's registers also followed ``point_index``,
``window_length`` and ``window_read_data`` between points, to values that no
stage used. The slot values are not in the list.

Registers without a gate
~~~~~~~~~~~~~~~~~~~~~~~~

These registers keep loading in every cycle, as in release 2.1:

- ``valid_line``, ``u_window.window_enable`` and every scheduler, queue and
  pointer register, which carry valid bits, handshakes and counts.
- ``u_window.window_address``, an output of the unit that the window table
  wrapper samples. It keeps its release 2.1 value in every cycle.

These banks keep a plain load enable, since their enable comes from the
scheduler's decision through many levels of logic, not from a register and a
few gates:

.. list-table::
   :header-rows: 1

   * - registers
     - bits
     - load enable
   * - ``filter_samples``, ``filter_mu``
     - 70, 8
     - ``issue``
   * - ``slot_index[i]``
     - 11 each
     - ``issue`` in slot ``alloc_pointer``
   * - ``taps``, ``center``
     - 70, 18
     - a sample taken, a sweep-start word, a zero fill or a clear
   * - ``tooth_time``, ``point_time``, ``next_index``, ``tooth_number``
     - 24, 25, 11, 11
     - a tooth event, an issue, the midpoint guess, a sweep start or a clear

Idle state
~~~~~~~~~~

With ``valid_line`` all zero and ``rst_n`` high, every gate of the resampler
is off. That holds whenever ``idle`` is high, since a point keeps its slot
from its issue until after the slot write, and from the cycle after
``rst_n`` or ``clear``.

Size
----

The table gives first estimates from Yosys: its generic gate count, and a
count mapped onto the kit's slow-corner cells with ABC (no timing goal, no
adder cells). Both are upper estimates. The coefficient delay line grows with
the square of the tap count and holds most of the extra flops at 6 taps.

.. list-table::
   :header-rows: 1

   * - ``FARROW_TAPS``
     - generic cells
     - flops
     - mapped cells
     - mapped area (um2)
   * - 2
     - 5,550
     - 754
     - 5,134
     - 82,654
   * - 3
     - 7,083
     - 959
     -
     -
   * - 4
     - 10,140
     - 1,251
     - 9,568
     - 147,673
   * - 5
     - 12,626
     - 1,603
     -
     -
   * - 6
     - 18,514
     - 2,095
     - 17,583
     - 263,098

Verification
------------

* The model test compares the Farrow arithmetic with a floating-point Lagrange
  evaluation over 5,000 random tap sets per tap count (largest error 0.96 of
  the 2^-16 LSB for 3 taps) and a smooth two-tone sweep through the whole
  model (largest error 0.84 Q1.15 LSB).
* The unit bench drives the resampler with an ADC source at 50 of 117.5 MHz,
  a marker read pointer limited to 255 words ahead of the target, events
  released a fixed lag after the marker pointer passes them, a horizon that
  lag behind the pointer, random gaps on both input streams, random
  ``point_ready`` and ``sweep_end_ready``, and a behavioural window table with
  the wrapper's three-cycle read. It checks every point and sweep end against
  the model, in order. Three cases run: ``sweeps`` (800, 1,024 and 1,100
  teeth, stray teeth before the first sweep, intervals from 5 to 2,500
  samples, one marker, no marker, a chirped sweep, first and last markers
  within a sample of the sweep's ends, L of 1,600), ``stall`` (two 1,024-tooth
  sweeps, a 200-cycle point stall, intervals of 250 to 3,500 samples with a
  100-sample lag, L of 2,048) and ``clear`` (a clear after 700 points of a
  1,024-tooth sweep, two sweeps from a new stream, ``rst_n`` asserted between
  clock edges after 300 points of the second, and a last sweep from the first
  cycle after the reset). The bench is
  built once per tap count from 2 to 6, and every run passes.
* The gating bench runs the resampler beside its release 2.1 copy on the
  same three cases at 5 taps. It compares the outputs and the scheduler,
  queue and slot registers in every cycle, and each stage register in the
  cycles in which the next stage reads it. Each slot value must keep its
  value in the 2.1 copy across every edge at which its gate is off. With no
  point in the 2.1 copy's ``valid_line``, every stage enable and every
  ``slot_clock_enable`` bit must be low. ``make gate-faults`` forces each of
  these 24 enables low, high and shut one cycle early on the ``clear`` case.
