Scan and BIST runs on the hand-off netlist
==========================================

We ran the hand-off netlist with the kit's own cell, pad and SRAM models
through a scan flush, a scan capture checked flop by flop against the RTL,
and the memory BIST through the TAP, passing and with a stuck bit.
The runs were first made on a netlist of the layout of commit 5cafe52, and
then again by ``make signoff`` in a clean checkout of the release commit
db22633, on the views that it built from the same layout. Both gave the
results below (the release run's lines are in ``runs/release_1_0.rst``); the
wall times are those of the first runs.

.. code-block:: text

   make handoff-runs      # defaults: build/flow/views/callanish.v, doc/handoff/scan_chains.tsv

.. list-table:: Inputs of the release run
   :header-rows: 1

   * - input
     - file
     - sha256 (first 16 digits)
   * - netlist
     - ``build/flow/views/callanish.v`` of the release build. The first runs
       used an earlier view of the same layout (``d52434d3876db1a8``), which
       still held the four pad corner cells.
     - ``20229685e84b1eab``
   * - chain description
     - ``doc/handoff/scan_chains.tsv`` as committed in the release. The first
       runs used its first version, whose rows are the same.
     - ``de67140815365bbc``
   * - cell models
     - the kit's ``sg13g2_stdcell.v``, ``sg13g2_udp.v``, ``sg13g2_io.v`` and the
       two SRAM macros with their behavioural cores, ``FUNCTIONAL``
     - as installed

The simulator runs the netlist in four states with the cell timing off, so
every cell is zero-delay (``tools/gate_sim.sh``, version in
``tools/README.rst``). Each run writes ``build/handoff/<run>/run.log``.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - simulated time
     - wall time
     - result
   * - scan shift, then out of test mode
     - 957 scan cycles at 40 ns, 18 TCK cycles, two host reads
     - 40.7 us
     - 1.6 s
     - pass, 8 chains
   * - scan capture, seed 1
     - 845 load, 1 capture, 845 unload, 18 TCK cycles
     - 69.0 us
     - 1.7 s
     - pass, 6,754 flops compared
   * - BIST
     - 5,144 cycles active, 5,869 core cycles at 8.51 ns, 971 TCK cycles
     - 49.9 us
     - 5.3 to 6.8 s
     - pass, ``BIST_STATUS`` 0x7FFF
   * - BIST, ``u_twiddle`` read bit 5 stuck at 1
     - the same
     - 49.9 us
     - 5.2 s
     - pass, 0x5FFD, memory 11 alone fails
   * - BIST, ``u_capture`` port B read bit 5 stuck at 1
     - the same
     - 49.9 us
     - 5.8 s
     - pass, 0x7FF9, memory 0 alone fails

The whole ``make handoff-runs`` took 20.7 s on four threads, and ``make
handoff-runs-bad`` 12.0 s. At these speeds there was no reason to move any run
to another simulator. With zero-delay cells a flop behind a deeper clock tree
could take the value its neighbour has just launched. No bit was lost here:
the flush and the capture agree with the description and the RTL bit for bit.
For comparison, the flush bench also passed in Icarus Verilog 13 with the same
models and netlist, in 13.7 s of compile and run against 0.8 s.

Scan shift
~~~~~~~~~~

Test mode is entered as the integration notes give it: clocks stopped,
``jtag_trst_n`` released, ``TEST_MODE`` loaded and its bit set, the TAP left in
Run-Test/Idle with TCK stopped, then ``scan_en`` high and the tester clock on
``clk_core`` and ``adc_clk`` in phase. Each scan-in pad gets 64 cycles of
``0011`` and then a single one, placed three cycles later on each chain so that
a crossed output shows. Every strobe after the chain's length is compared, and
any X fails. The bench then leaves test mode as the notes give it (clocks
stopped, ``jtag_trst_n`` low, then ``rst_n`` with the functional clocks
running) and reads ``CHIP_ID`` and ``STATUS`` over the host link.

.. code-block:: text

   chain 0: scan-in adc_data[0], scan-out host_out_data[0], 845 flops and 4 lockups, walking one out after 845 cycles, 0 wrong and 0 unknown bits
   chain 1: scan-in adc_data[1], scan-out host_out_data[1], 845 flops and 0 lockups, walking one out after 845 cycles, 0 wrong and 0 unknown bits
   chain 2: scan-in adc_data[2], scan-out host_out_data[2], 844 flops and 0 lockups, walking one out after 844 cycles, 0 wrong and 0 unknown bits
   after test mode: CHIP_ID 0x43414c31, STATUS 0x00000002
   SCAN SHIFT PASS: 8 chains, 957 shift cycles

The chains are 845, 845 and six of 844 flops, within one flop of each other as
the notes require. The description's length counts lockup latches as stages
(849 on chain 0), but
a lockup latch is open while the clock is low and adds no cycle. The walking
one leaves chain 0 after 845 cycles, so the bench expects the length less the
lockups, and a tester program must do the same.

Scan capture
~~~~~~~~~~~~

Both the netlist and the RTL chip sit on the same input pins, the RTL with
outputs of its own. After the same TAP entry the chains are loaded with random
bits, and the value that the description puts in each flop is written into the
RTL register of the same name (the netlist name without its synthesis suffix,
so ``u_core/u_capture/bist_a_read_data[31]$_DFF_PN0_`` is
``u_core.u_capture.bist_a_read_data[31]``). One capture pulse with ``scan_en``
low goes to both, the RTL registers are read, and the unload is compared with
them position by position. The bench also reads every flop by its instance
name after the reset, after the load and after the capture, so a fault shows
whether it lies in the positions or in the logic.

.. code-block:: text

   reset state in the netlist: 0 of 6754 flops differ
   reset state in the RTL as the netlist stores it: 0 of 6754 flops differ
   loaded state in the netlist: 0 of 6754 flops differ
   capture changed 2341 of 6754 flops
   captured state in the netlist against the RTL: 0 of 6754 flops differ
   unloaded state against the RTL: 0 of 6754 flops differ
   SCAN CAPTURE PASS: 6754 flops

Seeds 2 to 5 also pass, with 2,331 to 2,448 flops changed by the capture. The
run fails when fewer than a tenth of the flops change, or when more than 8
chain flops have no RTL register. On this netlist every one has.

The pads are the kit's cells in both designs and take the same pins. During
the run ``rst_n`` is high, ``sweep_sync`` and the host inputs are held at 0,
and ``adc_data[7:0]`` carry the scan data to both. In test mode the reset
synchronizers are bypassed, so their second stages (``released``) are chain
flops and compared, and their first stages are copied as in the table below.

Three things had to be handled before the two designs agreed:

- The kit's scan flops reset only to 0, so synthesis keeps each register that
  resets to 1 as its complement (six chain flops, ``$_DFF_PN1_`` and
  ``$_DFFE_PN1P_``, and two first synchronizer stages). The bench inverts
  these when it writes or reads the RTL. The reset-state check above confirms
  the polarity of every compared flop.
- The SRAM contents and read registers are no flops, and the random load
  writes the memories at random. Both designs start with the same random words,
  and the netlist's memories and read registers are copied into the RTL's
  before the capture.
- Synthesis removed RTL register bits that no output depends on, for example
  ``u_resampler.u_window.product_low[7:0]``. Left unknown, they spread X
  through the RTL's arithmetic (``rounded`` came out X). With the memories
  known from the start they keep known values from the load phase. Yosys
  counts 6,907 register bits in the flattened RTL against 6,833 flops in the
  netlist, so about 74 bits are of this kind or merged.

.. list-table:: Sequential cells of the netlist
   :header-rows: 1

   * - cells
     - count
     - treatment
   * - chain flops
     - 6,754
     - compared
   * - first stages of synchronizers (``meta``, reset ``stage``)
     - 28
     - in no chain, netlist value copied into the RTL before the capture
   * - TAP flops, every flop under ``u_core/u_jtag_tap``
     - 51
     - not compared, in no chain, driven by the same TCK sequence in both
   * - lockup latches, ``scan_lockup_0_0`` to ``scan_lockup_0_3``
     - 4
     - not compared, hold no state across a cycle
   * - host clock gate, ``u_core/u_clock_reset/u_host_clock_gate/u_gate``
     - 1
     - not compared, drives only the ``host_clk`` pad

The full list with each cell's treatment is written to
``build/handoff/scan_capture/cells.tsv``.

Memory BIST
~~~~~~~~~~~

The run follows the integration notes' sequence with the functional clocks
running: the host clears ``run`` over the link and reads ``STATUS`` until
``stopped`` is set, then ``BIST_CONTROL`` is loaded with a 1, ``BIST_STATUS``
is read every 20 TCK cycles until ``done``, ``BIST_CONTROL`` is cleared and
``jtag_trst_n`` goes low again. Afterwards ``STATUS`` shows the chip stopped,
the tables invalid and BIST inactive. The active length is counted from the
netlist's BIST state register.

.. code-block:: text

   STATUS before BIST 0x00000002 after 1 reads
   BIST_STATUS 0x7fff after 22 reads, 5494 core cycles after the request, BIST state active for 5144 cycles from cycle 238
   BIST PASS: status 0x7fff as expected

The all-pass value 0x7FFF agrees in the interface note (done in bit 0, all
passed in bit 1, the 13 pass bits in 14:2, running in bit 15), the integration
notes and the TAP's RTL. The 5,144 active cycles are the specification's
figure.

The stuck-bit runs force one bit of a macro's ``A_DOUT`` (the model's read
register with that bit replaced) for the memory named by ``+stuck_memory``,
or of ``B_DOUT`` on the capture macro with ``+stuck_port=B``. With
``u_twiddle`` bit 5 at 1 the status reads 0x5FFD, bit 13 and the all-pass bit
clear, and with the capture macro's read port stuck it reads 0x7FF9. By hand
we ran all 13 memories with bit 17 stuck at 0, and each cleared its own pass
bit and no other (0x7FF9 for ``u_capture`` to 0x3FFD for ``u_window``).

