Callanish-ADM specification
===========================

Callanish-ADM is the ranging processor of a comb-referenced FMCW absolute
distance meter. A dual 14-bit ADC delivers two channels at 50 MSPS on one DDR
bus: the target interferometer and a marker pulse for each comb tooth that the
swept laser passes. For every laser sweep the chip resamples the target onto a
uniform optical-frequency axis, two points per tooth, windows it, transforms it
with a 2,048-point block-floating-point FFT, finds and interpolates the peak,
takes its phase, and sends one 16-byte range record over the host link. The
chip is built in IHP SG13G2 with the kit's standard cells, SRAMs and I/O cells.
One layout is signed off at two speed grades, 117.5 MHz (8.51 ns) and 125 MHz
(8.0 ns), at the slow corner (1.08 V, 125 C).

What is seen at the pins and registers is in the interface note. This document
gives the design behind them: units, pipelines, memories, number formats,
clocks and resets, floorplan and the budgets that set them.

The design has one level, ``callanish``, flat and with its pad ring. The top
module is ``callanish_chip`` (pads), which holds ``callanish_core``. There is no
hardened partition, so flat timing across a hierarchy does not apply.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - ``adc_capture``
     - ``adc_clk``
     - DDR capture on the opposite edge, one 32-bit word per sample pair,
       write side of the capture FIFO, synchronized ``sweep_sync`` flag
   * - ``capture_reader``
     - ``clk_core``
     - Gray pointers, overflow flag, marker look-ahead stream and target lag
       stream through port B
   * - ``marker_detector``
     - ``clk_core``
     - threshold, pulse moments, centroid by iterative division, timestamps
   * - ``resampler``
     - ``clk_core``
     - tooth count, two points per tooth, Farrow filter with ``FARROW_TAPS``
       taps, Hann window, 16-bit points into the input buffer
   * - ``fft_engine``
     - ``clk_core``
     - 11 constant-geometry radix-2 DIF passes, one butterfly a cycle, block
       floating point
   * - ``estimator``
     - ``clk_core``
     - peak search during pass 11, three-bin interpolation, CORDIC phase,
       range
   * - ``host_link``
     - ``link_clk`` at the pins, ``clk_core`` behind
     - framing, registers, table loads, range records
   * - ``jtag_tap``
     - ``jtag_tck``
     - IEEE 1149.1 controller, IDCODE, BYPASS, test mode and BIST registers
   * - ``mbist``
     - ``clk_core``
     - March C- on all 13 SRAMs at once
   * - ``clock_reset``
     - all
     - core/4 divider, test-mode clock muxes, reset synchronizers

Capture words
-------------

``adc_capture`` writes one word per ADC clock cycle into the capture FIFO:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - target sample, captured on the falling edge after the rising edge that
       launched it
   * - 27:14
     - marker sample, captured on the rising edge after the falling edge that
       launched it
   * - 28
     - sweep start: the first word after a rising edge of the synchronized
       ``sweep_sync``
   * - 31:29
     - zero

Internal streams
----------------

Every stream below is a valid and ready pair in the ``clk_core`` domain. A word
moves in a cycle in which both are high. A stream with no ready signal is
always accepted.

.. list-table::
   :header-rows: 1

   * - stream
     - from, to
     - fields
   * - marker samples
     - ``capture_reader`` to ``marker_detector``, no ready
     - ``marker_sample[13:0]``, ``marker_sweep_start``
   * - target samples
     - ``capture_reader`` to ``resampler``, with ready
     - ``target_sample[13:0]``, ``target_sweep_start``
   * - marker events
     - ``marker_detector`` to ``resampler``, with ready
     - ``event_kind`` (0 tooth, 1 sweep start), ``event_time[23:0]``
       (sample index since the sweep start, unsigned Q16.8)
   * - marker horizon
     - ``marker_detector`` to ``resampler``, a level
     - ``horizon_index[15:0]``: every tooth event still to come in this sweep
       has a time at or above this sample index
   * - points
     - ``resampler`` to ``fft_engine``, with ready
     - ``point_value[15:0]`` (signed Q1.15), ``point_index[10:0]``
   * - sweep end
     - ``resampler`` to ``fft_engine``, with ready
     - ``point_count[11:0]`` (P = 2K), ``teeth[10:0]`` (K), ``sweep_flags``
   * - spectrum
     - ``fft_engine`` to ``estimator``
     - pass 11 write snoop (bin, value) and a read port on set A
   * - record
     - ``estimator`` to ``host_link``, with ready
     - the record fields of the interface note

