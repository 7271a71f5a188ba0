Tenth pass: ECO 1's setup margin, and a third make signoff of the mended tree
==============================================================================

In the ninth pass's second ``make signoff`` the top with ECO 1 missed sign-off by
4.4 ps at one endpoint. The ECO stage's last functional pass had repaired setup to
+5.5 ps on its estimates (two cells sized up), and after its detailed route the
extraction read -4.4 ps, from ``u_spectral_estimator.u_control.round_result[9]`` into
the controller's ``freq_word[9]``. The stage's 5 ps margin was set in the second pass,
where a round moved paths by up to 5 ps; here a round moved this path by
9.9 ps, and the pass, which runs one round, had no further round.

With the change below, the third ``make signoff`` of the mended tree signed off the
partition and the top with ECO 1, wrote the views, passed every own check and passed
``--release`` at both levels: release 1.3.1. It ran in three starts of one build
folder (The run, The run resumed, What the run was, and was not).

The change, at ``a0ce0a0`` and, after the failure below, ``3446702``:

* ``flow/eco.tcl`` takes its setup margin from ``ECO_SETUP_MARGIN``, 5 ps when it is
  not set, so the partition's and the frozen top's passes are as before.
* The top with ECO 1 runs, after its shift passes, two functional passes that edit
  only for a real miss (``eco_func_check`` and ``eco``) where the top runs one, and
  those two repair setup to 15 ps. At ``a0ce0a0`` its first functional pass took
  15 ps as well; at ``3446702`` it keeps 5 ps.

The hold margin, the patch session and the repair session of ECO 1 are unchanged.

The run
-------

``make -j2 signoff THREADS=7 SIGNOFF_JOBS=7`` ran from a clean clone with an empty
build folder on a new machine. It started at 12:58 UTC on 2026-12-25 from a clone of
``81513d0`` and was stopped at 12:59, when the synthesis of both levels had ended, so
that the change above could go in before any stage that reads it; the clone was then
brought to ``a0ce0a0`` and the same command started again at 12:59, taking the two
netlists as they were (the commits between change no synthesis input). ``7d11c7d``,
which came after, changes the specification only.

Times, from the databases' write times: the partition's final stage at 14:04 and its
views at 14:08, its sign-off passed by 14:19, and ``make release-subcarrier_cpe``
beside the run passed ``--release`` (30 checks) by 15:08; the frozen top's clock tree
at 14:12 and its route at 14:45, its ECO stage's passes at 15:56 (functional, then
the markers session), 16:21 (shift), 16:55 (shift check) and 16:59 (last functional),
and its final stage at 17:03; ECO 1's patch session from 17:04.

The partition and the frozen top
--------------------------------

The partition and the frozen top came out with the figures of the ninth pass's second
run at every stage that this record read:

.. list-table::
   :header-rows: 1

   * - figure
     - ninth pass, second run
     - this run
   * - partition, ``signoff run --record``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - partition, setup at SS / hold (ns)
     - 0.012487 / 0.005445
     - 0.012487 / 0.005445
   * - partition, cell area, power on the virus
     - 4,649.9 um2, 31.482 mW
     - 4,649.9 um2, 31.482 mW
   * - partition, compare points on random cycles (``rtl``)
     - 53 of 8,156
     - 53 of 8,156
   * - partition, ``--release``
     - PASS, 30 checks
     - PASS, 30 checks
   * - frozen top, route (setup at SS / hold at FF, ps; router markers)
     - +16.0 / +1.5; 0
     - +16.0 / +1.5; 0
   * - frozen top, ECO stage's functional pass
     - +13.4 / +5.3
     - +13.4 / +5.3
   * - frozen top, shift passes (hold at FF in ``shift``)
     - -1.6, then +5.7
     - -1.6, then +5.7
   * - frozen top, final stage
     - +15.0 / +5.2; 109,998 cells, 78,328 of them fill
     - +15.0 / +5.2; 109,998 cells, 78,328 of them fill

ECO 1 on the new margin
-----------------------

The patch session and the repair session read the same databases as in the ninth
pass's second run and came out the same (``eco1.rpt``, ``eco1_repair.rpt``):

