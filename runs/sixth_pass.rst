Sixth pass: output buffers at their pins, scan_in hold traced, release run
==========================================================================

The run at ``e5059b8`` gave SIGNOFF PASS at both levels, but stopped in ``make views``
(fixed by ``6df8e80``), and the views' comparison with flat timing failed at 5 pin
checks. This pass puts the partition's output buffers at their pins, traces the
``scan_in`` hold residue, judges the frequency words of the timed rounds, and runs
``make signoff`` again from a clean clone.

Output buffers at their pins
----------------------------

In the run at ``e5059b8`` the placer had left 16 of the partition's 175 output
buffers more than 10 um from their pins, and six status buffers 30 to 32 um, behind
598 to 847 ohm of extracted wire. ``scripts/check_physical.tcl`` now lists every
output port's wire (constraints document, Output port buffers); on the final
database of that run it reads:

.. code-block:: text

   PORT sts_phase_y[5] driver output364/Y (BUFx2_ASAP7_75t_L) distance_um 32.10 wire_um 32.99 resistance_ohm 846.6
   PORT sts_phase_x[6] driver output357/Y (BUFx2_ASAP7_75t_L) distance_um 32.15 wire_um 32.24 resistance_ohm 675.6
   PORT sts_phase_x[7] driver output358/Y (BUFx2_ASAP7_75t_L) distance_um 31.54 wire_um 32.06 resistance_ohm 687.4

The placement script now puts each output buffer at its pin and holds it there
through global placement (``flow/ports.tcl``). Trial: the partition from copies of
the floorplan and grid databases of ``e5059b8``, through the ECO stage and finish,
on eight threads, in a folder of its own.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - run at ``e5059b8``
     - trial
   * - global placement
     - setup WNS at SS (ideal clocks)
     - -153.3 ps
     - -127.4 ps
   * - placement
     - setup WNS / hold WNS
     - +6.1 / -0.3 ps
     - +6.0 / -0.5 ps
   * - placement
     - farthest output buffer from its pin
     - 32.15 um (``sts_phase_x[6]``)
     - 2.27 um (``scan_out[4]``)
   * - clock tree
     - setup WNS / hold WNS
     - +5.1 / +9.1 ps
     - +5.2 / +5.8 ps
   * - routing, extracted
     - setup WNS / hold WNS
     - +7.2 / +5.0 ps
     - -19.2 / -0.6 ps
   * - ECO, functional session
     - cells changed
     - 0
     - 16
   * - after the ECO
     - setup WNS / hold WNS
     - +7.2 / +5.0 ps
     - +15.3 / +5.5 ps
   * - final extraction
     - farthest buffer, worst port wire
     - 32.15 um, 846.6 ohm
     - 4.79 um, 286.4 ohm

The routed miss was one path, ``bist_mode`` to ``in_ready`` (-19.2 ps), the
combinational path across the whole partition, whose output buffer now stands at the
west pin; the ECO's functional session repaired it with one buffer and one resize,
and put delay cells on five macro inputs for hold.

Views against flat timing on the trial: the trial partition's netlist, extraction and
views under the top's databases of ``e5059b8``. Flat timing passed both modes at SS and
FF. The status outputs no longer read better on the views: their FF setup reads 3.9
to 35.6 ps worse on the views than flat. 40 pin checks read better on the views, all
input hold: the configuration inputs of ``u_sc3`` by up to 1.1 ps at SS and 0.4 ps at
FF, ``u_sc0/freq_load`` by 0.2 ps at FF, and ``u_sc0/scan_in[6]`` by 0.3 ps at SS
beyond the 1 ps first stated for it.

``scan_in`` hold traced
-----------------------

On the databases of ``e5059b8``, ``u_sc0/scan_in[6]`` read 0.62 ps better at hold on
the views than flat in ``shift`` at SS (144.26 against 143.64 ps), and ``scan_in[3]``
0.5 ps. The two path reports, term by term:

