Estimator
=========

The estimator turns each transform into one range record. While the FFT
writes pass 11 it watches the written points and keeps the bin with the largest
squared magnitude. When the transform ends it reads the peak bin and its two
neighbours from set A, releases set A, and works out the interpolated bin
position, the phase at the first point of the sweep and the absolute range with
one shared set of sequential arithmetic units: a vectoring CORDIC, a restoring
divider and a shift-and-add multiplier. The record is ready 198 cycles after
``transform_done``, against a budget of 300.

Every result is defined bit for bit by the reference model (function
``estimate`` in the estimator model), and the RTL is checked against it.

Peak search
-----------

Each snoop point with a bin from 1 to 1,023 is squared exactly,
``re^2 + im^2`` (32 bits unsigned), in a five-stage pipeline: input register,
partial products, squares, low half of the sum, high half of the sum. A sixth
stage compares the sum with the best so far and takes the new point if it is
larger, or equal with a lower bin, so ties go to the lowest bin whatever order
the bins arrive in. Bins 0 and 1,024 to 2,047 are ignored, since the input is
real and the upper half mirrors the lower.

Each part x is split into its signed high byte a and unsigned low byte b, so
x^2 = a^2 2^16 + ab 2^9 + b^2 and a stage holds only 8 x 8 products. Since a^2
and b^2 are both below 2^16, the squares stage adds one term to their
concatenation. The 32-bit sum of the two squares is split at bit 16, and the
carry of the low half is registered with it.

The search holds its result until the estimator takes it, six cycles after
``transform_done`` (the pipeline depth, so a snoop point in the same cycle as
``transform_done`` still counts), and is emptied at that moment. If the
largest squared magnitude is zero, the record carries ``no_peak`` and zero
position, phase and range, no bins are read, and set A is released at once.

Bin reads and release
---------------------

The estimator reads bins k-1, k and k+1 in three consecutive cycles through the
FFT's set A port. Read data arrives a fixed ``READ_LATENCY`` of 5 cycles after
the cycle in which ``estimator_read_enable`` is high (the FFT's bank register,
the SRAM wrapper's three cycles and the FFT's output register). The three
words are stored, and ``estimator_release`` is pulsed in the cycle after the
third arrives. Nothing reads set A after that pulse. Since k is at most 1,023,
the reads never go beyond bin 1,024.

CORDIC
------

The three bins go through one vectoring CORDIC in turn, lower, upper and then
the peak, 17 cycles each. The real and imaginary parts are shifted left by 3
guard bits into 21-bit signed registers. A point with a negative real part is
first turned by half a turn (both parts negated, angle set to 0.5 turn), so the
16 iterations (i = 0 to 15) always reach it. Each iteration tests the sign of y:

* y >= 0: x += y >>> i, y -= x >>> i, z += atan(2^-i)
* y < 0: x -= y >>> i, y += x >>> i, z -= atan(2^-i)

The shifts are arithmetic (floor) and the angle table is atan(2^-i) / 2 pi
rounded to Q0.20 turns (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
652, 326, 163, 81, 41, 20, 10, 5). The magnitude is the final x, which is
1.64676 times 8 times the true magnitude and below 2^20. We do not remove the
gain, because the interpolation only uses ratios of the three magnitudes. The
angle is the final z modulo one turn, unsigned Q0.20.

Interpolation
-------------

With Q, M and R the CORDIC magnitudes of bins k-1, k and k+1, the raw offset is

    d0 = 2 (R - Q) / (Q + 2 M + R)

which is exact for a Hann window of 2,048 points. The sums take two cycles.
The divider then forms ``floor(|2 (R - Q)| x 2^16 / (Q + 2 M + R))`` with 17
restoring steps, one quotient bit a cycle, and the sign of R - Q is applied
after it. The result is limited to +-1.0 and held as signed Q1.16 (18 bits).
The denominator is never zero, because M is not zero when a peak exists, and
the numerator is below twice the denominator, so 17 quotient bits always
suffice. The limit is reached only when bin 0 or bin 1,024 is much larger than
the peak.

Window-length correction
------------------------

A window shorter than 2,048 points has a wider main lobe in the 2,048-point
transform, and d0 shrinks towards zero (a true offset of 0.25 bin reads as
0.077 at L = 1,024). We correct it with an odd cubic,

    d = d0 (g1 + g3 d0^2)

whose coefficients the host writes to ``INTERP_GAIN`` for the window length it
uses:

