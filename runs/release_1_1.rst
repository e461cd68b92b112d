Release 1.1
===========

Release 1.1 is commit 3e9d32a. It fixes ``BIST_STATUS`` as a function ECO on
the routed 1.0 layout and gives the scan constraints and the STIL protocol one
tester timing table. In a fresh clone of that commit, with an empty build
folder, ``make signoff`` rebuilt the 1.0 start, checked its MD5, checked the
RTL patch in ``eco/``, ran the ECO, the seal ring, fill and GDS, the views and
descriptions, and the whole sign-off run, which ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 497 s
   PASS  slack        84 of 84 items passed, 1102 s
   PASS  mutants      2 of 2 items passed, 1419 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS callanish: 32 passed; not applicable: levels, faults

The own checks (skew, hold buffer area, chain balance, scan shift, reset),
``views-check``, ``handoff-files-check`` and ``handoff-runs`` passed after it.
The whole target took 46 minutes. The record check compared with the 1.0
figures and passed.

ECO figures
-----------

Sign-off's frozen check, against the sign-off database of the 1.0 DEF, with
ports, pins, pin order, outline, placement and clock tree kept:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 44 (43 cone cells and one buffer of the load repair)
   * - cells removed
     - 21 (the swept gates, named in ``except``)
   * - cells resized
     - 0
   * - cells moved
     - 0
   * - nets rerouted
     - 126 (105 routed again, 9 of them untouched neighbours, and 21 removed)

The stage's own report (``runs/eco_function.rst``) gives 51 fillers removed
under new cells and 77 new fill cells. The start database had MD5
``9e234182bf5e``, the release build's. The same check was seen to fail with a
wrong MD5.

Release 1.0 against 1.1
-----------------------

Figures of the 1.0 release run and of the 1.1 run above, in ns unless named.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - setup, func and bist, slow
     - 0.197
     - 0.197
   * - setup, func, typical / fast
     - 1.676 / 2.462
     - 1.676 / 2.462
   * - setup, scan modes, slow / typical / fast
     - 2.523 / 5.285 / 6.679
     - 6.504 / 7.299 / 7.749
   * - hold, func and bist, slow / typical / fast
     - 0.307 / 0.191 / 0.110
     - 0.307 / 0.191 / 0.110
   * - hold, scan modes, slow / typical / fast
     - 0.251 / 0.162 / 0.107
     - 0.307 / 0.191 / 0.110
   * - worst hold after a lockup latch, slow / fast (1.0 layout)
     - 20.207 / 20.062
     - 10.207 / 10.062
   * - TDO setup in scan, slow / fast (1.0 layout)
     - 2.524 / 6.679
     - 12.524 / 16.679
   * - logic cells
     - 32,156
     - 32,242 (synthesis of the 1.1 RTL)
   * - placed cells
     - 43,494
     - 43,517
   * - cell area
     - 818,775 um2
     - 818,935 um2
   * - power at workload
     - 58.06 mW
     - 58.07 mW
   * - static IR drop
     - 0.490%
     - 0.490%
   * - skew (own check), clk_core / adc_clk / jtag_tck / link_clk
     - 0.298 / 0.168 / 0.107 / 0.052
     - 0.303 / 0.168 / 0.107 / 0.052
   * - hold buffers
     - 5.14% of cell area
     - 5.14% of cell area
   * - mutants (all, control)
     - 26 of 30, 17 of 20
     - 26 of 30, 19 of 20
   * - coverage (lines, branches)
     - 99.0%, 98.4%
     - 99.4%, 98.9%

The scan-mode slacks changed with the tester's waveforms, not with the
layout. The lockup and TDO figures of 1.0 are those of the 1.0 constraints on
the 1.0 layout (``runs/tester_timing.rst``). The 1.1 ones are the table's
constraints, also read on the 1.0 layout. The ``clk_core``
skew grew by 5 ps where the router moved two leaf nets of the tree next to the
patched registers. The mutant draw changed with the RTL. Its survivors are
listed in the test plan.

Not run
-------

- Sign-off refuses ``--release`` and ``--record`` in one run, so both ran
  on the same build after ``make signoff``, each in a folder of its own.
  ``signoff run signoff/callanish.toml --release`` ended ``SIGNOFF PASS
  callanish: 32 passed``, and the ``--record`` run ended SIGNOFF PASS (31
  passed) and wrote ``runs/signoff.csv``.
- No pattern generator or tester has read the STIL file.
- Our lockup and TDO slacks were not read again on the 1.1 extraction.
