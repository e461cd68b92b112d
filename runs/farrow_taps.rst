Farrow filter length against the cell count
===========================================

The plan sizes the chip at about 32,000 logic cells of the first synthesized
netlist, and lets ``FARROW_TAPS`` (2 to 6) move the count. We synthesized the
full RTL at every setting with the same script and constraints (slow corner,
8.51 ns, registers kept by name) and counted the cells of each netlist with
``scripts/count_cells.py``. Logic cells exclude buffers, delay cells, ties,
pads and macros.

.. list-table::
   :header-rows: 1

   * - ``FARROW_TAPS``
     - logic cells
     - registers
     - buffers and ties
     - all cells (synthesis note)
     - distance from 32,000
   * - 2
     - 26,753
     - 5,756
     - 948
     - 27,779
     - -5,247
   * - 3
     - 28,117
     - 5,979
     - 1,029
     - 29,224
     - -3,883
   * - 4
     - 30,570
     - 6,294
     - 1,079
     - 31,727
     - -1,430
   * - 5
     - 32,825
     - 6,721
     - 940
     - 33,843
     - +825
   * - 6
     - 36,567
     - 7,212
     - 1,113
     - 37,758
     - +4,567

Five taps come nearest 32,000 by logic cells (825 over, against 1,430 under
for four). Counted with buffers and ties, four taps come nearest instead
(273 under). Every setting stays far below the locked ceiling of 64,000.

The synthesis estimate missed 8.51 ns by 0.01 ns at every setting, on the
path from an ADC input pad to the falling-edge capture register, so the filter
length does not move the critical path.

The first netlist of the current RTL (four taps, after the later FFT intake
changes) has 30,545 logic cells, 6,295 registers and 1,051 buffers and ties.
