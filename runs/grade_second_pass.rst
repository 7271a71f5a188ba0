1.2 GHz grade: second pass
==========================

The second pass carries the first pass's two fixes (``runs/grade_first_pass.rst``):
5.5 um of clock clearance from the delay-line macros, and 40 ps more than the budget on
the partition's ``in_valid`` paths in the flow. Both worked. The partition signed off
but for one own check, the utilization band, and the top's ``in_valid`` pins pass
after its tree. A third pass frees the HB1xp67 delay cell at the grade's partition,
which brings its utilization back into the band.

The run
-------

At ``92b3e9b`` in a checkout of its own (the flow files equal those of ``bafddf6``),
``make GRADE=1200 views-subcarrier_cpe_1200 THREADS=8``, then ``make GRADE=1200
signoff-subcarrier_cpe_1200 SIGNOFF_JOBS=4`` beside ``make GRADE=1200
final-bagual_cpe_1200 THREADS=8``. The partition's ECO stage was interrupted once and ran
again from the routed database.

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
     - +4.8
     - -0.3 (ideal clocks)
     - 36,057 (0.1%)
     - 0.557
   * - cts
     - +3.4
     - +7.7
     - 38,568 (0.6%)
     - 0.588
   * - route, global-route estimate
     - -5.1
     - +10.0
     -
     -
   * - route, extraction
     - +1.0
     - +2.7
     - 38,889 (1.6%)
     - 0.591
   * - eco, final
     - +8.6
     - +5.9
     - 38,893 (1.6%)
     - 0.591

The partition's own ``in_valid`` path now reads +11.4 ps against the flow's 490 ps
(the budget of 450 ps plus 40 ps) and is no longer the worst endpoint. The worst are a
lane's moment sums, at +8.6 ps.

The ECO stage's functional session changed nine cells (four hold buffers and one
threshold swap among them) and routed 433 nets again, but its detailed routing took
75 minutes. Twice it stopped on a pin without an access point (DRT-1231), and the
stage routed the nets of that cell again as it does. The third attempt ended with
414 markers, all spacing between clock root nets and the M1 and M2 rails. The marker
repair routed the 102 nets that they name again and ended with none:

::

   eco_markers: repair 1, 414 markers, 102 nets named in them routed again
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 0.

Sign-off (``signoff run signoff/subcarrier_cpe_1200.toml --record``) passed, 30 checks:

::

   SIGNOFF PASS subcarrier_cpe_1200: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - second pass
     - first pass
   * - setup at SS / TT / FF, ``func``
     - +8.6 / +92.4 / +121.0 ps
     - +4.4 / +91.4 / +121.5 ps
   * - hold at SS / TT / FF, ``func``
     - +27.9 / +16.7 / +7.0 ps
     - +30.5 / +18.9 / +7.7 ps
   * - hold at SS / TT / FF, ``shift``
     - +13.3 / +10.6 / +5.9 ps
     - +23.3 / +13.9 / +7.4 ps
   * - port-register skew, clock slew at TT
     - 22.0 ps, 53.0 ps
     - 23.9 ps, 49.6 ps
   * - power on the virus
     - 34.1 mW
     - 34.1 mW
   * - static drop, VDD / VSS
     - 0.628% / 0.748%
     - 0.766% / **1.030%**
   * - worst VSS node
     - ``clock_macro_0`` at (94.93, 18.90)
     - ``_60533_`` at (88.88, 17.82)
   * - utilization, cells and taps over the core less macros
     - **0.591**
     - **0.592**

The clearance took both SRAM clock buffers past the corridor's first M5 via pair, and
the worst VSS drop fell from 7.21 mV to 5.24 mV. Both rails are now within the grade's
target of 0.90% of the plan (``runs/grade_trial.rst``).

Top
---

The top was built on the views of this partition, from its floorplan on, since the
partition's placement abstract changed with it.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cells (SLVT)
   * - place (placement abstract)
     - +9.3
     - +1.5 (ideal clocks)
     - 29,970 (0.0%)
   * - cts
     - -2.8
     - +10.0
     - 32,265 (0.3%)
   * - route, global-route repair
     - -4.8
     - +10.0
     -
   * - route, extraction
     - +21.0
     - -0.1
     - 32,329 (0.5%)

