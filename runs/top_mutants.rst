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

Bit-exact output check
----------------------

The top bench now compares every delivered word of all four subcarriers, all 128 bits,
with the partition model run on the words accepted at the same subcarrier. The words,
restart flags and quadrant corrections that the controller sends are not seen at the
ports, so the check takes them from a closed set (FREQ_INIT written, FREQ and QUAD
read, and the matcher's steps of 2^20) and requires every subcarrier to take the same
sequence of words, with no restart on a round result. The mutant run that followed is
``signoff run signoff/bagual_cpe.toml --only lock,design,bench,coverage,mutants -j 4
--out build/tb_top/run1``, on the RTL with the partition's registered port stages.

.. list-table::
   :header-rows: 1

   * - survivor
     - now
     - how
   * - ``freq_restart`` of ``g_partition[2]`` stuck at 1
     - caught
     - ``+test=full_scale``: the round result ``fffffb`` reached ``u_sc2`` with a
       restart, which cleared its unwrap history and turned its output by a quarter
       turn against the model, while the other three took it without one
   * - FFT memory A enable stuck at 1
     - equivalent
     - see below
   * - ``integer_sqrt`` busy stuck at 0, ``count == 15`` stuck at 0
     - survive
     - see below
   * - resets of ``recorded[1]``, ``word_count`` and ``force_clock``
     - see below
     -

FFT memory A enable stuck at 1. With the enable at 1 the macro reads in every cycle
in which the FFT neither reads nor writes it. Writes are unchanged, because
``we_in`` has its own term. The butterfly registers the macro's read data in the cycle
after each read it issued, and the extra read of that cycle changes ``rd_out`` only at
the edge that ends it, so the register still takes the data of the issued read. In the
stages that write A the butterfly takes memory B's data, and the collar compares only
the cycle after a test read. No register that reaches an output sees a different
value, so we take this mutant as equivalent. Sign-off sets such a mutant aside for a
kit RAM when its analysis finishes, which it did not on this design.

Square root busy flag. With either mutant the flag never falls, so the counter runs
on after a root and ``done`` pulses every 16 cycles. A root start loads the counter
with 0, so every root is right except one whose start meets the counter at 15, which
then takes a root of 0 and gives a fraction of 0. ``hold`` resets the square root,
and every applied result sends a load, whose round abort is a ``hold``. The wrong
root therefore needs two interpolations without a load between them: a round that ends
while ``round_enable`` is 0 (``CTRL.track_enable`` cleared in ``TRACK`` with a round
in flight), then an applied round whose first root meets the counter at 15, one start
in 16. A test that finds this needs a discarded round and an applied one for each
counter phase, about 40,000 cycles each and 16 phases, which does not fit the bench's
time. These two stay survivors. The test that would kill them is a ``TRACK`` run with
``track_enable`` toggled around a round in flight, with the stall of one subcarrier
stepping the capture's end by one cycle per attempt, and the applied result checked
against the tone's known offset.

Resets of ``recorded[1]`` (estimator control), ``word_count`` (capture writer) and
``force_clock`` (the estimator's gate force in reset) survive in run1 as before. They
were not examined further in this round and get no equivalence claim here.

.. list-table::
   :header-rows: 1

   * - run
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - run1, bit-exact output check
     - 28 of 30 (survivors 5, 7)
     - 16 of 20 (survivors 90, 95, 97, 101)

Bench time and the last survivors
---------------------------------

The bit-exact check took the bench's runs from 25 s to 88 s under sign-off. Verilator
copies every function a process calls into that process, so the check's model ended
up in the C++ function of the output-check process, over 120,000 lines long, and the
sign-off build compiles functions of that length without optimization. The check now
lives in a class of the bench package (``exact_check``), whose methods stay functions
of their own and are optimized, and its blocks sit in a ring indexed by block number
instead of queues of records copied by value. The search, the candidate set and every
compare are unchanged: on our own build all ten runs print the same lines as before,
with the same words checked and loads found.

.. list-table::
   :header-rows: 1

   * - run
     - before the check
     - with the check (run1)
     - now
   * - ``power_virus``
     - 4.4 s
     - 11.2 s
     - 4.8 s
   * - ``acquire``
     - 7.8 s
     - 24.0 s
     - 8.1 s
   * - ``late_round``
     - 3.4 s
     - 27.7 s
     - 3.6 s
   * - ``resets``
     - 0.6 s
     - 1.5 s
     - 0.7 s
   * - ``registers``
     - 1.9 s
     - 1.6 s
     - 1.4 s
   * - ``bist``
     - 0.7 s
     - 1.0 s
     - 0.6 s
   * - ``bist_fault``
     - 0.1 s
     - 0.2 s
     - 0.2 s
   * - ``capture_stall``
     - 3.0 s
     - 6.3 s
     - 2.1 s
   * - ``full_scale``
     - 1.7 s
     - 4.7 s
     - 1.9 s
   * - ``threshold``
     - 1.4 s
     - 10.4 s
     - 1.5 s
   * - all runs
     - 25.1 s
     - 88.4 s
     - 24.7 s

The "now" column is a sign-off bench run before the two tests below were added to
``capture_stall``.

Two tests were added to ``capture_stall``:

* An abandoned capture. The controller is stopped one ring write after it starts, in
  the middle of the first capture, and the next round must give an allowed result.
* An unapplied round. With ``CTRL.track_enable`` set and cleared again while subcarrier
  3 holds the capture open, one round runs and ends unapplied. STATE must show its
  peak bin with no round counted and FREQ unchanged. The next round, with tracking on,
  must be applied with an allowed result.

.. list-table::
   :header-rows: 1

   * - survivor
     - now
     - how
   * - ``word_count`` reset (97)
     - caught
     - the abandoned capture leaves the tone's subcarrier part way through its words,
       so the next capture finishes early on stale words. On the mutant, simulated
       from a scratch copy of the RTL, the round gives ``01037e`` against the
       allowed ``0102e3`` and ``0102e4``
   * - ``integer_sqrt`` busy (5), ``count == 15`` (90)
     - equivalent
     - see below
   * - reset of ``recorded[1]`` (95)
     - equivalent
     - see below
   * - ``force_clock`` without ``!rst_n`` (101)
     - survives
     - see below

Square root busy flag. The earlier note above was wrong on one point: the square root
runs on ``peak_clock``, whose gate opens only in the peak and interpolation phases and
on forced cycles. Every forced cycle comes with ``logic_rst_n`` low (reset, memory
test, or the first cycle of a hold), which clears ``busy``. So with ``busy`` stuck
high the counter only advances through the rest of one round's interpolation and the
next round's peak search, and both have fixed lengths: the scan covers 256 bins and
the divider counts to 12. The counter therefore meets the next round's first root
start at one fixed count, whatever the time between the rounds. The unapplied-round
test reaches exactly that case, and on the mutant (a scratch copy of the RTL) it gives
the right result for each of 16 spacings of the second capture's end, one cycle apart.
Neither the start nor the cycle before it meets count 15, so no root is wrong and no
output changes. We take both mutants as equivalent.

Reset of ``recorded[1]``. ``recorded_word`` is read only at the interpolator's UPDATE
state and at ``release_buffer``, both for ``process_buffer``. After a reset or hold
both buffer pointers start at 0, buffer 1 is processed only as the second round, and
its capture start writes ``recorded[1]`` before that. The reset value is never read,
so we take this mutant as equivalent.

``force_clock`` without ``!rst_n``. The gates are still forced from the second cycle of
a core reset on, because the reset sets ``round_abort`` and clears ``hold_q``. Only the
first reset edge can be missed. A ``logic_rst_n`` register then takes its reset one edge
later, with no output reading it in between. The memory collars take ``rst_n`` alone,
so after a one-cycle core reset with the gates off they keep ``bist_fail`` and
``bist_mode_q``. A kept ``bist_fail`` shows only if a memory fails one test and then
passes the next one, with such a reset between them. The bench's faults are fixed for
a whole run, and no test can reach inside a macro, so no run can make this happen. We
leave this mutant as a survivor and make no claim of equivalence.

The run that followed is ``signoff run signoff/bagual_cpe.toml --only
lock,design,bench,coverage,mutants,faults -j 4 --out build/tb_top/speed1``. Its ten runs
took 30.9 s together, ``capture_stall`` 7.1 s of them with the two new tests, and the
mutant check took 439 s against 760 s before.

.. list-table::
   :header-rows: 1

   * - run
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - speed1, class-based check and the two new tests
     - 28 of 30 (survivors 5, 7)
     - 17 of 20 (survivors 90, 95, 101)
