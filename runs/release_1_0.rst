Release 1.0 runs
================

Both runs were made in a fresh clone of the release commit db22633, with an
empty build folder, one after the other on the same build.

make signoff
------------

``make signoff`` ran every stage from synthesis to the filled GDS, the
sign-off database, the hand-off views and descriptions and the picture, then
the whole sign-off run, the own checks, the views' read-back, the
descriptions' read-back and the hand-off runs. It ended with exit 0 after
52 minutes 52 seconds. The routed database is again byte for byte that of
commit b167655 (``5_4_eco.odb`` MD5 ``9e234182bf5e``).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        84 of 84 items passed, 445 s
   PASS  mutants      2 of 2 items passed, 1518 s
   PASS  drc          3 of 3 items passed, 1607 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS callanish: 31 passed; not applicable: frozen, levels, faults

The checks that follow the sign-off run passed on the same build:

.. code-block:: text

   SCAN PASS: 8 chains, 898 shift cycles
   RESET PASS (RTL and synthesized netlist)
   PASS: clock skew within 0.6 ns in each of 4 domains
   PASS: hold buffer area
   PASS: chain balance
   PASS lef: 43 signal ports, supplies IOVDD IOVSS VDD VSS, 3840 x 1832 um
   PASS sdc: 16 slacks within 0.00% of the period of sign-off's
   PASS liberty: 315 arcs agree, worst host_out_valid rising_edge at slow -0.509 ns (1.49% of 34.04 ns)
   PASS functional: Verdict: EQUIVALENT (exit 0)
   PASS tap_reset: Verdict: EQUIVALENT (exit 0)
   PASS: 6758 stages in 8 chains agree with the netlist trace
   PASS: build/handoff/callanish.stil reads back, 1 pattern expanded to 22 vectors
   tap_description: 49 passed, 0 failed
   SCAN SHIFT PASS: 8 chains, 957 shift cycles
   SCAN CAPTURE PASS: 6754 flops
   BIST PASS: status 0x7fff as expected
   BIST PASS: status 0x5ffd as expected
   BIST PASS: status 0x7ff9 as expected

``frozen`` and ``levels`` have nothing to judge, since the design is one flat
level with no ECO, and ``faults`` has no entry, because the project plants no
fault of its own.

Release bars
------------

``signoff run signoff/callanish.toml -j 12 --release`` ran next on the same
build and ended with exit 0 after 24 minutes 17 seconds:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        84 of 84 items passed, 370 s
   PASS  lvs          26 of 26 items passed, 1036 s
   PASS  drc          3 of 3 items passed, 1453 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS callanish: 31 passed; not applicable: frozen, levels, faults

Nothing is open in ``signoff/pending``. The figures are those of the closure
run: setup +0.197 ns, hold +0.107 ns, 58.1 mW, IR drop 0.49%, skew at most
0.298 ns, hold cells 5.14% of the cell area.
