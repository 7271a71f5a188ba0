Runs
====

One row for each run that decided something. Timing is at SS (0.63 V, 100 C) with
5% OCV and 27 ps setup uncertainty, hold at FF with 8 ps. Before the clock tree,
clocks are ideal. Areas are standard cells with taps, macros excluded.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - GR overflow
     - DRC
     - area (um2)
     - record
   * - partition, four lanes
     - ``subcarrier_cpe``
     - place
     - -30.7
     - -4,390
     - +1.0
     - 0.41% of tiles
     - not routed
     - 9,003
     - ``trial_synthesis.rst``
   * - partition, two lanes, first pipeline
     - ``subcarrier_cpe``
     - floorplan
     - -102.7
     - -17,295
     - -15
     - not routed
     - not routed
     - 5,867
     - ``partition_timing.rst``
   * - partition, two lanes, pipelined
     - ``subcarrier_cpe``
     - place
     - +4.6
     - 0
     - -0.6
     - 1.15% of tiles at global placement
     - not routed
     - 4,332
     - ``partition_timing.rst``
   * - top on the placed partition
     - ``bagual_cpe``
     - place
     - +40.9
     - 0
     - -1.1
     - 17.52% of tiles at global placement
     - not routed
     - 3,951
     - ``top_congestion.rst``
   * - top with wider channels and column
     - ``bagual_cpe``
     - global route (own folder)
     - +6.4
     - 0
     - +8.2
     - 0 after 2 extra rounds (1.01% of tiles at global placement)
     - not routed
     - about 3,950
     - ``top_congestion.rst``
   * - partition clock tree and route, first pass
     - ``subcarrier_cpe``
     - finish (own folder)
     - +3.2
     - 0
     - +4.2
     - 0
     - 0
     - 4,333 placed, before the tree
     - ``partition_route.rst``
   * - top through make on the wider floorplan
     - ``bagual_cpe``
     - place
     - +5.2
     - 0
     - +8.9
     - 1.42% of tiles at global placement
     - not routed
     - 3,974
     - ``top_congestion.rst``
   * - partition at 56%, through make to GDS and views
     - ``subcarrier_cpe``
     - final, then ``signoff run``
     - +9.3
     - 0
     - +5.2
     - 0
     - 0
     - 4,554
     - ``partition_backend.rst``, ``signoff.rst``
   * - top on the routed partition's views, through make to GDS
     - ``bagual_cpe``
     - final, then ``signoff run``
     - +19.9
     - 0
     - +4.8
     - 0
     - 3 on ``clk``
     - 4,201
     - ``top_backend.rst``, ``signoff.rst``
   * - flat timing, both levels with every partition's SPEF
     - both
     - ``make flat-sta``
     - -15.9
     - -50.9
     - +3.8
     - ``-``
     - ``-``
     - ``-``
     - ``signoff.rst``
   * - partition, second pass: scan-input hold in the flow, SRAM clock buffers, ECO margin
     - ``subcarrier_cpe``
     - final, then ``signoff run``
     - -1.6
     - -1.6
     - +5.4
     - 0
     - 0
     - 4,562
     - ``second_pass.rst``
   * - top, second pass on the partition's second-pass views
     - ``bagual_cpe``
     - final, then ``signoff run``
     - -1.2
     - -1.2
     - +4.4
     - 0
     - 0
     - 4,030
     - ``second_pass.rst``
   * - flat timing, second pass
     - both
     - ``make flat-sta``
     - -22.8
     - -34.1
     - +1.7
     - ``-``
     - ``-``
     - ``-``
     - ``second_pass.rst``
   * - partition, third pass: registered port stages, scan ending in latches, IR, in ``make signoff`` at ``f48ab66``
     - ``subcarrier_cpe``
     - final, then ``signoff run`` (FAIL on the end latches' port skew; PASS at ``dc31e82``)
     - +10.7
     - 0
     - +5.4
     - 0
     - 0
     - 4,615
     - ``third_pass.rst``
   * - top, third pass, in the same run
     - ``bagual_cpe``
     - final, then ``signoff run`` (FAIL on shift hold and two pin slews)
     - +19.0
     - 0
     - -4.1 (shift), +5.2 (func)
     - 0
     - 0
     - 4,064
     - ``third_pass.rst``
   * - flat timing, third pass, and its comparison with the views
     - both
     - ``scripts/flat_sta.tcl`` at ``07ffcaa``
     - +10.7
     - 0
     - -5.0 (shift), +5.2 (func)
     - ``-``
     - ``-``
     - ``-``
     - ``third_pass.rst``
   * - partition, fourth pass: eight output select copies, in ``make signoff`` at ``1906959``
     - ``subcarrier_cpe``
     - final, then ``signoff run`` (PASS, and PASS again at ``c2f6ef9``)
     - +7.2
     - 0
     - +5.0
     - 0
     - 0
     - 4,632
     - ``fourth_pass.rst``
   * - top, fourth pass, in the same run: ring tree balanced, ECO on the extraction
     - ``bagual_cpe``
     - final, then ``signoff run`` (FAIL on the ring ports' shift windows)
     - +7.5
     - 0
     - +4.8 (shift), +4.2 (func)
     - 0
     - 0
     - 4,136
     - ``fourth_pass.rst``
   * - flat timing, fourth pass, and its comparison with the views
     - both
     - ``make flat-sta`` at ``c2f6ef9``
     - +7.2
     - 0
     - -13.2 (shift, SS), +4.9 (func, FF)
     - ``-``
     - ``-``
     - ``-``
     - ``fourth_pass.rst``
   * - partition, fifth pass: ECO with a shift session, in ``make signoff`` at ``e5059b8``
     - ``subcarrier_cpe``
     - final, then ``signoff run`` (PASS), ``--release`` PASS
     - +7.2
     - 0
     - +5.0 (shift), +5.5 (func)
     - 0
     - 0
     - 4,674
     - ``fifth_pass.rst``
   * - top, fifth pass, in the same run: shift hold repaired in the ECO, views with scan checks
     - ``bagual_cpe``
     - final, then ``signoff run`` (PASS); ``make views`` stopped on the top's scan checks
     - +5.6
     - 0
     - +4.6 (shift), +4.3 (func)
     - 0
     - 0
     - 4,308
     - ``fifth_pass.rst``
   * - flat timing, fifth pass, and its comparison with the views
     - both
     - ``make own-checks`` on the databases of ``e5059b8``
     - +7.2
     - 0
     - +5.0 (shift, FF), +5.5 (func, FF)
     - ``-``
     - ``-``
     - ``-``
     - ``fifth_pass.rst``
   * - partition, sixth pass: output buffers at their pins, in ``make signoff`` at ``85ba775`` (release 1.2)
     - ``subcarrier_cpe``
     - final, then ``signoff run`` (PASS), ``--release`` PASS
     - +15.4
     - 0
     - +5.2 (shift), +5.2 (func)
     - 0
     - 0
     - 4,693
     - ``sixth_pass.rst``
   * - top, sixth pass, in the same run
     - ``bagual_cpe``
     - final, then ``signoff run`` (PASS), ``--release`` PASS
     - +11.3
     - 0
     - +5.0 (shift), +4.3 (func)
     - 0
     - 0
     - 4,301
     - ``sixth_pass.rst``
   * - flat timing, sixth pass, and its comparison with the views
     - both
     - own checks inside ``make signoff`` at ``85ba775``
     - +14.5
     - 0
     - +5.0 (shift, FF), +5.1 (func, FF)
     - ``-``
     - ``-``
     - ``-``
     - ``sixth_pass.rst``
   * - top, seventh pass: output buffers at their pins, trial from the floorplan of ``85ba775``
     - ``bagual_cpe``
     - final, then ``signoff run --only timing`` (8 checks passed)
     - +5.5
     - 0
     - +3.5 (sign-off, FF)
     - 2.31% of tiles at global placement
     - 0
     - 4,285
     - ``seventh_pass.rst``
   * - views of the seventh pass against flat timing, no margin and with the margins
     - both
     - views written on the release databases, compared on the release and trial tops
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``seventh_pass.rst``
   * - partition, seventh pass, in ``make signoff`` at ``bcc6fb4`` (release 1.2.1)
     - ``subcarrier_cpe``
     - final, then ``signoff run`` (PASS), ``--release`` PASS
     - +15.4
     - 0
     - +5.2 (shift), +5.2 (func)
     - 0
     - 0
     - 4,693
     - ``seventh_pass.rst``
   * - top, seventh pass, in the same run
     - ``bagual_cpe``
     - final, then ``signoff run`` (PASS), ``--release`` PASS
     - +2.2
     - 0
     - +4.2 (shift), +5.1 (func)
     - 0
     - 0
     - 4,286
     - ``seventh_pass.rst``
   * - flat timing, seventh pass, and its comparison with the views (pass)
     - both
     - own checks inside ``make signoff`` at ``bcc6fb4``
     - +15.4
     - 0
     - +4.2 (shift, FF), +5.2 (func, FF)
     - ``-``
     - ``-``
     - ``-``
     - ``seventh_pass.rst``
   * - ECO 1 patched RTL, synthesis at ``10b22bf``
     - ``bagual_cpe``
     - synthesis (the controller timed alone)
     - +224.4
     - 0
     - not run
     - not placed
     - not routed
     - 3,713 (synthesis, no taps)
     - ``eco1_rtl.rst``
   * - ECO 1 layout on the release 1.2 databases, at ``73d6f75``
     - ``bagual_cpe``
     - final, then ``signoff run --only lock,design,logic`` (all passed)
     - +10.8
     - 0
     - +5.1 (func, FF), +5.1 (shift, FF)
     - not run (incremental)
     - 0
     - 4,350
     - ``eco1_layout.rst``
   * - ECO 1 layout on the release 1.2.1 databases, at ``46b6c19``, with ``signoff run
       --record`` (SIGNOFF PASS) and the own checks
     - ``bagual_cpe``
     - final
     - +0.1
     - 0
     - +3.2 (func, FF), +5.2 (shift, FF)
     - not run (incremental)
     - 0
     - 4,183
     - ``eco1_layout.rst``
   * - release 1.3: ``make signoff`` at ``ac7a43a`` from a clean clone (SIGNOFF PASS at
       both levels, every own check passing), then ``make release`` (``--release``
       PASS at both levels)
     - ``bagual_cpe`` with ECO 1
     - final
     - +0.1
     - 0
     - +3.2 (func, FF), +5.2 (shift, FF)
     - not run (incremental)
     - 0
     - 4,183
     - ``eighth_pass.rst``
   * - 1.2 GHz grade, placement trial at ``7f7e83d``
     - ``subcarrier_cpe_1200``
     - place
     - +5.8
     - 0
     - -0.5 (ideal clocks)
     - 1.66% of tiles at global placement
     - not routed
     - 4,499
     - ``grade_trial.rst``
   * - 1.2 GHz grade, placement trial at ``7f7e83d``
     - ``bagual_cpe_1200``
     - place
     - +10.3
     - 0
     - +1.8 (ideal clocks)
     - 4.24% of tiles at global placement
     - not routed
     - 4,151
     - ``grade_trial.rst``
   * - 1.2 GHz grade, first pass at ``691824f``, ``signoff run`` (29 passed, ``ir``
       failed at 1.030% on VSS)
     - ``subcarrier_cpe_1200``
     - final
     - +4.4
     - 0
     - +7.4 (shift, FF)
     - not recorded
     - 0
     - 4,743
     - ``grade_first_pass.rst``
   * - 1.2 GHz grade, second pass at ``92b3e9b``, ``signoff run`` (SIGNOFF PASS, 30
       checks); utilization 0.591 over the project's band
     - ``subcarrier_cpe_1200``
     - final
     - +8.6
     - 0
     - +5.9 (shift, FF)
     - 0
     - 0
     - 4,737
     - ``grade_second_pass.rst``
   * - 1.2 GHz grade, third pass (HB1xp67 free at the grade), ``signoff run``
       (SIGNOFF PASS, 30 checks)
     - ``subcarrier_cpe_1200``
     - final
     - +6.0
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 4,689
     - ``grade_second_pass.rst``
   * - release 1.3's partition built again from a clean clone of ``ac7a43a``, through
       the ECO stage, to compare hold buffers
     - ``subcarrier_cpe``
     - eco
     - +15.4
     - 0
     - +5.2 (func, FF)
     - 0
     - 0
     - 4,693
     - ``ninth_pass.rst``
   * - partition, ninth pass (no hold check from ``scan_en`` in the flow), in ``make
       signoff`` at ``961ceeb`` from a clean clone, ``signoff run --record`` (SIGNOFF
       PASS, 29 checks)
     - ``subcarrier_cpe``
     - final
     - +12.5
     - 0
     - +5.4 (shift), +5.8 (func)
     - 0
     - 0
     - 4,692
     - ``ninth_pass.rst``
   * - frozen top, ninth pass, in ``make signoff`` at ``e9299d2`` from a clean clone,
       flow report of the final stage (not signed off: ``make signoff`` signs off the
       top with ECO 1)
     - ``bagual_cpe``
     - final
     - +15.0
     - 0
     - +5.2 (func, FF)
     - 0
     - 0
     - 4,334
     - ``ninth_pass.rst``
   * - top with ECO 1, ninth pass, same run: ``signoff run --record`` fails setup in
       ``func`` at SS at one endpoint (``round_result[9]`` to ``freq_word[9]``)
     - ``bagual_cpe`` with ECO 1
     - final
     - -4.4
     - -4.4
     - +5.7 (func, FF, flow)
     - not run (incremental)
     - 0
     - 4,389
     - ``ninth_pass.rst``
   * - partition, tenth pass, in ``make signoff`` at ``a0ce0a0`` from a clean clone,
       ``signoff run --record`` (SIGNOFF PASS, 29 checks) and ``--release`` (30 checks),
       the ninth pass's figures
     - ``subcarrier_cpe``
     - final
     - +12.5
     - 0
     - +5.4 (shift), +5.8 (func)
     - 0
     - 0
     - 4,692
     - ``tenth_pass.rst``
   * - frozen top, tenth pass, same run, flow report of the final stage, the ninth
       pass's figures
     - ``bagual_cpe``
     - final
     - +15.0
     - 0
     - +5.2 (func, FF)
     - 0
     - 0
     - 4,334
     - ``tenth_pass.rst``
   * - top with ECO 1, tenth pass, same run: the ECO stage's functional pass at a 15 ps
       setup margin stops at RSZ-0074 on a patched net; repair session's extraction
     - ``bagual_cpe`` with ECO 1
     - eco1_repair
     - -36.6
     - -695.3
     - +5.1 (func, FF, flow)
     - not run (incremental)
     - 0
     - 4,388
     - ``tenth_pass.rst``
   * - release 1.3.1: the same ``make signoff``, resumed at ``3bb4659`` (records only
       since ``3446702``): ECO 1's last functional passes at 15 ps, sign-off of the top
       (SIGNOFF PASS, 30 checks), views, every own check; ``make release``
       (``--release`` PASS at both levels)
     - ``bagual_cpe`` with ECO 1
     - final
     - +12.0
     - 0
     - +5.7 (func, FF), +5.2 (shift, FF)
     - not run (incremental)
     - 0
     - 4,230
     - ``tenth_pass.rst``
   * - frozen top of the same run, ``signoff run --record`` after ``make signoff``
       (SIGNOFF PASS, 30 checks)
     - ``bagual_cpe``
     - final
     - +15.0
     - 0
     - +5.2 (func, FF), +5.7 (shift, FF)
     - not run (incremental)
     - 0
     - 4,174
     - ``tenth_pass.rst``
   * - trial in a second clone of ``3bb4659``, not committed: ECO 1's repair session
       with its placement wires scaled to the extraction (by 1.176) and a 15 ps setup
       margin; 1,092 cells added, of them 1,059 hold buffers
     - ``bagual_cpe`` with ECO 1
     - eco1_repair
     - +16.6
     - 0
     - +6.9 (func, FF, flow)
     - not run (incremental)
     - 0
     - 4,466
     - ``tenth_pass.rst``

Releases
--------

Release 1.3.1 (the sources of ``3446702``) is release 1.3 with two mends: the controller keeps ``STATE.m``,
``STATE.k`` and ``STATE.matched`` when ``ACQUIRE`` goes on to ``TRACK``, and the
partition's flow checks no hold on the ``scan_en`` paths. ``make signoff`` of the
sources of ``3446702``, from a clean clone with an empty build folder in three starts
of that folder, gave SIGNOFF PASS at the partition (29 checks) and at the top with
ECO 1 (30 checks) and passed every own check, and ``make release`` passed
``--release`` at both levels (``tenth_pass.rst``). The runs of the ninth pass and the
first start of this one failed at the top with ECO 1 (``ninth_pass.rst``).

Release 1.3 (commit ``ac7a43a``) is release 1.2.1 with ECO 1, the step limit of a
tracking round, applied to the routed top as a patch and a layout stage. One
``make signoff`` from a clean clone of that commit gave SIGNOFF PASS at the partition
(29 checks) and at the changed top (30 checks) and passed every own check, and
``make release`` passed ``--release`` at both levels (``eighth_pass.rst``). In that
run the partition and the frozen top came out the same as in the run of release
1.2.1.

Release 1.2.1 (commit ``bcc6fb4``) is the frozen top alone, signed off the same way
(``seventh_pass.rst``). Since release 1.2 the partition views take hold values and
the early arcs of combinational paths at a sharp edge, and each check value its own
pin's derate correction, so that no view reads better than flat timing at any
partition pin, and every output port of both levels is driven by a buffer at its pin,
with its wire bounded at 400 ohm.

Release 1.2 (commit ``85ba775``) was the first signed-off release. Its
``make signoff`` exited 2 on one own check, the partition views reading ``in_ready``
hold at SS up to 2.1 ps better than flat timing (``sixth_pass.rst``).

Release 1.1 (commit ``c2f6ef9``, databases of ``make signoff`` at ``1906959``) was
not signed off. Its top failed hold in shift mode at 15 ring inputs (24.2 ps at SS).

Release 1.0 (commit ``f48ab66`` with the configuration of ``dc31e82``) was not signed
off either. Its partition passed ``--release``, and its top failed hold in shift at
35 partition input pins and the slew at two ``u_sc3`` pins.

The RTL was frozen at commit ``0e876a0``. Since then it changed four times, each for
a failing run or test: the partition's port stages register ``in_valid`` and
``in_data`` at the west edge and keep ``out_ready`` away from clock-gate enables, the
output queue's select is held in eight copies of 16 bits each, the estimator's clock
gates stay on for one cycle after a memory test, so that the next test clears its fail
flags, and the controller keeps ``STATE.m``, ``STATE.k`` and ``STATE.matched`` when
``ACQUIRE`` goes on to ``TRACK`` (``ninth_pass.rst``).
Pin timing, handshake and latency are unchanged. ECO 1 does not change ``rtl/``: it
is a patch set in ``eco/``, applied to a copy of the RTL and to a copy of the routed
top.