.. code-block:: text

   eco1: 709 cells added, 280 removed, 76 changed and 15 new registers, 3380 nets routed again
   eco1: setup at SS -179.1 ps, hold at FF +4.2 ps
   eco1_repair: 30 cells added, 43 resized, 17 moved, 86 rewired, 1838 nets routed again
   eco1_repair: setup at SS +6.4 ps on its estimates, -36.6 ps on the extraction after its route

The repair session's report answers part of the question that the ninth pass left
open: the session met its 5 ps margin on placement estimates (+6.4 ps), and the
extraction after its route read the patched paths 43 ps lower. The paths end at
-36.6 ps because the estimates misjudge them, not because the repair stopped short.
Release 1.3's record does not give that session's estimate, so the two runs' gaps
were not compared. The ECO stage's passes then work on the extraction.

The ECO stage's first functional pass, at 15 ps (``a0ce0a0``), found 55 endpoints
under 15 ps on the extraction, the worst -36.6 ps at ``freq_word[23]``. Its slew
repair stopped at RSZ-0074 (``eco1_net_617``), as in the ninth pass's run, and its
setup repair stopped at RSZ-0074 on
``eco1_net_439`` (driver ``eco1_cell_424``, stored routes to 4 of its 5 pins), an error
that the script does not catch, so the stage failed by 18:21 and ``make signoff`` with
it:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'eco1_cell_424/Y' and net 'eco1_net_439' at grid (241965, 135375): found route to 4 pins, expected 5
   Error: eco.tcl, 318 RSZ-0074
   make[1]: *** [Makefile:554: build/bagual_cpe_eco1/eco.odb] Error 1

This is the fault for which ECO 1 has a repair session of its own
(*ECO 1 layout*, Timing repair): the stored global routes of some patched nets do not
reach every pin, and the top's passes build their trees from those routes. At 5 ps, in the
ninth pass's run, the setup repair did not stop there. ``3446702`` puts the first pass back to 5 ps, keeps
15 ps in the two last functional passes, and ``make signoff`` started again at 18:23
from ECO 1's repair session's database. Whether the last passes at 15 ps reach such a
net as well was not known when this record was written.

The run resumed
---------------

The second start was cut off when its working session ended, during ECO 1's first
functional pass. At 18:40 the same clone, brought to ``3bb4659`` (records only since
``3446702``), ran ``make -j2 signoff THREADS=7 SIGNOFF_JOBS=7`` again on the same build
folder. Every stage of the partition and the frozen top found its inputs' content
unchanged and did not run; the partition's ``signoff run`` ran again (it runs on every
``make signoff``) and passed with the same figures; ECO 1 went on from its repair
session's database. Times, from the databases' write times:

.. code-block:: text

   eco_func         19:03   setup at SS -36.6 -> -7.7 ps, hold at FF +5.1 -> +5.5 ps, 63 cells new or changed
   eco_shift        19:06   hold at SS / TT / FF in shift +17.1 / +12.4 / +5.5 ps, no edit
   eco_shift_check  19:10   no edit
   eco_func_check   19:32   15 ps margin: setup -7.7 -> +12.1 ps, hold at FF +5.3 ps, 8 cells (7 resized, 1 pin swap)
   eco              19:55   15 ps margin: setup +12.1 -> +12.0 ps, hold at FF +5.2 ps, 10 cells (slew buffers)
   final            19:58   setup +12.0 ps, hold at FF +5.2 ps on the flow's extraction; 110,148 cells, 78,003 of them fill
   signoff run      20:23   SIGNOFF PASS, 30 checks
   views            20:02 (ss, the last corner)
   own checks       20:49   every one passed; make signoff ended without an error

The last functional passes at 15 ps did not stop. In ``eco_func_check`` the setup
repair met +12.0 ps on its estimates, where its one endpoint under 15 ps,
``u_sc2/bist_mode``, could not be improved, and the extraction after its route read
+12.1 ps. In ``eco`` the slew repair (``repair_design``) stopped again at RSZ-0074, on
``eco1_net_617``, and the pass put buffers in front of the five loads of
``freq_word[21]`` instead; its setup repair found nothing to do above that endpoint.

``make release-bagual_cpe_eco1`` ran on the same databases from 20:36 and passed
``signoff run --release`` (SIGNOFF PASS, 31 checks); ``make release-subcarrier_cpe``
had passed it on the partition's databases, which this start did not rebuild, by
15:08 (30 checks).

Sign-off
--------

