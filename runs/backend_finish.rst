Seal ring, fill and density
===========================

The GDS is the stock merge of the final database with the kit's seal ring,
then the kit's metal fill, then our Activ and GatPoly fill. The densities
below come from the kit's rule deck run with ``--density_only`` on the final
GDS.

Seal ring
---------

The first GDS had its seal ring standing upright: the layout's extent was
14.7 mm2 against a die of 6.9 mm2.

.. code-block:: text

   Layout extent (14745600.0 um^2) > chip boundary (6919680.0 um^2). Shapes exist outside boundary.
   seal inst sealring_top r0 0,0 (0,0;1802000,3840000)

The kit's seal ring cell takes its ``w`` parameter along y, and the kit's
script passes the width it is given as ``w``. The die's height now goes in as
the width, and the ring covers the die exactly.

Global Activ and GatPoly density
--------------------------------

With the narrow fill cells and the kit's metal fill alone, the global Activ and
GatPoly densities were under their minimums, and one 800 um window was under
the local Activ minimum:

.. code-block:: text

   AFil.g   ratio_percent : 30.999   limit_percent : 35.000 (min)
   GFil.g   ratio_percent :  9.921   limit_percent : 15.000 (min)
   AFil.g2  window (2800,0)-(3600,800)  ratio_percent : 24.653   limit_percent : 25.000 (min)

The rows are full of fill cells at 54% utilization, so the room left for
filler shapes is about 1.2 mm2 (the band between core and pad ring, the macro
halos and the spaces between bond pads). Two changes closed the gap:

- The kit's wide fill cells carry the most Activ and GatPoly (about 37% of
  their area in ``sg13g2_fill_8``, 29% and 23% in ``sg13g2_fill_2``), so they
  are now placed first.
- Our own fill puts a tile of one 5 um Activ:filler square and an L of 1.4 um
  GatPoly:filler on an 8.6 um grid into that room. A first tile of a 3.4 um
  square and two short bars on a 7 um grid raised Activ only to 34.2% and
  GatPoly to 13.2%.

.. list-table:: Global densities
   :header-rows: 1

   * - layout
     - Activ (35 to 55%)
     - GatPoly (at least 15%)
   * - narrow fill cells, metal fill only
     - 31.0%
     - 9.9%
   * - narrow fill cells, 7 um tiles
     - 34.2%
     - 13.2%
   * - wide fill cells first, metal fill only
     - 32.4%
     - 12.4%
   * - wide fill cells first, 8.6 um tiles
     - 36.9%
     - 15.8%

The kit's fill ran in about two minutes for the metals and ours in about two
more.

Local metal density
-------------------

The same check found windows over the FFT SRAM rows under the local minimum of
25% on Metal1 to Metal5, by 1.4 to 3.7 points:

.. code-block:: text

   M1Fil.h  window (2400,400)-(3200,1200)  ratio_percent : 23.579
   M2Fil.h  window (1200,400)-(2000,1200)  ratio_percent : 21.751
   M3Fil.h  window (1200,400)-(2000,1200)  ratio_percent : 21.335
   M4Fil.h  window (1200,400)-(2000,1200)  ratio_percent : 22.318
   M5Fil.h  window (400,400)-(1200,1200)   ratio_percent : 22.666

The windows lie mostly over routed standard cells, where the kit's 1 um
squares 2 um apart added only about 3% of Metal3. Our dense fill of 1 um
squares on a 1.42 um grid, with four shifted passes on Metal2, brought them
up, and sign-off's DRC on the final GDS failed one window alone:

.. code-block:: text

   fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
        for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (2000.00, 800.00)
   window_bbox_um : (1600.000,400.000) - (2400.000,1200.000)   ratio_percent : 24.868

That window stays open, 0.13 points short. LVS passed 26 of 26 items on the
same GDS.
