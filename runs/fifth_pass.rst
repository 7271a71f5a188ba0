Fifth pass: shift hold in the ECO, views against flat timing, release run
=========================================================================

The run at ``1906959`` failed the top's sign-off on one class, hold in ``shift`` at 15
ring inputs (-24.2 / -15.9 / -11.0 ps at SS / TT / FF). The flow timed and repaired
only ``func``, and a 55 ps allowance on the ring inputs in the top's flow file had
passed an ECO trial but no full run. This pass moves that repair into the flow,
traces the pins where the partition views read better than flat timing, specifies
the capture writer's timing so that a run can judge mutant 101, and runs ``make
signoff`` again from a clean clone.

Shift hold in the ECO
---------------------

The ECO stage now runs three sessions (``doc/constraints.rst``, Hold in ``shift``):
repair under the flow file, hold repair under the shift file with SS, TT and FF
loaded, and the flow file again, which edits only for a real miss. The first session
of the shift pass stopped in the detailed placer:

.. code-block:: text

   Signal 8 received
    2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
    3# dpl::Opendp::legalCellPos(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*) in /usr/local/bin/openroad.bin

Single-pin trials showed ``insert_buffer`` crashing after ``estimate_parasitics
-global_routing`` unless the placer had run in the session. In the functional pass,
``repair_design`` had always run first. A ``detailed_placement`` on the legal routed
database now comes before the edits and moves nothing.

The shift file as read in the flow's session left 2,156 of the top's 3,767 registers
unclocked, behind clock gates whose ``SE`` the mode holds at 1 (``Warning: There are
3120 unconstrained endpoints``). The port reference then fell on
``u_spectral_estimator.sample_data[62]``, 11 ps later at SS than sign-off's
``u_config_crossing.core_config[96]``, and the worst ring input read -13.3 ps against
sign-off's -24.2 ps. With the gates' ``SE`` held at 0, the session chose sign-off's
reference pin and agreed with it to 0.2 ps.

Trial on copies of the databases of the run at ``1906959``, from its ECO result, with
the 55 ps allowance removed:

.. list-table::
   :header-rows: 1

   * - hold in ``shift``
     - SS
     - TT
     - FF
   * - sign-off at ``1906959``
     - -24.2 ps
     - -15.9 ps
     - -11.0 ps
   * - ECO shift session, before
     - -24.3 ps
     - -16.0 ps
     - -10.8 ps
   * - ECO shift session, after (42 cells, 367 nets routed again)
     - +3.9 ps
     - +4.6 ps
     - +5.3 ps

The functional session after it read setup +7.3 ps at SS and hold +4.7 ps at FF, and
edited nothing. Sign-off's ``slack``, ``electrical``, ``clocks`` and ``sdc`` on the
trial's final database passed every item but the three pending rows for shift hold,
under which nothing failed any more (setup +7.3 ps, hold +4.0 ps). On the partition
the shift session read hold +16.1 / +8.8 / +5.0 ps at SS / TT / FF and made no edit.

Mutant 101
----------

The specification now gives the capture writer's turn and the 19,084 cycles from the
last capture write to ``round_done``, as the RTL does them, and the interface gives the
chain at the partition pins (``runs/top_mutants.rst``). The ``capture_stall`` run checks
both with two timed rounds, and sign-off's mutant run catches mutant 101 there (control
logic 18 of 20).

Views against flat timing
-------------------------

At ``90a501d`` the check read the models better than flat timing at 105 pin checks.
The largest, ``u_sc1/sts_phase_x[7]`` by 8.2 ps at setup at FF, came from the pin table
and not from the model. Both sessions report the same worst path through the pin:

.. code-block:: text

   flat  : ... 463.77 v u_sc1/output358/Y (BUFx2)  5.34 469.11 v _51548_/A ... 512.25 arrival
           5.99 clock reconvergence pessimism   669.94 slack (MET)
   models: 141.22 ^ u_sc1/clk  334.14 475.35 v u_sc1/sts_phase_x[7] (subcarrier_cpe) ... 518.38
           5.99 clock reconvergence pessimism   663.81 slack (MET)