.. list-table::
   :header-rows: 1

   * - term
     - flat
     - views
     - views better by
   * - top's last buffer ``place3492``, load and delay
     - 1.16 fF, 37.10 ps
     - 1.30 fF, 37.48 ps
     - 0.38 ps
   * - wire to the pin
     - 0.21 ps (to ``u_sc0/input190/A``)
     - 0.12 ps (to the pin)
     - -0.09 ps
   * - clock at ``u_sc0/clk``
     - 287.36 ps (wire 0.27 ps, on to ``u_sc0/clock_entry``)
     - 287.26 ps (wire 0.16 ps)
     - 0.10 ps
   * - hold value behind the pins (clk latency + library hold - data delay)
     - 411.06 + 8.14 - 134.05 = 285.15 ps
     - 284.90 ps
     - 0.25 ps

The first term is the pin capacitance: the view's pin carries the partition's input
net as one lump, where flat timing sees it behind the partition's wire. The last is
the derate correction on the model's check values, which counts the registers' mean
nominal latency (383.6 ps at SS, from 402.77 ps late) where this register's clock
runs 391.5 ps, and leaves the library hold time (8.14 ps) out of its 5%. Both move
with each register's latency against the mean, and so between partition builds. The
views' margin for the input hold groups that came within 3 ps on either build now
carries 3 ps for that spread over the figure first measured (``STATED MARGINS`` in
``flow/abstract.tcl``): ``scan_in`` 4 ps at SS and FF, configuration inputs 15 and
3 ps, ``bist_*`` 16 and 8 ps, ``out_ready`` 17 and 3 ps. The status outputs' FF setup
margin is back at the 9 ps first measured. With these views the trial's comparison
passed every pin, mode and corner.

The router's markers after an ECO
---------------------------------

The trial's ECO left 191 router markers, spacing between the tree's root nets
(``clknet_0_*``, which carry the tree's double-spacing rule) and the rails. Its first
detailed route had stopped at its second iteration on a pin without an access point
(DRT-1231) on a flop that no edit had touched, and the retry, which routes the nets of
that cell again, came down from 1,396 markers to 191 and kept them through ten more
iterations without a change. Attempts, each on a copy of the trial's routed database:

* the same ECO with the routing stage's layer settings (clock nets from M4, the
  stage's layer adjustments) gave the same 1,168, 217 and DRT-1231, and the same 191
  markers;
* a ``pin_access`` before the detailed route gave the same DRT-1231;
* the nets named in the markers routed again in the same session, once with the
  signal layers alone and once with the routing stage's settings: 577, 245, 217, 192
  and 191 markers both times, the same 191.

In a new session on the ECO's database, the 81 signal and clock nets named in the
markers lost their wires and were routed again after an incremental global route, with
the routing stage's layer settings: 405, 73, 46, 1 and 0 markers. The ECO stage now
runs such a session after each of its passes (``flow/eco_markers.tcl``), at most two
repairs, which changes nothing where the pass left no marker. The routing stage and
the ECO share their layer settings (``routing_layers`` in ``flow/load.tcl``).

Timed rounds judged
-------------------

``round_timing`` (top bench, ``+test=capture_stall``) now checks the frequency word
that each subcarrier takes in both timed rounds: within half a bin (2,048) of the
case's true word, the bound that the case generator asserts for every allowed result
of ``tone_bin16``. The case's allowed results themselves (``0102e3`` and ``0102e4``)
are those of a capture at a ramp of 0 with one subcarrier active; the timed rounds run
from ``FREQ_INIT`` ``00c000`` with four, so their exact words are not among them, and
the bench does not judge them against that list. On the RTL, built with Verilator as
``make bench-retest`` builds it:

.. code-block:: text

   first timed round: subcarrier 0 took 0102de in the block from cycle 152076, the one before started in cycle 152044
   second timed round: subcarrier 0 took 00fee5 in the block from cycle 171692, the one before started in cycle 171660
   BENCH PASS

The first word is 734 above the true word ``010000`` and the second 283 below. With
the bound narrowed to 256 in a copy of the bench, the same run failed on every
subcarrier in both rounds:

.. code-block:: text

   ERROR cycle 152405: first timed round: subcarrier 0 took FREQ word 0102de, more than half a bin from the true word 010000
   ERROR cycle 172021: second timed round: subcarrier 0 took FREQ word 00fee5, more than half a bin from the true word 010000

The run at ``7116e67`` (not ended)
----------------------------------

``make -j2 signoff THREADS=7 SIGNOFF_JOBS=7`` from a clean clone of ``7116e67`` with an
empty build folder started at 11:30 UTC on 2026-12-22. Its first start stopped at
once in ``make python-packages`` (matplotlib missing for ``openroad -python`` on a new
machine) and was started again after ``apt-get install python3-matplotlib``, before any
stage ran.

Partition, from the stage reports and ``build/subcarrier_cpe/signoff.log`` of that
run:

* the stages up to the ECO equal the trial's above (routing, extracted: setup -19.2 ps,
  hold -0.6 ps at FF);
