Top mutants
===========

The first mutant run at the top stopped before drawing: the ``acquire`` run failed on
the RTL as Yosys reads it, with no mutant on.

What the tool printed
---------------------

::

   ERROR mutants      0 of 1 items passed, 137 s
           error run: with no mutant on, run test=acquire of bagual_cpe_tb does not pass
           on the RTL as Yosys reads it: BENCH FAIL: 20 errors, after: ERROR cycle 42498:
           subcarrier 3 slot 1: decision 2, transmitted 0, mode CHECK_ZERO

Diagnosis
---------

* The frequency word after the second round differed by one LSB between the two
  builds. Each symbol agent drew from the shared random generator in its own process,
  so the two builds handed the numbers out in a different order and fed different
  bubbles. Both results matched the model for the samples each build captured.
* The wrong decisions came from the RTL. The quadrant correction was written through
  a slice at a variable position, which Yosys emits as a shift by a negative amount
  and Verilator reads differently, so in the Yosys reading only subcarrier 0 got its
  correction. Synthesis follows Yosys's reading, which was the right one.

Fix and result
--------------

* The correction is written with constant slices in a loop.
* Every bench process draws from its own seeded generator.
* The hardened partition is kept whole in the top's mutant run, since it has its own
  bench and mutant run at its own level.
* New checks answered the survivors: a disable and re-enable after each acquisition,
  a header change while a search waits, a write sent on ``ring_clk`` in test mode, a
  frozen word in ``TRACK`` without tracking, and a ``threshold`` run that drives the
  matcher with windows at exactly the threshold and one below it.

.. list-table::
   :header-rows: 1

   * - run
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - seeded generators, partition kept
     - 23 of 30
     - 12 of 20
   * - new checks in the existing runs
     - 24 of 30
     - 15 of 20
   * - with ``+test=threshold``
     - 28 of 30
     - 15 of 20

Survivors left:

* ``integer_sqrt`` busy stuck at 0, and its ``count == 15`` inverted. The result is
  wrong only when a round's first root starts while the counter is at 15, never in the
  first round after a reset, which is the round the bit-exact checks use.
* The enable of FFT memory A stuck at 1 adds reads while idle, whose data nothing uses.
* A partition's ``freq_restart`` register stuck at 1 in the distribution stage, and
  the resets of three estimator registers that are written before they are read.
  These were not examined further.
