Second pass: shift-mode hold, SRAM clock slew, the top's clock pin, ECO margins
==============================================================================

Both levels rebuilt through make from an empty build folder on a new machine, after
the first complete sign-off runs (``runs/signoff.rst``) had left these misses:

* hold in shift mode, up to 33 ps in the partition and 28 ps at the top, on paths from
  a register's output to the next register's scan input (SI) between two clock gates'
  trees;
* clock slew of 68.9 ps in the partition and 112.9 ps at the top, against 60 ps at TT,
  on the leaf nets that also took the SRAM clock pins;
* three router markers (Rect_Only, M5) where ``clk`` meets its pin at the top's south
  edge;
* flat timing: setup 15.9 ps short at SS at the partitions' output-stage clock gate
  enables, which ``out_ready`` drives through the top.

Changes
-------

* The flow constraints (``constraints/LEVEL.flow.sdc``) enable the CLK-to-SI checks
  that the functional file disables, on the functional clock, so that hold repair
  covers the shift paths. At the top, scan paths between the ring and core trees, and
  from ``scan_in`` into a ring register, join unrelated clocks there and are false
  paths in the flow only (``doc/constraints.rst``, flow constraints).
* Each SRAM clock pin gets a buffer of its own, a copy of the leaf buffer of the
  nearest register of its gate's tree, on the same parent net (``flow/cts.tcl``).
* A fixed pin on a top or bottom edge is drawn one wire wide and 0.2 um deep; the
  top's ``clk`` pin on M5 had been drawn 0.2 um wide and one wire deep
  (``flow/floorplan.tcl``).
* The ECO stage (``flow/eco.tcl``) repairs to a margin of 5 ps, and first puts a delay
  cell (HB1xp67) in front of every endpoint within 2 ps of missing hold on the
  extraction, where its setup slack is at least 60 ps.

Build
-----

Partition and top, ``make`` with 8 threads for the partition and 4 for the top's
placement, 8 from the clock tree on. Flow figures are the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - partition setup / hold (ps)
     - top setup / hold (ps)
   * - synthesis
     - 35,180 cells
     - 29,306 cells
   * - global placement
     - -107.0 / -0.3, 1.58% of tiles overflowed
     - +16.4 / +6.5, 2.15%
   * - placement
     - +6.8 / -0.3
     - +13.0 / +6.5
   * - clock tree
     - +1.1 / +9.7, 465 clock buffers
     - +0.2 / +9.4, 625 clock buffers, partition insertion 428.7 ps
   * - global route
     - -0.4 / -0.2
     - +0.5 / +10.0
   * - detailed route
     - +0.4 / -2.1, no router marker
     - +12.5 / +1.7, no router marker

The SI checks were seen timed in the flow: on the partition's floorplan database every
one of the 2,401 SI pins has a setup and a hold path on ``clk``. The top's clock pin
routed with no marker.

ECO attempts on the partition
-----------------------------

Each started from the same routed database.

1. No margin, the stage as it stood. Flow: setup -2.3 ps, hold -1.9 ps. Sign-off
   (full run): setup -2.1 ps at SS from ``in_valid`` to the input queue's clock gate
   enable, hold -1.9 ps at FF at an SRAM read address pin
   (``u_delay_line.g_memory[0]...raddr_in[1]``) in both modes, and nothing else: the
   shift-mode hold misses and the clock slew miss were gone.
2. A 3 ps margin. Flow: setup -2.0 ps, hold -1.9 ps at the same endpoints. Hold repair
   reported the address pin mended, on its global-route estimate, and made no change
   there; on the extraction it had missed by 1.9 ps before and after.
3. Up to three rounds in one session, each extracted and timed again. The second round's
   hold buffer got no routing guides from the second incremental global route, and
   the finishing stage stopped on a net without wires. Dropped.
4. A 5 ps margin and delay cells in front of the six endpoints within 2 ps of missing
   hold, extracted inside the stage before the database was written. Flow: hold +5.4 ps.
   Sign-off failed routing with 12,148 spacing and area markers on M2 to M5 and said
   why: extraction drops the router's patches, so the database must be written before
   it. With ``out_ready``'s budget raised from 480 to 520 ps for the flat miss, sign-off
   also missed setup at SS by 22.8 ps from ``out_ready`` to the output stage's clock
   gate enable, behind a hold buffer on the input's shared segment. The budget went
   back to 480 ps (``doc/constraints.rst``).
5. As 4, with the database written before extraction. Results below.

The placement, clock tree and routing of this pass were built with the 520 ps budget on
``out_ready``; the ECO, the views and sign-off read 480 ps, as the files now say.

Partition sign-off
------------------

