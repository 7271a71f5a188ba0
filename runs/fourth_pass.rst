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

Build
-----

``make -j2 signoff THREADS=7 SIGNOFF_JOBS=7`` from a clean clone of ``1906959`` with an
empty build folder built both levels to GDS in 2 hours 15 minutes. Flow figures are the
flow's own extraction, which reads every endpoint within 0.5 ps of sign-off's timing.

.. list-table::
   :header-rows: 1

   * - stage
     - partition setup / hold (ps)
     - top setup / hold (ps)
   * - synthesis
     - 35,726 cells
     - 29,341 cells
   * - placement
     - +6.1 / -0.3
     - +19.9 / +4.0
   * - clock tree
     - +5.1 / +9.1, 457 clock buffers
     - -3.8 / +9.6, 639 clock buffers, 25 of them the ring's chain, 970 hold buffers
   * - global route
     - -4.1 / +10.0
     - -25.2 / +10.0
   * - detailed route
     - +7.2 / +5.0, no router marker
     - +8.1 / -5.0, no router marker
   * - ECO
     - nothing to do
     - +7.5 / +4.7, 50 delay cells each followed by a ``BUFx2`` at a partition input,
       three slew buffers, 435 cells changed
   * - final
     - +7.2 / +5.0, utilization 57.8% without fill
     - +7.5 / +4.7

The eight select copies took the partition's routed output setup from -14.3 ps (third
pass) to +7.2 ps, so its ECO had nothing to repair. At the top the clock tree and
global route read the partition's ``bist_mode`` pins 4 to 25 ps short at SS, on
global-route estimates that were 33 ps pessimistic against the extraction there. The
routed top read +8.1 ps.

The top's ECO put a delay cell and a buffer in front of 50 partition inputs within
2 ps of missing hold on the extraction, and its slew step buffered three
``u_sc3/bist_address`` pins. The setup it judged after the edits, on the extraction
with estimates for the edited nets, was +8.1 ps, so no setup repair ran. The tree
stage placed 970 hold buffers, against 505 on the development top before the views
carried their stated hold margins. We did not trace which margin drew them.

Ring tree balance
-----------------

The chain behind the ring's clock mux took 25 ``BUFx2`` and left the ring tree 6.7 ps
short of the core tree behind their muxes at SS on the tree's estimated wires. Counted
from the clock pins, as sign-off counts the port references, the two trees are these
(``scripts/tree_arrivals.tcl``, which reads the final database and its extraction with
the functional constraints, one corner a session).

.. list-table::
   :header-rows: 1

   * - top
     - ``clk`` tree, SS / TT / FF
     - ``ring_clk`` tree, SS / TT / FF
   * - development top, before the balance
     - 616.1 / 462.4 / 373.6 ps
     - 165.4 / 120.6 / 95.0 ps
   * - ``make signoff`` at ``1906959``
     - 580.0 / 429.8 / 342.6 ps
     - 629.3 / 454.0 / 350.7 ps

The ring tree now comes 49 ps after the core's at SS and 8 ps at FF. The balance
measured each tree behind its own mux, on estimated wires and over the registers below
the core tree's taps, while these figures count from the clock pins, on the extraction
and over every register. We did not split the 49 ps between those differences. Sign-off's mean arrival of ``scan_clk`` in
``shift`` is 631.3 / 462.1 / 364.0 ps. With no allowance on the symbol inputs, every
endpoint in ``shift`` but the ring inputs below keeps at least +4.8 ps of hold at FF.

The balance costs 25 clock buffers. The 35 ps allowance that it replaces had cost
2,524 hold buffers in the run at ``2665e8c``, and the top's placed cells came to 31,452
here against 32,573 there. Setup at SS is +7.5 ps against +4.1 ps there.

Sign-off
--------

In the make run at ``1906959`` the partition's ``signoff run --record -j 7`` gave
SIGNOFF PASS, 29 checks passed. The top's gave FAIL on one check of 30, ``sdc``:

