Clock trees: stock build against hand-balanced groups
=====================================================

The first tree was built by the stock clock tree step on the placed database,
with the cluster size held to the kit's fanout limit of 8 and the function
constraints read again after the tree. Timing and skew are from the estimates
after the tree, at the slow corner unless noted.

.. code-block:: text

   [INFO CTS-0901]  Latency 2293.7 - 3515.0 ps, skew 1221.4 ps   (clk_core)
   [INFO CTS-0901]  Latency 780.4 - 2357.0 ps, skew 1576.6 ps    (adc_clk)
   host_out_data[2] (output)   8.38   7.57   -0.81 (VIOLATED)   hold, slow
   host_out_data[2] (output)   3.75   3.14   -0.61 (VIOLATED)   hold, fast

Four faults came out of it.

- The tree builder spends skew on slack unless it is bounded. A bound of
  0.4 ns brought ``clk_core`` from 1.03 to 0.25 ns.
- The link clock divider's output also fed its own counter, the link strobe
  and a scan chain. The tree builder hung those data pins on clock nets, where
  hold repair cannot pad them (``divider_count[0]`` missed hold by 0.58 ns).
  Moving them behind a buffer of their own before the tree cured it.
- The falling-edge groups of ``adc_clk`` and ``jtag_tck`` hang behind an
  inverter below a leaf of the tree, and the pads fall in 0.8 ns against
  0.2 ns rising. The builder does not balance the two edges, so the falling
  groups came 0.52 ns (ADC) and 0.49 ns (TCK) after the rising ones. The
  rising loads now sit behind a root buffer of their own, and two
  ``sg13g2_dlygate4sd2_1`` cells in front of that root bring the groups within
  0.07 ns.
- ``host_clk`` at the pins lags the link registers' data by the gate and the
  wire to its pad. Three ``sg13g2_dlygate4sd3_1`` cells in front of each
  ``host_out_data`` pad give 1.05 ns (slow) and 0.17 ns (fast) of hold with
  over 11 ns of setup left. Repair had removed a first set of these cells as
  buffers, so all hand-placed cells are now kept.

A first version of the skew report also counted the rising-edge flops behind
the inverter in the rising group, since their pins see a falling transition
from the clock's rising edge. It now takes only the rising pin transition that
each source edge causes.

.. list-table:: Skew by domain after the tree (ns)
   :header-rows: 1

   * - clock
     - stock, tree builder's own figure
     - balanced, slow
     - balanced, fast
   * - ``clk_core``
     - 1.22
     - 0.22
     - 0.15
   * - ``adc_clk`` (both edges)
     - 1.58
     - 0.13
     - 0.07
   * - ``jtag_tck`` (both edges)
     - 0.52
     - 0.07
     - 0.05
   * - ``link_clk``
     - not given
     - 0.02
     - 0.01

The stock figures are the tree builder's, since our report still had the
fault above when the stock tree was measured.

With the balanced tree, the only setup misses after the tree were the
``host_out_data`` paths from the last flop of each scan chain, which are
covered in the sign-off records, and hold was met in every end at both
corners (worst +0.02 ns).
