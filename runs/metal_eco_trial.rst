Metal-only ECO trial
====================

The trial tries the metal-only ECO stage on a release layout. It is not
released: the release's RTL, bench and scripts stay as they are, and
``make eco-trial`` repeats it on the current layout from the patches in
``eco/``. It ran first on the release 2.1 layout, then on a first 2.2 layout
that the release did not keep, and last on the release 2.2 layout. The clock
gates and the new placement of 2.2 renamed the nets that the change joins, so
the gate-level list was derived anew from the 2.2 netlist and the layout patch
from each 2.2 layout's routed netlist.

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

Release 2.1 layout
------------------

The patches and lists named in this section are those of release 2.1, which
stay in the repository's history at that release. ``eco/`` now holds the 2.2
versions.

On the unpatched 2.1 RTL the patched bench failed six runs (IDCODE in
``tap`` and ``resets``, STATUS in ``config``, ``bist`` and ``last_bin``), and
with the RTL patch it passed 17 of 17 items at both grades. An RTL whose clear
wins over the set failed the same-cycle check, and a TAP with its version
typed in failed the unit bench's version check.

Gate-level change
~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~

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
~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~

- The strict antenna deck of ``signoff help closing`` was not run on the
  trial's GDS.
- The trial's bench case was not run in the gate simulation with the bench's
  own SRAM model switched off (sign-off's gate simulation uses it).
- No other change than this one was tried with the stage.

First 2.2 layout
----------------

This trial ran first on a 2.2 layout whose die was 3840 x 1836 um, one row
taller than the 1.0 outline that the release keeps. That layout failed the
release sign-off's ``frozen`` check and was replaced by the release layout on
the 1.0 outline, with the same synthesized netlist but its own placement,
repair buffers and net names. The patches and the gate-level list of this
section hold for the release layout too, since they name RTL and synthesis
nets. The layout patch of this section named the first layout's routed nets,
and stays in the repository's history at the "Release 2.2" commit. The trial's
``[frozen]`` table compared the variant with that first layout's own sign-off
database.

Patches
~~~~~~~

The RTL patch still applied to the 2.2 RTL, with its three hunks in
``host_registers.sv`` one, three and 22 lines further down. We wrote it again
by ``diff -u`` against the 2.2 files, so that it applies without an offset,
with the same content. ``record_seen`` has its own register process on
``clk``, the ungated core clock, next to the sticky flags, and stays outside
the configuration gate, whose registers run on ``configuration_clock``. The
model and bench patches applied unchanged, since the model and the chip bench
are those of 2.1. The patched RTL synthesizes to 32,406 logic cells with 6,850
registers, against 32,342 and 6,849 in the 2.2 netlist.

Gate-level change
~~~~~~~~~~~~~~~~~

The logic is that of the 2.1 trial: cluster A builds the next state with its
``a21oi``, inverter and spare flop, and cluster B the read-back with its
inverter, ``nor2`` and ``mux2`` in front of the reply register's data
inverter. Only the existing nets differ. ``eco/trial_nets.py`` found them by
function in the synthesized 2.2 netlist for ``eco/trial_netlist.txt`` and in
the routed netlist of that layout for its layout patch:

.. list-table::
   :header-rows: 1

   * - role
     - synthesized netlist
     - routed netlist
   * - inverted flag clear
     - ``_23398_``
     - ``net6015``
   * - ``record_take``
     - ``_23064_``
     - ``net1371``
   * - STATUS select
     - ``_22792_``
     - ``_22820_``
   * - inverted reply load
     - ``_22530_``
     - ``_23004_``
   * - ``a22oi`` output of reply bit 6
     - ``_22920_``
     - ``_22920_``
   * - reply data inverter, bit 6
     - ``_49536_/A``
     - ``_49536_/A``
   * - revision bits 0 and 1
     - ``_27153_``, ``_26101_``, ``_26104_``, ``_27150_``
     - ``revision 2``

Where the finder offered several equal nets, the routed column takes the one
nearest to its spare pin, except that ``_23004_`` (4 loads) was taken in place
of ``_22530_`` (7 loads), which is 2 um nearer, and ``net1371`` in place of
``net3118``, whose branch failed sign-off's routing check (see below). The
synthesized list checked against the routed netlist is refused
(``record_take`` ``_23064_`` is no longer there), which shows why the layout
patch needs its own names.

``make eco-trial-netlist`` applied the list to the synthesized 2.2 netlist
(23 connections, 7 new nets, 16 spare cells in 2 clusters) and proved it
equal to the patched RTL in 57 s:

.. code-block:: text

   PASS functional: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   PASS tap_reset: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

The three bad lists were written again with the 2.2 names and each was
refused (``make eco-trial-netlist-cases``, 16 min 46 s):

.. list-table::
   :header-rows: 1

   * - case
     - ``functional`` job
     - ``tap_reset`` job
   * - ``no_inverter``
     - EQUIVALENT
     - INCONCLUSIVE (exit 2), suspects ``eco_spare_A_a21oi_2`` and the
       spare flop's data
   * - ``revision_1``
     - NOT-EQUIVALENT (exit 1)
     - EQUIVALENT
   * - ``wrong_select``
     - EQUIVALENT
     - INCONCLUSIVE (exit 2), suspects ``eco_spare_B_inv_2``, "may have to
       be fed by ``_22792_`` in place of ``_22793_``"

The ``functional`` job leaves out ``host_out_data``, so it cannot see STATUS
bit 6 at all, and the ``tap_reset`` job refuses the two wrong read-back
lists without a counterexample. ``make eco-trial-nets`` passed the list and
refused ``wrong_select.txt``. The new ``make eco-trial-metal-nets`` passed the
layout patch against the routed netlist and refused
``tests/cases/eco_trial/wrong_select_metal.patch``::

   B:inv_2/A takes _22793_, which is not status_select here (_22792_ _22820_)

Spares used and their distance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 2.2 layout has 100 clusters. Cluster 76 is the nearest to the flag logic
(its flop 89 um from the flag clear's inverter) and also to the reply
register's inverter (71 um), and it takes the next state. For the read-back
we took cluster 26, whose five new connections add up to 776 um, against
798 um for cluster 67 and 809 um for cluster 12, although its ``mux2`` lies
158 um from the reply inverter, against 150 and 149 um.

.. list-table::
   :header-rows: 1

   * - spare
     - takes
     - nearest other pin of its nets
   * - ``spare_76_a21oi``
     - flag clear (``net6015``), ``record_take`` (``net1371``), Q
     - 58 um, 40 um, 5 um
   * - ``spare_76_inv``
     - the inverted next state
     - 7 um
   * - ``spare_76_flop``
     - the next state; Q to the ``a21oi``, Q_N to cluster 26
     - 2 um; 5 um, 238 um
   * - ``spare_26_inv``
     - STATUS select (``_22820_``)
     - 123 um
   * - ``spare_26_nor2``
     - inverted reply load (``_23004_``), inverted select
     - 101 um, 7 um
   * - ``spare_26_mux2``
     - ``a22oi`` output (``_22920_``), Q_N; drives ``_49536_/A``
     - 157 um; 158 um

Distances are Manhattan between cell origins in the base DEF. The spare flop
sits on ``clknet_leaf_189__00478_``, a leaf of the ungated ``clk_core`` tree
(``_00478_`` is the clock pad's output, with no gate on the way) with five
other sinks, registers of the host link and the marker detector, and on
the core reset net ``net5435``. It was a sink of both before the change.

Nets and masks changed
~~~~~~~~~~~~~~~~~~~~~~

The stage ran as ``make eco_metal ECO_METAL_PATCH=eco/trial_metal.patch
ECO_METAL_VARIANT=metal_eco``, with make's ``-o`` on the base database, DEF
and GDS, and the sign-off database step of ``eco-trial-layout`` was run by
hand (see below). It changed 20 nets: 7 new, 4 existing nets that gained a
spare pin, ``_22920_``, which gained the ``mux2`` and lost the inverter, 4
revision nets, and the two tie nets of each cluster, which lost the used spare
inputs. Every other net, 45,071 of them, has the same wiring as in the base
DEF, and the stage's own check ended ``PASS 45084 base nets: only the 20
changed nets differ, on Metal1 to Metal3 alone``. Routing took 18.4 s and the
variant's GDS 814 s. The mask comparison of the base and variant GDS:

.. code-block:: text

   Metal1                0       15        0.318  2033.1,524.5,2159.2,659.5          allowed
   Metal2                0       67      139.158  1822.5,522.3,2162.0,1190.0         allowed
   Metal2               22      139      479.768  1822.6,519.6,2162.1,1191.0         allowed
   Metal3                0       31       94.641  1822.4,522.4,2160.1,1189.5         allowed
   Metal3               22      180      202.443  2030.6,518.3,2162.2,659.9          allowed
   Via1                  0       36        1.136  1822.5,522.8,2162.0,1189.5         allowed
   Via2                  0       80        2.730  1822.5,522.4,2160.1,1189.5         allowed
   58 layer/datatype pairs compared, 5 masks changed, 26 unchanged
   PASS only Metal1, Metal2, Metal3, Via1, Via2 masks changed

The changes near x = 1822 um, y = 1190 um are the revision cells. The
stage's antenna checks of the new wires found no violation, so no spare diode
was used. In its scratch session the router left 4 marks at the kept pins of
the branches of ``net1371`` and ``_22820_`` (a short with the net's own branch
and a Metal1 minimum area at each), which the stage lets pass.

Sign-off
~~~~~~~~

``signoff/eco_trial.toml`` and ``signoff/eco_trial_117p5.toml`` read the
patched copies and the variant as for 2.1. Their ``[frozen]`` start is the
sign-off database of the 2.2 base layout, at the same path as before. The run
of the final variant at 125 MHz (``-j 4``, 81 min) gave, among its lines:

.. code-block:: text

   FAIL  rebuilt      1 of 3 items passed, 0 s
   PASS  frozen       13 of 13 items passed, 2903 s
   PASS  equiv        6 of 6 items passed, 2873 s
   PASS  bench        17 of 17 items passed, 2913 s
   PASS  routing      5 of 5 items passed, 3119 s
   PASS  drc          3 of 3 items passed, 3368 s
   PASS  lvs          26 of 26 items passed, 1333 s
   PASS  slack        84 of 84 items passed, 3695 s
   PASS  clocks       50 of 50 items passed, 4284 s
   PASS  gatesim      24 of 24 items passed, 4587 s
   FAIL  mutants      1 of 2 items passed, 4865 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
   FAIL  record       15 of 19 items passed, 0 s
           fail power_mw: 35.658, recorded as 61.895 (within 1.24)
   SIGNOFF FAIL eco_trial (not signed off): 29 passed; failed: mutants, rebuilt, record; not applicable: levels, faults

So the trial does not end SIGNOFF PASS on the 2.2 layout. None of the three
failures comes from the change:

- ``mutants`` draws the same 30 mutants of the 2.2 RTL as the release's
  sign-off and loses the same six, which the release lists as open for its
  own two configurations but not for the trial.
- ``rebuilt`` compares the base layout's hand-off views (see below).
- ``record`` compares with the trial's 2.1 rows. We did not run ``--record``,
  since the run failed on more than ``record``, and the trial's rows in
  ``runs/signoff.csv`` stay those of 2.1.

Every other check passed. The trial's figures equal those of the release's
125 MHz sign-off run on the same base layout: setup +0.508 ns, hold
+0.105 ns, power 35.658 mW against 35.659 mW, cell area 846,820 um2, and
33,619 synthesized cells against 33,612.

At 117.5 MHz, ``signoff run signoff/eco_trial_117p5.toml --only timing``
passed all 8 timing checks (slack 84 of 84, electrical 37 of 37, clocks 50 of
50) with setup +1.018 ns and hold +0.105 ns.

Changed paths
~~~~~~~~~~~~~

Slack of the paths through the changed logic, read with OpenROAD on the
trial's sign-off database and sign-off's extraction of the trial (``func``,
5% derate both ways), in ns:

.. list-table::
   :header-rows: 1

   * - path
     - setup, slow, 125 MHz
     - setup, slow, 117.5 MHz
     - hold, slow / fast
   * - into the spare flop (worst from ``u_receiver/write_data[2]``)
     - 4.739
     - 5.249
     - 0.618 / 0.227 (its own loop)
   * - from the spare flop (Q_N to ``reply_value_held[6]``)
     - 6.407
     - 6.917
     - 0.962 / 0.334
   * - through the read-back mux (worst from ``u_transmitter/index[1]``)
     - 2.888
     - 3.398
     - 0.962 / 0.334

The spare flop's clock arrives at 1.98 ns (early) and 2.25 ns (late) at the
slow corner at 125 MHz. It was a sink of its leaf and reset net before the
change, so the change adds no clock or reset load.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

- The 2.1 finder stopped on the 2.2 netlist with ``reply bit 6: the load
  enable _22816_ has no inverter before it``. The 2.2 synthesis drives the
  reply load through a buffer of its AND gate and the inverse through an
  inverter on the same AND output, buffered again. The finder now takes every
  net of the opposite polarity in that buffer tree.
- The 2.1 finder's truth-table cache kept a net as failed when the depth limit
  ran out on one path to it, so its answer depended on the order in which it
  tried nets, which follows Python's hash seed. With ``PYTHONHASHSEED=5`` it
  reported ``flag_clear_n: no net has the function`` on the 2.2 netlist. The
  cache now keeps a failure only for the depth at which it happened, and five
  seeds give the same output.
- The first layout patch took ``record_take`` from ``net3118`` (28 um). The
  stage and the mask check passed it, but the trial's first sign-off run
  failed its routing check with ``fail rules/Cut_Short/Via1: 1 ... net3118 at
  2062.560 538.440 um``, a Via1 of the new branch on top of the base's via at
  the kept pin. The stage's scratch session had shown the same mark among the
  6 that it lets pass, and the DRC deck passed the layout (3 of 3), so only
  the routing check found it. In scratch runs of the stage, ``_22505_`` left
  a short with ``sweep_count[9]`` and ``net1371`` only the minimum-area and
  own-branch marks that ``_22820_`` also left and that the routing check did
  not count, so the patch takes ``net1371``. We stopped that first run after
  ``lvs``. On that layout it had passed ``frozen`` (13 of 13), ``drc`` (3 of
  3), ``bench`` (17 of 17), ``equiv`` (6 of 6), ``rtl`` (7 of 7), ``lvs`` (26
  of 26), ``antenna``, ``placement``, ``grid`` and ``crossings``.
- ``rebuilt`` failed in every trial run, since the chain description and STIL
  committed in ``doc/handoff`` differ from those in ``build/handoff``. These
  are views of the base layout, which the trial does not change.
- ``make eco-trial-layout`` was not run as such. Its prerequisite is the base
  sign-off database, and its recursive make of ``eco_metal`` cannot take
  make's ``-o``, so ``make -n`` listed the whole base flow while the base was
  in use by the release's sign-off runs. We ran its two steps by hand with the
  base files held by ``-o``, and the base database, DEF, GDS and netlist were
  unchanged afterwards (same checksums).

What was not run
~~~~~~~~~~~~~~~~

- The patched bench was not run on the unpatched 2.2 RTL, nor on the RTL
  whose clear wins (``tests/cases/eco_trial/record_seen_clear_wins.patch``,
  whose hunk now points at the 2.2 line). Both were seen to fail on 2.1 only.
- The strict antenna deck was not run on the trial's GDS.
- The trial's configuration does not carry the release's 46.4 mW power goal
  at 125 MHz, so its power figure is only reported.
- The trial's bench case was not run in the gate simulation with the bench's
  own SRAM model switched off.
- We did not compare the spare flop's clock arrival with the range of the
  other ``clk_core`` registers, and leave skew to sign-off's ``clocks`` check.

Release 2.2 layout
------------------

The trial was then repeated on the release layout, on the 1.0 outline. The
RTL, model and bench patches and the gate-level list are those of the first
2.2 layout above, since they name RTL and synthesis nets. Only the layout
patch ``eco/trial_metal.patch`` was written anew, from the release layout's
routed netlist.

Layout patch
~~~~~~~~~~~~

``eco/trial_nets.py`` found each existing net by its function in the release
layout's routed netlist. Where it offered several, the patch takes the one
nearest to its spare pin:

.. list-table::
   :header-rows: 1

   * - role
     - nets with the function
     - taken
   * - inverted flag clear
     - ``_23398_``, ``net6133``
     - ``net6133``
   * - ``record_take``
     - ``_22505_``, ``net3187``, ``net1371``
     - ``net1371``
   * - STATUS select
     - ``_22792_``, ``_22820_``
     - ``_22820_``
   * - inverted reply load
     - ten nets of the reply load's buffer tree
     - ``_23004_``
   * - ``a22oi`` output of reply bit 6
     - ``_22920_``
     - ``_22920_``
   * - reply data inverter, bit 6
     - ``_49536_/A``
     - ``_49536_/A``

The first patch took ``record_take`` from ``net3187``, 46 um from the
``a21oi``, against 65 um for ``net1371``. The stage refused it with ``Metal
ECO: 1 routing violations left``, a Metal1 spacing fault between the new
branch and ``_23302_`` at x = 2078.5 um, y = 531.2 um, beside the kept pin of
``net3187``. The patch therefore takes ``net1371``. ``make
eco-trial-metal-nets`` passes the patch against the routed netlist and refuses
``tests/cases/eco_trial/wrong_select_metal.patch``, which now differs from it
only in the STATUS select::

   B:inv_2/A takes _22793_, which is not status_select here (_22792_ _22820_)

Spares used and their distance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clusters were ranked as for the first 2.2 layout. Cluster 76 again gives
the shortest next-state wiring, 148 um over its flag clear, ``record_take``
and flop, against 206 um for cluster 63. Cluster 26 again gives the shortest
read-back, 676 um over its seven connections, against 899 um for cluster 63
and 958 um for cluster 13.

.. list-table::
   :header-rows: 1

   * - spare
     - takes
     - nearest other pin of its nets
   * - ``spare_76_a21oi``
     - flag clear (``net6133``), ``record_take`` (``net1371``), Q
     - 89 um, 65 um, 12 um
   * - ``spare_76_inv``
     - the inverted next state
     - 8 um
   * - ``spare_76_flop``
     - the next state; Q to the ``a21oi``, Q_N to cluster 26
     - 4 um; 12 um, 174 um
   * - ``spare_26_inv``
     - STATUS select (``_22820_``)
     - 112 um
   * - ``spare_26_nor2``
     - inverted reply load (``_23004_``), inverted select
     - 84 um, 6 um
   * - ``spare_26_mux2``
     - ``a22oi`` output (``_22920_``), Q_N; drives ``_49536_/A``
     - 142 um; 142 um

Distances are Manhattan between cell origins in the base DEF. The spare flop
sits on ``clknet_leaf_166__00478_``, a leaf of the ungated ``clk_core`` tree
with eight sinks, the fanout limit, and on the core reset net ``net10036``.
It was a sink of both before the change.

Nets and masks changed
~~~~~~~~~~~~~~~~~~~~~~

``make eco-trial-copy eco-trial-synth eco-trial-layout`` ran the stage and the
variant's sign-off database in the development build of the release layout,
whose base stages were current and were not run again. The stage changed 20
nets: 7 new, 4 existing nets that gained a spare pin, ``_22920_``, which gained
the ``mux2`` and lost the inverter, 4 revision nets, and the two tie nets of
each cluster. Its own check compared the other 45,318 nets with the base DEF
and found none changed. Routing took 16.1 s and the variant's GDS 774 s. The
router's scratch session left 4 marks, a minimum area and a short with the
net's own branch at the kept pins of ``net1371`` and ``_23004_``, which the
stage lets pass. The mask comparison of the base and variant GDS:

.. code-block:: text

   Metal1                0       22        0.707  2040.6,515.1,2183.4,640.6          allowed
   Metal1               22        1        1.000  2042.0,583.6,2043.0,584.6          allowed
   Metal2                0       74      118.288  1837.3,513.6,2184.6,1193.8         allowed
   Metal2               22       99      311.094  1837.4,513.1,2183.8,1195.2         allowed
   Metal3                0       30      105.099  1837.3,522.0,2184.1,1192.9         allowed
   Metal3               22      121      129.958  2052.0,518.3,2185.0,638.6          allowed
   Via1                  0       38        1.286  1837.3,514.8,2183.6,1193.7         allowed
   Via2                  0       66        2.362  1837.3,522.0,2184.1,1192.9         allowed
   58 layer/datatype pairs compared, 5 masks changed, 26 unchanged
   PASS only Metal1, Metal2, Metal3, Via1, Via2 masks changed

The stage's antenna checks of the new wires found no violation, so no spare
diode was used.

Sign-off
~~~~~~~~

``signoff/eco_trial.toml`` and ``signoff/eco_trial_117p5.toml`` read the
patched copies and the variant as before, and their ``[frozen]`` start is now
the release layout's sign-off database. ``signoff/pending`` lists the trial's
``mutants`` as open, for the reason that it gives for the release, since the
trial draws the same mutants and its patched bench catches the same ones. The
run at 125 MHz with ``--record`` (``-j 4``, 79 min) ended:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  frozen       13 of 13 items passed, 2411 s
   PASS  routing      5 of 5 items passed, 2367 s
   PASS  drc          3 of 3 items passed, 2810 s
   PASS  bench        17 of 17 items passed, 3425 s
   PASS  lvs          26 of 26 items passed, 3908 s
   PASS  slack        84 of 84 items passed, 4120 s
   PASS  clocks       50 of 50 items passed, 4236 s
   PASS  rtl          7 of 7 items passed, 4309 s
   PASS  gatesim      24 of 24 items passed, 4387 s
   OPEN  mutants      1 of 2 items passed, 4724 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN eco_trial (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

So the trial does not end SIGNOFF PASS on the release layout either, and only
for the release's own open item: the same 24 of 30 mutants caught, with the
same six survivors. Every other check passed, ``rebuilt`` included now that
the hand-off files of the build are those committed. The run renewed the
trial's rows in ``runs/signoff.csv``. Its figures equal the release's at
125 MHz: setup +0.653 ns, hold +0.110 ns, cell area 846,354 um2 and 93,978
timed endpoints against 93,974, since the spare flop is now timed. Power is
35.322 mW against 35.324 mW, and wire length 2,481,080 um against
2,480,210 um.

At 117.5 MHz, ``signoff run signoff/eco_trial_117p5.toml --only timing``
passed all 8 timing checks (slack 84 of 84, electrical 37 of 37, clocks 50 of
50) with setup +1.163 ns and hold +0.110 ns, the release's figures at that
grade.

Changed paths
~~~~~~~~~~~~~

Slack of the paths through the changed logic, read with OpenROAD on the
trial's sign-off database and sign-off's extraction of the trial (``func``,
5% derate both ways), in ns:

.. list-table::
   :header-rows: 1

   * - path
     - setup, slow, 125 MHz
     - setup, slow, 117.5 MHz
     - hold, slow / fast
   * - into the spare flop (worst from ``u_receiver/write_data[2]``)
     - 4.653
     - 5.163
     - 0.638 / 0.233 (its own loop)
   * - from the spare flop (Q_N to ``reply_value_held[6]``)
     - 6.397
     - 6.907
     - 0.638 / 0.233
   * - through the read-back mux (worst from ``u_transmitter/sending[0]``)
     - 2.648
     - 3.158
     - 0.813 / 0.264

The spare flop's clock arrives at 2.11 ns (late) at the slow corner at
125 MHz.

Strict antenna deck
~~~~~~~~~~~~~~~~~~~

``checks/strict_antenna.sh`` ran the stricter copy of the kit's antenna deck
once on the trial's GDS, outside CI. It found 0 markers in 2,870 s, as on the
release GDS. The script's per-rule listing was corrected while this run was
going, and its report was read again afterwards (0 items, top cell
``callanish_chip``).

Bench cases
~~~~~~~~~~~

``make eco-trial-bench-cases`` builds the patched chip bench with Verilator
outside sign-off against three RTLs and runs the three runs that read IDCODE
and STATUS bit 6 at 125 MHz, in about 25 minutes:

.. code-block:: text

   PASS patched: 3 runs passed
   PASS release: the bench failed +test=tap: CHECK FAIL tap: IDCODE 1ca1a001 at cycle 491
   PASS release: the bench failed +test=config: CHECK FAIL config stopped: register 0x02 reads 0000000a, expected 0000004a ...
   PASS release: the bench failed +test=last_bin: CHECK FAIL first record: STATUS 0000000d after the record of sweep 2 ...
   PASS clear_wins: the bench failed +test=last_bin: CHECK FAIL record_seen: clear 11577 cycles after the sweep's end, ...

Its first version failed on a bench binary that it could not start, as it
should, and then took every run for one without a verdict, since it read the
simulator's own closing lines as the last line. It now reads the last line
before them.

What was not run
~~~~~~~~~~~~~~~~

- The trial's bench case was not run in the gate simulation with the bench's
  own SRAM model switched off.
- The trial's configuration does not carry the release's 46.4 mW power goal
  at 125 MHz, so its power figure is only reported.
- ``make eco-trial-layout`` ran in a build whose base was current, so its
  recursive make rebuilt nothing of the base. In a build whose base is not
  current it would first rebuild the base.
- While the sign-off run was going, the new bench-case target copied and
  patched the trial's RTL, model and bench again, with the same content. Every
  input hash in the run's report equals that of the files afterwards.