.. list-table:: ``INTERP_GAIN``
   :header-rows: 1

   * - bits
     - field
     - format
   * - 15:0
     - g1
     - signed Q5.11
   * - 31:16
     - g3
     - signed Q5.11

The host computes them with ``interp_gain(length)`` in the host model: a least
squares fit of the true offset against d0 over 257 offsets from -0.5 to 0.5
bin, for a complex tone under the host's Hann window of length L zero-padded to
2,048 points, each coefficient rounded to Q5.11 and limited to the 16-bit
range. Lengths below 4 give g1 = 1 and g3 = 0.

.. list-table:: Fitted coefficients
   :header-rows: 1

   * - L
     - g1
     - g3
     - word
   * - 2,048
     - 1.00066
     - -0.00005
     - ``0x00000801``
   * - 1,800
     - 1.20903
     - -0.02251
     - ``0xFFD209AC``
   * - 1,600
     - 1.46306
     - -0.06327
     - ``0xFF7E0BB4``
   * - 1,024
     - 3.27315
     - -0.72716
     - ``0xFA2F1A2F``
   * - 800
     - 5.25349
     - -2.19612
     - ``0xEE6E2A07``
   * - 512
     - 12.60756
     - -14.44337
     - ``0x8C7464DC``

At L = 2,048, g1 is 1.0007 rather than 1, because the host's window is the
symmetric Hann (its cosine period is L - 1 points), which the formula does not
model exactly. The word ``0x00000800`` (g1 = 1, g3 = 0) leaves d0 unchanged.
Below 500 points g3 passes -16 and is limited, so the correction loses
accuracy there. The residual of the cubic fit itself is below 3e-6 bin for
every length from 504 to 2,048 that is a multiple of 8.

The arithmetic is done on the shared multiplier, each product exact and then
shifted right with floor:

* ``s = (d0 x d0) >> 16``, unsigned Q1.16, 17 bits
* ``t = (g3 x s) >> 16``, signed Q5.11, 16 bits
* ``u = g1 + t``, signed, 17 bits, never overflowing
* ``d = (d0 x u) >> 11``, then limited to +-1.0, signed Q1.16, 18 bits

Measured accuracy
~~~~~~~~~~~~~~~~~

The accuracy test runs the model on the floating-point transform of a Hann
windowed cosine of length L, zero-padded to 2,048 points, scaled to a peak of
24,000 and rounded to 16-bit bins. It covers 41 offsets from -0.5 to 0.5 bin
at peaks near bins 211, 517 and 846, with start teeth from 150,000 to 190,000
and the phase of each tone set to the fraction of its true range. The table
gives the worst errors seen.

.. list-table:: Worst errors
   :header-rows: 1

   * - L
     - record position, d0 alone (bin)
     - fine position, corrected (bin)
     - record position, corrected (bin)
     - phase (turn)
     - range (cycle)
   * - 2,048
     - 0.00078
     - 0.00014
     - 0.00039
     - 0.00008
     - 0.00024
   * - 1,600
     - 0.15625
     - 0.00023
     - 0.00059
     - 0.00009
     - 0.00032
   * - 1,024
     - 0.34668
     - 0.00018
     - 0.00059
     - 0.00005
     - 0.00024

The test fails if, with the correction, the record position is off by more
than 0.001 bin, the phase by more than 0.0005 turn, or the range by more than
0.0005 cycle, for any of the three lengths. Most of the record's position
error is its own rounding to 1/1,024 bin.

The integer part of the range is right as long as the coarse delay is within
half a cycle, which at 194,000 teeth asks for a position within about 0.0026
bin. The fine position's worst error of 0.00023 bin leaves a margin of about 11
times for noise in real sweeps.

Position
--------

The fine position is ``k x 2^16 + d``, unsigned Q11.16 (27 bits). Since k is
1 to 1,023 and d is limited to +-1, it lies from 0 to 1,024. The record's
position is ``(fine + 32) >> 6``, unsigned Q11.10 (21 bits), rounded half up.

Phase reference
---------------

The transform of a windowed tone carries the phase of the window's centre,
(L - 1) / 2 points in, and one bin is 1/2,048 turn per point. The phase at the
first point is therefore

    phi0 = arg X[k] - d (L - 1) / 4,096 turns

In bits, with a = the CORDIC angle of bin k (Q0.20) and L taken as the 12-bit
``WINDOW_LENGTH`` field:

