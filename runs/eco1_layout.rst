ECO 1 layout trials
===================

The ECO 1 layout flow (ECO 1 layout notes) ran twice on copies of released top
databases: on those of release 1.2.1, from which the release 1.3 run started (eighth pass record), and
earlier on those of release 1.2.

Trial on the release 1.2.1 databases
-------------------------------------

The build folder was a copy of the clean ``make signoff`` run of release 1.2.1 at
``bcc6fb4`` (seventh pass record), in a worktree of ``46b6c19`` whose files were dated
back so that make took every stage of that run as made. ``make eco1-layout THREADS=7``
then ran the patched synthesis, the patch session, the repair session of the new
paths, the top's four repair passes and the finish stage in 65.6 minutes. The sign-off
run and the views followed on the result (``signoff run signoff/bagual_cpe_eco1.toml
--record -j 8``, ``make views``), and the own checks on the changed top.

.. code-block:: text

   eco1: registers 3750 matched, 393 renamed, 60 changed, 15 new, 0 without a partner
   eco1: 676 new cells legalized, largest move 10.00 um, 0 start cells moved
   eco1: 2914 nets routed again
   eco1_repair: 110 cells added, 33 resized, 55 moved, 206 with a new net on a pin, 2746 nets routed again
   eco round 1: 70 cells new or changed, 1937 nets routed again

The patch found the same 15 new and 60 changed registers as on release 1.2, and added
676 cells (15 scan flops and 661 gates) where release 1.2 took 677. On this start the
new step compare missed setup by 230.9 ps at SS, against 31.1 ps on release 1.2. Its
launch register ``round_result[9]`` sits on a clock leaf 78 ps later than the
controller's, and drives 18.5 fF with a 245 ps edge. The repair session took it to
-1.0 ps on its estimates (4 slew buffers, 41 setup buffers, 36 resized cells, 32 of
them threshold swaps) and added 65 hold buffers at FF, where the patch's rerouting had
left 2.2 ps. On the extraction it read -17.7 ps, and the top's functional pass closed
that with 4 buffers, 16 resized cells and 19 hold buffers. The shift passes and the
last functional pass found nothing to repair.

.. list-table:: Flow figures on each stage's extraction (ps)
   :header-rows: 1

   * - figure
     - start (release 1.2.1)
     - patched
     - new paths repaired
     - final
   * - setup WNS at SS, func
     - +2.2
     - -230.9
     - -17.7
     - +0.1
   * - hold WNS at FF, func
     - +4.9
     - +2.2
     - +4.0
     - +4.0
   * - hold WNS in shift at SS, TT, FF
     - not read
     - not timed
     - not timed
     - +16.4, +10.3, +5.2
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

Sign-off
~~~~~~~~

``signoff run signoff/bagual_cpe_eco1.toml --record`` gave SIGNOFF PASS with 30 checks
passed and antenna, rebuilt, faults and record not applicable (the first run of this
configuration writes its record). Its figures against the release run of the frozen
top:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.1 top
     - changed top
   * - setup at SS / TT / FF, func
     - +2.2 / +151.7 / +224.8 ps
     - +0.1 / +153.5 / +225.0 ps
   * - hold at SS / TT / FF, func
     - +30.6 / +17.6 / +5.1 ps
     - +30.6 / +17.7 / +3.2 ps
   * - hold at SS / TT / FF, shift
     - +7.8 / +5.6 / +4.2 ps
     - +18.2 / +10.3 / +5.2 ps
   * - static IR drop, power on the virus
     - 1.073%, 154.7 mW
     - 1.074%, 154.7 mW
   * - cells synthesized, placed
     - 29,341, 31,262
     - 30,046, 31,776
   * - ``cells_added``, ``cells_moved``, ``nets_rerouted``
     - 
     - 833, 432, 3,797 (goals at most 1,129, 602, 5,788)
   * - ``cells_removed``, ``cells_resized``
     - 
     - 319, 17

