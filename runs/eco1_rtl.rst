ECO 1 RTL: track limit, lint, bench and synthesis
=================================================

ECO 1 adds ``ACQ.track_limit`` and ``STATE.rejected`` to the frozen top
(specification, ECO 1 under Frequency controller). The change is in ``eco/rtl.patch``
and ``eco/model.patch``, applied by ``make eco1-sources`` to a copy of ``rtl/``,
``tb/`` and ``model/``. We checked the patched copy of commit ``10b22bf`` against the
frozen RTL, in build folders of their own. The first version of the compare, named
below, is that of ``9734e64``.

What the patch adds
-------------------

* ``track_limit`` (4 bits) in the configuration set, so 4 more bits in each of the
  ring register, the held set and the core shadows,
* ``rejected`` (1 bit) in the controller and in the status set, so one more bit in
  the held snapshot and in the ring copy,
* in ``frequency_controller`` the 24-bit difference ``round_result`` - F, its one's
  complement when negative, the compare with the limit, and the gate on the load and
  the rounds count of ``TRACK``.

The first version compared the one's complement with the limit through two
24-bit compares and a select. Written per field (bits 22:16 zero, bits 15:12 below
or equal to the limit, and equality only for a positive step whose bits 11:0 are 0),
the controller kept the same function and more slack.

Checks
------

* ``verilator --lint-only -Wall`` on the top with the kit cell and SRAM models gives
  the same two warnings for the frozen and the patched RTL (``DECLFILENAME`` in
  ``tb/kit_cells.sv`` and ``MULTIDRIVEN`` in ``output_stage``).
* A SAT proof in Yosys (``sat -prove``) on the limit expressions of the patch against
  the specification's rule, written as a signed 26-bit comparison, passes for every
  difference and limit. With the equality term allowed for a negative step it fails,
  as it should.
* ``python3 -m pytest -q`` on the patched model passes 151 tests, 18 of them new (the frozen model has 133). Two
  faults put into the new model code (a strict lower bound, and the difference taken
  without its sign) fail 12 and 6 of them. Two tests added afterwards, a round that ends
  with ``CTRL.track_enable`` 0 and a stopped round at 255 applied rounds, bring the
  patched model to 153 passing tests. Each fails on a fault of its own (the limit judged
  before the enable, and rounds that saturate at 255).
* ``signoff run --only design,bench`` on copies of ``signoff/bagual_cpe.toml`` that
  name the frozen design and the patched one.

.. list-table::
   :header-rows: 1

   * - bench run
     - frozen RTL
     - patched RTL, frozen bench
   * - ``power_virus``, ``acquire``, ``late_round``, ``resets``, ``bist``,
       ``bist_fault``, ``capture_stall``, ``full_scale``, ``threshold``
     - BENCH PASS
     - BENCH PASS, every printed line the same as the frozen run's
   * - ``registers``
     - BENCH PASS
     - BENCH FAIL, 6 errors

The ``registers`` run writes random words to ``ACQ`` and expects bits 27:24 to read
0, which is the frozen register map. With ECO 1 they keep what is written:

.. code-block:: text

   ERROR cycle 2751: register 0c reads 020f0c06 after a write of 724f9c96
   ERROR cycle 11637: after writes to read-only and unused addresses: register 0c reads 020a0200, expected 000a0200

With the bench's ``ACQ`` mask changed from 0x003F0F0F to 0x0F3F0F0F in a scratch copy,
the run passes and prints the same lines as the frozen run. ``eco/bench.patch`` now
carries that mask with the bench cases of the new behaviour (``track_limit``,
``track_limit_resets``). With it every one of the 12 top bench runs passes on the
patched copy, and the 10 frozen runs print the same lines as on the frozen RTL
(``signoff run --only design,bench,coverage,mutants`` on a copy of the top's
configuration naming ``eco/design.json``: coverage 99.3% of lines and of branches,
28 of 30 mutants caught overall and 18 of 20 in control logic, every survivor in unchanged code: ``integer_sqrt`` twice, the 256x64 SRAM wrapper and ``estimator_control``). The 12 runs took 36 to
44 s on the loaded machine, against sign-off's 40 s guideline, and every run slot of
the configuration is taken.

Synthesis
---------

We ran a copy of ``flow/synth.tcl`` with its output folder moved, once on the whole
top and once with ``frequency_controller`` as its own top. OpenSTA timed the
controller alone at SS on the LVT libraries with ideal clocks, no wires, 5% derate and
27 ps setup uncertainty, its inputs driven by a flip-flop with no input delay.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen
     - first version
     - patch
   * - controller alone, cells
     - 1,306
     - 1,547
     - 1,564
   * - controller alone, flip-flops
     - 198
     - 199
     - 199
   * - controller alone, worst setup slack
     - +464.6 ps
     - +153.8 ps
     - +224.4 ps
   * - top, cells
     - 29,350
     - 29,637
     - 30,055
   * - top, flip-flops
     - 3,750
     - 3,765
     - 3,765
   * - controller, crossings and ring station in the top, cells
     - 5,784
     - 6,149
     - 6,033

The worst path of the patch runs from F through the difference and the compare into
the load enable of F:

.. code-block:: text

   Startpoint: freq_word[5]$_SDFFE_PP0P_
   Endpoint: freq_word[16]$_SDFFE_PP0P_
                  224.4   slack (MET)

The ECO therefore adds about 250 cells and 15 flip-flops. The top's count moves more,
because the mapping of modules whose RTL is unchanged also changes between these
runs. ``header_correlator`` took 6,278, 6,307 and 6,736 cells in the three runs, and
``fft_butterfly`` 4,939, 4,853 and 4,939. The top of the patch lands 55 cells above
the planned 30,000, and sign-off's size check allows 1.5 times that in logic cells.

Not run
-------

* Coverage and mutants. No existing run sets ``ACQ.track_limit``, so the branch that
  sets ``rejected`` and the stop of a round are not reached until the bench cases of
  ``eco/bench.patch`` exist.
* The four-state reset simulation, gate-level simulation, timing of the whole top in
  context, and every layout check. The ECO's layout is a later step.
