Clock trees, routing and hand-off
=================================

The stages after placement run the stock flow scripts with our settings in
``flow/backend.mk``, which reads ``flow/config.mk`` first and then adds the
clock tree, routing and finishing variables. Hooks in ``flow/`` do the work
that the stock scripts leave out. ``flow/backend_targets.mk`` gives the make
targets ``cts``, ``route``, ``route_timing``, ``eco``, ``gds``, ``signoff_db``,
``views`` and ``picture``. Each stage reruns when the content of its inputs
changes, and leaves its database and a DEF in the results folder. From a placed
database the whole chain to the filled GDS takes about 40 minutes on four
threads, most of it in the fill steps.

From the clock tree on, every step times the four modes (``func``,
``scan_shift``, ``scan_capture``, ``bist``) at the slow and fast corners in one
session: each mode's constraints are read into a mode of their own with a
scene at each corner (``flow/cts_modes.tcl``). Repair after the tree and after
global routing therefore sees scan and BIST hold as well as function setup.
Each constraint file is read with ``clock_tree_built`` set, so the port budgets
follow the tree's mean arrival.

The stages take the 125 MHz constraints, since the Makefile sets
``SPEED_GRADE`` to ``125``, and the same layout is signed off at both speed
grades (*Clocks, resets and test*, section *Speed grades*). The slacks and
margins in this note were measured on the layouts of releases 1.0 and 1.1,
which were built and signed off at 117.5 MHz.

Clock trees
-----------

The kit's Liberty limits every cell to a fanout of 8, clock buffers included,
so leaf clusters hold at most 8 sinks. The tree builder trades skew for slack
unless a skew bound is given; we bound it at 0.4 ns, which leaves 0.2 ns of the
0.6 ns limit for routing. Four structures are prepared or balanced by hand.

- **Link clock divider.** The divider register's output is both the link clock
  and data (its own counter, the link strobe and a scan chain). Before the
  tree is built, the data loads are moved behind a buffer of their own, so the
  tree builder sees a clean clock net and hold repair can pad the data branch.
  The builder then starts the link tree early enough that ``link_clk`` and
  ``clk_core`` registers end within the core skew.
- **Rising and falling sink groups.** ``adc_clk`` and ``jtag_tck`` clock flops
  on both edges, the falling-edge ones through an inverter on the pad net (and
  for the ADC a test-mode mux). The input pad falls far slower than it rises at
  the slow corner, and the inverted branch hangs below a leaf of the tree, so
  the bare tree left the falling groups about 0.5 ns after the rising ones.
  Before the tree, each clock's rising loads are moved behind a root buffer of
  their own. After the tree, ``sg13g2_dlygate4sd2_1`` cells are put in front of
  that root until the mean latencies of the two groups lie within 0.2 ns at the
  slow corner (one or two cells on each clock).
- **Forwarded host clock.** ``host_clk`` leaves the link tree through its gate
  and crosses to its pad, so at the pins it lagged the data launched by the
  link registers and output hold missed by 0.81 ns (slow) and 0.61 ns (fast).
  Three ``sg13g2_dlygate4sd3_1`` cells in front of each ``host_out_data`` pad
  meet it, with over 11 ns of setup to spare. ``host_out_valid`` passes more
  logic and needs none. These and the other hand-placed cells are kept from
  buffer removal.
- **SRAM clocks.** An SRAM read takes 6.8 ns of the period at the slow
  corner, so each SRAM's clock must arrive no later than the registers that its
  read data reaches, through buffers and logic, on the same port
  (``flow/cts_clocks.tcl``). Where the tree leaves an SRAM's clock less than
  20 ps ahead of them at either corner, ``flow/cts_sram_clocks.tcl`` gives the
  macro a ``sg13g2_buf_8`` (or an inverter, where the net falls on the rising
  edge) of its own beside its clock pins, fed from the lowest net up the tree
  that makes it early enough and has a load to spare. A net that would start
  the SRAM more than 0.45 ns ahead of the domain's latest register is not
  taken, since the own skew check counts the SRAM pins. In release 2.1 the
  two ports of the capture SRAM get one each, and the worst margin after
  routing is +0.006 ns at the fast corner (2.0: -0.031 ns, the capture SRAM's
  port A).

