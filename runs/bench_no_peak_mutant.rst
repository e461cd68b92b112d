The no_peak mutant and the last_bin run
=======================================

Sign-off's mutant check of commit dca38ac left the mutant that holds
``drain_count == 3'd0`` at 1 in the logic of ``record_flags`` among its
survivors (control draw, 17 of 20 caught). With it, the estimator sets
``no_peak`` in any of the six drain cycles after ``transform_done`` in which the
peak search still holds zero, where the RTL takes the flag in the last one
only. Every case sweep has large bins early in pass 11, and a zero table or an
idle stretch gives a search that is zero in every drain cycle, so no run could
tell the two apart.

Which bins matter
-----------------

Butterfly n of pass 11 writes the searched bin whose 10 bits are those of n
reversed, one butterfly a cycle, and ``transform_done`` comes one cycle after
the last snoop point. A
point reaches the search result six cycles after its snoop. In the first drain
cycle the result holds every searched bin but 255, 767, 511 and 1,023 (the
bins of butterflies 1,020 to 1,023), and bin 1,023 arrives in the fifth drain
cycle, at drain count 1. The mutant shows only on a transform whose searched
bins are zero except some of these four.

Finding the spectrum
--------------------

We ran the reference chain (marker detector, resampler with five taps, FFT)
on candidate sweeps and counted the searched bins (1 to 1,023) that are not
zero. Every sweep has 1,024 teeth and the delay 1,023/1,024, so the tone lies
exactly on bin 1,023.

.. list-table::
   :header-rows: 1

   * - sweep
     - window
     - searched bins not zero
     - exponent
   * - chirped scene of the case set, 6 counts of noise
     - flat
     - 947
     - 11
   * - chirped scene, no noise
     - flat
     - 936
     - 11
   * - linear, teeth 8 samples apart, markers on samples, no noise
     - Hann, L = 2,048
     - 2 (1,022 and 1,023)
     - 10
   * - linear, 6 counts of noise on the target
     - flat
     - 70
     - 11
   * - linear, no noise
     - flat
     - 1 (1,023)
     - 11

The chirped scene places midpoints by time, not by optical frequency, and its
Farrow interpolation and noise spread into almost every bin. In the linear
sweep every point falls on a sample, so the Farrow filter returns that target
sample and the flat window (0xFFFF in every coefficient) makes each point four
times its sample. The transform is then exactly zero in every searched bin but
bin 1,023, with bin 1,025 and a residue of one count in bin 2,047 in the half
that the search ignores. The same sweep with its tone on bin 511 isolates that
bin as well. On bins 255 and 767 it leaves bins 769 and 257 too, which pass 11
writes early.

This sweep is slot 8 of the chip cases, and ``+test=last_bin`` plays it after
loading the flat window.

Mutant applied by hand
----------------------

In a scratch copy of the RTL the flag was first given its own line in the
``DRAIN`` state, ``if (drain_count == 3'd0 && search_zero) record_flags[3] <=
1'b1;``, with the same behaviour, and then ``drain_count == 3'd0`` in that line
was replaced by ``1'b1``. Neither copy was committed. Each was built with the
Verilator command line of sign-off's bench check.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``last_bin``
     - other ten runs
   * - as committed
     - pass, 26 checks
     - pass
   * - mutant
     - fail, record ``...060801a5`` against ``...060001a5`` (``no_peak`` set,
       every other field exact)
     - pass

A second copy took ``no_peak`` at one chosen drain count. At drain counts 5,
4, 3 and 2 the run fails in the same way, and at drain counts 1 and 0 it
passes, so bin 1,023 enters the search result at drain count 1 as worked out
above.

Sign-off
--------

``signoff run signoff/callanish.toml -j 4 --only bench,mutants --out
build/signoff-mutants`` on commit 667c009:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 459 s
   PASS  mutants      2 of 2 items passed, 692 s

.. list-table::
   :header-rows: 1

   * - draw
     - dca38ac (whole sign-off run)
     - 667c009
   * - all modules, bar 26 of 30
     - 26 of 30
     - 26 of 30
   * - control logic, bar 14 of 20
     - 17 of 20
     - 18 of 20
   * - survivors
     - 7
     - 6

The mutant is number 92 of the control draw, now caught by ``test=last_bin``.
The six survivors are those that the test plan lists with their reasons. The
bench's 11 runs take 5.1 s of simulation (``rtl_simulation_s``).
