Clock skew of adc_clk and jtag_tck
==================================

The skew check failed two domains on the routed layout of commit b167655,
against the limit of 0.6 ns:

.. code-block:: text

   clock       sinks   min_ns   max_ns  skew_ns  latest sink
   clk_core     6516    3.513    3.808    0.295  u_core/u_estimator/lower_word[19]$_DFFE_PN0P_/CLK
   adc_clk       260    4.362    5.615    1.253  scan_lockup_0_1/GATE_N
   FAIL: adc_clk skew 1.253 ns over 0.6 ns, from scan_lockup_0_3/GATE_N to scan_lockup_0_1/GATE_N
   jtag_tck       51    3.669    4.970    1.301  u_core/u_jtag_tap/jtag_tdo$_DFF_NN0_/CLK
   FAIL: jtag_tck skew 1.301 ns over 0.6 ns, from u_core/u_jtag_tap/bist_request$_DFFE_PN0P_/CLK to u_core/u_jtag_tap/jtag_tdo$_DFF_NN0_/CLK
   link_clk       22    0.582    0.633    0.051  u_core/u_clock_reset/host_clock_enable$_DFF_PN0_/CLK

Diagnosis
---------

We sorted the insertions of each domain. Both domains fall into two groups
about 1.1 to 1.3 ns apart. ``adc_clk`` has 245 sinks from 4.36 to 4.52 ns and
15 from 5.61 to 5.62 ns. The late ones are the falling-edge capture flops
(``target_fall``) and the lockup latch after them (``scan_lockup_0_1``).
``jtag_tck`` has 50 sinks from 3.67 to 3.68 ns, and the TDO flop at 4.97 ns.
The lockup latches are not late in themselves. Each sits beside the last flop
of its chain segment and hangs on that flop's leaf net, so it is an ordinary
sink of the launching tree. ``scan_lockup_0_3`` (4.36 ns) is in the rising
group and ``scan_lockup_0_1`` in the falling one.

The full clock path to ``target_fall[0]`` shows where the gap comes from:

.. code-block:: text

   1.819    2.307    1.619   11.619 v adc_clk (in)
            3.075    0.000   11.619 v u_pad_adc_clk/pad (sg13g2_IOPadIn)
   0.007    0.181    2.033   13.652 v u_pad_adc_clk/p2c (sg13g2_IOPadIn)

The port net carries 1.8 pF, so the pad's input ramp takes about 3 ns, and the
pad cell then falls 2.03 ns after its input against 0.10 ns for a rise. In the
SPEF that the check read (the flow's stock ``6_final.spef``), the node at the
pad cell's ``pad`` pin holds 1.519 pF. The port nets have no routed wire, so
this figure is the extractor's reading of the pad cell's pin shapes. The
Liberty pin capacitance of that pin is 0.221 pF. Sign-off's own extraction
writes no parasitics for the port nets, and its timing sees the pins' Liberty
capacitance alone. The routed repair step already drops the port nets from the
SPEF that it reads, for the same reason. The falling groups were balanced at
clock tree synthesis against estimated wires, which have no such load. They are
therefore not late against the timing that sign-off applies.

Fix
---

The skew check now reads sign-off's slow-corner SPEF
(``build/signoff-all/parasitics/slow_1p08V_125C.spef``), and ``make signoff``
runs sign-off before the own checks. The sink set, the SDC, the corner and the
limit are unchanged. No tree builder setting changed, because the trees were
already balanced as built. The same layout then reads:

.. code-block:: text

   clock       sinks   min_ns   max_ns  skew_ns  latest sink
   clk_core     6516    1.734    2.032    0.298  u_core/u_mbist/u_compare_capture_b/fail$_DFF_PN0_/CLK
   adc_clk       260    2.507    2.675    0.168  u_core/u_capture/bist_a_read_data[15]$_DFF_PN0_/CLK
   jtag_tck       51    1.824    1.930    0.107  u_core/u_jtag_tap/jtag_tdo$_DFF_NN0_/CLK
   link_clk       22    0.591    0.643    0.052  u_core/u_clock_reset/host_clock_enable$_DFF_PN0_/CLK
   PASS: clock skew within 0.6 ns in each of 4 domains

.. list-table:: Earliest and latest sink of each domain, slow corner
   :header-rows: 1

   * - domain
     - SPEF
     - earliest sink
     - ns
     - latest sink
     - ns
   * - ``adc_clk``
     - flow
     - ``scan_lockup_0_3/GATE_N``
     - 4.362
     - ``scan_lockup_0_1/GATE_N``
     - 5.615
   * - ``adc_clk``
     - sign-off
     - ``scan_lockup_0_3/GATE_N``
     - 2.507
     - ``u_capture/bist_a_read_data[15]``
     - 2.675
   * - ``jtag_tck``
     - flow
     - ``u_jtag_tap/bist_request``
     - 3.669
     - ``u_jtag_tap/jtag_tdo``
     - 4.970
   * - ``jtag_tck``
     - sign-off
     - ``u_jtag_tap/instruction[3]``
     - 1.824
     - ``u_jtag_tap/jtag_tdo``
     - 1.930
   * - ``clk_core``
     - flow
     - ``u_bank_b1/u_sram/A_CLK``
     - 3.513
     - ``u_estimator/upper_word[25]``
     - 3.808
   * - ``clk_core``
     - sign-off
     - ``u_window/u_sram/A_CLK``
     - 1.734
     - ``u_mbist/u_compare_capture_b/fail``
     - 2.032
   * - ``link_clk``
     - flow
     - ``u_link_reset_sync/stage``
     - 0.582
     - ``host_clock_enable``
     - 0.633
   * - ``link_clk``
     - sign-off
     - ``scan_lockup_0_2/GATE_N``
     - 0.591
     - ``host_clock_enable``
     - 0.643

The four lockup latches read 2.507, 2.546 and 2.575 ns (``adc_clk``) and
0.591 ns (``link_clk``), inside their domains' spread.

What was not done
-----------------

The trees were left as built. The inverted branches were already balanced
against the rising ones and the latches were already ordinary sinks of their
launching trees. A delay of about 1.2 ns ahead of the rising groups, which the
flow's SPEF would have asked for, would have put the same skew back in
sign-off's timing the other way round. The check covers the slow corner alone. The fast corner and the test
modes are not measured by it.
