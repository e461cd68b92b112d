Metal-only ECO trial
====================

The trial tries the metal-only ECO stage once on the release 2.1 layout. It is
not released: the 2.1 RTL, bench and scripts stay as they are, and
``make eco-trial`` repeats it from the patches in ``eco/``.

The change
----------

- **Revision 2.** IDCODE reads ``0x2CA1A001``. Bit 0's net moves from its
  tie-high to its tie-low, and bit 1's from its tie-low to its tie-high.
- **STATUS bit 6, ``record_seen``.** A sticky flag of the core domain, set in
  the cycle after a record is taken, cleared by a ``CONTROL`` write with bit 2
  (the flag clear of STATUS bits 15:8), with the set winning a cycle that has
  both, and read as STATUS bit 6, which read 0 before.

The patches are ``eco/trial_rtl.patch`` (RTL), ``eco/trial_model.patch``
(reference model), and ``eco/trial_bench.patch`` (expected IDCODE, the
STATUS checks that see the new bit after a record, and a ``record_seen``
case in the ``last_bin`` run, since sign-off takes at most twelve runs). The
case checks the bit after reset and configuration, through the first sweep,
over a second record and a CONTROL write without bit 2, after a clear, the
next record, a stop, a clear while stopped, ``rst_n``, and a set and clear in
one cycle found by moving the clear a cycle at a time against the take.
On the unpatched 2.1 RTL the patched bench failed six runs (IDCODE in
``tap`` and ``resets``, STATUS in ``config``, ``bist`` and ``last_bin``), and
with the RTL patch it passed 17 of 17 items at both grades. An RTL whose clear
wins over the set failed the same-cycle check, and a TAP with its version
typed in failed the unit bench's version check.

Gate-level change
-----------------

The next state of ``record_seen`` is ``(record_seen & ~flag_clear) |
record_take``. Cluster 77 builds it: its ``a21oi`` takes the inverted flag
clear, the flag and ``record_take`` and gives the inverted next state, its
inverter drives the spare flop's D, and Q returns to the ``a21oi``. The
read-back goes in front of the reply register's data inverter in cluster 25:
``nor2`` of the inverted reply load and the inverted STATUS select (cluster
25's inverter) selects the flop's Q_N in the ``mux2`` in place of the
``a22oi`` output, whose inverter then loads the flag when STATUS is read. So
the trial uses one spare flop and five spare gates in two clusters.

The list was first written on the synthesized 2.1 netlist
(``eco/trial_netlist.txt``), applied to a copy of it with two clusters added,
and proved equal to the patched RTL by the project's equivalence run (both
jobs EQUIVALENT). A list without the inverter, one without the revision
change and one with a wrong select are kept as bad cases.
``eco/trial_nets.py`` finds each existing net by its function in any flat
netlist and checks a list against them. The layout patch
``eco/trial_metal.patch`` uses the routed netlist's names.

The first layout patch put the read-back mux on the input of the ``a22oi``,
but that net lost a pin while its base wire ran on Metal4, and the stage's
wiring check refused it. The select is built from the inverted reply load,
since the reply load's own net already has 8 loads. The status select first
came from
``_22976_``, whose new branch left a Metal1 short to VSS at its kept pin in
the stage's routing, so the other decode net ``_22935_`` is used.

Spares used and their distance
------------------------------

.. list-table::
   :header-rows: 1

   * - spare
     - takes
     - nearest other pin of its nets
   * - ``spare_77_a21oi``
     - flag clear (``net6220``), ``record_take`` (``_22588_``), Q
     - 7 to 44 um
   * - ``spare_77_inv``
     - the inverted next state
     - 7 um
   * - ``spare_77_flop``
     - the next state; Q to the ``a21oi``, Q_N to cluster 25
     - 14 um; 225 um
   * - ``spare_25_inv``
     - STATUS select (``_22935_``)
     - 154 um
   * - ``spare_25_nor2``
     - inverted reply load (``_22956_``), inverted select
     - 130 um
   * - ``spare_25_mux2``
     - ``a22oi`` output (``_23016_``), Q_N; drives ``_49738_/A``
     - 142 to 145 um

Distances are Manhattan between cell origins. Cluster 77 lies 78 um from the
flag logic, and cluster 25 155 um from the reply register's inverter, the
second nearest cluster (the nearest, 77, took the flag).

Nets and masks changed
----------------------

