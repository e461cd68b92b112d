FFT engine
==========

The FFT engine transforms each sweep's 2,048 real points into 2,048 complex
bins with a block exponent. It is a constant-geometry radix-2
decimation-in-frequency FFT of 11 passes. Each pass does 1,024 butterflies, one
a cycle, reading two points from one set of four banks and writing two points
to the other set while it reads one twiddle. A pass starts after the last write
of the pass before, because its input shift depends on the largest output of
that pass. A whole transform takes 11,352 cycles, and each pass's turnaround is
10 cycles in pass 1 and 9 in passes 2 to 11.

Every bin and exponent is defined bit for bit by the FFT model (function
``fft``), and the RTL is checked against it. The twiddle table that the host
loads is made by function ``twiddle_table`` of the twiddle model.

Transform
---------

Pass s (1 to 11) reads points n and n + 1,024 and writes the sum to point 2n
and the twiddled difference to point 2n + 1, for n from 0 to 1,023 in order.
Point address a sits in bank {a[10], a[0]} of a set at word a[9:1]. The two
points that a butterfly reads are then in banks {0, n[0]} and {1, n[0]} at the
same word n[9:1], and the two it writes are in banks {n[9], 0} and {n[9], 1} at
the same word n[8:0]. Sums always go to banks 0 and 2, differences to banks 1
and 3.

.. list-table::
   :header-rows: 1

   * - pass
     - reads
     - writes
   * - 1
     - input buffer
     - set A
   * - 2, 4, 6, 8, 10
     - set A
     - set B
   * - 3, 5, 7, 9, 11
     - set B
     - set A

The writes of pass s rotate the address bits one place to the left, so after
11 passes the rotation is complete and set A holds the result of an in-place
decimation-in-frequency FFT, in bit-reversed order. The point at address a is
bin k = bitrev11(a). Bins are counted in natural frequency order, with bin k at
k / 2,048 of the point rate.

The twiddle of butterfly n in pass s is W^e with W = exp(-2 pi i / 2,048) and

    e = n AND (1,024 - 2^(s-1))

that is n[9:0] with its s - 1 low bits cleared. Pass 1 uses e = n, and pass 11
uses e = 0 for every butterfly. The table holds exponents 0 to 511. For e from
512 to 1,023 we read table word e - 512 and turn the difference by -i before
the multiply, since W^(e+512) = -i W^e.

Number formats and arithmetic
-----------------------------

Points are 16-bit signed real and imaginary parts, real in bits 15:0 of a bank
word and imaginary in bits 31:16. A twiddle word holds cos in bits 15:0 and
-sin in bits 31:16, signed Q1.15, so the table value is (w_r, w_i) with
W^e = (w_r + i w_i) / 32,768.

A butterfly with input shift h computes, for its inputs a and b:

#. a' and b' are a and b with each part shifted right by h bits, rounded to
   nearest with ties to even. The arithmetic shift gets bit 0 AND bit 1 added
   for h = 1, and bit 1 AND (bit 0 OR bit 2) for h = 2.
#. The sum is a' + b', part by part, kept in 16 bits.
#. The difference is d = a' - b'. If e is 512 or more, d is replaced by
   (d_i, -d_r), which is -i d.
#. With the twiddle (w_r, w_i) of table word e mod 512:
   k1 = w_r (d_r + d_i), k2 = d_r (w_i - w_r), k3 = d_i (w_r + w_i).
#. The product is re = (k1 - k3 + 2^14) >> 15 and im = (k1 + k2 + 2^14) >> 15,
   each arithmetic shifts (so rounding is half up), then saturated to
   [-32,768, 32,767].

Ties to even in the input shift keep the rounding unbiased. Round half up there
left an error of up to 10 LSB near bin 0 in the model, against the figures
under *Block floating point* now.

Block floating point
--------------------

