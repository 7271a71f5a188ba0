Ninth pass: the controller's STATE fields into TRACK, and no hold check from scan_en in the partition
======================================================================================================

Two faults of release 1.3 change its layouts, so they are mended together and laid out
once.

* The controller cleared ``STATE.m``, ``STATE.k`` and ``STATE.matched`` whenever its
  ``ACQUIRE`` rounds were done, before it chose between ``MATCH`` and ``TRACK``. With
  ``CTRL.match_enable`` at 0 the controller went on to ``TRACK``, and a user read there
  that no step had run and none had hit. The clears now stand in the branch that enters
  ``MATCH`` (``rtl/top/frequency_controller.sv``, SEQUENCE), as the specification's
  Controller section and the reference model have it. ECO 1's patches do not touch these
  lines, so the top with ECO 1 takes the mend from the frozen RTL.
* The partition's flow constraints bounded the ``scan_en`` paths with a setup multicycle
  of 8 and a hold multicycle of 7, which moves the hold check back to the launch edge, so
  hold repair had to give some ``SE`` paths the clock's insertion delay. The flow now
  sets ``set_false_path -hold -from [get_ports scan_en]``, as the top's flow file does.
  Both sign-off modes hold ``scan_en`` constant, so sign-off does not change.

The bench
---------

The top bench's new run ``state_into_track`` reads ``STATE`` through the ring in
``TRACK`` after a search that misses at every m (``ACQ.rounds`` 1 and 0, the write of
``CTRL`` that clears ``match_enable`` made while the controller is in ``MATCH``), and
after a hit in the case ``acq_minus_1g7`` that continuous mode takes back to
``ACQUIRE``, where the write is made. The benches of ECO 1 and of the 1.2 GHz grade
already hold sign-off's twelve runs, so there the test shares one run with
``threshold`` (``+test=threshold,state_into_track``).

.. list-table:: ``signoff run --only lock,design,bench``
   :header-rows: 1

   * - bench
     - RTL before the mend
     - RTL with the mend
   * - frozen top
     - FAIL bench, 15 of 16 runs
     - PASS bench, 16 of 16
   * - top with ECO 1
     - FAIL bench, 16 of 17 runs
     - PASS bench, 17 of 17
   * - 1.2 GHz grade, at 0.8333 ns
     - not run
     - PASS bench, 17 of 17

Before the mend the run reads, at both tops:

.. code-block:: text

   ERROR cycle 57155: miss at every m, ACQ.rounds 1, TRACK: STATE 00020004, expected state 4 m 3 k 0 matched 0 rounds 2 (020034 in bits 23:0)

and the same for ``ACQ.rounds`` 0 (``00000004`` for ``000034``) and for the hit
(``00020004`` for ``0201a4``). The first version of the test cleared ``match_enable``
with the steps' settle at 0, and at the 1.2 GHz grade's clock the four steps ended
before the ring's read and write did, so the bench read ``ACQUIRE`` after the write.
The run now sets ``MATCH.settle`` to 255, over 4,000 cycles a step.

The runs
--------

``make -j2 signoff THREADS=7 SIGNOFF_JOBS=7`` started from a clean clone of
``961ceeb`` with an empty build folder at 00:56 UTC on 2026-12-25. The partition
reached its views at 03:22 and ``signoff run --record`` passed it at 03:54. The frozen
top, synthesized from the mended RTL, had its clock tree at 03:44 and was in its ECO
stage when the machine's session ended, and the run died with it.

The same command ran again from a clean clone of ``e9299d2``, with an empty build
folder on a new machine, from 05:56 UTC the same day. The commits between ``961ceeb``
and ``e9299d2`` change documents and one Makefile comment only. Every figure that this
record took from the first run's reports, the partition's stages and sign-off and the
top's synthesis, clock tree and route, came out the same in the second, so the tables
below hold for both runs; the one exception, the compare points of the netlist's
check against the RTL, is given for each. The hold-buffer counts were read on the
first run's databases only.

