Tester timing in the scan modes
===============================

Release 1.0's STIL pulsed ``clk_core`` and ``adc_clk`` from 35 to 37.5 ns of
the 40 ns cycle and TCK from 40 to 45 ns of 50, while the scan constraints
timed both clocks high for half the period. Each lockup latch, open on the low
phase, and the TDO flop on TCK's falling edge therefore saw edges that no
timing run had analysed. Release 1.1 takes the clock waveforms and tester port
delays of the scan modes from one table (specification, *Clocks, resets and
test*, section *Tester timing*), and the STIL generator refuses constraints
that differ from it.

The first run timed the routed 1.0 layout with the new constraints:
``signoff run --only timing`` passed every item (84 slack items, 37
electrical, 50 clocks), with setup at +0.197 ns and hold at +0.110 ns over all
modes and corners. No repair was needed, so the function ECO's repair step
found nothing to do in the scan modes.

Lockup latches and TDO
----------------------

The slacks below were read with our own timing script on sign-off's database
and extraction of the 1.0 layout, once with the 1.0 scan constraints and once
with the table's. ``into`` is the path to the latch's D pin, ``out`` the path
from its Q pin to the next chain flop. Both scan modes give the same figures,
since ``scan_en`` is free in capture and the shift paths are timed there too.

.. list-table::
   :header-rows: 1

   * - latch
     - corner
     - setup into, 1.0 / table
     - hold into, 1.0 / table
     - setup out, 1.0 / table
     - hold out, 1.0 / table
   * - ``scan_lockup_0_0``
     - slow
     - 19.895 / 9.895
     - 0.459 / 0.459
     - 17.585 / 27.585
     - 21.489 / 11.489
   * - ``scan_lockup_0_1``
     - slow
     - 19.834 / 9.834
     - 0.365 / 0.365
     - 16.918 / 26.918
     - 21.720 / 11.720
   * - ``scan_lockup_0_2``
     - slow
     - 19.987 / 9.987
     - 0.366 / 0.366
     - 18.651 / 28.651
     - 20.207 / 10.207
   * - ``scan_lockup_0_3``
     - slow
     - 19.810 / 9.810
     - 0.473 / 0.473
     - 16.850 / 26.850
     - 21.884 / 11.884
   * - ``scan_lockup_0_0``
     - fast
     - 19.816 / 9.816
     - 0.153 / 0.153
     - 18.867 / 28.867
     - 20.583 / 10.583
   * - ``scan_lockup_0_1``
     - fast
     - 19.788 / 9.788
     - 0.121 / 0.121
     - 18.735 / 28.735
     - 20.560 / 10.560
   * - ``scan_lockup_0_2``
     - fast
     - 19.853 / 9.853
     - 0.122 / 0.122
     - 19.298 / 29.298
     - 20.062 / 10.062
   * - ``scan_lockup_0_3``
     - fast
     - 19.772 / 9.772
     - 0.164 / 0.164
     - 18.641 / 28.641
     - 20.679 / 10.679

TDO against its output window, in ns:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, 1.0 / table
     - hold, 1.0 / table
   * - slow
     - 2.524 / 12.524
     - 31.215 / 36.215
   * - fast
     - 6.679 / 16.679
     - 27.387 / 32.387

The hold after each latch now rests on the 10 ns high phase, down from the
20 ns that the 50% waveform gave, and the setup after it gains the 10 ns that
the later fall adds to the low phase. The latch's own D path loses 10 ns of
setup because the launch edge moved to 20 ns, and its hold does not change.
With the 1.0 STIL's 2.5 ns high phase the hold after each latch would have
been about 2.5 ns less the tree difference, which no run had checked. TDO
gains 10 ns of setup because the tester strobes 20 ns after the falling edge
where the board samples 10 ns after it.

The latches join the ``adc_clk``, ``clk_core`` and ``link_clk`` trees. At the
slow corner the latch's clock arrives 0.2 to 0.8 ns later than the next flop's
in three of them and 0.26 ns earlier in ``scan_lockup_0_2``.

Not run
-------

No pattern generator or tester has applied the STIL file. The figures for
the 1.1 layout are in the release record.
