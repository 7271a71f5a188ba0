Partition mutants from an all-ones start
========================================

The first mutant run on the partition caught 1 of 30 drawn mutants and 4 of 20 in
control logic, although the partition bench passed all its runs.

What the tool printed
---------------------

::

   FAIL  mutants      0 of 2 items passed, 425 s
           fail all: 3.3333 % (at least 85), 1 of 30 caught (2 others proved equivalent)
           fail control: 20 % (at least 70), 4 of 20 caught (0 others proved equivalent)

Diagnosis
---------

Mutant runs start every variable at all ones (``+verilator+rand+reset+1``). Repeating
mutant 5 (a stuck bit in the raised-power product) by hand showed the
``power_virus`` run failing from a zero start and passing from the all-ones start.
The bench's ``stopping`` flag, which silences error reports after the last one, was
never initialized, so it started at 1 and every check was silenced.

Fix and result
--------------

The bench clears the flag with its other state at time zero. The rerun passed the
bar, and the survivors were then answered with a directed run (``+test=directed``)
for the hold threshold, zero blocks and rounding boundaries.

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
   * - before the fix
     - 1 of 30
     - 4 of 20
   * - after the fix
     - pass (6 survivors in all)
     - pass
   * - with ``+test=directed``
     - pass, 4 survivors that change no output
     - pass

The four survivors left change no output under any input, for the reasons below.
They stay listed here, and the design was not changed to remove them.

* The rounding constant 128 has no bits below bit 7, so bit 0 of a derotator sum
  inverted before it is added never reaches bits 8 and up.
* The skid register is read only in a stalled cycle with the skid full, so extra
  loads of it while it is empty are never seen.
* The unwrap history flag inverted also inverts the hold path, so the flag is right at
  every commit. Right after reset the first block is unwrapped against phase 0,
  which gives the same value as taking it as is.
* A delay-line read enable stuck at 1 reads only in reset cycles, and that data
  reaches only words marked invalid.

Survivors after the handshake runs
----------------------------------

We added four runs of the partition bench as an extra bench in the sign-off
configuration (``handshake_drop``, ``handshake_toggle``, ``handshake_held`` and
``reset_first_cycle``) and ran ``--only lock,design,bench,coverage,mutants`` twice, on the
RTL before the port stages and on the RTL with them. The survivors of both runs are
answered below. None of them was removed by a change to the design.

.. list-table::
   :header-rows: 1

   * - RTL
     - all modules
     - control logic
     - survivors
   * - before the port stages
     - 30 of 30 (2 proved equivalent, 1 set aside)
     - 17 of 20
     - 95, 102, 109
   * - with the port stages
     - 30 of 30 (2 proved equivalent, 1 set aside)
     - 18 of 20
     - 102, 108 (the same two mutants as 102 and 109)

Each survivor and the reason it changes no output:

* Skid load (95, ``'!out_free'`` stuck at 1 in ``skid_load``, RTL before the port
  stages). The skid word is read only through ``out_load`` in a stalled cycle with
  ``skid_full`` set. ``skid_full`` is set only at the end of an advance in which the
  output was full and refused, and the same edge sets ``stall``, because refused and
  full is exactly ``!advance_next``. ``skid_full`` then stays set until the delivery
  that clears it, and that edge also clears ``stall``. So ``skid_full`` is 0 in every
  advance, and the extra loads that the mutant adds, which happen only in advances,
  always land in an empty skid register and are overwritten before it is next read.
  Reset clears both flags together. The output stage with the port stages has no such
  register, so this mutant no longer exists.
* Unwrap history (102, ``history`` of the X unwrap inverted). The mutant stores the
  complement of the flag, so it behaves like the design in every cycle except that
  the flag reads 1 after a reset until it is first written. Before that first write,
  either a commit (which writes 1 in both) or a held block with restart (which writes
  0 in both), the flag is read only by a commit, and ``phase`` is still its reset
  value 0. Then the unwrapped value is 0 plus the sign-extended difference ``block -
  0``, which is exactly the sign-extended ``block`` that the design takes. Every later
  cycle has the same flag in both.
* Delay-line read enable (109, then 108, stuck at 1 on the X macro). The design's enable is
  ``!reset``, so the mutant adds reads only in cycles of reset or memory test. In a
  memory test the collar drives the macro's read port, so the added reads are those
  with ``rst_n`` at 0. A read changes no stored word, and its data reaches only the
  derotator registers in the first advance after reset, where the side register's
  valid bit for that stage is 0 from reset. The output entries and ``out_valid`` are
  written only for a valid word, and the BIST compare is reset in the same cycles, so
  no output sees the data.
* Rounding constant (from an earlier draw). The reason given above does not hold in
  general: a +1 at bit 0 of a derotator sum reaches bit 8 whenever ``I·C + Q·S`` is 127
  modulo 256, and the ``directed`` run puts symbols exactly there. The current draw
  holds the nearest mutant (31, bit 0 of the sum's first adder stuck at 0), which the
  ``stalls`` run catches, so we no longer list this one as equivalent.

The handshake sequences in one bench run
----------------------------------------

The four sequences above now run one after the other as the bench run ``handshake``, in
the same order and with the same words, schedules and loads, and the extra bench is
gone. One bench seed now draws the random receiver and source choices of all four. The first
three segments drain every word and sample, pass the end-of-segment checks and are then
reset. The run ``--only lock,design,bench,coverage,mutants,faults`` on the RTL with the
port stages gave the same result as the extra bench did.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - mutants, all modules
     - 30 of 30 (2 proved equivalent, 1 set aside)
   * - mutants, control logic
     - 18 of 20, survivors 102 and 108 as above
   * - coverage
     - 491 of 492 lines, 268 of 269 branches
   * - planted faults
     - all 8 fail the ``handshake`` run