The stage report ``clock_tree_STAGE.txt`` gives, for each clock and corner, the
latency of every register's active edge (midway between early and late
arrival), its spread by source edge and for the whole domain, and the SRAM
clock margins. Macros and dividers are no sinks.

Timing repair
-------------

The stock repair after the tree is skipped. The hook ``flow/cts_repair.tcl``
reads the modes again with the tree in place, balances the structures above,
and then repairs setup and hold in every mode and corner at once, with
0.1 ns kept in hand for each. Both margins cover the step from estimated to
extracted wires: hold into the SRAMs is the tightest (their hold times are
about 0.9 ns at the slow corner), and the long scan-in wires from the ADC pads
missed setup by 65 ps at sign-off without a setup margin. Global routing
repairs again in every mode.

Routed repair
-------------

``make eco`` (``flow/eco_repair.tcl``) works on the routed database with
extracted wires, for what the estimates before routing did not show. It repairs
loads and slews with 20% and 40% in hand, setup with 0.3 ns and hold with
0.12 ns in every mode and corner, and routes only the nets that changed. The
margins are wide because sign-off extracts with another engine: on one long
scan-in wire it read 0.47 ns more delay than the router's extraction, and on
an SRAM data pin 12 ps less hold, against the bar of 0.10 ns. The link
clock divider's clock gets buffers first, until it lies within 1.05 ns of the
core registers' mean latency, since in the scan modes it is a register on a
port path that sign-off holds within 1.2 ns of the mean. An end
that repair cannot pad without a cost on a shared path gets a delay cell in
front of its own pin, where its setup slack in every mode leaves room. The step
added 70 to 150 cells in each run, most of them hold delay cells.

The router's extraction counts the pad cells' pin shapes on each port net as
about 1.5 pF of wire, which would put 1.8 ns on every input port. Those nets
have no routed wire, so their blocks are dropped from the SPEF before the timer
reads it (``flow/eco_wires.tcl``), and they carry the pads' Liberty pin
capacitance alone, as at sign-off.

Function ECO
------------

Release 1.1 changes the next state of 15 registers (the BIST status fix) and
is built on the routed database of release 1.0, not by a new synthesis and
placement. ``make start`` rebuilds that database from the release commit's
own files in ``build/start-1.0``, with a cleared environment, and stops unless
its MD5 equals the release build's (``9e234182bf5e``). The 1.1 RTL and scan
constraints would give another layout, which is why the start is not built
from the tree. The RTL change also stands in ``eco/`` as a patch on the 1.0
RTL, and ``make eco-patch`` checks that it gives ``rtl/``.

``make eco_function`` (``flow/eco_cones.tcl``, ``flow/eco_function.tcl``)
then works on that database:

- It takes the registers of ``flow/eco/registers.txt``, finds each by name in
  the synthesized 1.1 netlist and in the database, and traces its fan-in cone
  back to register outputs, pads, macros and tie cells.
- It copies each cone into the database, joins its leaves to the nets of the
  same-named drivers, moves the register's D pin onto it, and removes the old
  gates that then drive nothing.
- With every start cell locked, it places the new cells on free sites. Fillers
  under them are removed, every other filler keeps its name and place, and
  the gaps get new fill cells.
- It routes again only the nets whose pins changed, repairs loads and
  timing in every mode with inserted buffers alone, and stops if a start cell
  moved or changed master.

The seal ring, fill and GDS then follow from its database as before. The
stage writes the frozen check's exceptions (the swept gates), which are
committed in ``signoff/eco_function_except.toml``.

Routing
-------

Signals use Metal2 to Metal5, with Metal1 left to the cells' own pins, and the
core grid stays on TopMetal1 and TopMetal2. The platform's tracks on Metal2 and
Metal3 are out of step with the cells (sites are 0.48 um wide, rows 3.78 um
high, nine 0.42 um steps), so before global routing every signal layer gets
tracks at 0.48 um in x and 0.42 um in y from the die origin
(``flow/route_setup.tcl``). The global router derates Metal2 by 0.65, Metal3
by 0.5 and the upper layers by 0.15, which keeps the detailed router's passes
short. Antennas are repaired after global routing and after detailed routing,
three rounds each at most.

Fill cells are the kit's plain fill cells, widest first, since the decap cells
break rule M1.b. The wide ones carry the most Activ and GatPoly (about 37% of
their area, against 29% and 23% in ``sg13g2_fill_2``), which the global density
rules need.

