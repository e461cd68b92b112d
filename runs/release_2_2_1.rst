Release 2.2.1
=============

Release 2.2.1 (commit b8f8bd4) keeps the RTL, netlist and layout of 2.2. It
adds the SRAM interface shells and the proofs against 2.1
(``runs/equivalence_2_1.rst``), the host bytes in every functional
equivalence job, the chain description in shift cycles and the mutant
survivors as sign-off shows them.

Clean run
---------

``make signoff`` ran in a clean clone of b8f8bd4 with an empty build folder,
from the rebuild of the 1.0 start to the hand-off runs, and ended with status
0 in 4,016 s. The sign-off lines of the two grades:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2156 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF OPEN callanish (not signed off): 31 passed; open: mutants; not applicable: levels, faults
   OPEN  mutants      1 of 2 items passed, 2127 s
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

The routed DEF (MD5 9fe71c66) is the one of the development build and of the
2.2 clean run. The own checks, the views' read-back, whose two equivalence
jobs now compare the host bytes and both passed, the descriptions' read-back
and the hand-off runs passed:

.. code-block:: text

   PASS: the 8 chain lengths of build/handoff/scan_chains.tsv are the ScanLength of build/handoff/callanish.stil
   rejected latches_counted: FAIL: chain 0: the description gives length 851, the protocol ScanLength 847
   rejected scan_length_short: FAIL: chain 1: the description gives length 847, the protocol ScanLength 846
   SCAN SHIFT PASS: 8 chains, 959 shift cycles
   SCAN CAPTURE PASS: 6770 flops

Release run
-----------

On the same build, ``signoff run`` with ``--release`` ran at both grades side
by side, 31 min each:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1831 s
   SIGNOFF FAIL callanish (not signed off): 31 passed; failed: mutants; not applicable: levels, faults
   FAIL  mutants      1 of 2 items passed, 1837 s
   SIGNOFF FAIL callanish_125 (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

A release run admits no pending row, so ``mutants`` fails there, as in 2.2.
``record`` passed with 19 of 19 items at both grades. Release 2.1 stays the
last release that is signed off.
