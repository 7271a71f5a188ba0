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