Bad inputs
----------

``make handoff-runs-bad`` runs each bench on a bad input from
``tests/cases/handoff`` and passes only when the run fails with the expected
message.

.. list-table::
   :header-rows: 1

   * - case
     - bad input
     - rejection
   * - ``chain_length_off_by_one``
     - chain 3 described one stage longer
     - ``SCAN SHIFT FAIL: 1 of 8 chains`` (34 wrong bits)
   * - ``cells_swapped``
     - positions 100 and 101 of chain 2 exchanged
     - ``SCAN CAPTURE FAIL`` from the loaded and captured state checks by name
   * - ``cells_swapped_apart``
     - positions 100 and 600 of chain 2 exchanged
     - ``FAIL unloaded state against the RTL`` on both flops
   * - ``bist_wrong_status``
     - ``u_window`` stuck, ``u_twiddle`` expected
     - ``BIST_STATUS 0x3ffd, expected 0x5ffd``
   * - ``netlist_missing``
     - no netlist at the given path
     - ``FAIL: missing netlist``

The two swaps show why the bench checks both ways. Positions 100 and 101 are
``u_estimator.outer_sum[7]`` and ``[8]``, a register with an enable that kept
its value at this capture, so the unload alone agreed with the wrongly loaded
RTL. Positions 100 and 600 happened
to load the same bit, so only the unload showed them.

Notes on the documents
----------------------

- The integration notes' BIST sequence does not say to release
  ``jtag_trst_n`` before loading ``BIST_CONTROL``, although the board holds it
  low and the last step holds it low "again". The scan sequence says so. The
  bench releases it before the first TAP step.
- ``done`` stays set from an earlier run until the next start. A program that
  polls a second run soon after the request could read the old result. We ran
  one BIST per reset, so this is unchecked.
- The chain description's lengths include the lockup latches, while the shift
  takes one cycle fewer per latch (see above).

Not checked
-----------

- Timing. The cells are zero-delay and no SDF was read, so these runs prove
  function and order only.
- Function after leaving test mode beyond two register reads, and more than
  one capture per load.
- RTL register bits without a flop are not listed by name, only counted.