* ``c = (d x ((L - 1) mod 4,096)) >> 8``, Q0.20 turns, floor
* ``phi = (a - c) mod 2^20``, Q0.20 turns
* ``phase = ((phi + 8) >> 4) mod 2^16``, the record's Q0.16, rounded half up
  and wrapped to [0, 1)

Range
-----

The coarse delay in optical cycles of the first tooth is
``C = start_tooth x position / 1,024``, because two points per tooth make one
bin 1/1,024 cycle per tooth. We use the fine position:

* ``P = start_tooth x fine`` (exact, 47 bits)
* coarse integer ``Ci = P[45:26]``, coarse fraction ``Cf = P[25:10]`` (Q0.16)
* ``m = Ci + 1`` if ``Cf - phase >= 2^15``, ``Ci - 1`` if
  ``Cf - phase < -2^15``, else ``Ci``, which is the integer nearest
  ``C - phase``, halves rounded up
* range = ``m x 4,096 + (phase >> 4)``, unsigned Q20.12, or 0 if m is negative

The fraction of the range is the record's phase truncated to 12 bits. Ci
reaches 2^20 - 1 only with a zero fraction (``start_tooth`` at its maximum and
the position at 1,024), so m never exceeds 20 bits, and only the lower limit is
needed. m is -1 only for a delay below half a cycle whose phase is above one
half.

Widths and rounding
-------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - rounding or limit
   * - squared magnitude
     - unsigned 32 bits
     - exact
   * - CORDIC x and y
     - signed 21 bits, 3 guard bits
     - floor shifts, never overflowing
   * - CORDIC angle
     - unsigned Q0.20 turns
     - table rounded, sum modulo one turn
   * - d0
     - signed Q1.16, 18 bits
     - magnitude floored, limited to +-1
   * - g1, g3
     - signed Q5.11, 16 bits
     - set by the host
   * - d
     - signed Q1.16, 18 bits
     - floor at each product, limited to +-1
   * - fine position
     - unsigned Q11.16, 27 bits
     - exact
   * - record position
     - unsigned Q11.10, 21 bits
     - half up
   * - phase
     - unsigned Q0.16
     - half up, wrapped
   * - range
     - unsigned Q20.12, 32 bits
     - nearest integer, fraction truncated from the phase, 0 below zero

Pipeline
--------

The units run one after another under a sequencer. Cycle 0 is the cycle in
which ``transform_done`` is high.

.. list-table::
   :header-rows: 1

   * - cycles
     - step
   * - 1 to 6
     - search pipeline drains, result taken at cycle 6
   * - 7 to 9
     - reads of bins k-1, k, k+1
   * - 12 to 14
     - read data, ``estimator_release`` at cycle 15
   * - 15 to 68
     - CORDIC on the lower, upper and peak bins, 18 cycles each with the hand-over
   * - 69, 70
     - sums Q + R, abs(R - Q), then Q + 2 M + R
   * - 71 to 90
     - 17 division steps, then sign and limit
   * - 91 to 110
     - d0 squared, 18 steps
   * - 111 to 130
     - g3 s, 18 steps, and g1 + t
   * - 131 to 150
     - d0 u, 17 steps, then the limit
   * - 151 to 166
     - d (L - 1), 13 steps, fine position, phase
   * - 167 to 197
     - start tooth times the fine position, 28 steps, then the range
   * - 198
     - ``record_valid``

