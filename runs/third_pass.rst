Third pass: port stages, views against flat timing, margins, scan order, IR hot spots
=====================================================================================

The second pass (``second_pass.rst``) left both levels OPEN: setup 1.6 ps short at SS
in the partition and 1.2 ps short at the top, both from a port through logic into a
clock-gate enable, flat timing 22.8 ps short on the top's path, three tool rows where
sign-off compared the partitions' rewired scan inputs, and IR drop at 0.90% and 1.38%
of the supply against 1.0% and 1.4%. This pass fixed each at its cause and rebuilt both
levels with one ``make -j2 signoff THREADS=7 SIGNOFF_JOBS=7`` from a clean clone of
commit ``f48ab66``, with an empty build folder.

Changes
-------

* Port stages (``rtl/subcarrier/input_queue.sv``, ``output_stage.sv``): ``in_valid``
  and ``in_data`` go into a pin register at the west edge, and ``out_ready`` reaches
  only the D inputs of the output queue's control registers, ahead of a two-entry
  output queue read through a registered select. Pin timing, handshake rules and
  latency (73 and 74 advances) are unchanged, and the model matches cycle for cycle.
  The change was reviewed from the specification alone (PS-1 to PS-9 in
  ``doc/design_review.rst``), and the bench's ``handshake`` run covers its cases.
* The flow reads extracted wires before the constraints, as sign-off does, so the port
  budgets count from the same register (``doc/constraints.rst``, repair margins).
  Setup repair aims at 5 ps ahead of the ECO, which also repairs slew on the
  extraction.
* The partition views take their setup and hold values at a 40 ps input slew and
  carry that slew as the data pins' ``max_transition``. They give the partition's mean
  register latency, to which the top's clock tree balances its own registers
  (``doc/constraints.rst``, partition views).
* Scan chains keep every partition pin connected as in the RTL: each partition ends its
  chains with a lockup latch on its own tree, and the top's segment runs after
  ``u_sc3``.
* IR: the partition's M5 stripes moved to reach the rows beside the east delay-line
  macro, clock cells keep 3.5 um from the macros' sides, and the top's M8 and M9
  straps widened to 2.0 um (``ir_hot_spots.rst``).
* The power window is named by the benches' ``virus_start_ns`` and ``virus_end_ns``.

Input ports that still reach a clock-gate enable, and the symbol ports' slack, from
the partition's final database at SS (the functional constraints, parasitics read
first):

.. list-table::
   :header-rows: 1

   * - port
     - first register or gate
     - slack
   * - ``rst_n`` (110 ps budget)
     - the gates' reset term, worst at ``u_delay_line.u_pipeline_gate`` ENA
     - +42.7 ps
   * - ``bist_mode`` (110 ps budget)
     - the same
     - +38.4 ps
   * - ``in_valid`` (470 ps budget)
     - D of ``u_input_queue.ready``, no gate enable
     - +155.2 ps
   * - ``out_ready`` (480 ps budget)
     - D of ``u_output_stage.out_select``, no gate enable
     - +140.4 ps

``rst_n`` and ``bist_mode`` force every gate on, as the specification requires, and
come from registers beside the partition. At the top no input port reaches a gate
enable.

Build
-----

Flow figures are the flow's own extraction after the ECO, which reads every endpoint
within 0.5 ps of sign-off's timing.

.. list-table::
   :header-rows: 1

   * - stage
     - partition setup / hold (ps)
     - top setup / hold (ps)
   * - synthesis
     - 35,731 cells
     - 29,305 cells
   * - global placement
     - -170.2 / -0.7, 1.32% of tiles overflowed
     - +34.6 / +1.6, 2.74%
   * - placement
     - +13.7 / -0.4
     - +33.1 / +1.4
   * - clock tree
     - +3.4 / +9.0, 450 clock buffers, 48 clock cells moved clear of the macros
     - +23.0 / +9.9, 616 clock buffers, partition register latency 384.4 ps
   * - global route
     - -6.7 / +9.4
     - +5.1 / +10.0
   * - detailed route
     - -14.3 / +2.8, no router marker
     - +18.3 / +4.3, no router marker
   * - ECO
     - +10.7 / +5.4, 128 cells changed, 29 slew misses repaired
     - +18.3 / +5.2, 10 cells changed, 5 slew misses on the extraction seen
   * - final
     - +10.7 / +5.4, utilization 57.6% without fill
     - +18.3 / +5.2

The partition's routed miss (-14.3 ps) ran from the output queue's ``out_select``
register through its 128 selects to ``out_data[11]``, against the 480 ps output budget.
The ECO's slew and setup repair sized that tree.

Partition sign-off
------------------

In the make run, ``signoff run signoff/subcarrier_cpe.toml --record -j 7`` ended FAIL on
one item of 29 checks, the port-register skew in ``clocks``:

.. code-block:: text

   FAIL  clocks       9 of 10 items passed, 249 s
           fail port_skew/func/SS/clk: 0.053554 ns (at most 0.044444), scan_lockup_6_0/CLK
           at 0.4212, mean 0.3676; 8 of 815 port registers over