.. code-block:: text

   FAIL  sdc          20 of 22 items passed, 454 s
           fail input_delay/shift: ring_in_data[0], ring_in_data[1], ring_in_data[2] and 6 more:
             [0.04928, 5.049] ns against the mean clock arrival at SS (min at most 0, max at least 4.6)
           fail output_delay/shift: ring_out_data[0], ring_out_data[1], ring_out_data[2] and 6 more:
             [-0.04928, 4.951] ns against the mean clock arrival at SS (min at most 0.4, max at least 5)

The shift constraints counted the ring ports from a ring register's clock pin, which
the ring tree's balance had moved from 400 ps before the mean arrival to 49 ps after
it. Commit ``c2f6ef9`` counts them from the mean, like every other port. It changes no
stage input, so ``make -j2 signoff`` in the same clone at ``c2f6ef9`` rebuilt nothing
and ran both sign-offs and the own checks again on the same databases. The partition
gave SIGNOFF PASS again, and ``signoff run --release -j 4`` on its databases PASS, 30
checks. The top passed ``sdc`` and failed ``slack``, 33 of 36 items:

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 171 s
           fail hold/shift/SS: -0.024173 ns (at least 0), ring_in_data[0] to
             u_ring_station.in_data[0]$_SDFF_PN0_/D; 15 of 8293 endpoints miss, by 0.1634 ns in all
           fail hold/shift/TT: -0.015867 ns ..., 15 of 8293 endpoints miss, by 0.09899 ns in all
           fail hold/shift/FF: -0.010989 ns ..., 15 of 8293 endpoints miss, by 0.06196 ns in all

Counted from the mean, a ring input may change at the mean edge, and the ring
station's input registers take ``scan_clk`` about 140 ps later at SS (727.4 ps early
arrival against 587.2 ps at the reference register, ``core_config[96]``). Their paths
already hold three hold buffers, which the flow placed against the functional mode, in
which the same path has +26.0 ps at SS and +7.1 ps at FF. The flow cannot time
``shift``, so it never saw the 50 ps (SS) to 18 ps (FF) between the modes. The top's
``--release`` run was not made, since its recorded run had failed.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack, ``func``, SS / TT / FF
     - +7.2 / +88.2 / +119.1 ps
     - +7.5 / +144.8 / +235.7 ps
   * - hold slack, ``func``, SS / TT / FF
     - +30.6 / +17.9 / +5.5 ps
     - +26.0 / +12.3 / +4.2 ps
   * - hold slack, ``shift``, SS / TT / FF
     - +16.1 / +8.8 / +5.0 ps
     - -24.2 / -15.9 / -11.0 ps at the ring inputs, at least +13.0 / +11.9 / +4.8 ps
       elsewhere
   * - static IR drop at virus power
     - 0.80% (5.6 mV)
     - 1.13% (7.9 mV)
   * - power on the power virus
     - 31.4 mW
     - 155.4 mW for the whole block
   * - cells, synthesized / placed
     - 35,726 / 37,656
     - 29,341 / 31,452
   * - SLVT share of cells
     - 0.5%
     - 0.2%
   * - clock slew at TT, port-register skew
     - 53.4 ps, 15.1 ps
     - 34.9 ps, 50.4 ps

Own checks
----------

``make own-checks`` ran in the make run at ``c2f6ef9`` on the same databases. Every
check passed but flat timing.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - Python packages
     - present, before any stage started
   * - four-state reset (``make xcheck``)
     - no checked output unknown after reset at either level
   * - memory test after a failing one (``make bench-retest``)
     - ``bist_retest`` and ``bist_retest_reset`` pass
   * - scan shift on the final netlists
     - 8 chains, 2,539 of 2,539 scan flops in the partition and 13,906 of 13,906
       through the whole block
   * - BIST on the final netlists
     - 21 of 21 runs: every clean run passes all 13 macros, ``out_ready`` low with
       words held in every output included, and each of the 13 planted stuck columns
       fails exactly its macro
   * - physical targets
     - utilization 57.8%, SLVT area 0.5% and 0.2%, channels 8.64 um, aspect ratio
       1.300
   * - IR maps
     - worst drop 0.802% at the partition and 1.130% at the top
   * - flat timing
     - ``func`` passes (setup +7.2 ps at SS, hold +4.9 ps at FF); ``shift`` misses hold
       by 13.2 ps at SS and 5.7 ps at FF at the ring station's inputs
   * - views against flat timing
     - FAIL: 2,031 pin checks read better on the views, at most 17.3 ps; after the
       fix below, 105, at most 8.2 ps (``doc/integration.rst``, timing models at the
       partition pins)

