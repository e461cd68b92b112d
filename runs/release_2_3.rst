Release 2.3
===========

Release 2.3 mends three faults of the RTL that showed at the chip's pins
after 2.2.2, and two crossing entries of sign-off whose reasons did not hold
(design review, rows K1 to K4). The layout is new, built from synthesis at
125 MHz on the 1.0 die, pads, pin order and outline, and signed off at both
grades.

Faults and mends
----------------

- **Stream stall.** The reader stops the marker stream 255 words ahead of the
  target stream, and the resampler stops the target stream at the marker
  horizon. A marker pulse of about 250 samples or more held the horizon at
  the run's first index, and the run was dropped only at its 256th sample,
  which the marker stream never reached. A sweep longer than about 65,800
  samples saturated the index and the horizon at 65,535, which the resampler
  took as a sample index, so the target stream stopped there and the marker
  stream 255 words later, before the sweep-start word. Either stopped every
  record until ``run`` was cleared. A horizon of 65,535 now opens the
  resampler's bound and places a waiting midpoint, and the marker detector
  gives up a run when the reader reports the marker stream at its lead and
  the resampler reports the target stream at the horizon for four cycles.
- **TAP update edge.** The instruction, the test mode bit and the BIST
  request loaded on the rising TCK edge that leaves Update-IR or Update-DR,
  or follows Test-Logic-Reset. They now load on the falling edge in the
  state. ``tb_tap_resets`` counts its update edge U from that falling edge,
  as the interface note now does.
- **BIST_STATUS at rst_n.** ``rst_n`` clears done and the pass bits
  together, but only done crossed through the TAP's synchronizer, so a
  capture within two TCK edges of ``rst_n`` read 0x0001. The TAP now holds
  the pass bits in ``jtag_tck`` registers that load only while its
  synchronized done is low. The TAP unit bench changed the pass bits under a
  high done, which the contract never allows, and now drops done first.

Benches
-------

Two chip-level benches of the project's own, driven at the pins
(specification, *Verification*, *Long marker pulses, long sweeps and TAP
updates*), run with ``make streams-rtl`` (a CI step) and ``make
streams-faults``:

.. list-table::
   :header-rows: 1

   * - bench, grade and seed
     - 2.2 RTL (79ce016)
     - 2.3 RTL (251099c)
   * - ``tb_stream_stall``, 117.5 MHz, seed 5
     - 165 passed, 20 failed
     - 204 passed, 0 failed, 20 s
   * - ``tb_stream_stall``, 125 MHz, seed 6
     - 165 passed, 20 failed
     - 204 passed, 0 failed, 23 s
   * - ``tb_stream_stall`` with the paused clock (7a2d4f1), both grades
     - not run
     - 292 passed, 0 failed, 20 and 22 s
   * - ``tb_tap_update``, 117.5 MHz, seed 21
     - 2,407 passed, 166 failed
     - 2,573 passed, 0 failed, 21 s
   * - ``tb_tap_update``, 125 MHz, seed 22
     - 2,407 passed, 166 failed
     - 2,573 passed, 0 failed, 17 s

On the 2.2 RTL the stream bench saw no record for the sweeps with the 255
and 400-sample pulses, the 70,000-sample idle sweep and the 66,000-sample
marked sweep, nor for any sweep after them, with ``STATUS`` showing running
and overflow:

.. code-block:: text

   FAIL record: none for sweep with the 255-sample pulse within 23500 cycles of its end at core cycle 64091
   FAIL record: none for idle sweep of 70000 samples within 23500 cycles of its end at core cycle 617490
   FAIL record: none for marked sweep of 66000 samples within 23500 cycles of its end at core cycle 1056754

The controls (a 240-sample pulse, a 65,600-sample sweep) passed on both. The
TAP bench failed each update case after the falling edge, and read 0x0001 at
every ``rst_n`` offset within two TCK edges of the capture:

.. code-block:: text

   FAIL update edges, TCK 50 ns, Update-DR of TEST_MODE: just after the falling edge in Update-DR: test mode expected on
   FAIL BIST_STATUS at rst_n, TCK 50 ns: rst_n -100.0 ns from the capture: BIST_STATUS 0x0001, expected 0x7fff or 0x0000