After the tree the four ``in_valid`` pins read +5.5 ps at the worst (first pass
-28.3 ps), and the only failing endpoint was ``sc3_out_ready`` into ``u_sc3`` at
-2.8 ps on the flow's clock wire estimate. On the extraction after detailed routing
that path reads +21.6 ps and the worst setup endpoint is +21.0 ps. Hold at FF reads
-0.1 ps at ``u_sc0/in_data[44]``, the kind of partition input that the ECO stage
mends with delay cells.

The utilization
---------------

``scripts/check_physical.tcl`` would read 0.591 against its band of 0.53 to 0.59. We
compared the stages with those of release 1.3's partition, built again at the default
grade from a clean clone of ``bafddf6``:

.. list-table::
   :header-rows: 1

   * - stage
     - 1.125 GHz, cell area (um2)
     - 1.2 GHz, cell area (um2)
   * - floorplan (scan netlist and taps)
     - 4,482.8
     - 4,482.8
   * - global placement
     - 4,428.3
     - 4,495.0
   * - place
     - 4,429.6
     - 4,499.6
   * - cts
     - 4,672.3
     - 4,751.0

The hold buffers are not the difference: the tree's stage inserted 1,684 at the
default grade and 1,732 at this one. The difference comes from the repair inside
timing-driven global placement. At 1.125 GHz it took away 81.5 um2 of synthesis
buffers in its two rounds, and at the grade it added 68.1 um2 in its first round
(-40.7 ps on its estimate) and took away 82.6 um2 in the second, 67 um2 more in all.
That buffering is the grade's, so the cells to save are elsewhere.

Every hold buffer is a ``BUFx2`` (0.0729 um2), since the kit's list of cells to leave
out bars each ``*xp*`` cell and with them the HB1xp67 delay cell (0.0583 um2), which
gives more delay. The largest group stands on scan inputs: in the first pass's final
database, of its 1,977 hold buffers, 655 chains end at a register's ``SI`` pin and 302
at its ``D`` pin.

Two trials started from the second pass's placement and ran the tree's stage:

.. list-table::
   :header-rows: 1

   * - trial at the tree's stage
     - cell area (um2)
     - utilization
     - hold buffers
     - setup / hold (ps)
   * - second pass as built
     - 4,751.0
     - 0.588
     - 1,732
     - +3.4 / +7.7
   * - HB1xp67 free for hold repair alone
     - 4,717.4
     - 0.584
     - 1,589
     - +4.1 / +8.5
   * - power recovery after setup repair
     - stopped
     -
     -
     - hold -310 ps at ``SE`` pins

After power recovery (``repair_timing -recover_power``), hold repair began at -310 ps
on a register's ``SE`` pin, so the trial was stopped there and not pursued.

Fix for the third pass: the grade's layout stages free HB1xp67
(``flow/subcarrier_cpe_1200.tcl``), and synthesis keeps the kit's list. The level
settings are the grade's alone, so no stage input of the 1.125 GHz grade changes.

Third pass, partition
---------------------

With HB1xp67 free in every layout stage, the placer's own repair also takes it as its
smallest buffer, 1,195 times in global placement. Its timing stays as before:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cells (SLVT)
     - cell area (um2)
     - utilization
   * - place
     - +4.8
     - -0.2 (ideal clocks)
     - 36,248 (0.1%)
     - 4,491.6
     - 0.556
   * - cts
     - +3.5
     - +7.5
     - 38,495 (0.7%)
     - 4,701.4
     - 0.582
   * - route, extraction
     - +6.1
     - +0.7
     - 38,890 (1.9%)
     - 4,730.7
     - 0.585

After routing, 1,590 HB1xp67 cells are hold buffers and 1,445 are the placer's and the
repairs' buffers. We note that a delay cell on a data path has a weak drive and a
steep slew. Each such path is timed at SS, TT and FF like any other, and the grade's
slew limit holds for it.

