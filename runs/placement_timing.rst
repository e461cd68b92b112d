Placed timing and the RTL fixes it called for
=============================================

These runs are ``make place`` followed by ``make check``, which times the
placed design at the slow corner in function mode with ideal clocks, the SDC's
0.25 ns uncertainty and 5% derates, and wires estimated from the placement. No
timing repair runs before this report, so the figures judge the RTL and the
floorplan alone.

Host outputs through the scan path
----------------------------------

The first placed runs failed output setup on ``host_out_data`` by 21.6 ns,
later 16.8 ns after routing. The chain ends were joined to kept scan-out
buffers whose inputs were tied low in the RTL, and synthesis had folded the
constant into the output mux. Driving each buffer from ``scan_in`` kept the mux,
but the synthesized mux still had a consensus term that case analysis on the
test mode could not block. The host outputs now pass through kept
``sg13g2_mux2_1`` cells, and the scan path is no longer timed in function or
BIST. The reset bypass in ``reset_sync`` had the same fault (the raw pin reached
every domain reset in function, seen by the crossing check) and got the same
fix.

Long paths in the estimator and the FFT
---------------------------------------

With the host outputs fixed, the placed report showed the estimator's peak
search:

.. code-block:: text

   u_core/u_estimator/u_peak_search/magnitude[31]$_DFF_PN0_/D   7.87   9.30   -1.43 (VIOLATED)
   u_core/u_estimator/u_peak_search/imag_high[21]$_DFF_PN0_/D   7.63   7.81   -0.17 (VIOLATED)
   u_core/u_fft_engine/u_butterfly/u_multiply_imag/partial_high[23]$_DFF_PN0_/D   7.91   7.96   -0.05 (VIOLATED)

The 32-bit sum of the two squares sat in one stage, and each square was built
from 16 x 8 partial products. The squares now come from 8 x 8 byte products and
the sum is split at bit 16 over two stages with the carry registered. The FFT
multiplies take three 16 x 6 partial products in their first stage. A change to
the FFT's select stage then exposed that stage's own carry chain, across banks
up to 1.5 mm apart (``a_real[15]`` at -1.78 ns). Its rounding bit is now
registered beside the shifted value and added as a carry in the next cycle.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - worst endpoint
   * - host outputs on a synthesized mux
     - -21.56
     - -168.95
     - ``host_out_data[*]``
   * - kept output multiplexers
     - -1.43
     - -5.82
     - ``u_peak_search/magnitude[31]``
   * - peak search and multiplies split
     - -1.78
     - -16.46
     - ``u_butterfly/a_real[15]``
   * - rounding carried to the add cycle
     - 0.00 (worst +0.47)
     - 0.00
     - ``u_input0/read_data[1]``

The FFT still takes 11,352 cycles with a turnaround of 10, and the estimator's
record comes 198 cycles after the transform, one cycle later than before. The
unit benches stayed bit-exact against the unchanged models, and the chip bench
passed all its runs. Hold with ideal clocks reads -0.66 ns at this stage; it is
repaired after the clock tree.