.. list-table::
   :header-rows: 1

   * - reading of ``_51548_/A``
     - flat
     - models
   * - slack property, as the table used it
     - 687.7 ps
     - 695.9 ps
   * - worst path
     - 669.94 ps
     - 663.81 ps
   * - slack property with pessimism removal off
     - 663.95 ps
     - 657.82 ps

With pessimism removal off the property and the path agree, so the property carried
another launch's credit. The table now takes the worst path through each pin. The
rest, and the fixes, are in ``doc/integration.rst`` (Timing models at the partition
pins): the port reference over the top's registers in both sessions, the fast model's
setup values at the boundary slew, the early arcs one pin capacitance lower, the
status outputs' FF setup margin for ``u_sc3/sts_phase_x[7]`` (3.0 ps better after the
other fixes), and, once flat timing clocked the gated registers in ``shift``, the
``scan_in`` checks under ``scan_en``, whose 224 checks the models lacked.

.. list-table::
   :header-rows: 1

   * - release databases of ``1906959``
     - pin checks better on the models
     - checks missing on the models
   * - scripts at ``90a501d``
     - 105
     - 0
   * - path slacks, same reference, fast setup at the slew, early arcs lower
     - 1 (``u_sc3/sts_phase_x[7]``, +3.0 ps)
     - 0
   * - status margin 13 ps, gated registers clocked in ``shift``
     - 0
     - 224 (``scan_in`` and ``scan_out`` in ``shift``)
   * - ``scan_in`` checks under ``scan_en``, at the boundary slew
     - 55 (``scan_in`` hold at SS up to +9.9 ps)
     - 0
   * - ``scan_in`` hold at a sharp edge
     - 0
     - 0

The path searches made a flat functional session take about 19 minutes, against 2
before, so the sessions now run side by side.

A stopped run
-------------

A first ``make -j2 signoff`` from a clean clone of ``65e233f`` was stopped after the
top's clock tree stage, which reported setup at -51.0 ps at SS against -3.8 ps in the
run at ``1906959``:

.. code-block:: text

   u_sc1/scan_out[2] (subcarrier_cpe)   u_sc2/scan_in[2] (subcarrier_cpe)     -50.95
   u_sc2/scan_out[2] (subcarrier_cpe)   u_sc3/scan_in[2] (subcarrier_cpe)     -45.31
   u_sc0/scan_out[2] (subcarrier_cpe)   u_sc1/scan_in[2] (subcarrier_cpe)     -44.98

The views' new ``scan_in`` checks stand under ``scan_en``, which the flow's constraints
leave free, so the flow timed the links between partitions on the functional clock,
from each partition's end latch at the falling edge: a half-cycle path that exists only
in ``shift``, where it has 5 ns. The top's flow constraints now drop its setup check
and keep its hold check (``e5059b8``). Read on that stopped run's tree database, the
links then had +627.3 ps of hold at SS, and setup was led by the ``bist_mode`` pins at
-8.2 ps, which the tree stage's repair had not reached while the links led. A new run
started from a clean clone of ``e5059b8``.

The run
-------

``make -j2 signoff THREADS=7 SIGNOFF_JOBS=7`` from a clean clone of ``e5059b8``, with an
empty build folder, started at 01:54 and reached both sign-offs in 1 h 58 min. The
partition's ECO made no edit in any of its three sessions. The top's did:

.. list-table::
   :header-rows: 1

   * - top ECO session
     - before
     - after
     - cells new or changed
   * - functional, from the route stage
     - setup +4.6 ps at SS, hold -12.0 ps at FF
     - setup +5.9 ps, hold +4.2 ps
     - 665
   * - shift, SS / TT / FF
     - hold -10.2 / -6.8 / -5.0 ps
     - hold +7.5 / +7.2 / +4.7 ps
     - 58
   * - functional again
     - setup +5.6 ps, hold +4.8 ps at FF
     - no edit
     - 0

Sign-off, both with ``--record``:

