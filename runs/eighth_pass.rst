Eighth pass: release 1.3, ECO 1 in one clean make signoff
=========================================================

Release 1.3 is the frozen top of release 1.2.1 with ECO 1, the step limit of a
tracking round (``ACQ.track_limit``, ``STATE.rejected``; specification, ECO 1 under
Frequency controller), applied as a patch and a layout stage on its routed database
(ECO 1 layout notes). The partition does not change. This record is the run that
signs it off.

The run at ``ac7a43a``
----------------------

``make -j2 signoff THREADS=7 SIGNOFF_JOBS=7`` from a clean clone of ``ac7a43a``, with
an empty build folder, ran from 14:05 to 18:43 UTC and exited 0. It
built the partition and the frozen top to GDS, applied ECO 1 to a copy of the routed
top (``make eco1-layout``), ran ``signoff run --record`` at the partition and with
``signoff/bagual_cpe_eco1.toml`` at the changed top, wrote the views from the changed
top's database and ran every own check on it. ``make -j2 release SIGNOFF_JOBS=7``
then ran from 18:43 to 19:06 and passed ``--release`` at both levels
(30 checks at the partition, 31 at the changed top).

The partition and the frozen top came out the same as in the run of release 1.2.1 at
``bcc6fb4``: every stage report from the floorplan to the final stage is the same
file at both levels, and the frozen top's final DEF and netlist are the same bytes.
The ECO therefore started from the database on which its trial ran (ECO 1 layout
trials), and each of its stage reports, from the patch session to the final stage, is
the same file as in that trial. The ECO figures below are those of the trial, read
again from this run's reports, and sign-off gave the same figures as on the trial's
database.

ECO 1 layout in the run
-----------------------

.. code-block:: text

   eco1: registers 3750 matched, 393 renamed, 60 changed, 15 new, 0 without a partner
   eco1: 676 new cells legalized, largest move 10.00 um, 0 start cells moved
   eco1: 2914 nets routed again
   eco1_repair: 110 cells added, 33 resized, 55 moved, 206 with a new net on a pin, 2746 nets routed again
   eco round 1: 70 cells new or changed, 1937 nets routed again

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
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - changed top
   * - sign-off (``make signoff``)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup at SS / TT / FF, ``func``
     - +15.4 / +80.4 / +113.1 ps
     - +0.1 / +153.5 / +225.0 ps
   * - hold at SS / TT / FF, ``func``
     - +19.8 / +14.4 / +5.2 ps
     - +30.6 / +17.7 / +3.2 ps
   * - hold at SS / TT / FF, ``shift``
     - +19.8 / +12.6 / +5.2 ps
     - +18.2 / +10.3 / +5.2 ps
   * - static IR drop
     - 0.653%
     - 1.074%
   * - power on the power virus
     - 31.5 mW
     - 154.7 mW for the whole
   * - cells synthesized / placed
     - 35,726 / 37,881
     - 30,046 / 31,776
   * - ``cells_added``, ``cells_moved``, ``nets_rerouted`` (goals at most 1,129, 602,
       5,788)
     - not an ECO
     - 833, 432, 3,797 (also 319 cells removed and 17 resized)

160,463 logic cells in all.

Own checks on the changed top
-----------------------------

Run by ``make -k own-checks`` inside ``make signoff``, with ``SIGNOFF_TOP`` at its
default, the top with ECO 1:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset simulation (``make xcheck``), patched RTL at the top
     - no checked output unknown after reset at either level
   * - memory retest runs (``make bench-retest``), patched RTL and bench
     - ``bist_retest`` and ``bist_retest_reset`` pass
   * - scan shift through the final netlists (``make scan-shift-final``)
     - 2,539 of 2,539 scan flops in the partition, 13,921 of 13,921 through the whole
       block, 8 chains at each level
   * - flat timing of both levels (``make flat-sta``)
     - func setup +5.4 ps at SS, hold +5.2 ps at FF; shift hold +18.2 ps at SS and
       +5.2 ps at FF; no view reads better than flat timing at any partition pin
       (``boundary_agreement``, func and shift at SS and FF; ``in_ready`` hold at SS
       5.7 to 9.9 ps worse)
   * - memory test on the final netlists (``make bist-netlist``)
     - 21 of 21 runs pass; each planted stuck column fails exactly its macro
   * - physical checks (``make check-physical``, ``make check-physical-fails``)
     - pass at both levels: utilization 0.581 at the partition, aspect ratio 1.300
       and 8.64 um channels at the top, SLVT 0.3% of cell area at each level, worst
       output port wire 286.4 ohm (``rp_data[15]``) and 233.0 ohm
       (``sc1_out_data[57]``); the checks fail on their faulty inputs, the stretched
       ``scan_out[4]`` wire of the top with ECO 1 among them
   * - IR maps (``make ir-maps``)
     - drawn from the sign-off runs: worst drop 0.653% at the partition and 1.074%
       at the top (``doc/images/bagual_cpe_ir_VDD.png`` and ``_VSS.png`` from this
       run)

The routed picture of the top with ECO 1, drawn from this run's database by
``scripts/layout_picture.tcl``, is the same file as that of the trial,
``doc/images/bagual_cpe_eco1_routed.png``.

Not run, and what stays open
----------------------------

- The frozen top alone was not signed off again in this run, since ``make signoff``
  signs off the changed top; its database is the same as that of release 1.2.1, which
  passed sign-off and ``--release`` at ``bcc6fb4``.
- The ECO 1 configuration has no planted fault of its own (``faults`` not applicable),
  since the top's fault patches apply to the frozen RTL.
- The top's worst setup path, ``partition_bist_mode`` into ``u_sc2/bist_mode`` at SS,
  stands at +0.1 ps, 2.1 ps below release 1.2.1, lost in the patch session where the
  clock trunk's wires changed (ECO 1 layout trials). Flat timing reads the changed top
  at +5.4 ps or more. It is listed as a weakness in the integration notes.
