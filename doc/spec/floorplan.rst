Floorplan, pad ring and power
-----------------------------

The die is set by its pads and the core by its content. Every I/O cell is 80 x
180 um, a corner 180 x 180 um, and each pad row stands 140 um inside the die
edge (70 um bond pad and 70 um seal-ring offset). The flow derives the die and
the core from the netlist at the floorplan, so the figures below follow the RTL.

Main sizes
~~~~~~~~~~

- Width. The south edge carries 40 abutted pads, so the die is
  40 x 80 + 2 x (180 + 140) = 3,840 um wide.
- Core width. A 40 um gap between each pad row and the core holds the supply
  ring (two 10 um rails, 5 um apart, 5 um from the core) and the pad wiring, so
  the core is 3,840 - 2 x (140 + 180 + 40) = 3,120 um wide.
- Core area. The standard cells are counted as they will be after the scan
  swap (every reset flop becomes ``sg13g2_sdfrbp_1``), with 4% for the buffers
  of repair, and the 13 SRAMs at their full size. The sum over 0.52 gives the
  core area, and the height is rounded up to whole rows of 3.78 um.
- Height. The die is the core plus 2 x 360 um, and at least
  13 x 80 + 640 = 1,680 um for the west pads.

.. list-table:: Sizes for the first full netlist (``FARROW_TAPS`` = 4)
   :header-rows: 1

   * - item
     - value
   * - standard cells after the scan swap
     - 670,361 um2
   * - SRAMs (12 of 416.64 x 191.34 um, one of 702.83 x 136.97 um)
     - 1,052,905 um2
   * - core
     - 3,120.00 x 1,081.08 um (3.37 mm2)
   * - die
     - 3,840 x 1,802 um
   * - utilization after placement (cells and macros over the rows)
     - 52.4%

Pad ring
~~~~~~~~

Pads are instances ``u_pad_<port>`` and ``u_pad_<port>_<bit>`` of the RTL, and
the supply pads ``u_pad_vdd_0`` to ``u_pad_vdd_4``, ``u_pad_vss_0`` to
``u_pad_vss_4``, ``u_pad_iovdd_0`` to ``u_pad_iovdd_5`` and ``u_pad_iovss_0``
to ``u_pad_iovss_5``. The rows other than the south one are spread with equal
gaps and filled with I/O fillers.