The second run's times: the partition's final stage at 07:03, its sign-off passed at
07:17, and ``make release-subcarrier_cpe`` beside the run passed
``--release`` (30 checks) by 07:37; the frozen top's clock tree at 07:10, its route at
07:41 and its final stage at 09:42; ECO 1's patch session at 10:09, its repair
session at 10:34, the functional pass of its ECO stage at 10:59 and the two shift
passes at 11:02 and 11:06, its last functional pass at 11:27 and its final stage at
11:31. ``signoff run --record`` on the top with ECO 1 started at 11:32 and failed its
slack check at setup in ``func`` at SS (below); the rest of that run, the views, the
own checks and ``--release`` at the top had not ended when this record was written.

The partition's hold buffers
----------------------------

We built release 1.3's partition again from a clean clone of ``ac7a43a`` with the same
thread count, through the ECO stage, and compared it stage by stage with this run's.
Every stage report up to placement is the same file in both builds, since no stage
before the clock tree repairs hold. Hold repair at the clock tree's stage inserted 27
buffers fewer, and those 27 are exactly the hold buffers that stood on the paths from
``scan_en`` to ``SE`` pins: walking back from every scan flop's and clock gate's ``SE``
pin through buffers finds 27 of them in release 1.3's database and none in this one.
After the ECO stage this run has 22 hold buffers fewer, the routes having parted.

.. list-table:: Flow figures of the partition at each stage (hold buffers: all, and those on ``scan_en`` paths)
   :header-rows: 1

   * - stage
     - release 1.3: hold buffers
     - this run: hold buffers
     - release 1.3: cell area, utilization
     - this run: cell area, utilization
     - release 1.3: setup / hold (ps)
     - this run: setup / hold (ps)
   * - clock tree
     - 1,684 (27)
     - 1,657 (0)
     - 4,672.3 um2, 0.578
     - 4,670.1 um2, 0.578
     - +5.2 / +5.8
     - +5.2 / +5.8
   * - route
     - 1,901 (27)
     - 1,875 (0)
     - 4,692.2 um2, 0.581
     - 4,690.8 um2, 0.581
     - -19.2 / -0.6
     - +1.8 / +2.6
   * - ECO stage
     - 1,906 (27)
     - 1,884 (0)
     - 4,692.7 um2, 0.581
     - 4,691.5 um2, 0.581
     - +15.4 / +5.2
     - +12.5 / +5.4

Cell area counts standard cells and taps; utilization is that area over the core less
the macros. Setup is at SS and hold at FF, on each stage's own estimate or extraction.

The cost was small. ``scan_en`` reaches the ``SE`` pins through a repair tree of 70
drivers, built for its slew and fanout, whose delay counts as data delay on the hold
check; we did not time the pins one by one to show how much of the clock's insertion
it covers. The walk was a probe in an OpenROAD session on the ``cts``, ``route`` and
``eco`` databases of both builds, and is not part of the flow. The change gives back
2.2 um2 at the tree's stage and 1.2 um2 after the ECO stage, where utilization goes
from 0.5808 to 0.5806. The partition stays above its 56% target
by the same 2.1 points as in release 1.3, and inside the project's band (0.53 to 0.59).

The partition's sign-off
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (``ac7a43a``)
     - this run
   * - sign-off (``signoff run --record``)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - setup at SS / TT / FF, ``func``
     - +15.4 / +80.4 / +113.1 ps
     - +12.5 / +82.1 / +113.2 ps
   * - hold at SS / TT / FF, ``func``
     - +19.8 / +14.4 / +5.2 ps
     - +27.8 / +20.0 / +5.8 ps
   * - hold at SS / TT / FF, ``shift``
     - +19.8 / +12.6 / +5.2 ps
     - +21.0 / +11.8 / +5.4 ps
   * - static IR drop
     - 0.653%
     - 0.653%
   * - power on the power virus
     - 31.5 mW
     - 31.5 mW
   * - cell area (sign-off), cells placed
     - 4,651.1 um2, 37,881
     - 4,649.9 um2, 37,865
   * - port skew, clock slew at TT
     - 22.9 ps, 35.8 ps
     - 21.1 ps, 36.1 ps