The worst setup path is the frozen top's own, ``partition_bist_mode`` into
``u_sc2/bist_mode`` at SS, which lost 2.1 ps. Its launch and capture clocks both pass
the trunk buffers ``clock_trunk_2_0`` and ``clock_trunk_1_0``, whose wires differ in
the final database: the load on ``clock_trunk_2_0`` went from 19.87 to 19.47 fF and the
delay of ``clock_trunk_1_0`` from 44.4 to 43.3 ps. The flow read the path at +2.19 ps
on the start, -1.04 ps after the patch session and +0.10 ps at the end. A second patch
session, a trial not committed, that routed again only the signal nets of the cells beside new ones, and no
clock net but those of the new flops, read it at -1.16 ps, so the neighbour rule is not
the cause. The new flops' clock pins and the detailed router's own rip-up of nearby
wires remain as causes, and neither was separated further. The ECO's own paths
end at +5.4 ps (``round_result[18]`` into ``rounds[2]``). Flat timing through the
partition netlists reads every path of the changed top at +5.4 ps or more at SS, so the
0.1 ps is the partition view's reading of that pin. It stands as positive, and is
listed as a weakness in the integration notes.

Own checks on the changed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run target by target with the default ``SIGNOFF_TOP`` on the same folder:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset simulation (``make xcheck``), patched RTL
     - no control output unknown at either level; ``xcheck-fails`` fails as it must
   * - memory retest runs (``make bench-retest``), patched RTL and bench
     - ``bist_retest`` and ``bist_retest_reset`` pass
   * - scan shift through the final netlists (``make scan-shift-final``)
     - 13,921 of 13,921 scan flops on 8 chains, 15 more than the frozen top
   * - physical checks (``make check-physical``)
     - pass, worst output port wire 233.0 ohm, as on the frozen top
   * - flat timing of both levels (``make flat-sta``)
     - func setup +5.4 ps at SS, hold +5.2 ps at FF; shift hold +18.2 ps at SS and
       +5.2 ps at FF; no view reads better than flat timing at any partition pin
       (``boundary_agreement``, func and shift at SS and FF)
   * - memory test on the final netlists (``make bist-netlist``)
     - 21 of 21 runs pass; each planted stuck column fails exactly its macro
   * - IR maps (``make ir-maps``)
     - drawn from the sign-off run above; worst drop 1.074% at the top

