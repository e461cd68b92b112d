Release 2.4
===========

Release 2.4 keeps the 2.3 RTL and mends two faults of the pad ring and the
supply ring that the kit's rules find and sign-off's DRC does not report
(design review, rows L1 to L3). The layout is built again from synthesis at
125 MHz on the 1.0 die, pads, pin order and outline, and signed off at both
grades.

Faults and mends
----------------

- **Contact spacing at the IOVdd pads (Cnt.b).** The contacts along the east
  edge of ``sg13g2_IOPadIOVdd`` end 0.085 um inside the cell, and those along
  the west edge of ``sg13g2_IOPadIn`` start 0.09 um inside it, so two such
  pads abutted leave 41 contact pairs closer than 0.18 um. The south row
  abuts 40 pads from corner to corner and put ``u_pad_iovdd_0`` and
  ``u_pad_iovdd_1`` west of an input pad (seams at x = 400 and 1,920 um).
  A filler between them would widen the row by at least 1 um on a die that
  has none to spare, so the pad ring script places an IOVdd pad of an
  abutted row flipped (FN). Each ordered pair of eleven of the kit's pads
  (the four supply pads, input, analog, the three outputs, and the 4 mA
  bidirectional and tri-state pads) was
  abutted alone and unflipped, and only an IOVdd pad west of an IOVdd,
  IOVss, Vdd, Vss or input pad, and a Vdd pad west of another Vdd pad, broke
  the rule. The south row has no seam of that kind but the two above. A
  flipped IOVdd pad west of an input pad and east of a Vss pad gave no
  marker.
- **Supply ring spacing (TM2.bR).** The ring's two 10 um lines were 3 um
  apart, and on TopMetal2 they run 3,120 um side by side along the north and
  south edges, where the kit asks 5 um beside a line over 5 um wide. They
  are now 5 um apart, and the ring still ends 10 um inside the pads.

The kit's TM2.bR, like M1.e, M1.f, Mn.e and Mn.f, measures the whole layer
against its wide part. Two 10 um lines 3 um apart gave no marker from the
kit's main deck, in deep and in flat mode, while a 10 um line beside a 3 um
line gave one. The own rule file ``checks/wide_space.drc`` measures the wide
parts against each other with the kit's figures.

Check
-----

``check-ring-drc`` runs five jobs side by side: the kit's main deck (with its
recommended rules) and maximal deck on the band outside the core rows, the
same two on each kind of pad alone with its bond pad, and the wide-line rules
on the whole die. ``make ring-drc-cases`` builds its cases from the kit's
cells and runs in the CI check step:

.. code-block:: text

   rejected ring_space:   counted own TM2.bR: 1, first at (80.00, 311.50)
   rejected ring_pad_seam:   counted main Cnt.b: 82, first at (80.00, 100.18)
   accepted ring_clean

The seam case counts 82 markers in the deck's hierarchical run, where a flat
check of the same seam finds 41 contact pairs. On the final GDS of 2.4:

.. code-block:: text

   kit decks on the band and wide lines on the die: 22 markers counted, 1607 as on a lone pad, 0 inside kit cells, 15 at the inner cut line, in 332 s
     counted maximal Pad.d1R: 22, first at (141.93, 516.46)
     as on a lone pad main Pad.fR_M2: 500
     as on a lone pad main Pad.fR_TM2: 98
     as on a lone pad main metal1_pin_Offgrid: 12
     as on a lone pad maximal Pad.d1R: 17
     as on a lone pad maximal Pad.kR: 720

Pad.fR on Metal3 to TopMetal1 (65 each) is left out above. Of the 39 Pad.d1R
markers, 17 measure 8.14 um from a bond pad opening to its own I/O cell's
guard line, which a lone pad shows too, and 22 measure 10.97 um from an
opening's corner to the guard line of the next I/O filler, which it does not.
Both stand against the recommended 11.2 um and remain (README, *Known
issues*). The 15 markers at the band's inner edge are slivers of Metal4 and
Metal5 wires cut there (M4.a, M5.a and M4.d at y = 360.26 to 360.38 um).

Sign-off
--------

One ``make signoff`` of 2ca595a from an empty build folder, with
``--record`` on both sign-off runs, ran for 107 minutes. Both
grades gave SIGNOFF OPEN with 30 passed and only ``mutants`` open (23 of 30,
control 17 of 20). The ``frozen`` check passed 4 of 4 against the 1.0 layout,
and DRC and LVS 3 of 3 and 26 of 26.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.3 (26d431a)
     - 2.4 (2ca595a)
   * - setup, func and bist, slow corner
     - +1.024 / +0.514 ns
     - +1.024 / +0.514 ns
   * - setup, scan modes
     - +6.626 / +6.116 ns
     - +6.626 / +6.116 ns
   * - hold, every mode, fast corner
     - +0.111 ns
     - +0.111 ns
   * - power on the workload run
     - 35.08 / 36.23 mW
     - 35.08 / 36.23 mW
   * - static IR drop
     - 0.307 / 0.320%
     - 0.307 / 0.320%
   * - skew, own check (clk_core, adc_clk, jtag_tck, link_clk)
     - 0.358, 0.232, 0.025, 0.109 ns
     - 0.358, 0.232, 0.025, 0.109 ns
   * - hold buffers
     - 5.67%
     - 5.67%
   * - ``check-ring-drc``: Cnt.b, wide lines, Pad.d1R counted
     - not run (the 2.3 GDS was not kept)
     - 0, 0, 22
   * - strict antenna deck
     - 0 markers in 3,601 s
     - 0 markers in 2,811 s

The chain description and the spare cell list came out byte for byte as in
2.3, so ``doc/handoff`` is unchanged. The own checks other than
``check-ring-drc``, the read-backs of the views and descriptions and the 32
hand-off runs passed. ``make signoff`` ended with status 2, from
``check-ring-drc`` on Pad.d1R alone. CI passed on 2ca595a in 18 min 3 s,
beside the release build's flow stages, and on 916af2f in 20 min 0 s.

What was not run or not traced
------------------------------

- The kit's maximal deck and recommended rules were run on the pad ring band
  and on lone pads, not on the core. A run of the maximal deck on the whole
  final GDS (deep mode, 8 threads, mostly on one core) was stopped after 60
  minutes, before it wrote a report.
- ``--release`` was not run, since ``mutants`` stays pending.
- The proofs against the 2.1 RTL were not run on the 2.3 RTL, which 2.4
  keeps.
