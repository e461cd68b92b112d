Function ECO of the BIST status registers
=========================================

Release 1.1 changes the next state of ``u_core/bist_running``,
``u_core/u_mbist/result_valid`` and the 13 bits of ``u_core/u_mbist/result_pass``.
``make eco_function`` patches the new fan-in cones of these 15 registers,
taken from the synthesized 1.1 netlist, into the routed 1.0 database
(``5_4_eco.odb``, MD5 ``9e234182bf5e``) and writes ``5_5_eco_function.odb`` and
its DEF. These runs were made on that database, copied into the build folder,
with the constraints of the 1.1 tree as they stood before the scan-mode
waveform change.

What the stage changed
----------------------

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - registers patched
     - 15
   * - cone cells added
     - 43
   * - buffers added by the repair
     - 1
   * - gates swept from the old cones
     - 21
   * - fillers removed (under new cells)
     - 51
   * - fillers put back with their own name and place
     - 116,456
   * - new fill cells
     - 77
   * - start cells moved or resized
     - 0
   * - nets routed again (the stage's count, removed nets aside)
     - 105
   * - of which nets whose pins did not change
     - 9
   * - routing and antenna violations
     - 0

The cones hold 43 cells between the registers' D pins and 37 leaf nets, all
of them register outputs. The 21 swept gates are the old cones' logic and
three cells of the 1.0 repair (a fan-out buffer and two inverters) that fed
only the old D pins.

The nine nets that the router moved to make way include two leaf nets of the
``clk_core`` tree next to the patched registers. The slow corner's
``clk_core`` skew went from 0.141 to 0.144 ns. We left these nets to the
router, since nine is few, and did not try holding them as special nets in a
separate session.

Four cone cells were placed up to 188 um from the mean of their pins. Their
targets fell on the SRAM rows between ``bist_running`` and the BIST sequencer,
and the legalizer took the nearest free sites. The worst setup slack at the
patched D pins is 5.2 ns and the worst hold slack 0.159 ns.

Repair
------

The first layout passed sign-off's slack check but failed ``electrical`` in
every mode and corner on one pin:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_core/u_mbist/state[2]$_DFFE_PN0P_/Q 9 (at most 8)

The new cone added a ninth load to ``state[2]``. The stage now runs
``repair_design`` before the timing repair, with the start cells held, and it
put one buffer on that net. With the routed repair's margins (20% on loads,
40% on slews) it also buffered a start net that passes sign-off, so the limits
keep no margin here. On the unpatched start the same repair adds no cell.

The timing repair keeps 0.25 ns of setup and 0.05 ns of hold in hand, which
the start meets in every mode (0.27 and 0.097 ns on the router's extraction),
and pads only ends that miss. Without ``-hold_missed_only`` it put two hold
buffers on a scan-in end of the start that met hold by 0.097 ns.

Sign-off
--------

The sign-off database was written from the ECO's DEF, and a copy of the
configuration pointed to it. The frozen check starts from the sign-off
database of the 1.0 DEF, since the DEF alone lacks the bond pads' LEF.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 14 s
   PASS  rtl          7 of 7 items passed, 219 s
   PASS  frozen       7 of 7 items passed, 56 s
   PASS  placement    3 of 3 items passed, 14 s
   PASS  antenna      1 of 1 items passed, 39 s
   PASS  electrical   37 of 37 items passed, 65 s
   PASS  slack        84 of 84 items passed, 65 s
   PASS  routing      5 of 5 items passed, 196 s
   PASS  structure    7 of 7 items passed, 10 s
   PASS  crossings    21 of 21 items passed, 21 s
   PASS  clocks       50 of 50 items passed, 103 s

Sign-off's own figures for the frozen check are 44 cells added, 21 removed,
0 resized, 0 moved and 126 nets rerouted (the stage's 105 and the 21 removed
nets). The 1.0 layout against the 1.1 netlist fails ``equiv`` on exactly the
15 registers. Setup and hold slack stay at 0.197 and 0.107 ns.

The frozen check counts no filler and, with ``placement`` and ``clock_tree``
kept, flags no added cell. It rejects an exception that matches no change: a
first list with the removed fillers and added cells failed with 93 names
unmatched. The generated exceptions therefore name the 21 swept gates alone.

DRC, LVS, power, IR drop and the GDS were not run on the ECO layout.

Repeatability and run time
--------------------------

Three runs of ``make eco_function`` gave the same database and DEF (MD5
``6801506ce548`` and ``8bdf547d0411``). The whole target takes 35 s, of which
the patch, sweep and placement take under 1 s, routing 4 s, repair 7 s, and
the extraction and timing reports before and after 19 s. Each sign-off run
above took 1 to 4 minutes.

``make eco_function-cases`` stops the stage on a register missing from the
netlist (FLW-0702) and on one missing from the layout (FLW-0713). A copy of
the stage that moved one start cell stopped with FLW-0714 and wrote no
database.
