Whole sign-off from a clean checkout
====================================

We cloned commit dca38ac into an empty folder and ran ``make signoff`` once,
as one command (synthesis, every flow stage, fill, sign-off database, views,
picture, then the whole sign-off run and the own checks). It took 45.5 minutes
on 8 threads, of which the sign-off run took about 27. The routed database
came out byte for byte equal to that of commit b167655 (same MD5 for
``5_4_eco.odb`` and ``6_final.def``), so every timing figure below is that
layout's.

.. code-block:: text

   PASS  slack        84 of 84 items passed, 904 s
   PASS  lvs          26 of 26 items passed, 1009 s
   PASS  routing      5 of 5 items passed, 1158 s
   FAIL  drc          3 of 4 items passed, 1512 s
           fail pending/rule/M2Fil.h: nothing fails under the pending row callanish:drc:rule/M2Fil.h: remove the row
   PASS  mutants      2 of 2 items passed, 1522 s
   PASS  goals        6 of 6 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL callanish (not signed off): 27 passed; failed: drc; open: record; not applicable: lock, frozen, rebuilt, levels, faults

The only failure was the pending row of the Metal2 window, which the new fill
had cleared. The own checks passed on the same build:

.. code-block:: text

   SCAN PASS: 8 chains, 898 shift cycles
   RESET PASS (RTL and synthesized netlist)
   clk_core     6516    1.734    2.032    0.298
   adc_clk       260    2.507    2.675    0.168
   jtag_tck       51    1.824    1.930    0.107
   link_clk       22    0.591    0.643    0.052
   PASS: clock skew within 0.6 ns in each of 4 domains
   hold buffer area 42056.0 um2, 5.14% of cell area (limit under 10%)
   PASS: chain balance

We then dropped the three pending rows (Metal2 window, skew, record) and ran
``signoff run signoff/callanish.toml -j 12 --record`` on the same build, which
wrote ``runs/signoff.csv`` in 24 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1432 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS callanish: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The record itself is checked by the next whole run.

Metal2 density
--------------

The failing window (1600, 400) to (2400, 1200) um lies over the FFT banks'
lower row and the standard cells below it. A probe of the GDS found the SRAMs
covering 22.7% of the window at 37.5% Metal2, and the rest at 21.2%, of which
the router's own Metal2 was 7.9%. The kit's fill keeps 2 um between its squares
and our dense fill used 1 um squares on a 1.42 um grid, which find little room
between vertical Metal2 routes at a 0.48 um pitch. The new Metal2 pass cuts
the room into 5 um tiles 0.42 um apart and opens it to the 1 um least width,
so that the filler follows the gaps. The same fill on every metal took Metal3
to Metal5 over the global maximum of 60% (62.7%, 69.8% and 68.5%), so the
upper metals keep the squares.

Windows are named by their lower left corner in um. The worst window of each layer comes from the kit's density deck run with every
local minimum raised to 99%, so that it lists each window with its ratio.
GatPoly has only a global rule.

.. list-table:: Worst 800 um window and global density, before and after
   :header-rows: 1

   * - layer
     - worst window before
     - worst window after
     - global before
     - global after
   * - Activ
     - 31.74% at (2800, 0)
     - 31.74% at (2800, 0)
     - 36.93%
     - 36.93%
   * - GatPoly
     - no local rule
     - no local rule
     - 15.82%
     - 15.82%
   * - Metal1
     - 31.89% at (2800, 400)
     - 31.89% at (2800, 400)
     - 44.70%
     - 44.70%
   * - Metal2
     - 24.87% at (1600, 400)
     - 40.08% at (2000, 400)
     - 39.78%
     - 46.17%
   * - Metal3
     - 25.61% at (1600, 400)
     - 25.61% at (1600, 400)
     - 47.21%
     - 47.21%
   * - Metal4
     - 29.83% at (1600, 400)
     - 29.83% at (1600, 400)
     - 49.65%
     - 49.65%
   * - Metal5
     - 29.55% at (1600, 400)
     - 29.55% at (1600, 400)
     - 48.60%
     - 48.60%

The kit's metal, Metal1 and filler tables found no violation on the new GDS,
and the fill step takes 9 minutes in place of about 20. Metal3 is the layer
closest to its minimum.

Margins
-------

Setup slack is +0.197 ns (``func`` and ``bist`` at the slow corner) and hold
+0.107 ns (``scan_shift`` and ``scan_capture`` at the fast corner). The ten worst setup ends at the slow corner
are the same in ``func`` and ``bist`` but for one:

.. list-table:: Ten worst setup ends, slow corner
   :header-rows: 1

   * - class
     - ends
     - slack
   * - scan-in (an ``adc_data`` pad to a chain head's scan input)
     - 7 in ``func``, 8 in ``bist``
     - +0.197 to +0.406 ns
   * - butterfly (``u_sequencer/rotate_pipe[5]`` to ``difference_total[16]``)
     - 1
     - +0.680 ns
   * - other (resampler window product from ``u_filter/value[16]``)
     - 2 in ``func``, 1 in ``bist``
     - +0.760 ns
   * - SRAM read (best outside the ten, ``u_bank_b3`` data out)
     - 0
     - +0.970 ns
   * - ADC side (capture SRAM port B to ``u_capture/read_data``)
     - 0
     - +1.256 ns

The scan-in ends are timed in ``func`` and ``bist`` too, because the scan
flops' setup arc from SCD exists whatever the scan enable. Should a later change
eat this margin, the first step is to pull the eight chain heads towards their
``adc_data`` pads, or to put a retiming flop on the tester clock at each
scan-in. For the butterfly, the next step is the ``rotate_pipe`` fanout, which
repair could duplicate.

What was not run
----------------

The hand-off views, their read-back and the hand-off runs were built on the
same layout after this run, in the same build folder (``runs/handoff_views.rst``
and ``runs/handoff_scan_bist.rst``), but by the make targets of a later commit.
