Release 2.0
===========

Release 2.0 adds a 125 MHz speed grade. The die, pads, pin order and core
outline of release 1.0 stay, and the chip is placed, clocked and routed anew
with the 125 MHz constraints. The one layout is signed off twice, as
``callanish`` at 117.5 MHz and as ``callanish_125`` at 125 MHz. The RTL is that
of release 1.1.

The figures below come from two ``--record`` runs on the development build of
commit 9d99dd2, whose files equal those of the release commit e9cb922 but for
this record, and from the own checks and read-backs on that build. Both ended:

.. code-block:: text

   SIGNOFF PASS callanish: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS callanish_125: 31 passed; not applicable: levels, faults, record

Clean run and release
---------------------

In a fresh clone of e9cb922 with an empty build folder, ``make signoff``
rebuilt the 1.0 start and checked its MD5, ran the full flow to the filled
GDS, the views and descriptions, both sign-off runs side by side, the own
checks at both grades, ``views-check``, ``handoff-files-check`` and
``handoff-runs``, and ended with status 0 after 65 minutes (CI ran beside it
for 17 of them). The sign-off runs ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 177 s
   PASS  slack        84 of 84 items passed, 1133 s
   PASS  mutants      2 of 2 items passed, 1925 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS callanish: 32 passed; not applicable: levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 184 s
   PASS  slack        84 of 84 items passed, 1353 s
   PASS  mutants      2 of 2 items passed, 1953 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS callanish_125: 32 passed; not applicable: levels, faults

Its routed DEF has the same MD5 as the development build's, and every figure
of both reports equals those of the record runs. On the same build
``signoff run signoff/callanish.toml --release`` and ``signoff run
signoff/callanish_125.toml --release`` each ended SIGNOFF PASS (32 passed).
CI on a fresh clone of e9cb922 passed its 7 steps in 16 min 50 s, with the
clean run beside it, and in 18 min 36 s alone on a later clone. Its two bench
runs then went side by side, and CI on commit bb300fe passed in 11 min 53 s.

What changed
------------

- One set of mode SDCs serves both grades. A grade file sets the core period,
  and ``constraints/grade.tcl`` derives the link period and the host output
  delay from it. The crossing bounds and the bounds on ``rst_n`` and
  ``sweep_sync`` are one core period.
- Each configuration reads its grade file ahead of each mode's SDC. The
  common files, corners, macros and port budgets are in
  ``signoff/chip.toml``.
- The release build is the full flow again. The function ECO of release 1.1
  stays as a stage (``make eco_function``) with its bad cases, and release
  1.1 stays buildable from 3e9d32a.
- ``[frozen]`` keeps ports, pins, pin order and outline against the 1.0
  layout that ``make start`` rebuilds. Both configurations passed it.
- The hand-off BIST bench, the hand-off scan shift bench, the four-state reset
  check and five unit benches take the core period from ``+period_ns`` and
  run at both grades (F1). The reset is held 136.2 ns at 117.5 MHz and
  128.0 ns at 125 MHz (F4).
- The chain trace of the own checks now looks back through inverter pairs in
  the clock tree, which the 2.0 tree puts below the write clock mux.

117.5 MHz constraints unchanged
-------------------------------

We ran ``signoff run signoff/callanish.toml --only slack`` with the release
constraints on the signed-off 1.1 layout, and compared the ``effective.sdc``
that sign-off wrote for each mode and corner with the one of the 1.1 release
run. All 12 files are byte for byte the same, and the slack figures equal
1.1's (setup +0.197 ns, hold +0.110 ns).

Placed timing by path class
---------------------------

Worst setup slack at the slow corner in ``func`` (``bist`` where named), in
ns, read by ``flow/path_classes.tcl``. The 1.1 column is the signed-off 1.1
layout with sign-off's extraction at 8.51 ns. The projection takes 0.51 ns
from core paths and one-period bounds, 2.04 ns from ``link_clk`` paths and
nothing from ADC and scan paths (F3). The placed column is the 2.0 placement
at 8.0 ns with scan flops, clock gates, OCV and uncertainty in, ideal clocks
and estimated wires. The routed columns are the 2.0 layout with sign-off's
extraction.