The stage changed 20 nets: 7 new, 5 existing nets that gained a spare pin, 4
revision nets, 2 nets that moved a pin, and the two tie nets of each cluster,
which lost the used spare inputs. Every other net, 43,427 of them, has the
same wiring as in the base DEF. Routing took 11.7 s and the variant's GDS
666 s. The mask comparison of the base and variant GDS:

.. code-block:: text

   Metal1                0       20        0.484  2119.1,503.5,2260.0,629.3          allowed
   Metal2                0       68      108.264  1705.8,501.0,2269.5,1185.3         allowed
   Metal2               22      100      355.973  1707.3,526.8,2264.6,1184.6         allowed
   Metal3                0       27      101.794  1705.8,527.8,2269.6,1184.5         allowed
   Metal3               22       76       75.720  2122.9,524.0,2270.2,630.1          allowed
   Via1                  0       36        1.094  1705.8,530.1,2267.7,1182.0         allowed
   Via2                  0       62        2.193  1705.8,527.8,2269.5,1184.5         allowed
   58 layer/datatype pairs compared, 5 masks changed, 26 unchanged
   PASS only Metal1, Metal2, Metal3, Via1, Via2 masks changed

Datatype 22 is fill, renewed on Metal2 and Metal3 near the new wires. The
antenna check of the new wires found no violation, so no spare diode was used.
The router reported 5 overlaps at kept pins of branches in its scratch
session, which the stage lets pass as artefacts of that session; the trial's
sign-off judges the real wiring.

Sign-off
--------

``signoff/eco_trial.toml`` includes the 125 MHz limits and reads the patched
RTL, model and bench from ``build/eco-trial``, the resynthesized patched RTL
as ``files.synth``, and the variant's database and GDS. Its ``[frozen]``
table keeps ``base_layers``, ports, pins, pin order and outline, and the
layers Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2,
against the 2.1 sign-off database.

The first whole run ended with every check passing but ``record``, since
``runs/signoff.csv`` had no row for the trial:

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 3412 s
   PASS  rtl          7 of 7 items passed, 3331 s
   PASS  bench        17 of 17 items passed, 3427 s
   PASS  slack        84 of 84 items passed, 3746 s
   PASS  drc          3 of 3 items passed, 4186 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL eco_trial (not signed off): 31 passed; failed: record; not applicable: levels, faults

Its figures equal the release's at 125 MHz: setup +0.548 ns, hold +0.112 ns,
power 61.90 mW. The trial was then run again with ``--record``, which wrote
its rows to ``runs/signoff.csv``, and ended:

.. code-block:: text

   SIGNOFF PASS eco_trial: 31 passed; not applicable: levels, faults, record

At 117.5 MHz, ``signoff run signoff/eco_trial_117p5.toml --only timing``
passed all 8 timing checks (slack 84 of 84, electrical 37 of 37, clocks 50 of
50) with setup +1.058 ns and hold +0.112 ns, the release's figures at that
grade.

Changed paths
-------------

Slack of the paths through the changed logic, read with our own timing
script on the trial's database and sign-off's extraction of the trial
(``func``, 5% derate both ways), in ns:

.. list-table::
   :header-rows: 1

   * - path
     - setup, slow, 125 MHz
     - setup, slow, 117.5 MHz
     - hold, slow / fast
   * - into the spare flop (worst from ``u_receiver/address[4]``)
     - 4.838
     - 5.348
     - 0.625 / 0.229 (its own loop)
   * - from the spare flop (Q_N to ``reply_value_held[6]``)
     - 6.288
     - 6.798
     - 0.625 / 0.229
   * - through the read-back mux (worst from ``sending[0]``)
     - 2.460
     - 2.970
     - 0.938 / 0.329

The spare flop ``spare_77_flop`` sits on the leaf ``clknet_leaf_501__00463_``
with 8 loads, the limit, and on the reset net ``net5151`` with 5. Its clock
arrives at 1.984 ns at the slow corner, inside the 1.936 to 2.170 ns of the
``clk_core`` registers, and it was a sink of the tree before the change, so
the change adds no clock or reset load. Sign-off's ``electrical`` and
``clocks`` checks of the trial passed.

What was not run
----------------

- The strict antenna deck of ``signoff help closing`` was not run on the
  trial's GDS.
- The trial's bench case was not run in the gate simulation with the bench's
  own SRAM model switched off (sign-off's gate simulation uses it).
- No other change than this one was tried with the stage.