The check of the netlist against the RTL passed with 95 of 8,156 compare points
resting on 20,000 random cycles in the first run, the first named in lane 0's
``moment_xx``, and with 53 in the second, the first named in lane 0's ``moment_xy``,
not on a proof (release 1.3: 53 points, on 64 random runs of 20,000 cycles). The two
runs signed off the same netlist, so the count of points left to random cycles is not
a figure of the design; we did not look into what sets it. ``scripts/check_physical.tcl``, which now judges the
SLVT share by cell count, reads on this run's final database a utilization of 0.581
and 137 of 37,865 cells SLVT (``slvt_count_share`` 0.004, area share 0.003), and on
the ECO stage's database of release 1.3's partition built again 141 of 37,881 (0.004).
Both pass.

The setup slack at SS is 2.9 ps below release 1.3's. The two layouts part at the clock
tree's hold repair, and the routes then differ; the routed database read +1.8 ps at SS
before the ECO stage against release 1.3's -19.2 ps, and the ECO stage's functional
session ended at +12.5 ps.

The frozen top
--------------

The frozen top was synthesized from the mended RTL and built on this run's partition
views. Synthesis maps the whole top again, so the three moved clears change the cell
count by more than their own logic. We synthesized release 1.3's sources (``ac7a43a``)
as well:

.. list-table:: Synthesis (``synth_stat.txt``)
   :header-rows: 1

   * - netlist
     - release 1.3
     - this run
   * - frozen top
     - 29,350 cells, 3,630.5 um2
     - 29,676 cells, 3,672.2 um2
   * - top with ECO 1 (patched RTL)
     - 30,055 cells, 3,712.9 um2
     - 29,571 cells, 3,649.4 um2

ECO 1's layout stage copies the patched netlist's cones of the changed registers into
the routed frozen top, so its cell counts depend on both netlists, and its goals
(cells added at most 1,129, moved 602, nets rerouted 5,788) were derived on release
1.3's pair. Their measured figures on this pair are in the section on ECO 1 below.

The frozen top's flow figures, on each stage's estimate or extraction:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area (um2)
     - setup at SS (ps)
     - hold at FF (ps)
   * - clock tree
     - 31,459
     - 4,316.1
     - +6.2
     - +9.0
   * - route (global route: -6.6 / +10.1)
     - 31,524
     - 4,321.0
     - +16.0
     - +1.5
   * - ECO stage, functional pass (201 cells new or changed)
     - 31,620
     - 4,330.3
     - +13.4
     - +5.3
   * - ECO stage, shift passes (86 and 22 cells new or changed)
     - 31,670
     - 4,333.7
     - +731.8 (shift)
     - +5.7 (shift)
   * - ECO stage, last functional pass (no change)
     - 31,670
     - 4,333.7
     - +15.0
     - +5.2

The router left no markers and no antenna violations at the route stage. The ECO
stage's functional pass ended its detailed route with 191 markers after a retry for a
pin without an access point; the markers session (``flow/eco_markers.tcl``) routed the
111 nets named in them again and left none (495, 40, 17, 3, 3, 0 markers in its
iterations). The shift pass read hold at -0.9 / -2.1 / -1.6 ps at SS / TT / FF with
the three corners in one session after its round, and the checking pass's round of 22
cells brought it to +11.5 / +9.8 / +5.7 ps. The final stage adds fill only (109,998
cells with 78,328 fill).

ECO 1 on the new pair
---------------------

The patch session (``flow/eco1.tcl``) on the frozen top of the second run, against
release 1.3's (``eighth_pass.rst``):

.. code-block:: text

   eco1: registers 3750 matched, 393 renamed, 76 changed, 15 new, 0 without a partner
   eco1: 91 register inputs connected, 709 cells added
   eco1: 280 cells without loads removed
   eco1: 709 new cells legalized, largest move 10.00 um, 0 start cells moved
   eco1: 3380 nets routed again
   eco1_repair: 30 cells added, 43 resized, 17 moved, 86 with a new net on a pin, 1838 nets routed again