GDS, seal ring and fill
-----------------------

The final database is streamed with the cells' and macros' GDS by the stock
merge. The kit's seal ring cell is generated at the die's size and placed in
the top cell at the origin. The seal ring cell takes its width along y, so the
die's height is passed as its width. The kit's metal fill then fills Metal1 to
Metal5 and both top metals inside the seal ring, in about two minutes.

The kit's Activ and GatPoly fill step is left out, since it is known to run
far longer than the rest of the flow on a die of this size. Our own fill
(``flow/finish/device_fill.py``) puts tiles on a fixed 8.6 um grid into the
room that cells, macros and pads leave inside the seal ring: the band between
the core and the pad ring, the macro halos and the spaces between the bond
pads, about 1.2 mm2 in all. Each tile holds a 5 um Activ:filler square and an
L of 1.4 um GatPoly:filler, 1.1 um from the square and from the next tile's
square. Tiles keep 1.2 um off every cell outline, so no filler comes within the
rules' reach of a cell's own layers, and no device layer lies over a cell.

.. list-table:: Global densities of the GDS (rules AFil.g and GFil.g)
   :header-rows: 1

   * - layout
     - Activ (35 to 55%)
     - GatPoly (at least 15%)
   * - narrow fill cells, metal fill only
     - 31.0%
     - 9.9%
   * - wide fill cells first, metal fill only
     - 32.4%
     - 12.4%
   * - wide fill cells first, with the tiles
     - 36.9%
     - 15.9%

The kit's metal fill sets 1 um squares 2 um apart, and 4 um squares where they
fit, so in the routed standard-cell areas between the SRAM rows it added only
about 3% of Metal3. The 800 um windows there stayed at 21 to 25% on Metal1 to
Metal5, under the local minimum of 25%. Our dense fill
(``flow/finish/metal_fill.py``) then puts 1 um Metal:filler squares on a
1.42 um grid into the room left on Metal1 and Metal3 to Metal5, 0.42 um off all
metal and filler (the rules' least width and spaces) and 1 um off TRANS.
Metal2's vertical routes leave gaps too narrow for a square grid, so its room
is cut into 5 um tiles 0.42 um apart (the filler's largest size and least
space) and opened to the least width of 1 um. The worst windows then lie
between 25.6% (Metal3) and 40.1% (Metal2), and every global density stays
under its maximum of 60% (Metal4 is the highest, at 49.7%). The same tiles on
the upper metals took them over that maximum.

Sign-off reads an OpenROAD database, which the router's own database cannot
serve, so ``make signoff_db`` writes ``callanish.odb`` from the final DEF with
every LEF of the layout, pads and bond pads included. Sign-off takes that
database and ``callanish.gds`` from the results folder.

.. list-table:: Run times on four threads
   :header-rows: 1

   * - stage
     - time
   * - clock trees and repair in every mode
     - 1.5 to 2 minutes
   * - global and detailed routing, antennas, fill cells
     - 1.5 minutes
   * - routed repair and incremental routing
     - 1 minute
   * - final report, seal ring, GDS merge
     - 1 minute
   * - kit's metal fill, Activ and GatPoly tiles
     - 2 and 2 minutes
   * - dense metal fill and Metal2 gap fill
     - 9 minutes

Hand-off views
--------------

``make views`` writes each view in a session of its own from the sign-off
database and the filled GDS (``flow/views.tcl``, run by ``flow/views.mk``).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - layout
     - ``callanish.gds``
     - merged GDS with seal ring and fill
   * - abstract
     - ``callanish.lef``
     - ``write_abstract_lef`` with every used layer blocked
   * - netlist
     - ``callanish.v``
     - ``write_verilog`` without core fill, pad fillers, corners and bond pads
   * - constraints
     - ``callanish_MODE.sdc``
     - each mode's constraints with the tree built, written flat
   * - parasitics
     - ``callanish_CORNER.spef``
     - extraction with the kit's rules as for the routed repair, one session per
       corner, capacitance scaled for the corner
   * - timing models
     - ``callanish_CORNER.lib``
     - ``write_timing_model`` with one corner loaded, from the function
       constraints without ``set_driving_cell``, on that corner's SPEF

The kit's extraction rules hold one (nominal) model. Each SPEF therefore holds
the same wires, and its capacitance unit carries the corner: 1.12 pF at slow,
1 pF at typical and 0.88 pF at fast, the scaling that sign-off applies to the
same rules. The port nets carry no parasitics, as in the routed repair. The
router's program cannot read the sign-off database, so openroad writes the
views, and the timing models are written by the router's program from a DEF of
that database, because openroad's own model has no arcs on the host link.

Results
-------

The figures below are sign-off's (``signoff run signoff/callanish.toml --only
slack,electrical,clocks``) on the final layout of the five-tap netlist, with
sign-off's own extraction. They are figures of release 1.0 at 117.5 MHz. Timing
passed 84 of 84 items, electrical 37 of 37 and clocks 50 of 50.