.. list-table::
   :header-rows: 1

   * - class
     - 1.1, 8.51 ns
     - projected, 8.0 ns
     - 2.0 placed, 8.0 ns
     - 2.0 routed, 8.0 ns
     - 2.0 routed, 8.51 ns
   * - bank SRAM read to ``read_data``
     - 0.970
     - 0.460
     - 0.150
     - 0.275
     - 0.785
   * - butterfly
     - 0.680
     - 0.170
     - 0.360
     - 0.867
     - 1.377
   * - resampler window product
     - 0.760
     - 0.250
     - 0.639
     - 0.663
     - 1.173
   * - capture SRAM port B
     - 1.256
     - 0.746
     - 1.208
     - 0.703
     - 1.213
   * - ``clk_core`` to ``link_clk`` / back
     - 4.390 / 4.756
     - 3.880 / 4.246
     - 5.435 / 4.426
     - 4.335 / 4.492
     - 4.845 / 5.002
   * - host inputs (``link_clk``)
     - 9.385
     - 7.345
     - 15.087
     - 9.967
     - 12.007
   * - host outputs
     - 6.784
     - 4.744
     - 4.875
     - 6.596
     - 6.596
   * - crossings ``clk_core`` to ``adc_clk``
     - 5.217
     - 4.707
     - 4.982
     - 5.265
     - 5.775
   * - crossings ``jtag_tck`` to ``clk_core`` / back
     - 7.465 / 7.010
     - 6.955 / 6.500
     - 7.432 / 6.516
     - 7.430 / 6.407
     - 7.940 / 6.917
   * - ``rst_n`` and ``sweep_sync`` bounds
     - 3.648
     - 3.138
     - 5.342
     - 4.293
     - 4.803
   * - scan-in ends, ``func``
     - 0.197
     - -0.313
     - 0.871
     - 1.092
     - 1.602
   * - scan-in ends, ``bist`` (chain 0's head)
     - 0.278
     - -0.232
     - 1.259
     - 0.326
     - 0.836
   * - ADC inputs
     - 1.021
     - 1.021
     - 3.123
     - 3.075
     - 3.075
   * - TAP
     - 2.523
     - 2.523
     - 3.292
     - 2.725
     - 2.725
   * - scan modes
     - 6.504
     - 6.504
     - 5.613
     - 6.158
     - 6.668

No path on ``clk_core`` runs from one edge to the other, so the half-cycle
class is empty. Two projections were wrong in kind. The host outputs lose
nothing, because their window is the link period less 12 ns and moves with
it. The scan modes lose 0.51 ns where their worst path is the ``sweep_sync``
bound, which is a core period in every mode. We also timed the 1.1 layout
itself at 8.0 ns, and it gave the projection to the picosecond on the
butterfly (0.170), window product (0.250), bank read (0.460), port B (0.746)
and host inputs (7.345).

The placed bank read (0.150 ns) was the only class under its projection.
The tree and repair brought it to 0.275 ns, and no class failed at placement,
so no fix was put into a second run. The butterfly split of the
``rotate_pipe`` fanout and the moves of the multiplier and macros were not
needed and were not made. No macro moved, and the RTL is unchanged.

Scan-in ends (F2)
-----------------

We first gave the eight ``adc_data`` to chain-head paths in ``func`` and
``bist`` a false path of their own. Sign-off's constrained check refused it
(``adc_clk to clk_core: no bound on the paths to ...SCD``), since a false path
leaves the crossing without a bound. The exception was removed, and the
layout was built again with the one-period bound on every crossing.

The 1.1 ends were slow because of hold cells from the 1.0 repair: the worst
end carried 1.47 ns of them (``hold9961``, ``hold10165``, ``hold7211``,
``hold7212``). In 2.0 only chain 0's head gets hold cells, because in
``func`` it runs on ``adc_clk`` behind the write clock mux and must hold the
ADC input's 0.8 ns minimum. The eight ends at 125 MHz in ``bist``, slow
corner:

.. code-block:: text

   u_core/u_capture/a_address_q[1]/SCD                        0.33 (MET)
   u_core/u_fft_engine/u_butterfly/sum_data[3]/SCD             1.09 (MET)
   u_core/u_marker_detector/event_entry[0][1]/SCD              1.54 (MET)
   u_core/u_fft_engine/u_sequencer/butterfly_pipe[4][8]/SCD    1.58 (MET)
   u_core/u_host_link/u_registers/interp_gain[28]/SCD          1.61 (MET)
   u_core/u_fft_engine/u_sequencer/valid_pipe[5]/SCD           1.61 (MET)
   u_core/u_fft_engine/u_intake/input0_write/SCD               1.66 (MET)
   u_core/u_marker_detector/queue_entry[1][6]/SCD              1.66 (MET)

In ``scan_shift`` at the tester cycle the worst of the eight has +18.57 ns at
both grades.

Sign-off at both grades
-----------------------

Setup and hold slack by mode and corner, in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - 1.1 at 117.5 MHz, setup slow / typ / fast
     - 2.0 at 117.5 MHz
     - 2.0 at 125 MHz
   * - ``func``
     - 0.197 / 1.676 / 2.462
     - 0.785 / 2.516 / 3.043
     - 0.275 / 2.006 / 2.533
   * - ``bist``
     - 0.197 / 1.676 / 2.462
     - 0.785 / 2.029 / 2.718
     - 0.275 / 1.519 / 2.208
   * - ``scan_shift`` and ``scan_capture``
     - 6.504 / 7.299 / 7.749
     - 6.668 / 7.385 / 7.793
     - 6.158 / 6.875 / 7.283
   * - hold, every mode, slow / typ / fast
     - 0.307 / 0.191 / 0.110
     - 0.296 / 0.192 / 0.102
     - 0.296 / 0.192 / 0.102

The worst setup path at both grades is a bank SRAM read,
``u_bank_b0/u_sram/A_DOUT[20]`` to ``u_bank_b0/read_data[20]``. The SRAM's
clock-to-output at the slow corner is 6.77 ns with the 5% derate, two buffers
that the load repair put on the output add 0.43 ns, and the register's clock
arrives 0.09 ns before the SRAM's:

.. code-block:: text

   1.987    1.987   clock network delay (propagated)
   6.773    8.760 ^ u_core/u_bank_b0/u_sram/A_DOUT[20] (RM_IHPSG13_1P_512x32_c2_bm_bist)
   0.222    8.982 ^ max_cap9903/X (sg13g2_buf_2)
   0.206    9.188 ^ max_cap3036/X (sg13g2_buf_2)
   1.898    9.898   clock network delay (propagated)
  -0.327    9.464   library setup time
            0.275   slack (MET)

The worst hold end is the window table's
address into its SRAM at the fast corner.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 2.0
   * - logic cells (synthesis)
     - 32,242
     - 32,354
   * - placed cells
     - 43,517
     - 43,851
   * - cell area
     - 818,935 um2
     - 824,193 um2
   * - core utilization after the tree and repair
     - 54.2%
     - 54.3%
   * - hold buffers
     - 5.14% of cell area
     - 5.39% (3,702 cells)
   * - skew ``clk_core`` / ``adc_clk`` / ``jtag_tck`` / ``link_clk``
     - 0.303 / 0.168 / 0.107 / 0.052 ns
     - 0.220 / 0.233 / 0.110 / 0.024 ns
   * - power at the workload, 117.5 MHz
     - 58.07 mW
     - 57.79 mW
   * - power at the workload, 125 MHz
     - not measured
     - 60.51 mW
   * - static IR drop, 117.5 / 125 MHz
     - 0.49% / none
     - 0.489% / 0.513%
   * - mutants, all / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20 at each grade
   * - coverage, lines / branches
     - 99.4% / 98.9%
     - 99.4% / 98.9%
   * - chains
     - 845, 845, 844 x 6
     - 845, 845, 844 x 6, 4 lockup latches

The layout is one, so cells, area, utilization, hold buffers and skew are the
same at both grades. Skew is the own check on each run's extraction. The
125 MHz power is 4.7% above the 117.5 MHz one, less than the 6.4% of the
plan's estimate, since the sample rate and the work of a sweep stay the same.
Power is sign-off's figure at the typical corner, on the bench's workload at
each grade's period.

The bench gave the same FFT cycles (11,352) and turnaround (10) at both
grades. Record latency is 11,704 cycles at 8.51 ns and 11,647 at 8.0 ns, and
BIST 5,320 and 5,459 core cycles from the request, since the TAP's 50 ns
cycle is a different number of core cycles at each grade.

Hand-off
--------

- Views: one GDS, LEF, netlist, SPEF and Liberty per corner, and an SDC per
  mode for each grade. ``views-check`` read both SDC sets back against their
  own sign-off slacks (16 each, within 0.00%), the Liberty arcs (315), and
  proved the netlist equal to the RTL.
- The chain description and STIL protocol were rebuilt from the 2.0 layout:
  chain 0 now starts at ``u_capture/a_address_q[1]``. The TAP description is
  unchanged.
- ``handoff-runs`` on the 2.0 netlist passed at both grades: scan shift (957
  cycles), scan capture (6,754 flops), BIST (``0x7fff``), a stuck bit in one
  memory and in the capture read port, and the two-run sequence
  (``0x5ffd``).

Not run
-------

- Three unit benches run at 117.5 MHz only: the marker detector, the BIST
  controller and the host link. Each counts cycles of one clock, or of
  clocks with a fixed ratio, so the period does not enter their checks.
- No pattern generator read the STIL file.
- The lockup latch and TDO slacks were read from sign-off's reports only, not
  by the separate script of the tester timing record.
