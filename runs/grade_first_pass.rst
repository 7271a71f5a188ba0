1.2 GHz grade: first pass
=========================

The first pass builds both grade levels with the released flow at 833.3 ps and no
other change, as the closure plan says (``runs/grade_trial.rst``). It found two
classes of miss, both at the partition's expense: the static drop on VSS in the
delay-line corridor, and the top's check at each partition's ``in_valid`` pin.

The run
-------

At ``691824f`` with the working tree of that commit, ``make GRADE=1200
views-subcarrier_cpe_1200 THREADS=7``, then ``make GRADE=1200
signoff-subcarrier_cpe_1200 SIGNOFF_JOBS=6`` beside ``make GRADE=1200
final-bagual_cpe_1200 THREADS=7``. The partition reused the trial's placement.

Partition
---------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cells (SLVT)
     - utilization
   * - place
     - +5.8
     - -0.5 (ideal clocks)
     - 36,054 (0.2%)
     - 0.557
   * - cts
     - +4.4
     - +8.1
     - 38,491 (0.8%)
     - 0.587
   * - route, global-route estimate
     - -14.3
     - +9.9
     -
     -
   * - route, extraction
     - -12.7
     - +4.9
     - 38,981 (2.0%)
     - 0.592
   * - eco, final
     - +2.4
     - +7.4
     - 38,982 (2.0%)
     - 0.592

After detailed routing the only failing endpoint was ``in_valid`` into
``u_input_queue.ready``. The port buffer at the west pin (``BUFx2``) drives 23 fF of
wire to an ``AND4x2``, and both edges are slow:

::

   450.00  864.76 ^ input external delay
     3.71  868.47 ^ in_valid (in)
    61.80  930.27 ^ input176/Y (BUFx2_ASAP7_75t_L)        23.06 fF, slew 155.0 ps
   123.76 1054.03 ^ _33253_/Y (AND4x2_ASAP7_75t_SL)       16.30 fF, slew 105.9 ps
    41.07 1095.10 v _62656_/Y (INVx1_ASAP7_75t_L)
    38.88 1133.98 v _62658_/Y (OR3x1_ASAP7_75t_L)
    26.48 1160.45 v _62661_/Y (AO21x1_ASAP7_75t_L)

The capture register's clock arrives 36.8 ps ahead of the registers' mean, from which
the budget counts. The ECO stage's first round swapped the ``AND4x2`` to SLVT and
three cells in all, and the path ended at +2.4 ps, the partition's worst.

Sign-off of the partition (``signoff run signoff/subcarrier_cpe_1200.toml --record``):
29 checks passed and ``ir`` failed.

