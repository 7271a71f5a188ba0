Tenth pass: ECO 1's setup margin, and a third make signoff of the mended tree
==============================================================================

In the ninth pass's second ``make signoff`` the top with ECO 1 missed sign-off by
4.4 ps at one endpoint. The ECO stage's last functional pass had repaired setup to
+5.5 ps on its estimates (two cells sized up), and after its detailed route the
extraction read -4.4 ps, from ``u_spectral_estimator.u_control.round_result[9]`` into
the controller's ``freq_word[9]``. The stage's 5 ps margin was set in the second pass,
where a round moved paths by up to 5 ps; here a round moved this path by
9.9 ps, and the pass, which runs one round, had no further round.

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

Not run, and what stays open
----------------------------

- The top with ECO 1 is not signed off on the mended tree. The run at ``3446702``
  had started the ECO stage of ECO 1 when this record was written; its last passes at
  15 ps, its final stage, ``signoff run``, the views, the own checks and ``make
  release`` at the top had not run. Release 1.3 at ``ac7a43a`` remains the signed-off
  release.
- The repair session's estimates read the patched paths 43 ps better than the
  extraction after its route. A repair round on the extraction with estimates only for
  the nets it changes, as the repair session does, would not need the stored global
  routes that stop the top's passes (RSZ-0074); it was not written or run.
- ``flow/eco.tcl`` does not catch RSZ-0074 in its setup repair, so a pass that reaches
  such a net stops the stage.
- A clean ``make signoff`` does not fit a working session on this machine: this run
  reached ECO 1's repair session 5 h 9 min after its start.
