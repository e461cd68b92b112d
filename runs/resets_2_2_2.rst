Resets across clock crossings
=============================

Release 2.2.2 adds a unit bench and three chip-level benches that step each
reset through every transfer between clocks (specification, *Verification*).
This record keeps what they found on the 2.2 RTL and on the final netlist of
the release layout.

Runs
----

All runs below were made on the RTL of commit f0ae638, which is the RTL of
release 2.2, and on the hand-off netlist of the 2.2 layout, written from its
final DEF (``build/handoff/netlist/chip.v``).

.. list-table::
   :header-rows: 1

   * - run
     - 117.5 MHz
     - 125 MHz
   * - ``make -C tests/unit/capture resets`` (seeds 6 and 3)
     - 109 passed, 1,568 resets
     - 109 passed, 1,536 resets
   * - ``make resets-rtl``, ``tb_tap_resets`` (seeds 11 and 12)
     - 3,762 passed
     - 3,830 passed
   * - ``make resets-rtl``, ``tb_pin_resets`` (seed 7, all ones)
     - 18,326 passed each
     - 18,908 passed each
   * - ``make resets-rtl``, ``tb_adc_clock_stop`` (seeds 1 to 4, all ones)
     - 113 passed, except seed 4: 5 of 113 failed
     - 113 passed, except seed 4: 5 of 113 failed
   * - netlist, ``tb_tap_resets``, random seed 1 and all ones
     - 3,728 passed each
     - 3,796 passed each
   * - netlist, ``tb_pin_resets``, random seed 1 and all ones
     - 9,036 passed each
     - 9,780 passed each
   * - netlist, ``tb_adc_clock_stop``, random seed 1 and all ones
     - 113 passed each
     - 113 passed each

The faulty copies: ``make -C tests/unit/capture reset-faults`` ended with
"reset faults: 16 caught, 0 required copies missed", and ``make
reset-faults`` caught 3 of 3, 8 of 8 and 9 of 9 copies for the three
chip-level benches.

Capture reset handshake at 8.0 ns
---------------------------------

The first version of ``tb_capture_resets`` took the specification's "21 to 28
core cycles" as the handshake's bound at both grades. At 8.0 ns it failed
seven cells:

.. code-block:: text

   FAIL row 2 read pointer, capture reset, handshake: handshake of 29 cycles at 2569476.015 ns
   FAIL row 5 capture_reset rise, rst_n, handshake: handshake of 29 cycles at 5440148.015 ns
   FAIL row 5 capture_reset rise, capture reset, handshake: handshakes of 29 and 21 cycles at 5654300.015 ns

The specification's figure was measured at 8.51 ns only. Most of the
handshake is counted in ``adc_clk`` edges, so the same time is more core
cycles at 8.0 ns. The existing capture bench, which prints the lengths
without checking them, also gives 25 to 29 cycles at 8.0 ns. The core side
takes eight edges (two to raise ``capture_reset``, three to take the
acknowledge, three to take its release) and the ADC side at most six edges
to raise the acknowledge and three to drop it, so the bound is 8 core cycles
and 9 ``adc_clk`` cycles: 29 cycles at 8.51 ns and 30 at 8.0 ns. The RTL is
right. The specification now gives that bound, and the bench checks it at
each grade. Both grades then pass, with 23 to 28 and 25 to 29 cycles seen.

Stopped ADC clock on the RTL
----------------------------

``tb_adc_clock_stop`` fails on the RTL from random seed 4 at both grades:

.. code-block:: text

   FAIL adc_clk from 0 after rst_n: first STATUS after reset 00000004, expected 00000002 at 982.9 ns, core cycle 115
   FAIL adc_clk from 0 after rst_n, ADC domain released: STATUS 00000000 before run is set, expected stopped with capture off at 3195.5 ns, core cycle 375
   FAIL record: sweep 0 of slot 0 gives 001d85b95b9d0259d70a0400db0101a5, expected 001d8671671f02597a0a0400060001a5 at 446021.9 ns, core cycle 52411

The seed draws ``stage`` and ``released`` of the ADC reset synchronizer at 0,
so the ADC domain reset is low from time zero, and the first case holds
``adc_clk`` from time zero until after ``rst_n``. The pin's fall clears
flops that are already 0, so the domain reset has no edge. Every register on
``adc_clk`` is written with an asynchronous clear on the reset's falling
edge, which never comes, and ``capture_enable_ack`` and the write pointer keep
their drawn values. Seed 1 draws the same synchronizer state and passes.
What its drawn ADC registers held was not looked at. On silicon, and in the
kit's cell models, the clear acts on its level. The netlist run from random
seed 1 starts with the same synchronizer state and passes, and so does the
netlist from the unknown start. A four-state run of the RTL from the unknown
start, made by hand through the gate-level simulation script and not kept as
a target, passed all 113 checks, with only the marker detector's own
assertion failing on unknown values before the first reset.

This is the case of review J2 inside the chip. It is not a fault of the RTL,
and no RTL change removes it, so the seed stays in ``make resets-rtl`` as a
listed miss (``signoff/pending``, ``adc_clock_stop_rtl``). Because the RTL
runs do not all pass, the interface note keeps both clocks running during
``rst_n``.

BIST_STATUS after a request
---------------------------

The interface note gave the first ``BIST_STATUS`` capture after a request as
U+12 at the earliest. With Update-DR followed straight by Select-DR-Scan,
the instruction scan and the path to Capture-DR take eleven TCK edges, and
``tb_tap_resets`` captures at U+11 with every check passing. The note now
says U+11. Nothing else in it changes, since the status reads running from
U+2.

A record at the end of each TAP loop
------------------------------------

After the release commit, each of the nine loops of ``tb_tap_resets`` also
ends with one range record: the tables are loaded again after the loop's BIST
run, one slot is set up, one sweep is played and its record is compared whole
with the case record (slots 0 to 8 in turn). The link, ADC source and record
part of the chip harness moved into ``tests/resets/common/chip_link.svh``,
which the harness includes, so the other two benches are unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - RTL, 117.5 MHz, seed 11
     - 3,762 passed
     - 3,924 passed
   * - RTL, 125 MHz, seed 12
     - 3,830 passed
     - 3,992 passed
   * - final netlist, 117.5 MHz, random seed 1 and all ones
     - 3,728 passed each
     - 3,890 passed each
   * - final netlist, 125 MHz, random seed 1 and all ones
     - 3,796 passed each
     - 3,958 passed each

The netlist runs took 254 to 285 s each, two at a time, against about 90 s
before. A copy of the bench that expects the next slot's record failed with
``record: sweep 0 of slot 1 gives 001d8671..., expected 00418b2c...``, and
``make -C tests/resets/tap_resets faults`` still catches all nine faulty
copies. ``tb_pin_resets`` and ``tb_adc_clock_stop`` gave the same counts as
before, seed 4's miss included.

What was not done
-----------------

- The chip-level benches run on the RTL outside CI. Only the capture bench is
  in ``make unit``.
- ``tb_pin_resets`` uses four offsets a cycle on the netlist, half of those on
  the RTL.
- The faulty copies run at one grade and one seed each.