* the ECO's functional pass took 13:55 to 14:26 UTC including its marker session,
  which repaired the 191 router markers to 0 in one round (``marker_repairs 1``); the
  shift and final passes left no marker;
* after the ECO: setup +15.4 ps at SS, hold +5.2 ps at FF, ``router_drc_markers 0``;
* ``signoff run --record``: **SIGNOFF PASS** at the partition, 29 checks passed (setup
  slack 15.4 ps, hold slack 5.2 ps, 31.5 mW on the power virus), written at 15:01 UTC.

The top had reached detailed routing at 15:23 UTC. The partition's ECO alone took
1 h 50 min, against about 30 min in the run at ``e5059b8``, so the top, its sign-off,
the own checks and ``make release`` could not end within the session, and the run
ends with it. It is not a release run. The next one starts at the beginning of a
session, from a clean clone of the same commit.

The run at ``85ba775``
----------------------

``85ba775`` differs from ``7116e67`` only in this record. ``make -j2 signoff THREADS=7
SIGNOFF_JOBS=7`` from a clean clone of ``85ba775``, with an empty build folder, started
at 16:46 UTC on 2026-12-22, after ``apt-get install python3-matplotlib`` on a new
machine, which ``make python-packages`` had again found missing before any stage.
``make -j2 release SIGNOFF_JOBS=7`` followed in the same clone. Times are the stage
logs' last writes.

.. list-table::
   :header-rows: 1

   * - step
     - partition
     - top
   * - synthesis to global route
     - 16:46 to 17:15 (route stage written)
     - 16:46 to 18:30
   * - ECO, functional pass with its marker session
     - to 17:54: 16 cells, markers 191 to 0 in one round
     - to 18:50: 753 cells, no marker
   * - ECO, shift pass
     - to 17:58: no edit
     - to 19:11: 46 cells
   * - ECO, functional pass again
     - to 18:01: no edit
     - to 19:13: no edit
   * - fill, GDS, netlist, SPEF
     - 18:02
     - 19:16
   * - ``signoff run --record``
     - 18:10, SIGNOFF PASS
     - 19:37, SIGNOFF PASS
   * - ``make views`` and the own checks
     - 19:37 to 19:58, both levels, one check failed (below)
     - (same step)
   * - ``make release``
     - 20:20, PASS
     - 20:20, PASS

``make signoff`` ran every step and exited with status 2 at 19:58, because one own
check, ``boundary_agreement``, failed; the target runs the own checks with ``-k`` and
fails when any of them fails. ``make release`` exited with status 0.

The stage reports, setup at SS and hold at FF in ps:

.. list-table::
   :header-rows: 1

   * - stage
     - partition
     - top
   * - route, at global route
     - setup +4.4, hold +9.6
     - setup -2.7, hold +10.0
   * - route, extracted
     - setup -19.2, hold -0.6
     - setup +10.8, hold -5.0
   * - ECO, functional pass
     - setup +15.3, hold +5.5
     - setup +11.4, hold +4.0
   * - ECO, shift pass (hold at SS / TT / FF)
     - +18.5 / +12.6 / +5.2, no edit
     - -21.4 / -15.3 / -11.6 before, +11.9 / +6.7 / +5.0 after
   * - ECO, final
     - setup +15.4, hold +5.2
     - setup +11.4, hold +4.1