From ``build/signoff/NAME/report.json`` of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top with ECO 1
   * - sign-off (``make signoff``)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup at SS / TT / FF, ``func``
     - +12.5 / +184.6 / +229.6 ps
     - +12.0 / +152.4 / +223.1 ps
   * - hold at SS / TT / FF, ``func``
     - +27.8 / +20.0 / +5.8 ps
     - +35.6 / +21.7 / +5.7 ps
   * - hold at SS / TT / FF, ``shift``
     - +21.0 / +11.8 / +5.4 ps
     - +16.9 / +12.2 / +5.2 ps
   * - worst setup path at SS
     - ``u_output_nco.slot_index[2]`` into a derotator
     - ``partition_bist_mode`` into ``u_sc2/bist_mode``
   * - static IR drop, VDD / VSS
     - 0.653% / 0.587%
     - 1.032% / 1.031%
   * - power on the power virus
     - 31.5 mW
     - 155.0 mW for the whole
   * - clock slew at TT; port-register skew at SS
     - 36.1 ps; 21.1 ps
     - 33.4 ps; 23.2 ps (``clk``), 77.7 ps (``scan_clk`` in ``shift``, limit 500 ps)
   * - slew at partition pins (views' 40 ps)
     - not applicable
     - worst 39.3 ps (``u_sc2/cfg_min_valid[2]`` at SS)
   * - cells synthesized / placed / counted by ``size`` (buffers and ties aside)
     - 35,726 / 37,865 / 33,339
     - 29,562 / 32,145 / 26,608
   * - ``cells_added``, ``cells_moved``, ``nets_rerouted`` (goals at most 1,129, 602,
       5,788)
     - not an ECO
     - 779, 373, 3,856
   * - equivalence with the RTL (``rtl``)
     - 167 of 167 outputs and 2,524 of 2,577 register next states proved, 53 on
       random cycles
     - 529 of 529 outputs and 3,799 of 3,799 register next states proved
   * - mutants caught (all; control)
     - 30 of 30; 18 of 20
     - 28 of 30; 18 of 20

159,964 cells in all by ``size`` (four partitions and the top).

``make signoff`` signs off the top with ECO 1, not the frozen top. After it,
``signoff run signoff/bagual_cpe.toml --record`` ran on the frozen top's final
database of the same build folder (21:11 to 21:48) and gave SIGNOFF PASS, 30 checks:
setup +15.0 / +157.3 / +226.9 ps at SS / TT / FF and hold +5.2 ps at FF in ``func``,
hold +10.6 / +9.1 / +5.7 ps at SS / TT / FF in ``shift``, static IR drop 1.03%, 155.0 mW.
The ``runs/signoff.csv`` rows of all three are this run's.

Own checks
----------

Run by ``make -k own-checks`` inside ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset simulation (``make xcheck``)
     - no checked output unknown after reset at either level
   * - memory retest runs (``make bench-retest``)
     - ``bist_retest`` and ``bist_retest_reset`` pass
   * - scan shift through the final netlists (``make scan-shift-final``)
     - 2,539 of 2,539 scan flops in the partition, 13,921 of 13,921 through the whole
       block, 8 chains at each level
   * - flat timing of both levels (``make flat-sta``)
     - func setup +12.5 ps at SS, hold +5.7 ps at FF; shift hold +16.9 ps at SS and
       +5.2 ps at FF; no view reads better than flat timing at any partition pin
       (``boundary_agreement``; ``in_ready`` hold at SS 5.9 to 6.1 ps worse)
   * - memory test on the final netlists (``make bist-netlist``)
     - 21 of 21 runs pass; each planted stuck column fails exactly its macro
   * - physical checks (``make check-physical``, ``make check-physical-fails``)
     - pass at both levels: utilization 0.581 at the partition, aspect ratio 1.300
       and 8.64 um channels at the top, SLVT 0.4% and 0.5% of cells (0.3% and 0.4% of
       cell area), worst output port wire 271.3 ohm (``rp_valid``) and 226.0 ohm
       (``sc2_out_data[8]``); the checks fail on their faulty inputs
   * - IR maps (``make ir-maps``)
     - drawn from this run's sign-off: ``doc/images/*_ir_VDD.png`` and ``_VSS.png``

The routed pictures ``doc/images/bagual_cpe_eco1_routed.png`` and
``doc/images/subcarrier_cpe_routed.png`` were drawn from this run's final databases by
``scripts/layout_picture.tcl``.

What the run was, and was not
-----------------------------

The partition's and the frozen top's stages ran once, from a clean clone with an empty
build folder, at ``a0ce0a0``, whose sources for those stages are those of ``3446702``
(content-stamped inputs, unchanged since). ECO 1's patch and repair sessions ran at
``a0ce0a0`` as well, from scripts unchanged since. ECO 1's ECO stage, which
``3446702`` changed, ran from the start of its first pass in the last start, and the
final stage, sign-off, views and own checks after it. So every result comes from the
sources of ``3446702``, but in three starts of one build folder, not in one
uninterrupted command: the first start failed at ECO 1's first functional pass
(RSZ-0074 at 15 ps), the second was cut off by the end of a working session.

The figures of the ECO 1 passes differ from the ninth pass's second run only from
``eco_func_check`` on, as the margins do.

Estimates against the extraction
--------------------------------

Read from the repair session's database and its extraction, in scratch sessions
(not in the flow):

* The repair session's worst path, ``round_result[3]`` into ``freq_word[23]``, reads
  its data path 55 ps longer on the extraction than on placement estimates. The first
  gate (``_43525_``, an INVx1 with six loads) alone drives 15.4 fF on the extraction
  and 9.5 fF estimated, 16.7 ps more delay on that stage.
* On the 748 nets driven by ECO 1's cells, the repair's buffers and the inverters
  beside them, the extraction reads 24% more wire capacitance than placement estimates
  (median 19%, some nets twice), and 1.4% more than global-route estimates (median 2%
  less). The repair session estimates the nets that it changes from placement, which
  is why its paths end 43 ps below its estimate; the top's passes estimate from global
  routes, whose error here was a few ps.
* Global-route estimates on the repair session's database name 11 nets whose stored
  routes miss a pin (EST-0026), on cells that the session resized or moved. The two
  nets at which ``repair_design`` and ``repair_timing`` stopped (RSZ-0074,
  ``eco1_net_617`` and ``eco1_net_439``) have stored routes that reach every pin's
  global-route cell, and one load pin each that straddles a cell's edge:
  ``eco1_cell_601/B`` from 145.87 to 146.00 um in y against an edge at 145.92 um, and
  ``rebuffer5486/A`` from 241.668 to 241.723 um in x against one at 241.68 um. Counted
  by the corner of each pin's box, the routes reach one of two loads and four of five,
  the counts in the two errors.

A trial in a second clone of ``3bb4659``, with an uncommitted change to ECO 1's repair
session, scaled the session's placement wire resistance and capacitance by the ratio
that it measured on the patched nets (1.176, 1,011 nets) and repaired setup to 15 ps.
Its setup met +13.9 ps on estimates and +16.6 ps on the extraction, but its hold
repair added 1,059 buffers (1,092 cells added where the committed session adds 30,
19,399 nets routed again), against a goal of 1,129 cells added. A second session that
routed again the 11 nets short of a pin left them short of the same pins, so they are
not stale routes of the repair session; the trial's stage failed there and the trial
was stopped. Neither change is in the tree.

Not run, and what stays open
----------------------------

- The run was not one uninterrupted ``make signoff``: see above. A clean
  ``make signoff`` does not fit a working session on this machine (this run reached ECO
  1's repair session 5 h 9 min after its start).
- ``freq_word[21]`` (an INVx1 with five loads over 58 um of wire) read its slew up to
  11 ps over the Liberty limit of 320 ps at SS on the flow's extraction after
  ``eco_func_check``. Since ``repair_design`` stopped at RSZ-0074 before it reached
  the driver, ``eco_func`` and ``eco`` each put a buffer in front of the net's loads,
  so each load now sits behind two BUFx4 in series. On the final database's
  extraction no pin is over its slew limit (a scratch session read 0 violations, the
  net at 20.3 fF of wire), and sign-off's electrical check reads none over either.
- ECO 1's repair session reads the patched paths 43 ps better on its estimates than on
  the extraction, and the top's passes meet it by repair on the extraction. The
  session's estimates were not changed.
- ``flow/eco.tcl`` does not catch RSZ-0074 in its setup repair. In this run no setup
  repair reached such a net; a later build may.
