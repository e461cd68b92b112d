First whole sign-off of the routed chip
=======================================

The routed and filled layout of the frozen RTL was judged by the sign-off
command in two runs on the same database: one over every group but the decks
(``--only function,logic,timing,layout,project``, 41 minutes of CPU on 8 jobs)
and one over DRC and LVS. The layout came from ``make signoff_db picture`` on a
clean build folder.

What passed
-----------

Timing passed in all four modes at the slow, typical and fast corners on
sign-off's own extraction (slack 84 of 84, worst setup +0.197 ns in function
and BIST at the slow corner, worst hold +0.107 ns in scan at the fast corner).
Electrical, clocks, constraints, exceptions, power (58.1 mW on the workload)
and static IR drop (0.49%) passed, and so did the bench, gate simulation on
both netlists, coverage, mutants, equivalence, the RTL comparison, structure,
placement, grid, antennas, macros and LVS (26 of 26).

What failed
-----------

.. code-block:: text

   FAIL  crossings    17 of 20 items passed, 617 s
         fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core.bist_running (clk_core)
              to u_core.u_jtag_tap.u_status_sync.meta[1] (jtag_tck)
   FAIL  routing      5 of 6 items passed, 633 s
         fail top_layer: 43 nets above Metal5: adc_clk on TopMetal2 at 1000.000 105.000 um, ...
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for callanish

- The crossing is the BIST running state, which is now a register (it was a
  decode of the BIST state machine before, which the crossing check rightly
  refused). It was listed as a synchronised crossing, and a rerun of the check
  passed 21 of 21.
- The top-layer item counts the chip's ports, which are the kit bond pads' own
  pin shapes on TopMetal2, as signal nets. No signal wire lies above Metal5
  (0 um on Metal1, TopMetal1 and TopMetal2 in the run's figures). This is
  listed as a fault of the check in ``signoff/pending``.
- The record check needs a row in ``runs/signoff.csv``, which is written once a
  whole run has no other open item.

The project's own skew check read 1.253 ns on ``adc_clk`` and 1.301 ns on
``jtag_tck``, where it counts the lockup latches and the falling-edge TDO flop
among the sinks, against 0.6 ns. ``clk_core`` read 0.295 ns and ``link_clk``
0.051 ns. This is listed as open.

The decks run passed LVS (26 of 26) and failed DRC on one rule:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1193 s
         fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any
              800.0 x 800.0 um2 chip area [%]: 25.00' at (2000.00, 800.00) in callanish_chip

The window lies over the FFT rows, where the router's Metal2 leaves the dense
fill too little room. It stays open in ``signoff/pending``.
