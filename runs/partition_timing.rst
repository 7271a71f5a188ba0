Partition timing at 888.888 ps
==============================

The first partition netlist with two lanes missed the clock by 103 ps before any
wire was placed, so we fixed the RTL before placement.

What the tool printed
---------------------

Ideal clocks, SS, the project's synthesis script, ``constraints/subcarrier_cpe.func.sdc``::

   u_output_nco.slot_index ...      slack -102.7
   u_angle_unit.x ...               slack -102.4
   tns -17295

Diagnosis
---------

* The output NCO summed the ramp, t·F, the block phase and the quadrant in one cycle
  and shared partial sums between slots, 26 logic levels deep.
* The CORDIC did a variable shift and a 20-bit add in one cycle.
* The derotators multiplied signed operands with carry rows that Yosys maps poorly.

Fix
---

* The output NCO selects F or 3F one advance early, so the ramp update is the 24-bit
  add alone, and each slot's angle is one sum.
* The CORDIC step is split into a shift stage and an add stage, with X and Y in
  alternate advances on the one shared unit.
* The derotators take magnitude and sign from the table and multiply by radix-4
  Booth with the negated operands registered. A register before saturation adds a
  stage, which moving the output NCO one stage earlier pays for, so the latency stays
  73 advances.
* The lanes' squares and products are written as partial products, and an 11-bit
  saturation that can never act was removed (its operands are bounded by ±508 and
  ±1016).

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ideal-clock WNS at SS
     - -102.7 ps
     - +102.4 ps
   * - cells
     - 50,625
     - 35,180
   * - cell area
     - 5,867 um2
     - 4,176 um2
   * - placed WNS at SS (``make place-subcarrier_cpe``)
     - not run
     - +4.6 ps, TNS 0
   * - latency
     - 73 advances
     - 73 advances

The placed figure has ideal clocks and no scan stitching delay. The worst placed
paths are the lane squares, the CORDIC steps and the lane moments, 4.6 to 15 ps
from the clock.
