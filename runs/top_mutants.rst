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

Mutant 101 after the collar fix
-------------------------------

The memory-test collar fix added ``bist_mode_q`` to ``force_clock`` in the estimator,
which moved the mutant to ``spectral_estimator.sv:149``. Its number is still 101. The
notes above read it as the ``!rst_n`` term removed. That was wrong. The change is ``rst_n``
stuck at 0 inside ``!rst_n``, so ``force_clock`` is always 1 and the capture, FFT,
spectrum and peak clocks run on every edge of ``clk``. A register behind these gates can
then differ from the RTL only if it has no enable of its own and its next state
differs from its value in a cycle in which the RTL's gate is off. We went through
every register of the four gated clocks for that.

.. list-table::
   :header-rows: 1

   * - registers with no enable of their own
     - in a cycle with the RTL's gate off
   * - collars of the five macros: ``bist_mode_q``, ``check_valid``, ``check_data``
     - ``bist_mode`` is 0 and the copy already reads 0 (the fix's extra cycle), so
       ``bist_mode_q`` and ``check_valid`` hold. ``check_data`` changes, but it is read
       only under ``check_valid``, which is 1 only after an edge in a test, where both
       designs clock it. ``bist_fail`` then holds too.
   * - macros (``ce_in`` qualified)
     - every enable is 0: the writer is inactive with nothing pending, the FFT issues
       nothing and writes nothing, and the accumulator and peak search are idle
   * - capture writer ``done``, FFT ``done``, accumulator ``done`` and ``pipe``, peak
       search tag pipeline and ``done``, interpolator, square root and divider starts
       and ``done``
     - all 0 with 0 as next state, since each pulse ends while its phase still holds the
       gate on
   * - butterfly read tags and slot pipeline, ``write_enable``
     - all 0 with 0 as next state
   * - butterfly ``read_*``, ``input_*``, ``rom_*``, ``multiplicand``, ``weight``,
       ``product``, ``term``, accumulator squares, peak search ``compare_address``
     - may change, but each is read only under a tag or slot bit of the pipeline,
       which a start refills on edges that both designs clock
   * - capture writer ``slot``
     - counts on every edge, where the RTL's ``slot`` stays at its value

``slot`` is the writer's round-robin turn. In the RTL it is reset in the first cycle of
``hold`` and moves only while the capture gate is on, so in the first round after a
hold the writer serves subcarrier k mod 4 in the round's k-th cycle. In the mutant
the turn at the start depends on the cycles since ``hold`` ended. Which samples are
taken does not depend on the turn, but the capture ends when the last word is written,
and when one subcarrier finishes after the others its last word waits up to three
cycles more or less for its turn. The round, its load and the state change then move
by as much.

We ran the ten runs of the top bench on the RTL and on the mutant, applied by hand to a
scratch copy of the RTL, in our own Verilator build (``tb/kit_cells.sv``, the
design's file list, ``+period_ns=0.8889``), with a monitor that prints every change of
``sc{s}_out_valid``, ``sc{s}_out_data``, ``sc{s}_in_ready`` with its ``clk`` cycle and
every change of ``ring_out_valid`` and ``ring_out_data`` with its ``ring_clk`` cycle.
Every run passes on both.

.. list-table::
   :header-rows: 1

   * - run
     - symbol port changes (RTL)
     - ring output changes (RTL)
     - mutant against RTL
   * - ``power_virus``
     - 366,392
     - 2,541
     - identical
   * - ``acquire``
     - 654,904
     - 8,924
     - identical
   * - ``late_round``
     - 299,412
     - 4,161
     - identical
   * - ``resets``
     - 62,992
     - 853
     - identical
   * - ``registers``
     - 68
     - 2,656
     - identical
   * - ``bist``
     - 27,046
     - 881
     - identical
   * - ``bist_fault``
     - 29
     - 156
     - identical
   * - ``capture_stall``
     - 131,211
     - 6,986
     - differs from ring cycle 5570 on
   * - ``full_scale``
     - 161,296
     - 2,185
     - identical
   * - ``threshold``
     - 124,374
     - 2,050
     - identical

A second build of both, whose monitor also printed the estimator's capture starts and
ends with the turn at each start, confirms the cause. At the start of the two rounds
that the bench's estimates use, both after a ``hold``, the RTL's turn is 0 and the
mutant's is 3 and then 1. The first round's capture ends one cycle later on the mutant
(round end at ``clk`` cycle 20,108 against 20,107), and the second round's, with the
tone beside the stalled subcarrier 1, one cycle earlier (62,633 against 62,634). Only
the second shows at the ports. A poll of ``STATE`` in ring cycle 5570 reads 0x10010001
(``ACQUIRE``, one round) on the RTL and 0x10010004 (``TRACK``) on the mutant, so the
bench's later steps start one poll earlier and the ports differ from there on. Both
results are ``FREQ`` 0x0102e4. The symbol outputs stay identical until ``clk`` cycle
63,499, after the new word has reached them, so the load took the same block in both.
Every check of the run passes on both (131,949 cycles against 131,723).

The mutant is therefore not equivalent, and it stays a survivor. A run that fails on
it must tell a round end from one a few cycles later. ``STATE`` is read through the ring
every 10 ``ring_clk`` cycles, about 112 core cycles, and the load shows at the outputs
only where it crosses a block boundary, which a shift of one to three cycles does in
at most three cases in 32. The specification does not fix the writer's turn at a round's
start nor the cycles from the last capture write to the load, so the bench cannot
predict that block. The test that would kill this mutant fixes both in the
specification, and then places a stalled subcarrier's last sample so that the RTL's
load lands on the last advance before a block boundary, with the new word's block
checked by the bit-exact check.

The mutant check after the fix, ``signoff run signoff/bagual_cpe.toml --only mutants
-j 4 --out build/tb_e/fix_mutants``, drew the same 52 mutants as run1, line numbers
aside, and passed in 336 s.

.. list-table::
   :header-rows: 1

   * - run
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - fix_mutants, collar fix
     - 28 of 30 (survivors 5, 7)
     - 17 of 20 (survivors 90, 95, 101)

Capture timing and mutant 101
-----------------------------

The specification now fixes the capture writer's turn (Round start and capture) and the
cycles from the last capture write to ``round_done`` (Round timing), and the interface
gives the whole chain at the partition pins, from the last ``freq_busy`` to the round's
``freq_load`` (Estimation rounds at the partition pins). Both were read off the RTL as
it stands and compared with a scratch build of the bench that printed the estimator's
round starts, last writes with their turn, ``round_done`` and the loads at the pins. The
table's capture figure was wrong. At full rate the last write comes 260 cycles after the
start cycle, not 262, which agrees with the round's 19,344 less the 19,084 after the
last write.

``capture_stall`` now ends with two timed rounds on the ``tone_bin16`` streams of all
four subcarriers, with bubbles on subcarrier 3 only, so its last word ends each capture.
From the blocks that took the previous load, the bench computes the round start, every
subcarrier's last write by the turn rule, and the load cycle at the pins. It then stalls
subcarrier 1 until a block starts in the cycle after that load and subcarrier 2 until
one starts in the cycle of the load, and requires every subcarrier's new word, as the
bit-exact check finds it, in the first block that starts after the load. A load one
cycle late fails on subcarrier 1 and one cycle early on subcarrier 2. The second round
follows a load that subcarrier 2 takes 32 cycles after the pins, so its start is at a
fixed distance from the ``hold`` that the load makes. On the mutant this gives a turn of
3 at that start, where the RTL has 0, so the first timed round can match by chance but
the second cannot.

On the RTL the predictions met the scratch build's internal events in all four rounds,
to the cycle. The mutant check, ``signoff run signoff/bagual_cpe.toml --only mutants -j 4
--out build/m101_mutants``, drew the same 52 mutants as fix_mutants and passed in 217 s:

::

   PASS  mutants      3 of 3 items passed, 217 s
   101,control,caught,test=capture_stall,"rtl/top/spectral_estimator.sv:149: ...
       rst_n stuck at 0 in '!rst_n', in the logic of u_spectral_estimator.force_clock"
   second timed round: round start cycle 151830, last capture write cycle 152262
       (subcarrier 3), load at the pins in cycle 171348
   ERROR cycle 171683: second timed round: subcarrier 2 took the round's word in the
       block from cycle 171348, the load reached the pins in cycle 171348

The scratch build shows the mutant's last write in cycle 152259, three cycles before
the predicted one, and its load at the pins in cycle 171345.

.. list-table::
   :header-rows: 1

   * - run
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - fix_mutants, collar fix
     - 28 of 30 (survivors 5, 7)
     - 17 of 20 (survivors 90, 95, 101)
   * - m101_mutants, timed rounds
     - 28 of 30 (survivors 5, 7)
     - 18 of 20 (survivors 90, 95)

The bench group, ``signoff run signoff/bagual_cpe.toml --only bench -j 4 --out
build/m101_bench``, passed all ten runs (``PASS bench 15 of 15 items passed, 40 s``, the
build included). The runs took 17.5 s together in that build, ``capture_stall`` 4.3 s
against 3.2 s before in our own build. Only ``capture_stall`` has the timed rounds. The
other runs neither predict nor check a load cycle, and coverage and gate-level runs were
not repeated. The second timed round's result (``00fee5``) lies a quarter bin from the
first one's (``0102de``) on the same tone. The check does not judge results, and we have
not looked into that difference.
