Trial synthesis and the lane count
==================================

We synthesized the first complete partition RTL to set ``COV_LANES``, which the plan
allows anywhere from 2 to 6 and asks to be chosen for the cell count nearest the
planned 24,000 cells a partition.

Runs
----

* Yosys with ``read_slang``, ``synth -flatten`` and ABC mapped for 888.888 ps on the
  SS LVT libraries, once with plain multipliers and once with ``synth -booth``.
* The project's own ``flow/synth.tcl`` at four lanes (ABC off for arithmetic, no
  full-adder map, flops swapped to scan flops after the floorplan).

.. list-table::
   :header-rows: 1

   * - run
     - lanes
     - cells
     - cell area (um2)
     - flip-flops
   * - ``synth -flatten``
     - 4
     - 47,261
     - 5,799
     - 2,338
   * - ``synth -flatten -booth``
     - 4
     - 43,060
     - 5,271
     - 2,338
   * - ``synth -flatten -booth``
     - 2
     - 33,023
     - 4,050
     - 2,014
   * - ``flow/synth.tcl``
     - 4
     - 66,872
     - 7,199
     - 2,350

Cell areas exclude the two delay-line macros (550.4 um2 in their Liberty view).

Diagnosis
---------

The twelve complex multiplies (four lanes and eight derotators) dominate, at 1,400 to
1,600 cells each in the ABC-mapped netlist and 2,300 each in the flow's netlist,
where adders are not mapped to full-adder cells. Their twelve sine and cosine tables
add about 6,000 cells. The 3-multiply form of the complex product and sign-magnitude
operands saved nothing.

Decision
--------

* ``COV_LANES`` is 2, which comes nearest the plan. Two lanes give 32 symbols of each
  polarization a block, which changes the estimate noise and not the throughput.
* The partition is still about 38% over the planned cell count with two lanes. The
  plan's 24,000 is an estimate, and the locked cell bound of 48,000 holds. We neither
  pad nor cut function. The floorplan is resized from the measured cell area by the
  plan's rule (cell area plus 15% at 56% utilization).
