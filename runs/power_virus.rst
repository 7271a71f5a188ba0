Power virus
===========

Activity in the window
----------------------

The ``+test=power_virus`` run of the top bench sends random words on all four
subcarriers at full rate with ``out_ready`` held at 1, and runs the controller in
continuous mode, so estimation rounds and matcher searches follow each other. The
bench prints the window and its activity as ``FIGURE`` lines, and sign-off's power
check takes its window from the first two (``[power]`` in the top's configuration).

The bench may not look inside the design, so every figure comes from the ports:

* A partition's multipliers take new operands in a cycle that is the advance bringing
  a word into the lanes' C, S and Booth registers (stage 2) or into the derotators'
  (stage 70). These registers load on every advance through the lane and derotator
  clock gates, so a cycle with a bubble or a stall does not count. The bench places
  each delivered word at its entry advance by the stall rule and the delivery stage of
  the specification.
* The FFT and the matcher show nothing at the ports. Their busy time is placed from
  the loads that ``u_sc0`` took, which the bit-exact output check finds to the block.
  A round result is loaded one cycle after ``round_done``, which follows the four
  transforms and spectrum passes (4 x 4,691 cycles) by the peak search and the
  interpolation (316 cycles). Each matcher step is loaded two cycles after its search
  ends, and a search at full rate takes ``MATCH.window``/4 cycles and 6 more. The load
  cycle is taken 18 cycles ahead of the first advance of its block, so these two
  figures are estimates to about 16 cycles per event.

Run: ``signoff run signoff/bagual_cpe.toml --only lock,design,bench,coverage,mutants
-j 4 --out build/tb_top/run1``, log ``bench/run.test=power_virus.log``, on the RTL with
the partition's registered port stages (``input_queue`` and ``output_stage``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``virus_start_ns``
     - 1580.6
   * - ``virus_end_ns``
     - 81750.2
   * - window
     - 90,281 cycles
   * - ``sc0_lane_operand_fraction`` to ``sc3_lane_operand_fraction``
     - 1.0000 each
   * - ``sc0_derotator_operand_fraction`` to ``sc3_derotator_operand_fraction``
     - 1.0000 each
   * - ``fft_busy_fraction``
     - 0.6191 (3 rounds)
   * - ``matcher_busy_fraction``
     - 0.1369 (12 searches in the window)
   * - ``estimator_and_matcher_busy_fraction``
     - 0.7560
   * - ``symbols_per_cycle``
     - 32.00

The FFT and the matcher run back to back. Each round's transforms end about 530
cycles before the first search of the following ``MATCH`` starts (peak search,
interpolation, the load's settling and ``MATCH.settle``), and the next round's capture
starts about 360 cycles after the last search ends. The rest of the window is those
gaps and the settling of each matcher load. Every word of the window was also
compared bit-exactly with the partition model (91,393 words per subcarrier).

The window used to be typed as 1580.6 to 81501.0 ns. The start is unchanged. The end
moved to 81750.2 ns because the window closes after the polling loop's last ring read,
and the output check's own FREQ and QUAD reads now share the ring with that loop. The
earlier bench printed 81500.6, which the typed 81501.0 rounded.

Power by group
--------------

Sign-off's ``power`` check on the final netlists of ``make signoff`` at ``f48ab66``, at
TT, with the activity of the power-virus run in its window (73.3 to 1,826.2 ns in the
partition's own run, 1,580.6 to 81,750.2 ns at the top). The SRAMs count with the
specification's estimates (``macro_mw``), and the top counts each partition with the
power of the partition's own run. The activity comes from a run without cell delays,
so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - group (mW)
     - ``subcarrier_cpe``
     - ``bagual_cpe``
   * - clock tree
     - 3.83
     - 3.40
   * - registers
     - 5.14
     - 3.26
   * - combinational
     - 16.19
     - 3.92
   * - SRAMs and partitions
     - 6.19 (two 128x64 register files)
     - 143.89 (four partitions at 31.34, five SRAMs at 18.5)
   * - total
     - 31.34
     - 154.46

Leakage is 0.04 mW at each level and falls within the groups above. The top's own logic
draws 10.6 mW, and the four partitions 125.4 mW of the 154.5.

IR drop
-------

The same runs' ``ir`` check, static, on those powers: 0.70% of the supply (4.9 mV) in the
partition from its M7 pins, and 1.00% (7.0 mV) at the top from the bump feed points to
every cell and partition pin. The maps were ``doc/images/subcarrier_cpe_ir_VDD.png``,
``_VSS.png`` and the top's, drawn by ``make ir-maps`` with the feed points, and the worst
bins are in ``ir_hot_spots.rst``. Those files are drawn again by every ``make signoff``;
the ones in the repository now come from ``make signoff`` at ``bcc6fb4`` (0.65% and
1.07%). How the two shares add up is derived in the
specification (sizes and margins).
