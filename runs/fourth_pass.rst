Fourth pass: release run, output select copies, ring tree balance, safe views
=============================================================================

One ``make -j2 signoff THREADS=7 SIGNOFF_JOBS=7`` from a clean clone of commit
``2665e8c``, with an empty build folder, ended FAIL at both levels. The partition
missed output setup at SS by 4.1 ps on five ``out_data`` pins, because the ECO's
new slew step put a ``BUFx4`` (105 ps) in front of a mux input on the 119-load
``out_select`` net and then judged setup on nets without parasitics. The top missed
slew at ``u_sc0/in_data[115]`` (42.1 ps against 40 ps), where an ECO delay cell drove
a partition pin. Its shift hold passed (+2.3 ps at FF), but the flow's 35 ps
allowance on the symbol inputs had added 2,524 hold buffers and taken its setup at SS
from +19.0 to +4.1 ps. ``make ir-maps`` stopped at ``import matplotlib`` on a machine
without it. This pass fixed each at its cause and ran ``make signoff`` again from a
clean clone of commit ``1906959``.

Changes
-------

* Output stage (``rtl/subcarrier/output_stage.sv``): the select register is held in
  eight copies, each driving the selects of 16 ``out_data`` bits, kept apart from
  synthesis merging (PS-10 in ``doc/design_review.rst``). On the synthesized netlist
  the longest ``out_data`` path gained 20 ps at SS and its spread against the shortest
  fell from about 112 to 92 ps. Bench, equivalence (2,540 of 2,540 next states), the
  model tests and the planted faults pass.
* ECO (``flow/eco.tcl``): global-route estimates are made under the extraction, so
  that a net the ECO creates or splits has parasitics (no more EST-0027). A slew buffer
  goes in only where the path through its pin has 30 ps of setup, a delay cell in
  front of a partition pin gets a ``BUFx2`` after it, and setup repair runs whenever
  the worst slack after the edits is under the 5 ps margin. On the development
  partition the ECO gave the same result as before (setup +16.2 ps, hold +5.3 ps).
* Clock tree (``flow/cts.tcl``): a chain of ``BUFx2`` behind the ring's clock mux
  brings the ring tree's mean latency to the core tree's, and the top's flow
  constraints no longer take the symbol inputs 35 ps early (``doc/constraints.rst``).
* Views (``flow/abstract.tcl``): every output arc has an early twin, shifted to the
  shortest clock-to-pin path, so the top times hold on the shortest path and setup on
  the longest. What the views still read better than flat timing is added to their
  checks as stated margins by pin group. ``scripts/boundary_agreement.py`` compares
  every mode and corner and fails on any pin that reads better on the views
  (``doc/integration.rst``).
* Memory test collars: the estimator's gates stay on for one cycle after a memory test,
  so each collar sees its mode fall and clears its fail flag at the next test (MT-1 in
  ``doc/design_review.rst``). The top bench's ``bist_retest`` failed before
  (``second memory test on good macros: status 80000100, expected no fails``) and
  passes after, as does ``bist_retest_reset`` (``make bench-retest``).
* ``make bist-netlist`` plants a stuck column in each of the 13 macros, and ``make
  signoff`` checks the Python packages of its own checks before any stage starts.
