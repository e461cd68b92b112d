Release 2.2.2
=============

Release 2.2.2 (commit e70518a) keeps the RTL, netlist and layout of 2.2. It
adds the reset benches of every crossing between clocks and the reset with
``adc_clk`` stopped (``runs/resets_2_2_2.rst``), the specification's table of
crossings against resets, and design review rows J1 to J5.

Clean run
---------

``make signoff`` ran in a clean clone of e70518a with an empty build folder,
from the rebuild of the 1.0 start to the hand-off runs, and ended with status
0 in 5,338 s. It ran beside a CI check of the same commit for its first 18
minutes. The sign-off lines of the two grades:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2544 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF OPEN callanish (not signed off): 31 passed; open: mutants; not applicable: levels, faults
   OPEN  mutants      1 of 2 items passed, 2420 s
   SIGNOFF OPEN callanish_125 (not signed off): 31 passed; open: mutants; not applicable: levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - 117.5 MHz
     - 125 MHz
   * - setup, worst
     - +1.163 ns
     - +0.653 ns
   * - hold, worst
     - +0.110 ns
     - +0.110 ns
   * - power on the workload run
     - 34.209 mW
     - 35.324 mW

The routed DEF has MD5 9fe71c66, the same as the 2.2 and 2.2.1 clean runs.
The own checks, the views' read-back and the descriptions' read-back passed.
The hand-off runs, three at a time, passed, the twelve chip-level reset runs
included:

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 959 shift cycles
   SCAN CAPTURE PASS: 6770 flops
   BIST PASS: status 0x7fff as expected
   tb_adc_clock_stop: 113 passed, 0 failed     (each grade, random:1 and ones)
   tb_pin_resets: 9036 passed, 0 failed        (117.5 MHz, random:1 and ones)
   tb_pin_resets: 9780 passed, 0 failed        (125 MHz, random:1 and ones)
   tb_tap_resets: 3728 passed, 0 failed        (117.5 MHz, random:1 and ones)
   tb_tap_resets: 3796 passed, 0 failed        (125 MHz, random:1 and ones)

Clean run after the TAP bench's record
--------------------------------------

``make signoff`` ran again in a clean clone of 2b6d777, which adds the range
record at the end of each ``tb_tap_resets`` loop, with an empty build folder.
It ended with status 0 after 5,160 s, with CI running beside it for the first
14 minutes. Both grades again ended SIGNOFF OPEN with 31 passed and only
``mutants`` open:

.. code-block:: text

   SIGNOFF OPEN callanish (not signed off): 31 passed; open: mutants; not applicable: levels, faults
   SIGNOFF OPEN callanish_125 (not signed off): 31 passed; open: mutants; not applicable: levels, faults

Setup (+1.163 and +0.653 ns), hold (+0.110 ns), power (34.209 and
35.324 mW), IR drop (0.288% and 0.297%) and the routed DEF's MD5
(9fe71c66) are those of the e70518a run. The own checks, both read-backs and
the hand-off runs passed, with the TAP bench's new counts on the final
netlist:

.. code-block:: text

   tb_adc_clock_stop: 113 passed, 0 failed     (each grade, random:1 and ones)
   tb_pin_resets: 9036 passed, 0 failed        (117.5 MHz, random:1 and ones)
   tb_pin_resets: 9780 passed, 0 failed        (125 MHz, random:1 and ones)
   tb_tap_resets: 3890 passed, 0 failed        (117.5 MHz, random:1 and ones)
   tb_tap_resets: 3958 passed, 0 failed        (125 MHz, random:1 and ones)

Not run
-------

- ``--release`` was not run on this build. A release run admits no pending
  row, so ``mutants`` would fail it as in 2.2.1.
- ``make resets-rtl`` is not part of ``make signoff``. Run on its own at
  f0ae638, it passes but for the stopped ADC clock bench's seed 4 at both
  grades, the listed miss of ``runs/resets_2_2_2.rst``.