A record without a peak is valid 7 cycles after ``transform_done``. The
longest stages are the 32-bit compare of the peak search and the CORDIC's
shift and 21-bit add. The shift-and-add multiplier takes a 21-bit signed multiplicand and
up to 28 multiplier bits (the last step subtracts, as the top bit of a two's
complement multiplier weighs minus its power of two), with a 22-bit add a
cycle. A first synthesis of the estimator alone at the slow corner met 8.51 ns by its
own estimate of the layout and gave 6,783 cells, of which 1,017 are registers. That is above the plan's
estimate of 5,000, mainly because of the two exact squarers of the peak search.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - ``clk_core`` and its synchronized reset
   * - ``scan_en``
     - in
     - scan enable, passes the clock through the estimator gate
   * - ``clear``
     - in
     - synchronous abandon
   * - ``idle``
     - out
     - high while no estimate is running and no record is waiting
   * - ``window_length[11:0]``
     - in
     - ``WINDOW_LENGTH``, L
   * - ``interp_gain[31:0]``
     - in
     - ``INTERP_GAIN``, g1 and g3
   * - ``start_tooth[19:0]``
     - in
     - ``START_TOOTH``
   * - ``snoop_valid``, ``snoop_bin[10:0]``, ``snoop_real[15:0]``,
       ``snoop_imag[15:0]``
     - in
     - pass 11 points from the FFT, one a cycle at most, any order
   * - ``transform_done``
     - in
     - one-cycle pulse after the last pass 11 point
   * - ``exponent[4:0]``, ``teeth[10:0]``, ``sweep_flags[3:0]``
     - in
     - valid with ``transform_done``. ``sweep_flags[3]`` is not used.
   * - ``estimator_read_enable``, ``estimator_read_bin[10:0]``
     - out
     - set A read, registered
   * - ``estimator_read_data[31:0]``
     - in
     - bits 15:0 real, 31:16 imaginary, 5 cycles after the enable
   * - ``estimator_release``
     - out
     - one-cycle pulse, set A is free
   * - ``record_valid``, ``record_ready``
     - out, in
     - record handshake, ``record_valid`` held until taken
   * - ``record_teeth[10:0]``, ``record_exponent[4:0]``
     - out
     - ``teeth`` and ``exponent`` of the transform
   * - ``record_position[20:0]``
     - out
     - unsigned Q11.10 bins
   * - ``record_phase[15:0]``
     - out
     - unsigned Q0.16 turns
   * - ``record_range[31:0]``
     - out
     - unsigned Q20.12 cycles
   * - ``record_flags[3:0]``
     - out
     - ``sweep_flags[2:0]`` and ``no_peak`` in bit 3

The transform's point count is not needed, so the estimator has no port for it.
The configuration inputs are read while the estimate runs. They change only
while the chip is stopped, and the estimator is not idle while it works, so they
are steady whenever they are used.

Reset, clear and collisions
---------------------------

``rst_n`` empties the search, returns the sequencer to idle and clears every
register, including ``record_valid``. ``clear`` does the same at the clock edge
that samples it, except that the record fields and the intermediate results keep their
values (they are written again before use). It drops an estimate in progress
and a record that has not been taken, raises no release, and stops any read.
The FFT is cleared by the same signal, so it does not wait for the release.
A snoop point in the cycle of ``clear`` or of the result being taken is
discarded. The estimator needs one cycle of reset or clear.

``transform_done`` is taken only while the estimator is idle. The next
transform ends more than 11,000 cycles after the record is made, and the host
link takes a record in the cycle after it is offered, so the estimator is
always idle by then. A read port word that arrives outside the three expected
cycles cannot occur, because reads are issued only by the estimator.

Clock gating
------------

The estimator has one coarse clock gate, ``u_clock_gate_estimator``, an
instance of the ``clock_gate`` wrapper on the kit's ``sg13g2_slgcp_1`` cell
with its test pin on ``scan_en``. It clocks the datapath, the peak search and
the three arithmetic units on ``estimator_clock`` from the first snoop of the
FFT's last pass until the host link takes the record. The estimator works a
few hundred cycles a sweep, so the gate stops nearly all of its clock pin power
(``estimator`` row of the power table: 1,084 registers, 5.19 mW).

The enable is

    estimator_clock_enable = snoop_valid | snoop_window | (state != IDLE) | clear

``snoop_window`` is a register on ``clk``. A ``clear`` resets it, the first
``snoop_valid`` of the last pass sets it, and it falls in ``DRAIN``, from where
``state`` holds the enable until the record handshake returns the state to
``IDLE``. ``snoop_valid`` is a register of the FFT engine and ``clear`` is the
core's stop pulse, a gate after its run register, so every term is a register
or a few gates after one. The FFT engine has no separate indication of the
start of its last pass, and none is needed: ``snoop_valid`` marks the first
cycle of the last pass in which an estimator register can change, nine cycles
after the pass starts.

Registers behind the gate, 1,080 bits in the RTL:

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - bits
   * - sequence and datapath
     - ``drain_count``, ``peak_bin``, ``read_count``, ``gather_count``,
       ``read_pending``, the three bin words, the magnitudes, sums, offsets,
       gain, ``position_fine``, ``phase_fine``, ``coarse_integer``,
       ``coarse_difference`` and the three start pulses
     - 399
   * - record fields
     - ``record_teeth``, ``record_exponent``, ``record_position``,
       ``record_phase``, ``record_range``, ``record_flags``
     - 89
   * - peak search
     - every register of ``u_peak_search``
     - 371
   * - arithmetic units
     - every register of ``u_cordic``, ``u_divider`` and ``u_multiplier``
     - 221