The third pass ran from a checkout of ``107fd7b``'s flow files, ``make GRADE=1200
views-subcarrier_cpe_1200 THREADS=5`` and then ``make GRADE=1200
signoff-subcarrier_cpe_1200 SIGNOFF_JOBS=3``. The ECO stage changed eight cells in its
functional session and none in the others, and ended at +6.0 ps of setup at SS and
+5.5 ps of hold at FF. Sign-off passed, 30 checks, and ``scripts/check_physical.tcl``
on the final database passed the utilization band:

::

   SIGNOFF PASS subcarrier_cpe_1200: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS utilization 0.586
   PASS slvt_area_share 0.017

.. list-table::
   :header-rows: 1

   * - figure
     - third pass
     - second pass
   * - setup at SS / TT / FF, ``func``
     - +6.0 / +93.0 / +124.0 ps
     - +8.6 / +92.4 / +121.0 ps
   * - hold at SS / TT / FF, ``func``
     - +24.6 / +14.0 / +5.5 ps
     - +27.9 / +16.7 / +7.0 ps
   * - hold at SS / TT / FF, ``shift``
     - +21.9 / +13.7 / +5.5 ps
     - +13.3 / +10.6 / +5.9 ps
   * - port-register skew, clock slew at TT
     - 19.1 ps, 44.5 ps
     - 22.0 ps, 53.0 ps
   * - power on the virus
     - 33.6 mW
     - 34.1 mW
   * - static drop, VDD / VSS
     - 0.688% / 0.516%, both at ``clock_macro_1`` (94.93, 18.6 to 18.9)
     - 0.628% / 0.748%
   * - cells, SLVT share of cell area
     - 38,895, 1.7%
     - 38,893, 1.6%
   * - utilization (``scripts/check_physical.tcl``)
     - 0.586
     - 0.591

Sign-off's ``electrical`` check passed, so the slew limit held on every path through a
delay cell.

Third pass, top
~~~~~~~~~~~~~~~

The top on this partition's views reached +0.8 ps of setup at SS on the routed
extraction (second pass +21.0 ps) and -1.0 ps of hold at FF, at ``u_sc2/out_ready``.
Its worst setup endpoints are the partition pins that the top drives from its own
registers and ports:

::

   g_partition[0].u_distribution.partition_rst_n$_DFF_P_/QN  u_sc0/rst_n       0.76
   sc3_out_ready (input)                                     u_sc3/out_ready   5.18

The views' setup values at SS show why. Against the second pass, ``out_ready`` needs
28 ps more inside the partition (-57.5 against -90.0 ps), ``rst_n`` 28 to 45 ps more
and ``scan_in[5]`` 19 to 38 ps more, while ``in_valid`` needs 18 ps less. The
partition meets its budgets on all of them, but the top's clock derates that the
first pass found on ``in_valid`` fall on these pins too, and the second pass's
partition had left them room by chance. The fanout tree of ``out_ready`` shows the
cause: in the third pass it holds three HB1xp67 cells that the placer's repair took as
buffers, where the second pass had ``BUFx2`` cells.

The top's ECO stage then stopped in its functional session, inside setup repair on
``u_sc0/scan_in[5]`` after slew buffers in front of it:

::

   [ERROR GRT-0013] Net net531 is not present in FastRouteCore structures when trying to merge with net net4334
   Error: eco.tcl, 312 GRT-0013

Fix for the next pass: HB1xp67 serves hold repair alone. The partition trial with it
free only there gave 4,717.4 um2 after the tree (0.584), so the band should still
hold. That needs the stage scripts to free the cell around their hold repair, which
changes stage inputs of the 1.125 GHz grade, so release 1.3 must then be shown by a
clean ``make signoff`` at the default grade. The top's ``GRT-0013`` stop is a tool
error and is not yet understood; it is open.

The second pass's top went on through its ECO stage on the second pass's partition.
Its functional session changed 275 cells and ended at +6.9 ps of setup at SS and
+4.9 ps of hold at FF, and its shift sessions were running when this record was
written. The own checks of the grade were not run on any pass.