The views' residue has a pattern: at FF the inputs' setup and the outputs' hold read
12 to 17 ps better and the inputs' hold and the outputs' setup 17 to 30 ps worse. We
traced one pin, ``u_sc0/in_data[18]`` at FF, in both sessions. Flat timing runs in
``sta`` without the database, so the SDC's mean arrival counts the partitions' own
registers, and it took ``u_sc2/u_angle_unit.term_x[6]`` (380.7 ps late) as the
symbol ports' reference. The views' session took the top register
``u_spectral_estimator.u_interpolator.u_divider.remainder[6]`` (365.3 ps), as sign-off
does. The 15.4 ps between the two references is the difference at that pin (311.5
against 294.2 ps of setup), so the port paths' residue comes from the comparison. The
configuration pins' +8.2 ps was not traced.

Commit ``90a501d`` makes flat timing leave the partitions' registers out of the mean
arrival while its SDC is read, as sign-off's reading of the views does.
``scripts/flat_sta.tcl`` and ``scripts/boundary_agreement.py`` at that commit on the
same databases then gave:

.. code-block:: text

   mode   corner  setup_wns  hold_wns  result
   func   ss            7.2      26.0  pass
   func   ff          245.5       4.9  pass
   shift  ss          735.8     -13.2  fail
   shift  ff          797.0      -7.6  fail
   boundary_agreement: FAIL, 105 pin checks read better on the views, 0 checks of
   flat timing are missing on the views

The remaining pins are ``u_sc1/sts_phase_x[7]`` (+8.2 ps at setup at FF) and pins
within 1.1 ps on ``in_data`` setup and ``out_data`` hold, where the two sessions'
reference registers stand about a picosecond apart. This run is by hand, on the
release databases, and not part of a make run.

Open
----

* Top hold in ``shift`` at the 15 ring inputs, and flat timing's hold in ``shift`` on
  the same paths. The flow repairs hold only in ``func``. The next run takes the ring
  inputs early in the flow's hold repair (trial below).
* The views' comparison with flat timing: 105 pins still read better on the views,
  ``u_sc1/sts_phase_x[7]`` by 8.2 ps and the rest within 1.1 ps.
* Top mutant 101 survives (``runs/top_mutants.rst``).
* Item 8 of the plan, one clean ``make signoff`` with PASS at both levels, is not met:
  the top fails, and the second make run reused the first one's databases.

ECO trial for the ring inputs
-----------------------------

On a copy of the routed top of ``1906959`` we ran the ECO stage with the flow's
constraints plus one line that takes the ring inputs 55 ps early for hold repair (the
50 ps between their hold in ``shift`` and in ``func`` at SS, and a few ps more), then
the final stage, then ``signoff run --only slack,electrical,clocks,sdc`` with the
configuration of ``c2f6ef9``. The ECO read hold at FF -47.9 ps before its edits, put a
delay cell in front of 17 ring station inputs, changed 555 cells, and ended at setup
+7.4 ps and hold +1.2 ps on its own constraints. Sign-off then passed all four checks:

.. list-table::
   :header-rows: 1

   * - figure
     - routed top of ``1906959``
     - ECO trial
   * - setup slack, ``func``, SS
     - +7.5 ps
     - +7.4 ps
   * - hold slack, ``func``, SS / TT / FF
     - +26.0 / +12.3 / +4.2 ps
     - +26.3 / +11.3 / +4.6 ps
   * - hold slack, ``shift``, SS / TT / FF
     - -24.2 / -15.9 / -11.0 ps
     - +13.0 / +11.8 / +4.9 ps
   * - placed cells
     - 31,452
     - 31,511

The line now stands in the top's flow constraints, so that the flow's hold repair
covers those paths from the clock tree on. It has not been through a full run, and
the trial's database is not a release database: the checks it left out were not run.
