Routed layout against sign-off timing
=====================================

Each run below was routed by ``make route`` (and from the fourth on repaired
by ``make eco``) and judged by ``signoff run ... --only
slack,electrical,clocks``, which extracts its own parasitics and times the
four modes at the slow, typical and fast corners. Global routing ended every
time with no edge over the real track capacity (the 0.65 and 0.5 derating of
Metal2 and Metal3 was exceeded on about 250 gcell edges, all with free tracks),
and detailed routing with no violation and no antenna fault.

Function-mode repair alone
--------------------------

The first layout was repaired with the function constraints only. Sign-off
found the scan modes' hold and removal far out, because the tester's inputs
arrive with no delay against a clock that has 1.7 ns of insertion:

.. code-block:: text

   fail removal/scan_shift/slow_1p08V_125C: -1.1384 ns, rst_n to
        u_core/u_clock_reset/u_adc_reset_sync/released$_DFF_PN0_/RESET_B; 244 of 6244 endpoints miss
   fail hold/scan_shift/slow_1p08V_125C: -1.2314 ns, host_in_data[0] to
        u_core/u_host_link/in_data[0]$_DFF_PP0_/D; 47 of 13669 endpoints miss
   fail hold/scan_capture/slow_1p08V_125C: -1.2314 ns; 299 of 19914 endpoints miss
   fail setup/bist/slow_1p08V_125C: -0.094134 ns, adc_data[0] to
        u_core/u_capture/a_write_data_q[7]$_DFF_PP0_/SCD

Every mode's constraints are now read into a mode of their own with a scene at
each corner, and repair after the tree and at global routing works on all of
them. The next layout met hold and removal in every mode.

Scan-in wires from the ADC pads
-------------------------------

In function and BIST the scan inputs ``adc_data[7:0]`` reach the first flop of
each chain under the crossing bound of 8.51 ns, after an input delay of 4.5 ns.
The wire to a chain head across the die, plus the hold cells that the scan
modes need on it, missed that bound:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.064682 ns, adc_data[3] to
        u_core/u_host_link/u_registers/interp_gain[22]$_DFFE_PP0P_/SCD; 2 of 13679 endpoints miss
   fail setup/func/slow_1p08V_125C: -0.080545 ns, adc_data[6] to
        u_core/u_fft_engine/u_butterfly/sum_delay_1[27]$_DFF_PP0_/SCD; 4 of 13680 endpoints miss

A setup margin of 0.1 ns before routing did not hold: the router's own
extraction read the second path at +0.39 ns where sign-off read -0.08 ns, on a
300 fF net with a 0.9 ns slew at the flop. The routed repair now keeps 0.3 ns
of setup, 20% of load and 40% of slew in hand on extracted wires.

Loads after extraction
----------------------

One net that runs around the SRAM rows was over its driver's limit at
sign-off only:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        u_core/u_fft_engine/u_sequencer/snoop_bin[10]$_DFFE_PP0P_/Q 309.1 fF (at most 300)

Pad nets in the router's extraction
-----------------------------------

The router's extraction counted the pad cells' pin shapes on each port net as
1.5 pF of wire, which put 1.8 ns on every input port and 3.3 ns of insertion on
``clk_core`` (sign-off reads 1.7 ns, with the pads' Liberty pin capacitance).
Those nets are now dropped from the SPEF that the routed repair and the routed
timing report read, after which both agree with sign-off on the clock trees
(``clk_core`` 1.74 to 1.88 ns at the slow corner) and on hold (-0.01 against
-0.011 ns at the worst end before repair).

.. list-table:: Sign-off slack by run (ns, worst over corners; host outputs apart)
   :header-rows: 1

   * - run
     - func setup
     - worst hold, any mode
     - electrical
   * - function-mode repair
     - met
     - -1.231 (scan)
     - met
   * - every mode
     - -0.065
     - met
     - met
   * - setup margin 0.1 ns
     - met
     - -0.011 (scan, fast)
     - 1 load over
   * - routed repair, no margins
     - -0.081
     - met
     - 1 load over
   * - routed repair with margins
     - met
     - met
     - met
   * - host outputs through kept muxes
     - +0.152 (BIST)
     - +0.075 (scan, fast)
     - met
   * - routed repair, hold margin 0.05 ns
     - met
     - -0.005 (scan, fast)
     - met
   * - routed repair, hold margin 0.1 ns, hand padding
     - +0.197
     - +0.107 (scan, fast)
     - met

Every run but the last also failed ``output_setup`` on ``host_out_data`` by
about 16.8 ns. Those paths started at the last flop of each scan chain and
passed the scan-out buffer into the output mux. Synthesis had built the mux
with a consensus term (a NAND of the link data and the scan-out value) that
case analysis on the test mode cannot block, so the paths stayed timed in
function and BIST. The RTL now places kept mux cells there, and the final
layout meets every timing item:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 124 s
   PASS  electrical   37 of 37 items passed, 124 s
   PASS  clocks       50 of 50 items passed, 208 s
   figures: period_ns=8.51 setup_slack_ns=0.15154 hold_slack_ns=0.075089

The next netlists left one scan-in end short of hold in scan shift at the fast
corner (-0.004 and -0.005 ns at sign-off):

.. code-block:: text

   fail hold/scan_shift/fast_1p32V_m40C: -0.004859 ns (at least 0), adc_data[0] to
        u_core/u_capture/a_write_data_q[31]$_DFF_PN0_/SCD; 1 of 14702 endpoints miss

That end is the head of chain 0, behind the capture SRAM's write clock mux: it
is timed against ``adc_clk`` in scan and against ``clk_core`` in BIST, where
its scan-in path has only a few tenths of a nanosecond of setup to give, so
repair would not pad it. The routed repair now keeps 0.1 ns of hold and pads
such an end with the smallest delay cell that covers it. The final layout:

.. code-block:: text

   PASS  electrical   37 of 37 items passed, 139 s
   PASS  slack        84 of 84 items passed, 139 s
   PASS  clocks       50 of 50 items passed, 260 s
   figures: period_ns=8.51 setup_slack_ns=0.1968 hold_slack_ns=0.10736