On the 2.3 RTL the 255 and 400-sample pulses give records with the overflow
bit (416 and 409 teeth), the idle sweeps give teeth 0 and ``no_peak``, the
marked sweep its 654 teeth, and every later sweep its case record whole.
``BIST_STATUS`` reads 0x0000 for a fall up to 100.2 ns before the capture at
a TCK period of 50 ns (220.2 ns at 110 ns) and 0x7FFF from 100.0 ns (220.0
ns).

Each bench fails on every faulty copy that undoes a part of its mend, eight
in all (``make streams-faults``): the stream bench on a detector that never
gives a run up, gives it up only with words queued or gives it up without the
marker stream at its lead, a bound that never opens and a midpoint not placed
at a horizon of 65,535; the TAP bench on the update taken on the rising edge
that leaves the state or enters it, and on the pass bits read straight from
the core. The two copies with words queued and without the lead are sign-off's
surviving mutants 8 and 13 of the 2.3 draw. The paused-clock cases were added
for mutant 13, which the first version of the bench let through: while
``adc_clk`` runs, a marker word reaches the detector at least every 2.35 core
cycles, so its four-cycle stall is met only at the lead. The capture, resampler and infra
unit benches, the locked chip bench (17 of 17 at 117.5 MHz, with the FFT,
turnaround, latency and BIST figures of 2.2) and the pin and TAP reset benches
pass on the 2.3 RTL. The stopped-ADC-clock bench keeps its listed miss at
seed 4.

Layout
------

The layout was built anew from synthesis in a clean clone of 251099c. Two
sign-off runs of that build, one for each grade, failed two checks:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 1 of 45580 loaded nets have no or partial parasitics (unrouted or open?): spare_2_low
   FAIL  clocks       48 of 50 items passed
           fail port_skew/scan_shift/slow_1p08V_125C/clk_core: 1.2538 ns (at most 1.2), u_core/u_clock_reset/divider_count[1]$_DFF_PN0_/CLK at 0.8765, mean 2.13; 1 of 6622 port registers over
   SIGNOFF FAIL callanish (not signed off): 28 passed; failed: parasitics, clocks; open: mutants; not applicable: levels, faults, record

- **Parasitics.** ``spare_2_low``, the tie-low net of spare cluster 2, is
  routed, and routing, LVS and DRC passed. Its extraction came in two parts:
  the M2 wire from the flop's pins to the stacked via at the XOR input, and
  that via, were missing. The router writes a net's paths with its vias
  last, and this wire ended at a via written after it. Extracting the same
  DEF with the net's vias first gave one connected network with the same
  segments. ``flow/finish/def_path_order.py`` now writes every net's vias
  ahead of its wires and patches before the sign-off database is read. The
  paths are the same lines in another order (45,580 routed nets, one multiset
  of path lines before and after).
- **Clocks.** The link clock divider is no sink of the tree and is clocked
  about 1.2 ns ahead of the core's registers, so that the link tree on its
  output meets them. In the scan modes its scan enable comes from the
  ``scan_en`` pin, so it is a register on a port path, which sign-off holds
  within 3% of the 40 ns tester cycle of the mean. 2.2's tree met this; 2.3's
  missed it by 54 ps. The routed repair now puts clock buffers
  (``sg13g2_buf_2``) in front of the divider's clock pin until it lies within
  1.05 ns of the core registers' mean at the slow corner. Two went in (1.226,
  1.122, then 1.023 ns ahead), and the link tree moved later by as much,
  which the repair then timed.

With both fixes (7048c59), both grades ended SIGNOFF OPEN with 30 of 31
checks passed and only ``mutants`` open, and every own check, read-back and
hand-off run passed. Its worst hold, as in the first build, was short of the
0.10 ns that release 2.2 set as the hold budget:

.. code-block:: text

   hold/func/fast_1p32V_m40C 0.098542 ns (at least 0), u_core/u_capture/a_bist_write_data_q[18]$_DFF_PN0_/Q to u_core/u_capture/u_sram/A_BIST_DIN[18]

The routed repair's own timing gave that SRAM data pin 0.11 ns, above its
hold margin of 0.10 ns, so it was not padded. The margin is now 0.12 ns
(26d431a), and the build ran again from the routed repair.

Release run
-----------