.. code-block:: text

   SIGNOFF PASS subcarrier_cpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS bagual_cpe: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - top, sign-off
     - run at ``1906959``
     - run at ``e5059b8``
   * - setup, ``func``, SS
     - +7.5 ps
     - +5.6 ps (``partition_bist_mode`` to ``u_sc2/bist_mode``)
   * - hold, ``func``, FF
     - +4.2 ps
     - +4.3 ps
   * - hold, ``shift``, SS / TT / FF
     - -24.2 / -15.9 / -11.0 ps
     - +6.0 / +6.6 / +4.6 ps
   * - IR drop
     - 1.13%
     - 1.17%
   * - power on the virus
     - 155.4 mW
     - 155.4 mW
   * - placed cells
     - 31,452
     - 31,572

The partition's figures are those of the run at ``1906959`` (setup +7.2 ps, hold
+5.0 ps in ``shift`` at FF, IR 0.80%, 31.4 mW), since none of its inputs changed.

``make views`` then stopped on the top's hand-off views:

.. code-block:: text

   Error: abstract.tcl, 155 abstract: 0 of 8 scan inputs have checks with the scan input checks enabled
   make[1]: *** [Makefile:122: views] Error 1

The top's ``scan_in`` reaches only ``u_sc0``, whose checks stand under ``scan_en``,
which the functional constraints hold at 0. Commit ``6df8e80`` writes the scan checks
for the partition only. Since ``make signoff`` runs the own checks after the views,
none ran in it. The top's views were then written with the fixed script, outside
make, and ``make own-checks`` and ``make release`` ran in the same clone on the same
databases.

Release bars and own checks
---------------------------

``make -j2 release SIGNOFF_JOBS=7`` on the same databases:

.. code-block:: text

   SIGNOFF PASS subcarrier_cpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS bagual_cpe: 31 passed; not applicable: frozen, antenna, rebuilt

``make -k own-checks THREADS=4`` after the top's views were written:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset (``make xcheck``)
     - pass, no checked output unknown after reset at either level
   * - memory test after a failing one (``make bench-retest``)
     - ``bist_retest`` and ``bist_retest_reset`` BENCH PASS
   * - scan shift on the final netlists
     - pass, 2,539 of 2,539 scan flops in the partition and 13,906 of 13,906 through the block
   * - flat timing
     - pass in both modes at SS and FF: func setup +7.2 ps at SS, hold +5.5 ps at FF;
       shift hold +6.0 ps at SS and +5.0 ps at FF
   * - views against flat timing
     - FAIL, 5 pin checks better on the views, none missing
   * - BIST on the netlists
     - pass, 21 of 21 runs, each planted column failing only its own macro
   * - physical targets
     - pass at both levels (aspect ratio 1.300, channels 8.64 um, SLVT 0.2% of the top's area)
   * - IR maps
     - worst drop 0.802% at the partition and 1.171% at the top

.. code-block:: text

   boundary_agreement: func_ff setup: u_sc3/sts_phase_x[7] reads +1.0 ps better on the views
   boundary_agreement: shift_ff setup: u_sc3/sts_phase_x[7] reads +1.0 ps better on the views
   boundary_agreement: shift_ff hold: u_sc0/scan_in[6] reads +0.3 ps better on the views
   boundary_agreement: shift_ss hold: u_sc0/scan_in[6] reads +0.7 ps better on the views
   boundary_agreement: shift_ss hold: u_sc0/scan_in[3] reads +0.5 ps better on the views
   boundary_agreement: FAIL, 5 pin checks read better on the views, 0 checks of flat timing are missing on the views

The status pin's margin was raised by the 3.0 ps measured on the databases of
``1906959``, plus 1 ps. On the new top its wire is longer, and the resistance behind
the partition's output buffer costs more than the pin model shows. A margin measured on
one top does not carry to the next. The late output arcs need that resistance, or the
buffer must sit at its pin. The ``scan_in`` hold residue was not traced.

What is open
------------

* ``boundary_agreement``, in the pending list with the figures above.
* Release 1.2: one more clean ``make signoff``, at ``6df8e80`` or later, in which the
  views step and the own checks run too.
* Not run: coverage and gate-level simulation beyond what sign-off runs, and the
  ``scan_in`` residue's path reports.
