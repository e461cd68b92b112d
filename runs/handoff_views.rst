Hand-off views of the final layout
==================================

The views were first built and checked on the layout of commit 5cafe52, and
then again by ``make signoff`` in a clean checkout of the release commit
db22633 (``runs/release_1_0.rst``), whose layout is the same database byte for
byte. The figures below are those of the release build unless a line says
otherwise. The views come from the sign-off database ``callanish.odb`` and the
filled GDS ``callanish.gds`` that DRC and LVS passed, and the sign-off figures
from that run's own report.

.. code-block:: text

   make views FINAL_ODB=.../callanish.odb FINAL_GDS=.../callanish.gds
   make views-check FINAL_ODB=... FINAL_GDS=... SIGNOFF_REPORT=.../report.json
   make views-check-bad FINAL_ODB=... FINAL_GDS=... SIGNOFF_REPORT=.../report.json

``make views`` took 34 s on four jobs in a fresh clone, with no flow stage run.
``make views-check`` took 113 s and 143 s in two runs, of which the equivalence
jobs took about one minute. ``make views-check-bad`` took about 90 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - view
     - read-back
     - result
   * - GDS
     - same bytes as the source, one top cell, seal ring, fill on Activ,
       GatPoly, Metal1 to Metal5 and both top metals, extent equal to the LEF
     - pass
   * - LEF
     - 43 signal pins with the interface note's directions, VDD and IOVDD as
       power, VSS and IOVSS as ground, 3840 x 1832 um
     - pass
   * - netlist
     - ports as in the interface note, no cell without a function. 43,572
       cells, of them 6,754 scan flops, 4 lockup latches, 1,807 delay cells,
       13 SRAMs and 65 pads
     - pass
   * - netlist against the RTL
     - equivalence with ``scan_en`` at 0, with the TAP free and
       ``host_out_data`` removed, and with ``jtag_trst_n`` at 0 and every output
     - both proved (exit 0)
   * - SPEF
     - 43,966 nets each, capacitance unit 1.12, 1 and 0.88 pF, no port-net
       block, every driven net annotated in the timer
     - pass
   * - SDC
     - worst setup and hold of each mode at slow and fast against sign-off's
     - 16 of 16 equal to 1 ps
   * - Liberty
     - every signal port with its direction, the budgeted ports' arcs against
       the netlist with the SPEF, 105 arcs a corner
     - 315 of 315 within 2% of the period

.. list-table:: Worst slack, views against sign-off (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup, sign-off
     - setup, views
     - hold, sign-off
     - hold, views
   * - func
     - slow
     - 0.1968
     - 0.1968
     - 0.3067
     - 0.3067
   * - func
     - fast
     - 2.4619
     - 2.4619
     - 0.1101
     - 0.1101
   * - scan_shift
     - slow
     - 2.5235
     - 2.5235
     - 0.2512
     - 0.2512
   * - scan_shift
     - fast
     - 6.6794
     - 6.6794
     - 0.1074
     - 0.1074
   * - scan_capture
     - slow
     - 2.5235
     - 2.5235
     - 0.2512
     - 0.2512
   * - scan_capture
     - fast
     - 6.6794
     - 6.6794
     - 0.1074
     - 0.1074
   * - bist
     - slow
     - 0.1968
     - 0.1968
     - 0.3067
     - 0.3067
   * - bist
     - fast
     - 2.4398
     - 2.4398
     - 0.1101
     - 0.1101

The limit is 2% of the mode's ``clk_core`` period (0.170 ns in ``func`` and
``bist``, 0.800 ns in the scan modes). The views' SPEF is the extraction that
sign-off runs on the same database, so the timer sees the same wires.

.. list-table:: Timing models against the netlist with the SPEF (ns)
   :header-rows: 1

   * - corner
     - worst input arc
     - worst output arc
   * - slow
     - ``adc_data[13]`` setup, falling: 2.573 model, 2.549 netlist
     - ``host_out_valid`` latest: 10.061 model, 10.570 netlist
   * - typ
     - ``adc_data[13]`` setup, falling: 1.622, 1.609
     - ``host_out_valid`` latest: 6.138, 6.445
   * - fast
     - ``adc_data[13]`` setup, falling: 1.103, 1.090
     - ``host_out_valid`` latest: 4.175, 4.385

The input arcs agree within 25 ps. The output arcs are off by the 5% derate,
which the model leaves out of its output times: 0.509 ns on
``host_out_valid`` at the slow corner is 1.5% of the 34.04 ns link period,
inside the limit but the largest difference of the run.

Causes and fixes
----------------

The router's program refuses the sign-off database, which openroad writes in
an older schema. openroad therefore writes the LEF, netlist, SDC and SPEF from
it. openroad's timing model has no arcs on the host link ports, whose clock is
generated on the ``host_clk`` output, so the models are written by the router's
program from a DEF of the same database, with each corner's SPEF.

The earlier views (written by the router's program from its own database) had
two faults that the read-back finds:

.. code-block:: text

   FAIL netlist: callanish.v: cells without a function: sg13g2_Corner x4
   FAIL spef slow: callanish_slow.spef: capacitance unit 1 PF, expected 1.12 PF for the slow corner
   FAIL spef fast: callanish_fast.spef: capacitance unit 1 PF, expected 0.88 PF for the fast corner

The corner cells have no Liberty view, so the timer made black boxes of them.
The netlist now drops corners with the other cells of no function. The kit's
extraction rules are nominal, and sign-off scales their capacitance by 1.12 at
slow and 0.88 at fast. The SPEF now carries that scale in its capacitance
unit. With the nominal unit the views read func setup at slow 83 ps better than
sign-off and scan hold at fast 9 ps worse:

.. list-table:: Effect of the SPEF corner scale (ns)
   :header-rows: 1

   * - figure
     - sign-off
     - nominal SPEF
     - scaled SPEF
   * - func setup, slow
     - 0.1968
     - 0.2801
     - 0.1968
   * - scan_shift setup, slow
     - 2.5235
     - 2.5677
     - 2.5235
   * - scan_shift hold, fast
     - 0.1074
     - 0.0987
     - 0.1074

``make views`` used to depend on the stage stamps, which made it rerun the
routed repair whenever one of that stage's scripts changed. The views now have
a make file of their own that knows only the database and the GDS.

Damaged views
-------------

``make views-check-bad`` builds 22 damaged copies from the good views, one
fault each, and every one was rejected with its expected message: a LEF port
missing, a wrong direction, a supply pin missing, an unknown statement, no
obstruction; a cut GDS; a fill cell, a statement that is not a netlist and a
missing netlist; a port-net block, a wrong corner unit and a SPEF without nets;
an input delay moved by 0.5 ns, an SDC command that the timer does not know, a
2 s time-out and a report without a figure; a model arc raised by 2 ns, a port
without a clock arc, a missing port, a driving cell in the models' constraints
and text that is not Liberty; and two output pads with their drivers swapped,
which equivalence found different (exit 1).

Not checked
-----------

- Slack at the typical corner is not compared, and neither are recovery and
  removal on their own, since the sign-off figures combine them with setup and
  hold.
- 21 hold arcs of the models (``adc_data[7:1]`` into ``clk_core``, 7 a corner)
  have no counterpart in the netlist's timing, because the constraints bound
  those crossings by ``set_max_delay`` and check no hold. They are counted,
  not compared.
- The LEF's pin shapes and obstructions are not compared with the database,
  only its pins, uses and size. The GDS is compared by its bytes and is not
  run through DRC or LVS again.
- The netlist's cell counts are not compared with the database. Its function
  is covered by the two equivalence jobs.
