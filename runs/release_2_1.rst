Release 2.1
===========

Release 2.1 makes the chip ready for a metal-only change. It adds spare cell
clusters and a metal-programmable IDCODE version to the base layers, and a
scripted metal-only ECO stage that was tried once on the 2.1 layout
(``runs/metal_eco_trial.rst``). The function is that of release 1.1: the chip
bench and its data are the locked 1.1 files, and IDCODE reads ``0x1CA1A001``.
The die, pads, pin order, core outline, macro rows and grid are those of 2.0,
and the layout is built at 125 MHz and signed off at both grades, as in 2.0.

The figures below come from two ``--record`` runs on the development build of
commit 5dd03eb with the hand-off files of edc8944, whose files equal those of
the release commit 911c6e9 but for the own checks' and hand-off checks' spare
handling, and from the own checks and read-backs on that build. The
``rebuilt`` check of those two runs started before the hand-off files were
traced and failed on their absence. Every other check passed:

.. code-block:: text

   SIGNOFF FAIL callanish (not signed off): 30 passed; failed: rebuilt; not applicable: levels, faults, record
   SIGNOFF FAIL callanish_125 (not signed off): 30 passed; failed: rebuilt; not applicable: levels, faults, record

The clean run of the release commit is described under *Clean run and
release*.

What changed and why
--------------------

- **Revision field.** ``revision_id`` beside the TAP holds a ``sg13g2_tiehi``
  and a ``sg13g2_tielo`` for each of IDCODE bits 31:28, and each bit's net
  joins one of them. The TAP loads the four nets at Capture-DR. The floorplan
  keeps the eight cells and their nets through the tie repair (G3), and after
  global placement each pair is fixed, abutting, left of the gate that reads
  its bit. The layout check holds the pairs, and a bad case with one cell
  moved 20 um fails it.
- **Spare cells.** 99 clusters of eleven cells (1,089 cells, 17,963 um2, 2.17%
  of cell area) are placed after global placement and scan stitching. Gate
  inputs go to the cluster's ties, outputs float, gates are ``dont_touch``
  and flops are not (G1). Each spare flop is a balanced sink of the
  ``clk_core`` tree on the core reset, with D, SCD and SCE tied low (G2). The
  mix was checked against the 43 cells of the 1.1 function ECO and kept.
- **SRAM read registers at their pins.** The 2.0 worst path carried two load
  buffers (0.43 ns) between ``u_bank_b0/u_sram/A_DOUT[20]`` and its register.
  Their cause was the register's position: global placement had pulled the
  read registers toward the logic that they feed, up to 270 um from their
  pins, and the repair buffered the long nets (up to 30 buffers on the read
  data of one SRAM). After global placement every register that a data output
  drives straight is now moved in front of its pin. No read data net of the
  2.1 layout has a buffer, and the farthest reader sits 49 um from its pin.
- **SRAM clock margin.** The flow's clock-tree report compared each SRAM's
  clock with the registers loading its outputs directly, so the bank SRAMs,
  whose outputs went through buffers first, were not compared at all. It now
  traces to every register that the read data reaches. Where an SRAM's clock
  still arrives within 20 ps of its earliest reader at either corner, a clock
  buffer of its own next to its pins is fed from the lowest net up the tree
  that makes it early enough, but never more than 0.45 ns ahead of the
  domain's latest register, so that the own skew check stays within its
  limit. In 2.1 the two ports of the capture SRAM get one each. The worst
  margin after routing is +0.006 ns (``u_bank_b2`` at the fast corner),
  against -0.031 ns in 2.0.
- **Stage stamps.** The stamps of the tree, routing and routed repair stages
  hashed the previous stage's database before it was rebuilt, so a second
  make call ran routing again. They now wait for the stage before.
- The own chain check and the hand-off capture check leave the spare flops
  out of the chains, and fail on a spare flop inside one.

Sign-off at both grades
-----------------------

Setup and hold slack by mode and corner, in ns, from sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - mode, slow / typ / fast
     - 2.0, 117.5 MHz
     - 2.1, 117.5 MHz
     - 2.0, 125 MHz
     - 2.1, 125 MHz
   * - ``func`` setup
     - 0.785 / 2.516 / 3.043
     - 1.199 / 2.670 / 3.136
     - 0.275 / 2.006 / 2.533
     - 0.689 / 2.160 / 2.626
   * - ``bist`` setup
     - 0.785 / 2.029 / 2.718
     - 1.058 / 2.211 / 2.856
     - 0.275 / 1.519 / 2.208
     - 0.548 / 1.701 / 2.346
   * - ``scan_shift``, ``scan_capture`` setup
     - 6.668 / 7.385 / 7.793
     - 6.397 / 7.238 / 7.715
     - 6.158 / 6.875 / 7.283
     - 5.887 / 6.728 / 7.205
   * - hold, every mode
     - 0.296 / 0.192 / 0.102
     - 0.295 / 0.195 / 0.112
     - 0.296 / 0.192 / 0.102
     - 0.295 / 0.195 / 0.112

The worst ``func`` path is still a bank SRAM read, now
``u_bank_b2/u_sram/A_DOUT[1]`` straight into ``u_bank_b2/read_data[1]`` with
no buffer between:

.. code-block:: text

   1.8463 ^ u_core/u_bank_b2/u_sram/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
   6.7543    8.6006 ^ u_core/u_bank_b2/u_sram/A_DOUT[1] (RM_IHPSG13_1P_512x32_c2_bm_bist)
   0.0004    8.6010 ^ u_core/u_bank_b2/read_data[1]$_DFF_PN0_/D (sg13g2_sdfrbp_1)
             0.6893   slack (MET)