The eight registers over are the chains' new end latches. The registers on their own
leaf net read 373.4 ps at SS, 5.8 ps after the mean, and the latches on that net read
421.1 ps: the check counts a latch that opens while ``clk`` is low from another edge
than the registers beside it. ``scan_out`` is timed from that edge, half a period after
the registers', and its budgets count it. The latches are now listed as registers
clocked apart (``[[timing.offset]]`` in the partition's configuration, commit
``dc31e82``), which changes no stage input. ``signoff run --record -j 4`` on the same
databases at that commit then gave SIGNOFF PASS, 29 checks passed, and
``signoff run --release -j 4`` PASS, 30 passed.

.. list-table::
   :header-rows: 1

   * - figure
     - this pass
     - second pass
   * - setup slack, functional, SS / TT / FF
     - +10.7 / +79.4 / +111.6 ps
     - -1.6 / +114.5 / +164.6 ps
   * - hold slack, functional, SS / TT / FF
     - +18.9 / +13.2 / +6.1 ps
     - +28.6 / +18.9 / +5.4 ps
   * - hold slack, shift, SS / TT / FF
     - +18.9 / +13.1 / +5.4 ps
     - +18.1 / +11.7 / +5.4 ps
   * - setup slack, shift, SS
     - +121.8 ps, the end latch to ``scan_out`` from the falling edge
     - +4,428.7 ps
   * - clock latency, skew and slew
     - 367.6 ps mean and 63.7 ps at SS; slew at most 45.4 ps
     - 395 ps and 50.0 ps; 42.9 ps
   * - power on the power virus
     - 31.3 mW (clock 3.8, macros 6.2, leakage 0.04), window 73.3 to 1,826.2 ns
     - 31.0 mW, window 74.0 to 1,890.0 ns
   * - IR drop
     - 0.70% (4.9 mV)
     - 0.90% (6.3 mV)
   * - DRC, LVS, routing
     - no violation; 13,338 markers in 15 rules that stock blocks break too, not judged
     - the same, 12,900 markers
   * - coverage, mutants
     - 99.8% of lines, 99.6% of branches; all 30 mutants of the draw caught or
       shown equivalent, 18 of 20 in control logic (survivors 102 and 108, both argued
       equivalent in ``partition_mutants.rst``)
     - 27 checks passed
   * - cells placed, routed utilization without fill
     - 37,432; 57.6%
     - 37,389; 57.0%

Top sign-off
------------

``signoff run signoff/bagual_cpe.toml --record -j 7`` in the make run, 33 minutes. Its
``levels`` check took the partition's run on the same GDS at ``dc31e82`` (PASS), which
sign-off finds beside its own output folder. Verdict FAIL: 28 checks pass, and two fail.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 265 s
           fail slew/func/SS: 2 pins over; worst u_sc3/bist_address[4] 0.06882 ns (at most 0.04),
           u_sc3/bist_address[3] 0.05915 ns (at most 0.04)
   FAIL  slack        35 of 36 items passed, 278 s
           fail hold/shift/FF: -0.004136 ns (at least 0), sc0_in_data[12] to u_sc0/in_data[12];
           35 of 8291 endpoints miss, by 0.05547 ns in all

* The two pins are on long nets from the BIST controller to ``u_sc3``. The views' new
  40 ps ``max_transition`` made them limits, and the ECO's ``repair_design``, which
  judges slew on its own estimates, saw one miss where the extraction had five, and
  left these two. The ECO now buffers each input pin over its limit on the extraction.
* In shift mode both trees carry ``scan_clk``, so the symbol inputs' budgets count
  from the mean over the core and ring registers: 306.2 ps at FF against the core
  tree's 327.3 ps in ``func``. The flow cannot time shift and repaired these inputs
  against the core tree's mean. Its constraints now take them 35 ps early for hold
  repair.

Both changes (``062083e``) came after the run and have not been through one.

.. list-table::
   :header-rows: 1

   * - figure
     - this pass
     - second pass
   * - setup slack, functional, SS / TT / FF
     - +19.0 / +141.0 / +197.5 ps
     - -1.2 / +132.2 / +201.5 ps
   * - hold slack, functional, SS / TT / FF
     - +22.8 / +13.0 / +5.2 ps
     - +18.3 / +13.6 / +4.4 ps
   * - hold slack, shift, SS / TT / FF
     - +10.7 / +7.0 / -4.1 ps, pending
     - +14.4 / +10.1 / +4.0 ps
   * - slew at partition pins
     - 68.8 and 59.2 ps at two ``u_sc3`` pins against 40 ps, pending
     - no limit on partition pins
   * - clock slew
     - at most 22.7 ps
     - 34.3 ps
   * - power on the power virus
     - 154.5 mW (partitions and SRAMs 143.9, clock 3.4, leakage 0.04)
     - 153.1 mW
   * - IR drop
     - 1.00% (7.0 mV), limit 1.4%
     - 1.38% (9.7 mV)
   * - equiv, rtl
     - pass, with every partition pin connected as in the RTL
     - open on 32 rewired scan inputs (tool rows)
   * - DRC
     - no violation; 119,425 markers in rules that stock blocks break too, not judged
     - 105,228 markers
   * - coverage, mutants
     - 99.3% of lines, 99.1% of branches; 93% of all mutants, 80% of control
     - 99.3%, 99.1%; 93%, 75%
   * - cells: synthesized, placed
     - 29,297; 30,478
     - 29,306; 30,159