.. list-table:: Worst slack by mode and corner (ns)
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - ``func``
     - 0.197
     - 1.676
     - 2.462
     - 0.307
     - 0.191
     - 0.110
   * - ``scan_shift``
     - 2.523
     - 5.285
     - 6.679
     - 0.251
     - 0.162
     - 0.107
   * - ``scan_capture``
     - 2.523
     - 5.285
     - 6.679
     - 0.251
     - 0.162
     - 0.107
   * - ``bist``
     - 0.197
     - 1.650
     - 2.440
     - 0.307
     - 0.191
     - 0.110

.. list-table:: Skew by domain on extracted wires after the routed repair (ns)
   :header-rows: 1

   * - clock
     - slow
     - fast
   * - ``clk_core``
     - 0.14
     - 0.12
   * - ``adc_clk`` (both edges)
     - 0.11
     - 0.06
   * - ``jtag_tck`` (both edges)
     - 0.11
     - 0.04
   * - ``link_clk``
     - 0.05
     - 0.02

The link clock divider is no sink in these figures. The tree builder starts it
0.6 ns ahead of the ``clk_core`` registers, so that the link registers end
near them, and a skew count that includes it reads about 0.76 ns on
``clk_core``.

Global routing ended with no edge over its track capacity and detailed routing
with no violation and no antenna fault. Hold cells take 5.1% of the cell area.
On the final GDS, with every fill in place, sign-off's DRC and LVS pass (3 of
3 and 26 of 26 items). The kit's bond pads against their I/O cells give 858
Pad.fR markers, which sign-off notes and does not count. No signal or clock
wire lies on TopMetal1 or TopMetal2.

Pad ring rules
~~~~~~~~~~~~~~

Sign-off's DRC reads no contact inside a pad and leaves the kit's maximal deck
out on a design of this size. The own check ``check-ring-drc`` therefore runs
the kit's main deck, recommended rules included, and its maximal deck on the
band between the die edge and 2.5 um outside the core rows: seal ring, bond
pads, pads, corners, I/O fillers, the supply ring and the pad wiring. Cells that
reach into the core are left out, and the top's own shapes are cut at the band's
inner edge. A marker within 0.5 um of that edge comes from the cut and is
counted apart.

Each kind of pad is also checked alone with its bond pad, placed as on the
chip. A marker that the lone pad shows at the same place (within 1 um) comes
from the kit's cells and their stock bond pad placement, and is listed
without failing the check. Anything that two neighbours, the supply ring, the
wiring or the fill bring counts.

The kit's wide-line spacing rules (M1.e, M1.f, M2.e to M5.f, TM2.bR) measure a
layer against its wide part, which finds a wide line beside a narrow one but
never two wide lines side by side. ``checks/wide_space.drc`` measures the
wide parts against each other on the whole die, with the kit's widths, spaces
and run lengths.

On the final GDS, no contact spacing (Cnt.b) or wide-line spacing marker
remains. The check fails on 22 Pad.d1R markers: the bond pad opening lies
8.14 um from the Activ of the pad ring's guard line against the recommended
11.2 um, and 22 of these relations reach the Activ of a neighbouring I/O
filler, which the lone pad does not have. The bond pads abut their I/O cells,
and the frozen pins hold them there. Listed as on a lone pad are 858 Pad.fR,
720 Pad.kR (TopVia2 inside the bond pad cell), 17 Pad.d1R and 12
metal1_pin_Offgrid markers (inside the kit's clamp cells of the 30 mA output
pad).