``make signoff`` on that build, with the ``--record`` option given to both
sign-off runs, ended with both grades SIGNOFF OPEN:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2690 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF OPEN callanish (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record
   SIGNOFF OPEN callanish_125 (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

``record`` is not compared in a run that writes ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.2, 117.5 / 125 MHz
     - 2.3, 117.5 / 125 MHz
   * - setup, func and bist, slow corner
     - +1.163 / +0.653 ns
     - +1.024 / +0.514 ns (bist, ``adc_data[0]`` to a capture address register)
   * - setup, scan modes
     - +6.809 / +6.299 ns
     - +6.626 / +6.116 ns
   * - hold, every mode, fast corner
     - +0.110 ns
     - +0.111 ns
   * - power on the workload run
     - 34.21 / 35.32 mW
     - 35.08 / 36.23 mW
   * - static IR drop
     - 0.288 / 0.298%
     - 0.307 / 0.320%
   * - BIST cycles in the chip bench
     - 5,320 / 5,459
     - 5,320 / 5,266
   * - logic cells (synthesis), registers
     - 32,342, 6,849
     - 33,235, 6,865
   * - cell area, placed cells
     - 846,354 um2, 45,756
     - 855,531 um2, 46,327
   * - utilization after the tree and repair
     - 55.0%
     - 55.2%
   * - wire length
     - 2.480 m
     - 2.574 m
   * - hold buffers
     - 5.21%
     - 5.67%
   * - skew, own check (clk_core, adc_clk, jtag_tck, link_clk)
     - 0.355, 0.287, 0.165, 0.040 ns
     - 0.358, 0.232, 0.025, 0.109 ns
   * - spare cells
     - 100 clusters, 1,100 cells
     - 99 clusters, 1,089 cells, 135 um worst reach over the netlist's cells
   * - mutants, control mutants
     - 24 of 30, 18 of 20
     - 23 of 30, 17 of 20
   * - coverage, lines and branches
     - 99.3%, 98.7%
     - 99.1%, 98.4%

The BIST figure at 125 MHz counts core cycles from the request's update to
done, and the update now comes half a TCK cycle earlier. The 16 new registers
are the 13 held pass bits, the detector's stall count and the resampler's
open bound. Power rose by 0.87 and 0.91 mW, beside 3.8% more wire and 2.8%
more logic cells; it was not broken down by unit, and stays under the goals of
44.3 and 46.4 mW.

The own checks, the views' and descriptions' read-backs and the hand-off runs
of the same ``make signoff`` passed, and it ended with status 0 after 96
minutes. Its hand-off runs took the stream and TAP update benches of a163566
as well as the reset benches, on the final netlist from random and all-ones
starts at both grades:

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 959 shift cycles
   SCAN CAPTURE PASS: 6773 flops
   BIST PASS: status 0x7fff as expected
   tb_adc_clock_stop: 113 passed, 0 failed     (each grade and start)
   tb_pin_resets: 9036 passed, 0 failed        (117.5 MHz)
   tb_pin_resets: 9780 passed, 0 failed        (125 MHz)
   tb_tap_resets: 3890 passed, 0 failed        (117.5 MHz)
   tb_tap_resets: 3958 passed, 0 failed        (125 MHz)
   tb_stream_stall: 292 passed, 0 failed       (each grade and start)
   tb_tap_update: 2573 passed, 0 failed        (each grade and start)
   PASS: clock skew within 0.6 ns in each of 4 domains
   hold buffer area 48533.4 um2, 5.67% of cell area (limit under 10%)
   chains 8, flops 6773, lengths 847 847 847 847 847 846 846 846, lockup latches 4

The strict antenna deck (``checks/strict_antenna.sh``) ran once on the final
GDS outside CI and found 0 markers in 3,601 s. The spare report on the placed
design gives a worst reach of 135 um over the netlist's cells and 125 um at the
99th percentile.

What was not run or not traced
------------------------------

- The build that gave the figures ran synthesis to routing at 251099c and the
  routed repair onward at 26d431a. No ``make signoff`` of the final commit ran
  from an empty build folder.
- ``--release`` was not run: a release run admits no pending row, so
  ``mutants`` would fail it.
- The proofs against the 2.1 RTL were not run on 2.3, which changes the marker
  detector and the resampler by design.
- The exceptions cover 96 more timed endpoints than in 2.2 (1,254 against
  1,158). The new ``jtag_tck`` registers sit behind the clock crossing and
  ``jtag_trst_n``, but the endpoints were not listed one by one.
- The 893 extra logic cells of synthesis were traced only as far as the four
  changed units, which add 66 generic cells in a synthesis by Yosys unit by
  unit.
- The metal-only ECO stage was not tried on the 2.3 layout.