The views of the changed top were written by ``make views`` (exit 0). Not run on
this folder: ``make signoff`` as one command (the sign-off run, the views and each own
check were started one by one, and the partition's sign-off was not run again), and
``make release``. The IR pictures of this trial were not committed; the doc pictures
stay those of release 1.2.1.

Earlier trial on the release 1.2 databases
------------------------------------------

We ran the ECO 1 layout flow (ECO 1 layout notes) on copies of the release databases
of release 1.2: ``build/bagual_cpe/final.odb`` and ``final.spef`` of the top and the
partition views, copied into this worktree's build folder. The patched synthesis is
``make eco1-synth`` at ``405870f`` (30,055 cells, the same as the synthesis of the
ECO 1 RTL record). Every OpenROAD session ran on four threads under ``taskset -c 0-3``,
since the top's repair passes pin eight threads for their detailed route.

What was run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - script and commit
     - result
   * - functional patch, place, route
     - ``flow/eco1.tcl`` at ``405870f``, then ``flow/eco_markers.tcl``
     - 677 cells added, 294 removed, 2,710 nets routed again, 0 markers
   * - top's functional repair pass on that result
     - ``flow/eco.tcl``
     - stopped in setup repair (RSZ-0074), see below
   * - repair of the new paths
     - ``flow/eco1_repair.tcl`` at ``e445678``, then ``flow/eco_markers.tcl``
     - 16 cells added, 2 resized, 1,369 nets routed again, 0 markers
   * - top's three repair passes and the finish stage
     - ``make eco1-layout`` with the steps above taken as made (``-o``)
     - see Results
   * - sign-off, logic group
     - ``signoff run signoff/bagual_cpe_eco1.toml --only lock,design,logic``
     - see Results

The patch found exactly the change of the RTL record: 15 new registers, 60 changed
ones (55 in the frequency controller and 5 read data bits), and 392 bits of the
configuration and status sets above the new fields, which took their patched names.

.. code-block:: text

   eco1: registers 3750 matched, 393 renamed, 60 changed, 15 new, 0 without a partner
   eco1: 0 partition, macro or clock gate pins and 0 output ports changed
   eco1: register _43251_ keeps its name, _44627_ is taken
   eco1: 392 registers renamed
   eco1: 75 register inputs connected, 677 cells added
   eco1: 294 cells without loads removed
   eco1: 677 new cells legalized, largest move 7.00 um, 0 start cells moved
   eco1: 2710 nets routed again

The one unnamed register of the netlist (a toggle that reads itself) keeps its
database name, since the patched name belongs to a gate there.

Added cells
~~~~~~~~~~~

Each added gate is named by the register buses that it feeds, from
``build/bagual_cpe_eco1/eco1_cells.rpt``.

.. list-table::
   :header-rows: 1

   * - function
     - cells
   * - configuration field ``track_limit``: ring register, held set and core shadow
     - 12 scan flops (``SDFHx1``), 41 gates
   * - read data of ``ACQ`` bits 27:24 and ``STATE`` bit 9
     - 68 gates
   * - step compare and load select (gates feeding several controller registers)
     - 291 gates
   * - next state of F (``freq_word`` alone)
     - 109 gates
   * - next state of the other controller registers (``rounds`` 39, ``acquire_count``
       30, ``state`` 14, ``guard`` 13, ``m`` 11, ``step`` 8 and others)
     - 144 gates
   * - status flag ``rejected``, its snapshot and ring copy
     - 3 scan flops, 9 gates
   * - scan
     - the 15 new flops above, each stitched after the nearest scan flop of its tree
       (9 on the ring's tree, 6 on the core's), no lockup latch added
   * - repair, new paths
     - 16 buffers (``eco1_repair``)

The copy is large because synthesis restructured the whole frequency controller, so
few of its gates have a structural twin in the database. The 294 start gates of the
old cones were removed.

Cause and fix: setup repair of the top's pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the patched database the new step compare missed setup at SS:

.. code-block:: text

   eco1_setup_wns_ps_ss -31.1
   u_frequency_controller.freq_word[4]$_SDFFE_PP0P_/QN ... u_frequency_controller.rounds[2]$_SDFFE_PP0P_/D  -31.06

The top's functional pass (``flow/eco.tcl``) estimates from the global routes stored
with the database, and stopped in setup repair:

.. code-block:: text

   [WARNING EST-0026] Missing route to pin eco1_cell_127/A in net eco1_net_143.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'eco1_cell_532/Y' and net 'eco1_net_547' at grid (244815, 147915): found route to 2 pins, expected 3

The stored guides of ``eco1_net_547`` cover every pin's cell but one, a load whose
pin centre lies 2 nm below a global-route cell edge. A fresh ``global_route`` in a new
session routed no net (every net has wires), so the guides could not be made again
there. We added a repair session of its own for the new paths,
``flow/eco1_repair.tcl``, which estimates from placement with the patched extraction
read over it, so no tree is built from stored routes. It took setup from -31.1 to
+2.1 ps with 12 buffers on the compare and 4 for slew, and the top's functional pass
then repaired the rest with one threshold swap.

An attempt to repair inside ``flow/eco1.tcl`` before routing, on placement estimates
with the start extraction read over them, read -89.4 ps before and -99.0 ps after
repair: the nets that the patch rewired keep the start extraction, which has no node
for their new pins. That attempt was dropped and is not in the committed script.

Results
~~~~~~~

``make eco1-layout`` then ran the top's three passes and the finish stage. The
functional pass swapped the threshold of one cell and routed 89 nets again; the shift
pass and the last functional pass found nothing to repair.

.. list-table::
   :header-rows: 1

   * - figure
     - start (release)
     - patched
     - new paths repaired
     - final
   * - setup WNS at SS, func
     - +11.4 ps
     - -31.1 ps
     - +2.1 ps
     - +10.8 ps
   * - hold WNS at SS, func
     - +11.9 ps
     - +11.6 ps
     - +11.9 ps
     - +11.6 ps
   * - hold WNS at FF, func
     - +4.1 ps
     - +5.1 ps
     - +5.1 ps
     - +5.1 ps
   * - hold WNS in shift at SS, TT, FF
     - +11.9, +6.7, +5.0 ps
     - not timed
     - not timed
     - +11.6, +6.6, +5.1 ps
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

These are the flow's own figures on its extraction (``final.rpt``, ``eco_shift.rpt``).
The release column is the patch session's reading of ``start.spef`` and the release's
``eco_shift.rpt``. The final database holds 109,552 cells with 77,715 fill cells, the
same cell area as the release to the 0.1 um2 (19,950.5 um2), since the patch's net
growth of 399 cells took sites from fill.

``signoff run signoff/bagual_cpe_eco1.toml --only lock,design,logic -j 4 --out
build/signoff_eco1_logic`` passed every check it ran:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  design       14 of 14 items passed, 39 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  crossings    8 of 8 items passed, 53 s
   PASS  frozen       4 of 4 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  rtl          6 of 6 items passed, 110 s
   SIGNOFF PARTIAL bagual_cpe_eco1 (not signed off): 8 passed; not run: ...

.. list-table:: Frozen figures against the goals of the ECO 1 layout notes
   :header-rows: 1

   * - figure
     - measured
     - goal
   * - ``cells_added``
     - 717
     - at most 1,129
   * - ``cells_moved``
     - 369
     - at most 602
   * - ``nets_rerouted``
     - 2,917
     - at most 5,788
   * - ``cells_removed``, ``cells_resized``
     - 318, 1
     - none

The frozen comparison matches cells by name and leaves fill out. Of the 369 moved
cells, 368 are renamed registers whose name now sits on another flop, and one is the
cell that the functional pass swapped. No start cell was moved to make room. Before
the final run we tried ``clock_tree`` and ``placement`` as keeps on the patched
database (``build/signoff_probe_eco1``): they failed with 335 and 686 changes, every
one a renamed register or a removed gate, so the configuration keeps ``ports``,
``pins``, ``pin_order`` and ``outline``.

The timing group, ``--only timing -j 4 --out build/signoff_eco1_timing``, passed as
well, with every mode and corner positive:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 104 s
   PASS  clocks       13 of 13 items passed, 384 s
   PASS  sdc          22 of 22 items passed, 385 s
   figures: period_ns=0.88889 setup_slack_ns=0.010754 hold_slack_ns=0.005113 timed_endpoints=14563 ...

Sign-off read setup +10.8 ps (func, SS) and hold +5.1 ps (func and shift, FF), the
flow's own figures. A run of ``--only frozen,goals`` (``build/signoff_eco1_goals``)
passed the three goals of the ECO and failed the two locked goals that need checks it
did not run:

.. code-block:: text

   ERROR goals        3 of 5 items passed, 0 s
           error bench_symbols_per_cycle: this run measured no figure bench_symbols_per_cycle; ...
           error die_area_um2: this run measured no figure die_area_um2; ...

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

* The bench, gate-level simulation, coverage and mutants on the patched design. The
  bench cases of ECO 1 do not exist yet (ECO 1 RTL record), and the locked goal
  ``bench_symbols_per_cycle`` needs the bench.
* The layout, decks, power and project groups (placement, routing, antenna, grid,
  macros, power, IR drop, DRC, LVS, levels, faults, record), so ``die_area_um2`` was not
  measured either. The outline is unchanged (``frozen`` outline passed).
* The scan shift simulation ran on the repaired database with the partitions as wires
  (``scripts/scan_shift.py bagual_cpe --stage eco1_repair --build
  build/bagual_cpe_eco1``), and passed: ``PASS ... 8 chains, 3765 of 3765 scan
  flops``, every chain with its one lockup latch. The flat run through the partition
  netlists, flat timing and the memory test on the final netlist were not run on the
  ECO database.
* ``make eco1-layout`` was not run from a clean build folder in one go. The patch
  session ran from the committed ``flow/eco1.tcl`` (unchanged since ``405870f``), the
  repair session from ``flow/eco1_repair.tcl`` at ``e445678``, whose report then named
  cells with a new net on a pin as moved (76 in ``eco1_repair.rpt``). ``73d6f75``
  lists those as rewired. The later steps ran under make with the earlier ones marked
  as made.
* The change search compares supports, so a change of function with the same support
  would not be found (ECO 1 layout notes). For this patch the equivalence and RTL checks
  passed on the result.