The target stream lags the marker stream. The capture reader never lets the
marker read pointer run more than 255 words ahead of the target read pointer,
and the FIFO frees a word only when its target sample has been read.

SRAM wrappers
-------------

Every SRAM stands behind a wrapper that registers address, data and control at
its inputs and registers ``DOUT`` at once, with no logic in between.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - c
     - the unit drives ``enable``, ``write``, ``address`` and ``write_data``
   * - c+1
     - the wrapper's input register holds them, and the SRAM is clocked at the
       end of this cycle
   * - c+2
     - ``DOUT`` is sampled into the wrapper's output register at the end of
       this cycle
   * - c+3
     - ``read_data`` is valid

So a read issued in cycle c is seen in cycle c+3, and a write issued in cycle c
has been done at the end of cycle c+1. ``A_DLY`` and ``B_DLY`` are tied high,
and the bit masks are all ones.

.. list-table:: ``sram_1p_512x32``
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``clock``
     - in
     - ``clk_core``
   * - ``enable``, ``write``, ``address[8:0]``, ``write_data[31:0]``
     - in
     - functional access
   * - ``read_data[31:0]``
     - out
     - registered ``DOUT``
   * - ``bist_enable``
     - in
     - selects the BIST port; changed only while ``enable`` is low
   * - ``bist_access``, ``bist_write``, ``bist_address[8:0]``,
       ``bist_write_data[31:0]``
     - in
     - BIST access, registered in the wrapper like the functional one

.. list-table:: ``sram_2p_256x32``
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``write_clock``
     - in
     - ``adc_clk``, replaced by ``core_clock`` while ``bist_clock_select`` is
       set (a clock mux in the wrapper)
   * - ``core_clock``
     - in
     - ``clk_core``, clocks port B
   * - ``bist_clock_select``
     - in
     - static, set only with capture off
   * - ``write_enable``, ``write_address[7:0]``, ``write_data[31:0]``
     - in
     - port A, write only in function
   * - ``read_enable``, ``read_address[7:0]``, ``read_data[31:0]``
     - in, out
     - port B, read only in function
   * - ``bist_enable``, ``bist_a_*``, ``bist_b_*``
     - in
     - BIST access to both ports, on ``core_clock``; ``bist_b_read_data``
       is ``read_data``, port A's read data is ``bist_a_read_data[31:0]``

.. list-table:: Memories
   :header-rows: 1

   * - order in BIST status
     - instance
     - macro
     - use
   * - 0
     - ``u_capture``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - capture FIFO
   * - 1 to 4
     - ``u_bank_a0`` to ``u_bank_a3``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - FFT set A
   * - 5 to 8
     - ``u_bank_b0`` to ``u_bank_b3``
     - same
     - FFT set B
   * - 9, 10
     - ``u_input0``, ``u_input1``
     - same
     - input buffer, points 0 to 1,023 and 1,024 to 2,047
   * - 11
     - ``u_twiddle``
     - same
     - twiddle table
   * - 12
     - ``u_window``
     - same
     - window table

The other wrappers are ``clock_gate`` (``sg13g2_slgcp_1``, test enable on
``scan_en``), ``clock_mux`` (``sg13g2_mux2_1`` kept), ``sync_2ff`` (two flops)
and ``reset_sync`` (asynchronous assertion, two-flop release, bypassed to the
pin in test mode).

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - ADC samples
     - signed 14 bits
   * - marker timestamps
     - unsigned Q16.8 sample index from the sweep start
   * - resampled, windowed points
     - signed Q1.15
   * - FFT points
     - 16-bit real and imaginary parts, signed, with a block exponent
   * - twiddles
     - signed Q1.15 cosine and negative sine
   * - window coefficients
     - unsigned Q0.16

.. include:: spec/units.rst

RTL freeze
----------

The RTL was frozen at commit 1f5fb2d, after the first full pass to GDS and
sign-off. From then on an RTL change needs a reason from a report, a review or
a failing test, and the commit that makes it names that reason.