The worst ``bist`` path at 125 MHz is chain 0's scan-in end,
``adc_data[0]`` to ``u_capture/a_write_data_q[31]/SCD``, at +0.548 ns, which
carries the hold cells of the ADC input window in ``func`` (2.0: +0.326 ns on
``a_address_q[1]``). The scan modes lost 0.271 ns: their worst path is the
one-period bound on ``sweep_sync``, whose pad drives an ``sg13g2_inv_1``
(0.54 ns) into ``u_sweep_sync/meta`` and arrives at 1.738 ns against 8.0 ns.
We did not read the 2.0 path's stages, so the split of the loss between the
wire and the inverter is not known. Every scan path keeps over 5.8 ns.

Setup by path class
-------------------

Worst setup slack at the slow corner in ``func`` (``bist`` where named), in
ns, read by ``flow/path_classes.tcl`` on the sign-off database with sign-off's
extraction. The 2.0 columns are those of the release 2.0 record.

.. list-table::
   :header-rows: 1

   * - class
     - 2.0, 125 MHz
     - 2.1, 125 MHz
     - 2.0, 117.5 MHz
     - 2.1, 117.5 MHz
   * - bank SRAM read to ``read_data``
     - 0.275
     - 0.689
     - 0.785
     - 1.199
   * - butterfly
     - 0.867
     - 0.819
     - 1.377
     - 1.329
   * - resampler window product
     - 0.663
     - 0.801
     - 1.173
     - 1.311
   * - capture SRAM port B
     - 0.703
     - 1.896
     - 1.213
     - 2.406
   * - ``clk_core`` to ``link_clk`` / back
     - 4.335 / 4.492
     - 4.798 / 4.328
     - 4.845 / 5.002
     - 5.308 / 4.838
   * - host inputs (``link_clk``)
     - 9.967
     - 10.118
     - 12.007
     - 12.158
   * - host outputs
     - 6.596
     - 6.773
     - 6.596
     - 6.773
   * - scan-in ends, ``bist``
     - 0.326
     - 0.548
     - 0.836
     - 1.058
   * - ADC inputs
     - 3.075
     - 3.061
     - 3.075
     - 3.061

The bank read gained 0.41 ns and port B 1.19 ns, both from the read
registers at their pins. The butterfly lost 0.05 ns and the link-to-core
class 0.16 ns; both are placements moved by the spare clusters and read
registers, and both keep more margin than the bank read.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
   * - logic cells (synthesis)
     - 32,354
     - 32,369 (the revision cells and the TAP's capture)
   * - placed cells
     - 43,851
     - 43,857, of which 1,089 spares
   * - cell area
     - 824,193 um2
     - 829,050 um2, 811,088 um2 without the spares
   * - core utilization after the tree and repair
     - 54.3%
     - 54.5%
   * - hold buffers
     - 5.39% (3,702 cells)
     - 4.45% (3,303 cells, 36,860 um2)
   * - skew ``clk_core`` / ``adc_clk`` / ``jtag_tck`` / ``link_clk``
     - 0.220 / 0.233 / 0.110 / 0.024 ns
     - 0.402 / 0.297 / 0.047 / 0.024 ns
   * - ``clk_core`` registers alone
     - not read
     - 1.936 to 2.170 ns, 0.234 ns
   * - power at the workload, 117.5 / 125 MHz
     - 57.79 / 60.51 mW
     - 59.09 / 61.90 mW
   * - static IR drop, 117.5 / 125 MHz
     - 0.489% / 0.513%
     - 0.492% / 0.515%
   * - mutants, all / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20 at each grade
   * - coverage, lines / branches
     - 99.4% / 98.9%
     - 99.4% / 98.9%
   * - chains
     - 845, 845, 844 x 6, 4 lockup latches
     - the same

Skew is the own check on each run's extraction, which counts the SRAM clock
pins as sinks. The ``clk_core`` figure rose because the tree now starts the
SRAMs up to 0.17 ns before the earliest register (1.767 against 1.936 ns),
which the read paths use. The spare flops lie inside the registers' range
(1.943 to 2.170 ns). Power rose 2.2% at both grades, from the 99 spare flops
on the clock tree and the longer tree. The bench gave the same cycle counts
as in 2.0 (FFT 11,352, turnaround 10, record latency 11,704 and 11,647).

Clean run and release
---------------------

In a fresh clone of 911c6e9 with an empty build folder, ``make signoff``
rebuilt the 1.0 start and checked its MD5, ran the full flow to the filled
GDS, the views and descriptions, both sign-off runs side by side, the own
checks at both grades, ``views-check``, ``handoff-files-check`` and
``handoff-runs``, and ended with status 0 after 58 minutes, with the trial's
sign-off running beside it. The sign-off runs ended:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 155 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS callanish: 32 passed; not applicable: levels, faults

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 152 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS callanish_125: 32 passed; not applicable: levels, faults

Its routed DEF (``5_4_eco.def``) and final DEF have the same MD5 as the
development build's. The own checks passed (scan shift of 8 chains, reset at
both grades, skew in 4 domains at both grades, hold area, chain balance), as
did the 9 view read-backs, both equivalence jobs on the hand-off netlist, the
hand-off files' comparison and read-back, and the scan shift, scan capture and
BIST runs on the hand-off netlist at both grades. On the same build
``signoff run signoff/callanish.toml --release`` and ``signoff run
signoff/callanish_125.toml --release`` each ended SIGNOFF PASS (32 passed).
CI on a fresh clone of 60eb59e, whose design files equal the release
commit's, passed its 7 steps in 14 min 12 s, with the release runs beside it.

What was not run
----------------

- No pattern generator has read the STIL file.
- The strict antenna deck of ``signoff help closing`` was not run on the 2.1
  GDS.
- The 2.0 stages of the ``sweep_sync`` path were not read.