The enable covers every cycle in which one of these registers loads a new
value in release 2.1, apart from the unread registers below. We checked each
group against the RTL.

- The sequence, datapath and record fields load only in a state other than
  ``IDLE``, or in ``IDLE`` with ``transform_done``. ``transform_done`` comes
  after the last snoop of the pass while ``snoop_window`` is still set. The
  start pulses and ``read_pending`` return to zero before the state does.
- The valid bits of the peak search follow ``snoop_valid`` and drain within
  five cycles, which ``DRAIN`` covers. ``best_bin`` and ``best_magnitude``
  change only on such a valid bit, at the end of ``DRAIN`` or on ``clear``.
- The arithmetic units run only after a start pulse and finish before the
  state moves on. A ``clear`` in ``IDLE`` resets their ``step`` counters, which
  a run leaves at their last count, so ``clear`` is a term of the enable.
- If the FFT finishes a transform while a record still waits for the host
  link, ``transform_done`` is missed as in release 2.1, and ``snoop_window``
  then stays set until the next ``clear``. The clock stays on, which keeps the
  function of 2.1.

The peak search's input pipeline loads the FFT's snoop outputs in every cycle,
and these change in every pass. Its data registers are unread until their next
load: each is read only by the next stage of the search or by the comparison
with the best bin, and both act only with the stage's valid bit, which is zero
while the gate is off. When the gate opens with ``snoop_valid``, the first
stage loads in that cycle with its valid bit, and each later stage reloads
before a valid point reaches it.

.. list-table::
   :header-rows: 1

   * - stage
     - registers unread until their next load
   * - input
     - ``point_bin``, ``point_real``, ``point_imag``
   * - partial products
     - ``partial_bin``, ``real_high_square``, ``real_low_square``,
       ``real_cross``, ``imag_high_square``, ``imag_low_square``,
       ``imag_cross``
   * - squares
     - ``square_bin``, ``real_square``, ``imag_square``
   * - magnitude, low half
     - ``half_bin``, ``magnitude_low``, ``real_square_high``,
       ``imag_square_high``
   * - magnitude, high half
     - ``magnitude_bin``, ``magnitude``

Every output of the estimator is the same as in release 2.1 in every cycle.

Registers kept on ``clk``:

.. list-table::
   :header-rows: 1

   * - registers
     - why
   * - ``state``
     - makes ``idle``, which the core reads, and the enable
   * - ``estimator_read_enable``, ``estimator_read_bin``,
       ``estimator_release``
     - request, address and release that drive the FFT engine's set A port
       (H1)
   * - ``record_valid``
     - handshake with the host link (H1)
   * - ``snoop_window``
     - the gate's own enable register

The record fields are data, not a handshake. They change only inside the
window and hold still while ``record_valid`` is high, so they sit behind the
gate. The estimator's three reads of set A and the release fall in ``DRAIN``,
``READ`` and ``GATHER``, inside the window.

The idle state in which the gate must be off is ``idle`` high (``state`` is
``IDLE``) with ``snoop_window``, ``snoop_valid`` and ``clear`` low. It holds
through passes 1 to 10 of every transform and between records. A gated
register sees no clock edge while ``rst_n`` is held low, so a bench must give
``rst_n`` a falling edge for the asynchronous reset to act.

Verification
------------

The unit bench drives the RTL from vectors that the model writes: each case
holds the configuration, the 2,048 bins, the transform's fields and the
expected record. The bench sends the bins as snoop points in pass 11 write
order (both halves, with gaps in some cases, and ``transform_done`` in the
same cycle as the last point in some), serves reads from a behavioural set A
with the 5-cycle latency, and overwrites set A at the release. It checks every
record field, the single release, that no read follows the release, that the
record is held while ``record_ready`` is low, that it comes at most 300 cycles
after ``transform_done``, and that ``clear`` during the search drain or after the
reads, or ``rst_n`` during the division, gives no record and leaves the next
case right. The cases include tones
at L = 2,048, 1,800, 1,600, 1,024 and random lengths, peaks at bins 1 and
1,023 beside a large DC or Nyquist bin, no peak, ties at full scale, random
bins, both gain limits, a negative range, the largest start tooth, a zero
window length and a position exactly halfway between two record steps.