.. list-table:: Flow figures on each stage's extraction (ps)
   :header-rows: 1

   * - figure
     - start
     - patched
     - new paths repaired
     - ECO stage, functional pass
   * - setup WNS at SS, func, release 1.3
     - +2.2
     - -230.9
     - -17.7
     - not recorded
   * - setup WNS at SS, func, this run
     - +15.0
     - -179.1
     - -36.6
     - -7.7
   * - hold WNS at FF, func, this run
     - +5.2
     - +4.2
     - +5.1
     - +5.5

Against release 1.3's pair the session matched 16 more changed registers and
rewired 91 register inputs where the derivation of the goals counted 75, and it added
709 cells where release 1.3's added 676. The goals' figures (cells added, moved and
nets rerouted against ``start.odb``) are counted by sign-off at the end, so they are
not known yet; the two sessions added 739 cells (goal at most 1,129), and the ECO
stage's rounds add their own.

After the repair session the worst paths run from
``u_spectral_estimator.u_control.round_result[3]`` into the controller's
``freq_word`` and ``rounds`` registers (43 endpoints, -22 to -36.6 ps). The
controller is the module that both the mend and ECO 1 change; we did not trace why
these paths end lower than release 1.3's. The functional pass's one round
(63 cells new or changed) left -7.7 ps. Its slew repair (``repair_design``) stopped
again on a new gate whose pin lies on the edge of a global-route cell (RSZ-0074), as
in the ECO 1 layout trials, and its setup repair went on. The shift passes found hold
at +17.1 / +12.4 / +5.5 ps at SS / TT / FF in ``shift`` and edited nothing. The last
functional pass edits for any real miss: it found 9 endpoints under 0 on the
extraction, the worst in the controller's ``freq_word``, and two cells sized up brought its
estimate to +5.5 ps. After its detailed route the extraction read -4.4 ps at one
endpoint (TNS -4.4 ps), and the pass, which runs one round, ended there. Release 1.3's
stage ended at +0.1 ps.

Sign-off agrees with the flow:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 95 s
           fail setup/func/SS: -0.004428 ns (at least 0), u_spectral_estimator.u_control.round_result[9]$_SDFFE_PN0P_/QN to u_frequency_controller.freq_word[9]$_SDFFE_PP0P_/D; 1 of 4846 endpoints miss, by 0.004428 ns in all

The checks that had ended by then (lock, placement, size, structure, parasitics,
electrical, corners, design, crossings, frozen, grid) passed. So the mended top with
ECO 1, laid out by the committed flow, misses sign-off by 4.4 ps at one endpoint.
The flow's ECO stage has no further round to take it: a scripted ECO round on the
routed database of ECO 1, or a look at why the controller's paths end lower than in
release 1.3, is the next step.

Not run, and what stays open
----------------------------

- The top with ECO 1 fails sign-off at setup by 4.4 ps at one endpoint, from
  ``round_result[9]`` into the controller's ``freq_word[9]``; the rest of its sign-off
  run, the views, the own checks and ``make release`` at the top had not ended when
  this record was written. Release 1.3 at ``ac7a43a`` remains the signed-off release.
- A clean ``make signoff`` does not fit a working session on this machine: ECO 1's
  final stage ended 5 h 35 min after the start, and the top's sign-off, views, own
  checks and ``--release`` follow it. The
  next run resumes the second run's build folder where it is still on the machine,
  since each stage runs again only when the content of its inputs changes.
- The partition's ``runs/signoff.csv`` rows of this run are not in the tree, which holds
  those of release 1.3, since the README's figures are that release's.
- ``state_into_track`` was not run before the mend at the 1.2 GHz grade's period. The
  bench's total time rose by about 6 s at each top, to 46 s at the frozen top and 70 s
  at the top with ECO 1, which sign-off notes as slow for its gate-level runs and
  mutants.