Sign-off, both with ``--record``:

.. code-block:: text

   SIGNOFF PASS subcarrier_cpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS bagual_cpe: 30 passed; not applicable: frozen, antenna, rebuilt, record

The worst slack of each mode and corner, from sign-off's ``slack`` check, in ps:

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - partition, ``func``
     - +15.4 / +80.4 / +113.1
     - +19.8 / +14.4 / +5.2
   * - partition, ``shift``
     - +125.3 / +185.9 / +218.6
     - +19.8 / +12.6 / +5.2
   * - top, ``func``
     - +11.3 / +146.0 / +240.0
     - +27.5 / +10.8 / +4.3
   * - top, ``shift``
     - +745.3 / +782.3 / +803.9
     - +11.9 / +6.7 / +5.0

The partition's worst setup path runs from ``u_output_nco.slot_index[63]`` to a
derotator's ``cosine_negated_q[7]``; the top's is the output ``sc0_out_data[95]``
(+11.3 ps), and its worst register-to-register setup path is in the FFT butterfly
(+14.5 ps). Hold at FF is led by an input queue register into a delay line macro at
the partition (+5.2 ps) and by ``sc0_in_data[81]`` at the top (+4.3 ps).

Other sign-off figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - static IR drop, VDD / VSS (limit)
     - 0.653% / 0.593% (1.0%)
     - 1.054% / 0.999% (1.4%)
   * - power on the power virus, TT
     - 31.5 mW
     - 155.5 mW for the whole block
   * - clock slew at TT, worst
     - 35.8 ps
     - 30.8 ps
   * - port-register skew, ``func`` at SS (limit)
     - 22.9 ps (44.4 ps)
     - 22.7 ps (44.4 ps)
   * - cells synthesized / placed (with the tree and repairs, no fill)
     - 35,726 / 37,881
     - 29,341 / 31,438
   * - logic cells, buffers and ties aside (sign-off's ``size``)
     - 33,339
     - 26,387
   * - SLVT cells, share of count / of cell area
     - 141 of 37,881, 0.4% / 0.3%
     - 86 of 31,438, 0.3% / 0.2%
   * - cell area with taps, macros excluded
     - 4,692.7 um2 (utilization 58.1%)
     - 4,301.2 um2
   * - wire length
     - 173,047 um
     - 232,585 um

Across the block that is 4 x 37,881 + 31,438 = 182,962 placed cells and 4 x 33,339 +
26,387 = 159,743 logic cells. The SLVT shares are those of ``scripts/check_physical.tcl``
on the final databases.

Release bars and own checks
---------------------------

``make -j2 release SIGNOFF_JOBS=7`` on the databases of the run:

.. code-block:: text

   SIGNOFF PASS subcarrier_cpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS bagual_cpe: 31 passed; not applicable: frozen, antenna, rebuilt

The own checks, inside ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset (``make xcheck``)
     - pass, no checked output unknown after reset at either level
   * - memory test after a failing one (``make bench-retest``)
     - ``bist_retest`` and ``bist_retest_reset`` BENCH PASS
   * - scan shift on the final netlists
     - pass, 2,539 of 2,539 scan flops in the partition and 13,906 of 13,906 through the
       block, 8 chains
   * - flat timing
     - pass in both modes at SS and FF: ``func`` setup +14.5 ps at SS, hold +5.1 ps at FF;
       ``shift`` hold +11.9 ps at SS and +5.0 ps at FF
   * - views against flat timing
     - FAIL, 6 pin checks better on the views, none missing
   * - BIST on the netlists
     - pass, 21 of 21 runs, each of the 13 planted columns failing only its own macro
   * - physical targets
     - pass at both levels: utilization 0.581, aspect ratio 1.300, channels 8.64 um,
       SLVT 0.3% and 0.2% of the cell area, worst partition output port wire 286.4 ohm
       (``rp_data[15]``, bound 400 ohm)
   * - physical checks on faulty inputs
     - each fails as it should
   * - IR maps
     - worst drop 0.653% at the partition and 1.054% at the top

.. code-block:: text

   boundary_agreement: func_ss hold: u_sc0/in_ready reads +1.9 ps better on the views
   boundary_agreement: func_ss hold: u_sc2/in_ready reads +2.1 ps better on the views
   boundary_agreement: func_ss hold: u_sc3/in_ready reads +0.8 ps better on the views
   boundary_agreement: shift_ss hold: u_sc0/in_ready reads +1.9 ps better on the views
   boundary_agreement: shift_ss hold: u_sc2/in_ready reads +2.1 ps better on the views
   boundary_agreement: shift_ss hold: u_sc3/in_ready reads +0.8 ps better on the views
   boundary_agreement: FAIL, 6 pin checks read better on the views, 0 checks of flat timing are missing on the views

The five pin checks of the run at ``e5059b8`` are gone: the configuration and status
group's setup at FF reads at most -3.5 ps and ``scan_in`` hold at most -3.6 ps at SS and
-3.4 ps at FF (views minus flat). The new residue is ``in_ready`` hold at SS, where the slack is about 330 ps.

``in_ready`` hold at SS
-----------------------

After the run, one ``sta`` session of flat timing and one on the views, both at SS in
``func`` and set up as ``scripts/flat_sta.tcl`` sets them up, reported the worst hold
path through ``u_sc0``, ``u_sc2`` and ``u_sc3/in_ready``. At ``u_sc0`` and ``u_sc2``
both readings take the same path: the top's ``partition_rst_n`` register, an inverter,
the partition's ``rst_n`` pin, the combinational arc from ``rst_n`` to ``in_ready``, and
the top's output ``scN_in_ready``. At ``u_sc2``:

.. list-table::
   :header-rows: 1

   * - term
     - flat
     - views
   * - top's inverter ``_26872_``, load and delay
     - 1.907 fF, 16.70 ps
     - 2.047 fF, 17.43 ps
   * - slew at ``u_sc2/rst_n``
     - 24.1 ps (at ``input182/A``)
     - 24.9 ps
   * - inverter output to the top's ``_26986_/B``, through the partition
     - 204.54 ps
     - 206.80 ps
   * - slack
     - 329.92 ps
     - 332.01 ps

The partition views' combinational arcs have one-dimensional tables, indexed by the
output load only. The slow view is written at the boundary slew of 40 ps at every
data input (``flow/abstract.tcl``, BOUNDARY SLEW), so its early arc from ``rst_n`` holds
the delay of the partition's first buffer behind a 40 ps edge: about 217.4 ps nominal, 206.5
ps with the top's 5% early derate. On the top the edge at the pin is 24.9 ps, which
flat timing follows and the table cannot. The boundary slew errs on the safe side for
setup and for the check values, and on the unsafe side for the early delay of a
combinational arc. The fast view takes its hold values at a sharp edge and shows no
such residue (``in_ready`` hold at FF reads -3.3 to -5.1 ps). The inverter's extra
0.14 fF (0.7 ps) is the pin capacitance lump already traced at ``scan_in``. Why the
residue shows on this build and not on that of ``e5059b8``, where ``in_ready`` hold at
SS read -8.6 to -8.5 ps, was not traced; the paths of that run were not reported.

Not tried, since no flow file may change between the run and its release: writing the
slow and typical views' early twins of combinational arcs at a sharp edge, as the fast
view's hold values are, or a stated ``output_hold`` margin for ``in_ready`` at SS.

What is open
------------

* ``boundary_agreement`` fails at 6 pin checks, ``in_ready`` hold at SS up to 2.1 ps
  better on the views, where the slack is about 330 ps (pending list).
* The run's commit is ``85ba775``. Release 1.2 is declared on it: SIGNOFF PASS at both
  levels inside ``make signoff``, which ran to its end, and ``--release`` PASS at both
  levels on its databases.