The make run's top sign-off used the bench as it stood at ``f48ab66``; the bench's
check was moved into a class afterwards (``d937774``) to bring its runs from 88 s to
31 s, with the same comparisons.

Own checks
----------

Each by ``make`` in the same run, on its final databases.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset (``make xcheck``)
     - pass at both levels, no control output unknown after reset
   * - scan shift (``make scan-shift-final``)
     - pass: the partition's 8 chains carry 2,532 scan flops and one end latch each;
       the flat top's 8 chains carry 13,877 flops and 5 lockup latches each, through
       every partition pin as in the RTL
   * - flat timing (``make flat-sta``)
     - func setup +10.7 ps at SS, hold +5.2 ps at FF; shift hold +13.7 ps at SS and
       -5.0 ps at FF (``sc2_in_valid`` to ``u_sc2``'s ``arrival_valid``), pending
   * - physical targets (``make check-physical``)
     - pass: utilization 57.6%, SLVT 0.4% and 0.2% of cell area, channels 8.64 um,
       aspect ratio 1.300
   * - memory test on the netlists (``make bist-netlist``)
     - pass, 13 of 13 runs: every one of the 13 macros tested from the ring in three
       patterns, once more with every ``out_ready`` held low, and once from unknown
       inputs in Icarus; each planted stuck column (in ``u_sc0.x``, ``u_sc3.y``, both
       of ``u_sc2``, ``capture_b``, ``fft_a`` and ``spectrum``) failed exactly its macro
   * - IR maps (``make ir-maps``)
     - written for VDD and VSS at both levels with the feed points; worst drop 0.70%
       and 1.00%

Views against flat timing
-------------------------

``scripts/flat_sta.tcl`` (commit ``07ffcaa``, ``FLAT_VIEWS`` set for the second
reading) timed the top of this run both flat and on the partition views, and
``scripts/boundary_agreement.py`` compared them at every partition pin within 100 ps of
missing. Before the third pass they disagreed by 21.6 ps on ``sc1_out_ready``. The
views now take their values at the 40 ps boundary slew, and the top is balanced to
the partitions' mean register latency, but the two readings still differ (views minus
flat): input setup at SS +23.7 to +32.3 ps, output setup -19.0 to -6.2 ps, and hold
at FF up to +159.8 ps on ``out_data``. Two causes were found, and the derivation is in
``doc/constraints.rst`` (partition views): ``write_timing_model`` takes no derate, and
a view keeps one delay for each arc, the longest. Views written with their checks
corrected for the derates (``062083e``), timed offline against the same flat reading,
bring input setup to -27.6 to +4.2 ps and input hold at FF to -18.4 to +5.2 ps, and
leave the outputs as they were. The item stays pending as ``boundary_agreement``.

Not run or not closed
---------------------

* The make run did not give SIGNOFF PASS at either level. The partition's verdict
  comes from a second ``signoff run`` on the same databases after the end latches were
  listed, and the top's ``levels`` check took that run. Nothing else was rerun by
  hand.
* The fixes for the top's two failing items and for the views (``062083e``) were not
  through a full run when this was written.
* ``make bumps`` was not run on the wider straps; the committed feed points served.
* The top bench's faster check (``d937774``) came after the run, so the run's top
  sign-off used the earlier bench, whose runs took 88 s.

ECO trial with the fixes
------------------------

To see the fixes of ``062083e`` act before a full run, the ECO and finishing stages
were run by hand (``flow/eco.tcl``, ``flow/finish.tcl``, 6 threads) on a copy of the
make run's routed top, with that run's partition views. This is a trial, not a sign-off
result. The ECO saw hold -30.7 ps at FF under the flow's new 35 ps shift allowance on
the symbol inputs, put delay cells and buffers at 2,495 places, buffered the four pins
over their slew limit, and routed 4,497 nets again to no marker. Flow after it: setup
+18.4 ps at SS, hold +4.9 ps at FF.

``signoff run --only slack,electrical,clocks -j 6`` on the result:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 99 s
   PASS  clocks       13 of 13 items passed, 462 s
   FAIL  electrical   9 of 13 items passed, 99 s
           fail slew/func/SS: 4 pins over; worst u_sc0/in_data[25] 0.07053 ns (at most 0.04),
           u_sc0/in_data[118] 0.0634 ns (at most 0.04)

Hold in shift at FF went from -4.1 to +1.9 ps, and the two ``bist_address`` pins are
within their limit. Four ``in_data`` pins of ``u_sc0`` are now over it instead, because
the ECO's delay cells (``HB1xp67``) in front of those pins drive them directly. A delay
cell in front of a partition pin needs a buffer after it, or a place further up its
net. That is the next change to the ECO stage, and it is not made yet.