.. list-table::
   :header-rows: 1

   * - figure
     - grade, first pass
     - release 1.3 at 1.125 GHz
   * - setup at SS / TT / FF, ``func``
     - +4.4 / +91.4 / +121.5 ps
     - +15.4 / +80.4 / +113.1 ps
   * - hold at SS / TT / FF, ``func``
     - +30.5 / +18.9 / +7.7 ps
     - +19.8 / +14.4 / +5.2 ps
   * - hold at SS / TT / FF, ``shift``
     - +23.3 / +13.9 / +7.4 ps
     - +19.8 / +12.6 / +5.2 ps
   * - port-register skew, clock slew at TT
     - 23.9 ps, 49.6 ps
     - 22.9 ps, 35.8 ps
   * - power on the virus
     - 34.1 mW
     - 31.5 mW
   * - static drop, VDD / VSS
     - 0.766% / **1.030%** (limit 1.0%)
     - 0.653% worst
   * - cells placed, SLVT share of cell area
     - 38,982, 1.8% (``scripts/check_physical.tcl``)
     - 37,881, 0.3%
   * - utilization, cells and taps over the core less macros
     - **0.592** (the project's band 0.53 to 0.59)
     - 0.581
   * - ``frozen`` against the 1.125 GHz floorplan
     - ports, pins, pin order and outline unchanged
     - not applicable
   * - ``scripts/compare_footprint.tcl`` against the 1.125 GHz grid database
     - die, core, 369 pins and both macros unchanged
     - not applicable

The drop
~~~~~~~~

::

   fail drop/VSS: 1.0304 % (at most 1), 7.21 mV at _60533_ (88.884, 17.82)

``make ir-hot-spots`` on the sign-off run's node voltages puts the worst 5 um bins in
the corridor between the delay-line macros. The worst bin (85 to 90 um, 15 to 20 um)
draws only 0.03 mW, while the next one east holds ``clock_macro_2`` and
``clock_macro_3``, two ``BUFx12`` SRAM clock buffers of 23.5 uW each. The corridor's
rows start at 88.58 um, after the west macro's halo, and reach their first M5 via pair
at 92.78 um (VSS) and 92.97 um (VDD). The 3.5 um clock clearance put both buffers at
90.45 to 91.53 um, on the rail ends west of that pair, so their current runs along
the M1 and M2 rails past every cell between them and the macro. The corridor's M5
tracks near the macro carry the SRAM buses, so the grid takes no new strap there.

Fix for the next pass: the grade's clock clearance from a delay-line macro's side is
5.5 um, which puts a clock buffer's centre past the corridor's first via pair
(``flow/subcarrier_cpe_1200.tcl``). The 1.125 GHz grade keeps 3.5 um.

The utilization
~~~~~~~~~~~~~~~

The outline is release 1.3's, and the repairs for the shorter period added about
1,100 cells (hold buffers alone are 1,977 cells and 144 um2, most of them in front of
the delay-line macros' inputs). ``scripts/check_physical.tcl`` reads 0.592 against its
band of 0.53 to 0.59, which checks that the core was sized for the scan netlist's
area. It stands as a miss of this pass, and was not acted on.

Top
---

The top was built on the views of this partition.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cells (SLVT)
   * - place (placement abstract)
     - +10.3
     - +1.8 (ideal clocks)
     - 29,973 (0.0%)
   * - cts
     - -29.9
     - +8.2
     - 32,033 (0.3%)
   * - route, global-route repair
     - -42.3
     - +10.0
     -
   * - route, extraction
     - -3.9
     - -2.6
     - 32,074 (0.5%)

From the tree on, the only failing endpoints were the four partitions' ``in_valid``
pins: -25.4 to -28.3 ps after the tree, on the flow's clock wire estimate, -42.3 ps
after the repair on global routes, and -3.9, -2.4, +1.6 and +2.7 ps (``u_sc1`` to
``u_sc0``) on the extraction after detailed routing. The next endpoints on the
extraction are the FFT butterfly's products at +20 ps and more. Hold at FF read
-2.6 ps at ``u_sc0/in_data[42]`` and other partition inputs, which the ECO stage
mends with delay cells where setup allows (130 ps there). The top's
side is already the fastest it can be, an SLVT ``BUFx12f`` port buffer and an SLVT
``AND2x4``, 51.3 ps in all, the top estimate that the partition's budget was derived
from (51 ps):

::

   656.3 ^ u_spectral_estimator.u_fft.u_butterfly.diff_imag[0]$_DFFE_PP_/CLK   (reference, top mean)
   375.0 1031.3 ^ input external delay
    18.4 1059.0 ^ input270/Y (BUFx12f_ASAP7_75t_SL)
    23.6 1082.6 ^ _27565_/Y (AND2x4_ASAP7_75t_SL)
         1082.7   data arrival time
         1049.7 ^ u_sc1/clk (subcarrier_cpe)               capture, early derate
   -27.0 1022.7   clock uncertainty
    31.8 1054.5   library setup time (view)
   -28.3 slack

The top's registers, from which the port budget counts, are reached through the
delay chain and register trunk (656 ps, late derate), and the partition's clk pin
through a short trunk of its own (216 ps, early derate). The clock reconvergence
credit is only the 96 ps up to ``clock_entry``, so the 5% derates on the rest of both
branches, about 30 ps at SS, fall on this path and were left out of the partition's
budget. At 1.125 GHz the partition's own slack on ``in_valid`` covered them. The
``bist_mode`` and ``rst_n`` pins, which the grade review (G-2) expected to miss, read
+27.9 ps and +36.7 ps at their worst after the tree.

Fix for the next pass: a grade's flow asks the partition's ``in_valid`` paths for
40 ps more than the budget (``symbol_input_flow_excess`` in
``flow/subcarrier_cpe_1200.tcl``, read by ``constraints/subcarrier_cpe.flow.sdc``): the
28 ps measured, 5 ps of repair margin, and room for the top's extraction. Sign-off
keeps the specification-derived 450 ps. The top's side has nothing left to repair.

The ECO stage's functional session on the top changed 833 cells in one round, among
them slew buffers in front of the four ``out_ready`` pins and delay cells in front of
the partition inputs that missed hold, and routed 4,026 nets again. It ran for
55 minutes and ended with hold at FF at +0.9 ps and setup at SS still at -3.9 ps:

::

   before: func setup WNS -3.9 ps, hold WNS -2.6 ps at ff
   after: func setup WNS -3.9 ps, hold WNS 17.1 ps at ss
   after: func setup WNS 186.7 ps, hold WNS 0.9 ps at ff

The ``in_valid`` paths have nothing left on the top's side to repair, as read after
the tree. The first shift session then changed 117 cells, delay cells in front of
the ring station's inputs among them, and took shift hold from -72.7 / -52.7 / -41.3 ps
to +7.1 / +6.1 / +4.6 ps at SS / TT / FF. The shift check session was interrupted, and
the top's final stage and sign-off of the first pass were not run, since the second
pass replaced its partition.

Second pass
-----------

The second pass, with the two fixes above, is recorded in ``runs/grade_second_pass.rst``.

Not run in this pass: the own checks at the grade (flat timing, scan shift, memory
test on the netlists, IR maps, physical checks of the top), the top's sign-off, and
the hand-off views.