``signoff run signoff/subcarrier_cpe.toml --record -j 8``, 6.8 minutes, on the fifth
ECO's databases. Verdict OPEN: 27 checks pass, and slack is open on one pending item.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - first pass
   * - setup slack, functional, SS / TT / FF
     - -1.6 / +114.5 / +164.6 ps; the miss is ``in_valid`` to the input queue's clock
       gate enable, pending
     - +9.3 / +104.4 / +140.2 ps
   * - hold slack, functional, SS / TT / FF
     - +28.6 / +18.9 / +5.4 ps
     - +27.8 / +17.0 / +6.7 ps
   * - hold slack, shift, SS / TT / FF
     - +18.1 / +11.7 / +5.4 ps
     - -32.7 / -27.0 / -28.1 ps
   * - setup slack, shift, SS
     - +4,428.7 ps
     - +4,529.8 ps
   * - clock latency, skew and slew
     - 395 ps and 50.0 ps at SS; slew at most 42.9 ps
     - 392 ps, 38.5 ps; slew 68.9 ps at TT
   * - power on the power virus
     - 31.0 mW (clock 3.9, macros 6.2, leakage 0.04)
     - 30.9 mW
   * - IR drop
     - 0.90% (6.3 mV)
     - 0.90%
   * - DRC, LVS, routing
     - no violation; 12,900 markers in rules that stock blocks break too, not judged
     - the same, 12,877 markers
   * - cells placed
     - 37,389
     - 36,712

The earlier runs on this pass's databases, each a full ``signoff run`` without
``--record``: the first ECO's gave FAIL on setup -2.1 ps, hold -1.9 ps in both modes,
and the two stale pending rows; the fourth ECO's gave FAIL on routing, LVS (five wires
missing from the GDS) and setup -22.8 ps.

Top
---

The top's clock tree and routing read the partition views of the partition's first
ECO. The top's ECO ran with the stage as in attempt 5 of the partition, on the same
views but the fast one, which came from the second ECO. Its finishing stage and
sign-off read the views of the fifth. Flow after the ECO: setup +0.5 ps,
hold +4.4 ps, one delay cell (at a capture SRAM data pin), no router marker.

``signoff run signoff/bagual_cpe.toml --record -j 8``, 26 minutes. Verdict OPEN: 25
checks pass, and slack, equiv, rtl and levels are open on pending items. An earlier
full run on the same databases, stopped before its end, had failed sdc on the ring
ports' shift budgets, which assumed 320 ps between the ring and core trees where this
top has 391 ps; they now allow 400 ps (``doc/constraints.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - first pass
   * - setup slack, functional, SS / TT / FF
     - -1.2 / +132.2 / +201.5 ps; the miss is ``sc1_out_ready`` to ``u_sc1/out_ready``,
       pending
     - +20.3 ps at SS
   * - hold slack, functional, SS / TT / FF
     - +18.3 / +13.6 / +4.4 ps
     - +4.8 ps at FF
   * - hold slack, shift, SS / TT / FF
     - +14.4 / +10.1 / +4.0 ps
     - -28 ps at every corner
   * - clock slew
     - at most 34.3 ps
     - 112.9 ps at TT
   * - routing
     - no violation; the clock pin routed clean
     - 3 Rect_Only markers on M5 at the clock pin
   * - power on the power virus
     - 153.1 mW (macros 142.7, clock 3.6)
     - 152.5 mW
   * - IR drop
     - 1.38% (9.7 mV, in ``u_sc3``), limit 1.4%
     - 1.37%
   * - DRC
     - no violation; 105,228 markers in 17 rules that stock blocks break too, not judged
     - no violation; 105,434 markers in 18 rules
   * - coverage, mutants
     - 99.3% of lines, 99.1% of branches; 93% of all mutants, 75% of control, 7
       survivors listed in the run's notes
     - pass, 7 survivors listed

Own checks
----------

Each by its make target, on the final databases of this pass.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-sta``
     - fail: functional SS setup -22.8 ps at ``u_sc1``'s output-stage clock gate
       enable, -11.3 ps at its skid gate; the other partitions' gates pass by 5.7 ps
       and more. Functional FF hold +1.7 ps; shift hold +17.6 ps at SS, +4.0 ps at FF.
       Clock latency over both levels 555 to 701 ps at SS.
   * - ``make scan-shift-final``
     - pass: 2,401 flops in 8 chains in the partition; 13,353 flops and 40 lockup
       latches in 8 chains through the top and its partitions
   * - ``make bist-netlist``
     - pass: 13 of 13 runs, ``out_ready`` low among them, each injected fault caught
   * - ``make xcheck``
     - pass at both levels
   * - ``make check-physical``
     - pass: utilization 57.0%, SLVT 0.4% and 0.3% of cell area, channels 8.64 um,
       aspect ratio 1.300
   * - ``make ir-maps``
     - worst drop 0.90% in the partition and 1.38% at the top, pictures in
       ``doc/images/``

The flat miss and the top's sign-off miss are one path: ``sc1_out_ready`` reaches
``u_sc1`` later than the same port of the other three partitions, and the gate's
clock arrives about 130 ps before the registers' mean. Raising the partition's budget
on ``out_ready`` to close it inside the partition broke the partition's own timing
(attempt 4 above).

Not done in this pass
---------------------

* No ECO on the top's ``sc1_out_ready`` path, and none for the partition's
  ``in_valid`` path; both are listed in ``signoff/pending`` with their next steps.
* The tool rows of ``signoff/pending`` (equiv and rtl on the partitions' scan inputs)
  were tried again in this run and stand as they were.