The IOVdd pad's contacts along its east edge come within 0.18 um of those of
an abutting pad (the kit's rule Cnt.b), and the abutted south row leaves no
room for a filler. ``u_pad_iovdd_0`` and ``u_pad_iovdd_1`` are therefore
placed flipped (FN), so that their west edge faces the next pad. The bond pad
and its pin are symmetric and stay where they were.

.. list-table::
   :header-rows: 1

   * - edge
     - order
   * - south, west to east
     - ``iovdd_0``, ``adc_data[0]`` to ``[6]``, ``adc_clk``, ``adc_data[7]`` to
       ``[13]``, ``iovss_0``, ``vdd_0``, ``vss_0``, ``iovdd_1``,
       ``host_in_data[0]`` to ``[7]``, ``host_in_valid``, ``host_clk``,
       ``host_out_valid``, ``host_out_data[0]`` to ``[7]``, ``iovss_1``
   * - west, south to north
     - ``iovdd_2``, ``vss_1``, ``clk_core``, ``vdd_1``, ``rst_n``,
       ``sweep_sync``, ``scan_en``, ``iovss_2``, ``jtag_trst_n``, ``jtag_tck``,
       ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
   * - north, west to east
     - ``iovdd_3``, ``vdd_2``, ``vss_2``, ``iovss_3``, ``iovdd_4``, ``vdd_3``,
       ``vss_3``, ``iovss_4``
   * - east, south to north
     - ``iovdd_5``, ``vdd_4``, ``vss_4``, ``iovss_5``

Macros
~~~~~~

The SRAM pins all lie on one long edge, so each macro faces the logic that
uses it.

- North row, pins facing south (R0), flush with the top of the core:
  ``u_input0``, ``u_bank_a0``, ``u_bank_a1``, ``u_twiddle``, ``u_bank_a2``,
  ``u_bank_a3``.
- Middle row, pins facing north (MX), 230 um below the north row:
  ``u_window``, ``u_input1``, ``u_bank_b0`` to ``u_bank_b3``. The channel
  between the rows holds the butterfly, the address logic and the bank
  registers.
- ``u_capture`` (R0, pins facing south) is centred over the ADC pads, 60 um
  above the core edge, behind a strip of capture logic.
- Macros are placed on the site and row grid, 20 um apart, with a 10 um halo
  (a placement blockage and cut rows) on every side.

Power
~~~~~

A ring on TopMetal1 and TopMetal2 takes the five VDD and five VSS pads of all
four edges. Its two lines are 10 um wide and 5 um apart, the space that the
kit's rule TM2.bR asks beside a line over 5 um wide over a run of more than
50 um. Straps of 4 um at a 60 um pitch on both top metals cross the core
and drop to the Metal1 rails. Over each SRAM, Metal5 straps of 2 um at a 12 um
pitch cross the macro's Metal4 pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join
the TopMetal1 straps. Signals use Metal1 (cell pins) to Metal5.

Budgets
~~~~~~~

- SRAM read. ``DOUT`` is valid 6.4 ns after the clock at the slow corner,
  6.7 ns with the 5% derate. With 0.25 ns of uncertainty and the register's
  setup (about 0.36 ns for ``sg13g2_sdfrbp_1``), about 1.2 ns at 8.51 ns and
  0.7 ns at 8.0 ns are left for wire and skew, so each wrapper's ``DOUT``
  register sits within 100 um of its pins.
- ADC capture. The input transition at the pad is taken as 0.5 ns (the
  ``sg13g2_buf_4`` driver into the 0.22 pF pad). The input pad then takes
  0.13 ns rising and 0.82 ns falling at the slow corner, by the I/O Liberty.
  Data are stable from 4.5 ns after one edge to 0.8 ns after the next, a 6.3 ns
  window. Captured on the opposite edge, the clock may lag the data by at most
  about 0.5 ns and lead it by about 5 ns. The falling branch (pad, inverter and
  test-mode mux) lags by about 1.5 ns, so its data need delay cells for hold.
- Host link. ``host_clk`` is ``link_clk`` (34.04 ns, or 32.0 ns at 125 MHz)
  forwarded through the clock gate and a 30 mA pad, which takes about 5.0 ns
  into 10 pF at the slow corner. Inputs settle 15 ns after the edge at the pin,
  which leaves about 18 ns after the pad for the capture at 117.5 MHz and about
  16 ns at 125 MHz. Outputs must be valid 12 ns after the edge at the pin, so
  the output delay is the link period less 12 ns, 22.04 ns or 20.0 ns.
- Turnaround. The FFT turnaround from last read to last write is 10 cycles
  (bank input register and read, ``DOUT`` register, transit, add, pre-add, two
  multiply stages, post-add, transit, write).

Port budgets of the test modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These budgets count from the clock edge at the pin. In the scan modes they
follow the tester timing table of the specification, *Clocks, resets and
test*, section *Tester timing*.

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - clock
     - budget
   * - ``jtag_tms``, ``jtag_tdi``
     - function, BIST
     - ``jtag_tck`` rising
     - change no sooner than 0 ns, settle by 20 ns
   * - ``jtag_tdo``
     - function, BIST
     - ``jtag_tck`` (launched on the falling edge)
     - output delay 15 ns, hold 0 ns, 10 pF
   * - ``jtag_tms``, ``jtag_tdi``
     - scan shift, scan capture
     - ``jtag_tck`` rising, tester TAP cycle
     - change 30 ns after the edge
   * - ``jtag_tdo``
     - scan shift, scan capture
     - ``jtag_tck`` rising, tester TAP cycle
     - strobed 5 ns before the edge, 10 pF
   * - ``adc_data[13:0]``, ``host_in_*``, ``rst_n``
     - scan shift, scan capture
     - ``clk_core`` at 40 ns
     - change 20 ns after the edge
   * - ``scan_en``
     - scan capture (held high in shift)
     - ``clk_core`` at 40 ns
     - change 20 ns after the edge
   * - ``host_out_*``
     - scan shift, scan capture
     - ``clk_core`` at 40 ns
     - strobed 10 ns before the edge, 10 pF

Scan
~~~~

Every reset flop but the TAP's becomes ``sg13g2_sdfrbp_1`` after the
floorplan. After global placement the scan flops are sorted by clock tree and
then along a serpentine through the placement, and cut into eight chains
within one flop of each other. A ``sg13g2_dllrq_1`` lockup latch follows the
last flop of each tree inside a chain. Chain i starts at ``adc_data[i]`` and
ends at ``u_scan_out_buf_<i>``, and no chain ends on a synchronizer's first
stage.

SRAM read registers
~~~~~~~~~~~~~~~~~~~

After global placement every register whose D pin an SRAM data output drives
is moved in front of that pin, just outside the halo, in one of two rows
(``flow/sram_readers.tcl``). Global placement pulled these registers toward
the logic that they feed, up to 270 um away, and repair then buffered the long
read data nets (two buffers cost 0.43 ns on the worst path of release 2.0).
With the registers at their pins no read data net has a buffer, and the worst
reader lies 49 um from its pin.

Revision cells
~~~~~~~~~~~~~~

``revision_id`` holds one ``sg13g2_tiehi`` and one ``sg13g2_tielo`` for each
bit of the IDCODE version, ``u_bit_<i>_high`` and ``u_bit_<i>_low``, and the
bit's net joins one of them. The floorplan marks the eight cells and their nets
``dont_touch`` ahead of the tie repair, which would otherwise give each bit a
new tie at its reader and leave the pair loose. After global placement each
pair is placed abutting in the row of the gate that reads the bit, at its
left, and fixed (``flow/revision_place.tcl``). The layout check holds that
each pair abuts and lies within 40 um of the TAP's capture register of its bit.

Spare cells
~~~~~~~~~~~

A metal-only change needs cells that are already in the base layers. After
global placement and scan stitching, ``flow/spare_cells.tcl`` places clusters
on a pitch of about 150 um over the rows, at sites that follow the logic and
avoid the macros and their halos. Each cluster is named ``spare_<n>_<type>``
and holds:

.. list-table::
   :header-rows: 1

   * - cell
     - inputs
   * - ``sg13g2_inv_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``,
       ``sg13g2_a21oi_2``, ``sg13g2_mux2_2``, ``sg13g2_xor2_1``,
       ``sg13g2_buf_4``
     - the cluster's own ``sg13g2_tielo`` or ``sg13g2_tiehi``
   * - ``sg13g2_sdfrbp_1``
     - D, SCD and SCE on the cluster's tie-low, CLK on the ``clk_core`` net of
       the ungated registers, RESET_B on the core domain's reset
   * - ``sg13g2_antennanp``
     - none, for a new wire that needs a diode

Spare outputs float. Gates, ties and diodes are ``dont_touch``, so repair
neither uses nor removes them. The flops are not, because a ``dont_touch`` flop
stops the tree builder, and they are on no scan chain. The mix covers the
cones of the release 1.1 function ECO (43 cells, of which 12 ``a22oi`` muxes
map to ``mux2``), which used no XOR and no register.

Each spare flop is a counted sink of the ``clk_core`` tree, balanced with the
rest, and its reset is the domain's reset, so a metal change that uses it only
joins D and Q and needs no new clock or reset load. In release 2.1 the tree
has 6,603 ``clk_core`` register sinks with the spares, every leaf and reset
net keeps to the fanout limit of 8, and the spares lie inside the domain's
skew.

The 2.1 layout has 99 clusters and 1,089 spare cells of 18,000 um2, 2.2% of
cell area. ``checks/spare_report.py`` measures each logic cell's routed
distance to its nearest cluster on a 5 um grid around the macros and halos.
Over the cells of the netlist the worst is 140 um, and the 99th percentile over
all cells is 125 um. Repair buffers, which come after the spares, reach 255 um
at worst (one at the east edge). The CI check step holds the count, the
clusters and these distances.