Every output part v is given a class. It is 2 if v is outside
[-16,384, 16,383] (bits 15 and 14 differ), 1 if it is outside [-8,192, 8,191]
(bits 14 and 13 differ), and 0 otherwise. The input shift of a pass is the largest class among all
the outputs of the pass before. For pass 1 it is the largest class among the
input points, counted over the points that the engine took since the previous
sweep end, clear or reset. These are the points 0 to P - 1 of the sweep, which
are the only points the model looks at. The exponent is the sum of the 11
shifts, 0 to 22, and a bin's value is its 16-bit value times 2^exponent.

After the shift every input part lies in [-8,192, 8,192], so the sum lies in
[-16,384, 16,384] and fits. The difference has magnitude at most 16,384 sqrt 2,
and with a table made by the twiddle model (the magnitude of W within 2^-15 of 1) the product
cannot pass 23,171, so saturation only acts with other table contents.

The difference is at most 2 sqrt 2 times the largest input part, which is why
a class of 0 (parts within 8,192) needs no shift and the largest class needs 2
bits. We measured the model against a double-precision DFT on 30,000 real
cosines over all 2,048 points, of random amplitude from 200 to 32,767, random
phase and random frequency, a quarter of them on integer bins (the FFT unit
tests' ``tone_survey.py``, seeds 4 to 6). The largest error on any bin was
6.15 LSB of the block exponent, 218 tones exceeded 4.0 LSB, and the largest
rms error over one tone's bins was 2.03 LSB. For such tones we take 6.5 LSB
and 2.1 LSB rms as the bounds, from this measurement and not from a proof.

Pipeline
--------

Cycles are counted from the one in which the sequencer holds slot n of a pass.
Memory requests leave the engine from registers, and read data comes from the
wrapper's output register.

.. list-table::
   :header-rows: 1

   * - cycle
     - butterfly n
   * - u
     - bank or input buffer read request into the port registers
   * - u + 1
     - request driven to the wrappers, twiddle address into its port register
   * - u + 2
     - wrapper input register, SRAM read, twiddle request driven
   * - u + 3
     - ``DOUT`` registered in the wrapper
   * - u + 4
     - bank select and input shift into the butterfly input register, with the
       rounding bit of each part beside it
   * - u + 5
     - sum, difference and its turn by -i, data pre-add d_r + d_i, each with the
       rounding bits of its operands; twiddle pre-adds w_i - w_r and w_r + w_i
   * - u + 6, u + 7
     - three 16 x 17 multiplies, each as three 16 x 6 partial products (the
       multiplier cut at bits 5 and 11) and then their aligned sum
   * - u + 8
     - post-adds, rounding and saturation into the output registers, write
       request into the port registers
   * - u + 9
     - write driven to the wrappers; output class taken; pass 11 snoop
   * - u + 10
     - wrapper input register, SRAM write

A ten-cycle budget would give the pre-adds a cycle of their own. We moved the
data pre-add into the add cycle as one four-operand sum,
(a'_r + a'_i) - (b'_r + b'_i), and the input shift into the select cycle, which
saves one cycle of turnaround. The twiddle pre-adds need no cycle of their own,
since the twiddle is read a cycle later than the points and its data arrives in
cycle u + 5.

The select cycle carries the bank words from both rows of banks to the
butterfly, so it holds little logic:

* the rounding bit of the input shift is registered beside the shifted part and
  added in the next cycle, as a carry into the sums and differences (a
  subtrahend m with rounding bit r enters as the inverse of m and of r), so no
  carry chain lies in the select cycle
* the multiplexer that picks the input buffer or a bank set is driven by flops
  beside it that copy the pass-wide selects a cycle late, which is exact because
  those change only in slot 0 of a pass
* the odd and even words are chosen last, since that select changes every cycle
* a point at or above P is set to zero after the input shift (the shifted value
  of zero is zero), so its select meets only the register input

Turnaround and transform length
-------------------------------

The last read of pass s reaches its SRAM in cycle 1,025 of the pass (slot 1,023
plus two) and the last write in cycle 1,033, so the turnaround, last read to
last write with both SRAM cycles counted, is 9 cycles. In pass 1 the last input
word is read in slot 1,022 for butterflies 1,022 and 1,023, which makes it 10
cycles. The first read of the next pass is issued in slot 1,032 and reaches its
SRAM in cycle 1,034, after the last write. Each pass therefore takes 1,032
cycles, and a transform 11 x 1,032 = 11,352 cycles from the SRAM cycle of its
first read to that of its last write, both counted. The limit is
11 x (1,024 + 10) = 11,374.

The shift of a pass is set in its slot 1. The last output class of the pass
before is taken in cycle 1,032 of that pass, and the first butterfly of the new
pass reaches the input shift in cycle 1,036.

Input buffer
------------

``u_input0`` holds points 0 to 1,023 and ``u_input1`` points 1,024 to 2,047,
two points a word, with point 2w of that half in bits 15:0 and point 2w + 1 in
bits 31:16.

Pass 1 reads word w of both halves in slot 2w, which gives the points of
butterflies 2w and 2w + 1. The odd butterfly takes the upper halves from a
register one cycle later. A point at or above P (``point_count``) is replaced
by zero at the select, so stale words never reach the transform. Pass 1 takes
no more input reads after slot 1,022.

Points from the resampler go into a one-point holding register (``point_ready``
is high while it is empty) and from there into the buffer. Each point rewrites
its whole word. The other half is taken from the last word written when that
was the same word, and is zero otherwise. A point thus needs its partner in the
same word to arrive next to it, in either order, which the resampler's two
points a tooth do. A held point is written when all of these hold:

* no input read is being issued in that cycle, so during pass 1 writes take the
  odd slots
* pass 1 of the transform being started has issued its read of that word, or no
  transform is waiting for or in its pass 1 reads

The second rule keeps the next sweep's points behind pass 1. Pass 1 reads two
points a cycle on average, so points arriving in order are never held by it.

Sweep end and hand-off
----------------------

A sweep end is taken only in a cycle with no point on offer and none held, so
every point of the sweep is in the buffer first. The resampler may offer the
last point and the sweep end together. If the engine is idle and set A is free,
the transform starts. The sweep's ``point_count``, ``teeth`` and
``sweep_flags`` are kept, and the first input read reaches its SRAM in the
third cycle after the one in which the sweep end was taken. Otherwise the sweep
is dropped and ``sweep_dropped`` is high for one cycle. In both cases the input
class and the word merge start afresh for the next sweep.

Estimator interface
-------------------

During pass 11 each butterfly's two outputs are shown on the snoop in the cycle
that their write is driven, 1,024 cycles in all:

* ``snoop_bin`` is the natural-order bin of the sum, bitrev11(2n), always
  below 1,024, with ``snoop_real`` and ``snoop_imag``
* ``snoop_upper_real`` and ``snoop_upper_imag`` are bin ``snoop_bin`` + 1,024,
  the difference output

The snoop thus carries every output point, in bit-reversed order of n, two a
cycle. ``transform_done`` is high for one cycle, the cycle after the last
snoop, which is also the SRAM cycle of the last write. From that cycle
``exponent``, ``transform_point_count``, ``transform_teeth`` and
``transform_sweep_flags`` hold the transform's values, and set A belongs to the
estimator until it pulses ``estimator_release``.

While set A is held, a read of bin k in cycle c (``estimator_read_enable`` and
``estimator_read_bin``) returns the bin's word in ``estimator_read_data`` in
cycle c + 5. The read may start in the cycle of ``transform_done``, and one can
be issued every cycle. Reads while set A is not held are ignored. A sweep end
that arrives while set A is held is dropped, so the next pass 1 never writes
set A before the release.

Status and cycle counts
-----------------------

``idle`` is high when the engine is out of reset, no transform is running, set A
is not held and no point is waiting. The stopped condition of the chip uses it.

``fft_cycles`` and ``turnaround_cycles`` are measured on the last completed
transform and hold until the next one completes. ``fft_cycles`` counts from the
cycle the first read of pass 1 is driven to the cycle the last write of pass 11
is driven, both included. ``turnaround_cycles`` is the largest over the 11
passes of the count from the last read driven in the pass to its last write,
both included. Both are counts of real events in the sequencer, not constants,
and they equal the counts at the SRAMs. We expect 11,352 and 10. The host link
shows them as the read-only register ``FFT_STATS`` (0x0B).

.. list-table:: ``FFT_STATS``
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - ``fft_cycles`` of the last transform
   * - 19:16
     - ``turnaround_cycles`` of the last transform

Clear and reset
---------------

``clear`` is synchronous. In the cycle it is high the engine issues no memory
request, and a point or sweep end whose handshake falls in that cycle is
discarded. At the end of the cycle the running transform is abandoned with no
``transform_done``, set A is released, the held point is dropped, and the input
class and word merge start afresh. ``idle`` is high in the next cycle. The
cycle counts of the last completed transform are kept.

``rst_n`` does the same and also clears the cycle counts, the exponent and the
kept sweep fields. While it is low and in the first cycle after it rises,
``point_ready`` and ``sweep_end_ready`` are low. Neither clears the memories:
stale words in the input buffer are covered by the zero substitution.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - point write and pass 1 read in one cycle
     - the read goes first, the write waits for an odd slot
   * - point for a word that pass 1 has not read
     - held, ``point_ready`` low, until the read is issued
   * - point and sweep end offered together
     - the point is taken first, the sweep end after it is written
   * - sweep end while a transform runs
     - dropped, ``sweep_dropped`` pulse
   * - sweep end while set A is held
     - dropped, ``sweep_dropped`` pulse
   * - estimator read while set A is not held
     - ignored, no memory access
   * - ``estimator_release`` while set A is not held
     - ignored
   * - ``clear`` with any of the above
     - ``clear`` wins

Ports
-----

Memory ports follow the SRAM wrapper contract and are driven from registers.
All ports are on ``clk``; the registers behind the butterfly gate run on its
gated branch of ``clk`` (see Clock gating).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - core clock, synchronized reset
   * - ``scan_en``
     - in
     - scan enable, passes the clock through the butterfly gate
   * - ``clear``
     - in
     - abandon all work and return to idle
   * - ``point_valid``, ``point_ready``, ``point_value[15:0]``,
       ``point_index[10:0]``
     - in, out, in, in
     - points stream from the resampler
   * - ``sweep_end_valid``, ``sweep_end_ready``, ``point_count[11:0]``,
       ``teeth[10:0]``, ``sweep_flags[3:0]``
     - in, out, in, in, in
     - sweep end stream from the resampler
   * - ``sweep_dropped``
     - out
     - one-cycle pulse for a dropped sweep
   * - ``input0_*``, ``input1_*``
     - out, in
     - input buffer ports (enable, write, address, write data, read data)
   * - ``bank_a0_*`` to ``bank_a3_*``, ``bank_b0_*`` to ``bank_b3_*``
     - out, in
     - bank ports
   * - ``twiddle_enable``, ``twiddle_address[8:0]``, ``twiddle_read_data[31:0]``
     - out, out, in
     - twiddle table read port
   * - ``snoop_valid``, ``snoop_bin[10:0]``, ``snoop_real[15:0]``,
       ``snoop_imag[15:0]``, ``snoop_upper_real[15:0]``,
       ``snoop_upper_imag[15:0]``
     - out
     - pass 11 outputs
   * - ``transform_done``, ``exponent[4:0]``, ``transform_point_count[11:0]``,
       ``transform_teeth[10:0]``, ``transform_sweep_flags[3:0]``
     - out
     - end of transform and its record fields
   * - ``estimator_read_enable``, ``estimator_read_bin[10:0]``,
       ``estimator_read_data[31:0]``
     - in, in, out
     - set A read port by natural-order bin, 5 cycles
   * - ``estimator_release``
     - in
     - set A given back
   * - ``idle``
     - out
     - engine idle
   * - ``fft_cycles[13:0]``, ``turnaround_cycles[3:0]``
     - out
     - cycle counts of the last transform

Clock gating
------------

The engine has one coarse clock gate, ``u_clock_gate_butterfly``, an instance
of the ``clock_gate`` wrapper on the kit's ``sg13g2_slgcp_1`` cell with its
test pin on ``scan_en``. It clocks the butterfly, the slot and pass counters
and the control pipeline on ``butterfly_clock``. The engine is busy for
11,352 of about 25,000 cycles of a sweep and idle during table loads, so the
gate stops about half of its clock pin power (``fft_engine`` row of the power
table: 1,084 registers, 6.45 mW). The intake, set A's port, the estimator's
read path and the hand-off registers stay on ``clk``, as review finding H1
requires, since points, estimator reads, releases and clears arrive while no
transform runs.

The enable is

    butterfly_clock_enable = sweep_start | running | (valid_pipe != 0)

It is made in ``u_sequencer`` from the registers ``running`` and
``valid_pipe`` and from ``sweep_start``, which is a few gates after the
resampler's stream registers and the engine's own ``busy``, ``set_a_held`` and
``point_held``. ``running`` and ``valid_pipe`` are the gate's own enable
registers and stay on ``clk``.

Registers behind the gate, 848 bits in the RTL (``snoop_bin[10]`` is a
constant zero):

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - bits
   * - pass and slot counters
     - ``stage``, ``pass_one``, ``last_pass``, ``slot``
     - 17
   * - control pipeline
     - ``butterfly_pipe[1:8]``, ``zero_pipe[1:4]``, ``rotate_pipe``
     - 92
   * - set B port and twiddle port
     - ``set_b_enable``, ``set_b_write``, ``set_b_address``,
       ``twiddle_enable``, ``twiddle_address``
     - 24
   * - block exponent
     - ``pass_shift``, ``exponent``, ``large_seen``, ``medium_seen``
     - 9
   * - snoop bin
     - ``snoop_bin``
     - 11
   * - cycle counts
     - ``cycle_count``, ``turnaround_count``, ``turnaround_worst``,
       ``fft_cycles``, ``turnaround_cycles``
     - 40
   * - butterfly
     - every register of ``u_butterfly`` and its three multipliers
     - 655

The enable covers every cycle in which one of these registers loads a new
value in release 2.1, apart from the registers listed below as unread. We
checked each group against the RTL.

- The counters change only on ``sweep_start``, in a pass end or while
  ``running`` is set. A ``clear`` leaves them as they are.
- ``set_b_*`` and ``twiddle_enable`` are set only by an issue or a write, which
  need ``running`` or a bit of ``valid_pipe``, and fall to zero in the cycle
  after. That cycle still has a bit of ``valid_pipe`` set or ``running``
  high.
- The block exponent loads on ``sweep_start``, in slot 1 of a pass or on
  ``valid_pipe[9]``.
- ``turnaround_worst``, ``fft_cycles`` and ``turnaround_cycles`` load on
  ``sweep_start``, on ``last_write_drive`` or on ``final_write_drive``. The two
  drives are high only in a cycle with ``valid_pipe[9]`` set.
- ``clear`` changes no gated register while the engine is idle, so it needs no
  term of its own. In a transform it arrives while ``running`` is still set.

Registers that are unread until their next load may differ from release 2.1
while the gate is off, and we list them here. Each is either a stage of the
butterfly or control pipeline, whose value is used only for a butterfly that
the valid bits carry, or a counter that is loaded afresh before it is next
read.

.. list-table::
   :header-rows: 1

   * - register
     - why it is unread until its next load
   * - ``butterfly_pipe[1:8]``, ``zero_pipe[1:4]``, ``rotate_pipe``
     - they shift on after the last butterfly. Their readers are the butterfly,
       ``twiddle_address``, ``snoop_bin`` and port writes gated by
       ``valid_pipe[8]``, and no butterfly reaches a stage before that stage
       has reloaded behind it.
   * - every register of ``u_butterfly``
     - stages of the datapath. ``set_b_local`` loads 1 in the first cycle after
       reset in 2.1 but only at the next transform here. ``held_point_a`` and
       ``held_point_b`` follow the input buffer's read data. The outputs,
       ``sum_data`` and ``product_data``, are read by the banks only on a write
       and by the estimator only with ``snoop_valid``.
   * - ``twiddle_address``
     - read by the twiddle table only with ``twiddle_enable``. It differs only
       after a ``clear`` in a pass that uses twiddles.
   * - ``snoop_bin``
     - read by the estimator only with ``snoop_valid``, which follows a write of
       the last pass.
   * - ``cycle_count``
     - counts on to its limit in 2.1. It is read only by ``final_write_drive``
       and is cleared by ``sweep_start`` before that.
   * - ``turnaround_count``
     - counts on to 15 in 2.1. It is read only in a cycle with
       ``last_write_drive`` or ``final_write_drive`` and is set to 1 by the
       first read of a transform before that.

While the gate is off, the outputs ``snoop_bin``, ``snoop_real``,
``snoop_imag``, ``snoop_upper_real``, ``snoop_upper_imag``, the banks'
``write_data`` and ``twiddle_address`` may therefore differ from release 2.1.
Nothing reads them without its valid, enable or write bit, and every other
output is the same in every cycle.

Registers kept on ``clk``:

.. list-table::
   :header-rows: 1

   * - registers
     - why
   * - all of ``u_intake``
     - the next sweep's points and ``intake_clear`` arrive while no transform
       runs (H1)
   * - ``set_a_enable``, ``set_a_write``, ``set_a_address``,
       ``estimator_bank_pipe``, ``estimator_read_data``
     - the estimator reads set A after the transform (H1)
   * - ``active``, ``busy``, ``set_a_held``, ``snoop_valid``,
       ``last_write_drive``, ``final_write_drive``, ``transform_done``,
       ``sweep_dropped``
     - hand-off, done and held flags that the estimator, the resampler and
       ``clear`` act on outside a transform (H1)
   * - ``transform_point_count``, ``transform_teeth``,
       ``transform_sweep_flags``
     - transform latches that the estimator reads after the transform (H1)
   * - ``running``, ``valid_pipe``
     - the gate's own enable registers

The idle state in which the gate must be off is ``busy`` low with no sweep end
accepted in the cycle (``sweep_start`` low). It covers the engine's ``idle``
state and the time set A is held for the estimator. Since ``busy`` falls one
cycle after the last write, ``running`` and ``valid_pipe`` are then already
zero.

A gated register sees no clock edge while ``rst_n`` is held low, so a bench
must give ``rst_n`` a falling edge for the asynchronous reset to act.

Verification
------------

The unit bench drives the engine with behavioural SRAM wrappers of three cycles
read latency, whose data out turns to noise in every cycle without a read. Nine
transforms from the model's vectors cover tones, noise, full-scale squares, an
impulse of -32,768, P of 0, 2, 1,024, 1,600, 1,800, 2,000 and 2,048, a random
twiddle table, a sweep streamed during the transform before it (once in
reverse order, so points wait for pass 1), drops while running and while set A
is held, a clear and a reset in mid-transform, and points offered in the first
cycle after the reset. For each transform the bench checks every bin on the
snoop and through the estimator port in random order, the exponent and record
fields, that pass 1 starts within 16 cycles, and the two cycle counts against
its own count of SRAM cycles.

A second bench runs 6,000 sets of random and extreme operands through the
butterfly, 195 of them saturating, against the model. A model test compares
the model with a double-precision DFT.

.. list-table::
   :header-rows: 1

   * - result
     - measured
     - limit
   * - bins and exponent, 9 transforms
     - bit-exact
     - bit-exact
   * - transform length
     - 11,352 cycles
     - 11,374
   * - turnaround, pass 1
     - 10 cycles
     - 10
   * - turnaround, passes 2 to 11
     - 9 cycles
     - 10
   * - pass 1 start after the sweep end
     - 3 cycles
     - 16
   * - butterfly vectors
     - 6,000 of 6,000
     -
   * - model error against a DFT, 30,000 tones
     - 6.15 LSB largest, 2.03 LSB rms largest
     - 6.5 LSB, 2.1 LSB rms
   * - model error against a DFT, the model test's five tones
     - within 4.0 LSB and 1.0 LSB rms
     - 4.0 LSB, 1.0 LSB rms
