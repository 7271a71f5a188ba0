IR hot spots
============

The last sign-off read a static drop on the power-virus load of 0.90% in the
partition (6.3 mV on VSS, share 1.0%) and 1.38% at the top (9.7 mV on VDD in ``u_sc3``,
share 1.4%). We want at least 10% of each share left as margin, so 0.81% in the
partition and 1.26% at the top. This record finds the hot spots of both levels, names
their causes, and estimates a grid and clock-placement change before a full route is
spent on it.

Hot spots before the change
---------------------------

``scripts/ir_hot_spots.py`` bins sign-off's instance power (``power/instances.tsv``,
with the SRAM estimates and, at the top, each partition's own run) together with the
worst drop of the instances' supply pins (``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``)
on a grid of 5 um in the partition and 10 um at the top. Pictures:
``doc/images/subcarrier_cpe_ir_bins_before.png`` and ``doc/images/bagual_cpe_ir_bins_before.png``,
made by::

   openroad -python -exit scripts/ir_hot_spots.py build/signoff/subcarrier_cpe \
     build/subcarrier_cpe/final.odb signoff/subcarrier_cpe.limits.toml --bin 5 \
     --picture doc/images/subcarrier_cpe_ir_bins_before.png
   openroad -python -exit scripts/ir_hot_spots.py build/signoff/bagual_cpe \
     build/bagual_cpe/final.odb signoff/bagual_cpe.limits.toml --bin 10 \
     --block-run subcarrier_cpe=build/signoff/subcarrier_cpe=signoff/subcarrier_cpe.limits.toml \
     --picture doc/images/bagual_cpe_ir_bins_before.png

Partition, worst bins:

.. list-table::
   :header-rows: 1

   * - bin x, y (um)
     - power (mW)
     - VDD / VSS (mV)
     - clock share of power
     - cause
   * - 105-110, 20-25
     - 0.069
     - 2.51 / 6.32
     - 59%
     - leaf buffers of the delay line's pipeline clock and the trunk buffer
       ``clock_trunk_0_1`` (BUFx12) at the east macro's pin edge
   * - 110-115, 20-25
     - 0.207
     - 2.65 / 5.92
     - 45%
     - trunk buffer ``clock_trunk_2_0`` and input NCO tree beside it
   * - 110-115, 15-20
     - 0.113
     - 2.31 / 5.77
     - 43%
     - the SRAM clock buffers ``clock_macro_0`` and ``clock_macro_1`` (BUFx12, 22 uW each)
   * - 85-90, 30-35
     - 0.041
     - 4.25 / 5.17
     - 46%
     - lane 1's clock root buffer at the west macro's pin edge (corridor)
   * - 85-90, 15-20
     - 0.040
     - 4.67 / 4.48
     - 54%
     - ``clock_macro_2`` and ``clock_macro_3`` in the corridor

Every bin above 4.4 mV lies within 4 um of a delay-line macro's pin edge, and in each
the clock buffers draw half the power. The densest cells are in the lanes (15-20, 15-20
um, 9.1 W/mm2 of cells), but that bin drops only 2.9 mV, because its rows are under
the regular M5 stripes. The multiplier clusters are not where the drop peaks.

The cause is the rows beside the macros. The M5 stripe pair nearest the east macro's
pin edge stood at x = 108.78 (VSS) and 108.97 um (VDD), and the rows there start at
108.97 um, after the 1 um halo. The VSS stripe fell in the halo, so the VSS rails had
no via to M5 for their first 5.2 um, up to the next stripe at 114.18 um. In the
corridor the rows start at 88.58 um and the first pair is at 92.58 um. An M1 and M2
rail pair carries about 28 ohm/um, and a BUFx12 on the clock draws 20 to 30 uA, so one
such buffer 5 um down a rail end costs about 4 mV. The trunk's buffers land at these
rail ends because the trunk line crosses both macros and a buffer that would fall on a
macro moves 2 um off its side, and the tree builder puts its leaf buffers beside the
delay line's registers, which sit at the pins.

Top, worst bins:

.. list-table::
   :header-rows: 1

   * - bin x, y (um)
     - VDD / VSS (mV)
     - cause
   * - 110-120, 20-30
     - 9.67 / 6.04
     - the node of ``u_sc3``, which draws 31.0 mW
   * - 230-240, 70-80
     - 9.53 / 8.13
     - the column's clock tap buffers beside the capture SRAMs, far from both bump rows
   * - 200-210, 20-30
     - 9.22 / 8.40
     - output port buffers in the channel east of ``u_sc3``

The top's analysis sees a partition as one instance. Its current enters the top grid
at the middle of each of its 43 M7 pin straps per net (y = 25.92 um in ``u_sc3``),
which the solver ties together, and that common node is the square at each
partition's centre in the maps. From there the current runs along the 0.544 um M7
straps to the nearest M8 strap of its net, through the M7-M8 vias (147 cuts at each of
301 crossings in ``u_sc3``), then M8, M9 and the bump's four feed points. In ``u_sc3``
the middle falls on an M8 VSS strap, but the nearest VDD straps are 2.0 and 2.8 um away,
which is why VDD reads 3.6 mV more than VSS there. The south half of the die is
between 8 and 9.5 mV on VDD everywhere, so most of the drop is the mesh itself, not a
local spot. Setting one layer group's resistance near zero on the unchanged copy gave:

.. list-table::
   :header-rows: 1

   * - ideal layers
     - VDD worst (mV)
   * - none (calibration)
     - 9.67
   * - M7-M8 vias
     - 9.36
   * - M8-M9 vias
     - 9.15
   * - M7
     - 5.43
   * - M8 and M9
     - 4.03

More M7-M8 vias would gain at most 0.3 mV. The M8 and M9 mesh carries more than half
of the drop, and M7, the partitions' pin straps and the column's straps, most of the
rest.

Change
------

* ``flow/subcarrier_cpe.tcl``: the M5 stripe offset goes from 0.3 to 0.5 um, so both
  stripes of the pair at the east macro's pin edge (now 108.98 and 109.17 um) land on
  the first 0.35 um of the rows and get their via stacks. The number of M5 stripes,
  and so of M5 tracks taken, is unchanged.
* ``flow/cts.tcl`` and ``flow/subcarrier_cpe.tcl``: after the local trees and the SRAM
  clock buffers, every cell that drives a clock net and stands within
  ``clock_macro_clearance`` (3.5 um in the partition, unset at the top) of a macro's
  side moves out to that distance, and the legalizer that follows places it. On the
  last database this moves 46 clock cells by 0.5 to 3.5 um.
* ``flow/bagual_cpe.tcl``: M8 and M9 straps 2.0 um wide instead of 1.6 um, at the
  same 6.4 um pitch and on the same centre lines (offset 0.8 um instead of 1.0 um).
  Both layers carry only supply, so no signal track is taken. The feed points in
  ``signoff/bagual_cpe.bumps.toml`` lie on the M9 straps' centre lines and are
  unchanged, so the file is left as it is.

A global M5 offset cannot serve both pin edges at once. The corridor's rows start at
88.58 um and the east macro's at 108.97 um, 20.39 um apart, which is no multiple of
the 5.4 um pitch. An offset of 1.75 um served both pin edges but left the corridor's
east end 4.4 um from its first via, where five more BUFx12s stand (0.74% on the
estimate). So the corridor is served by moving the clock cells instead.

Track use. The delay line's 128-bit buses (294 nets) route on M4 (2.3 mm), M6
(1.8 mm), M3 (1.5 mm) and M5 (1.0 mm). Their M5 wires are dense right at the pin
edges, from 107.77 to 108.54 um and from 109.36 to 110.75 um beside the east macro,
and from 87.61 to 89.58 um in the corridor. A new M5 strap at either edge would take
those tracks, so the change adds none. The shifted stripes overlap tracks that 362 M5
wires of the last route use, 90 of them on the SRAM buses, all of which the next route
moves by a track or two. Beside the east macro the shifted pair (108.94 to 109.33 um
with spacing) stays clear of the bus wires at 109.36 um and above. Moving the clock
cells takes no track.

Estimate
--------

Method. A copy of sign-off's ``layout/final.odb`` with every signal wire removed and
both supply nets' wires and pins deleted. The grid is rebuilt by the settings and the
grid section of ``flow/pdn.tcl`` from the worktree under test, followed by
``check_power_grid`` on both nets. Then ``analyze_power_grid`` runs on each net as the
ir check does: the kit's sheet and cut resistances from its table (M8 and M9 0.401
ohm/sq, V7 8.2 and V8 6.3 ohm/cut), every instance's power from the run (cell power,
plus 3, 4 and 2.5 mW per SRAM, plus 31.03 mW per partition at the top), the pins turned
into plain wires, and the feed points made the net's only pin. At the partition these
are the net's M7 pins, at the top the 48 VDD and 46 VSS bump feed points of
``signoff/bagual_cpe.bumps.toml``. Clock cell moves are applied to the copy by the
same rule as in ``flow/cts.tcl``, without legalizing.

Calibration, the rebuilt grid with unchanged settings:

.. list-table::
   :header-rows: 1

   * - level, net
     - sign-off
     - estimate
   * - partition VDD
     - 4.67 mV (0.67%)
     - 4.67 mV
   * - partition VSS
     - 6.31 mV (0.90%)
     - 6.31 mV
   * - top VDD
     - 9.67 mV (1.38%)
     - 9.67 mV

Partition:

.. list-table::
   :header-rows: 1

   * - case
     - VDD (mV)
     - VSS (mV)
     - worst
   * - before
     - 4.67
     - 6.31
     - 0.90%
   * - M5 offset 0.5 um only
     - 4.83
     - 5.54
     - 0.79%, at lane 1's clock root in the corridor
   * - M5 offset 1.75 um only
     - 5.15
     - 4.43
     - 0.74%, at the corridor's east end
   * - M5 offset 0.5 um and SRAM clock buffers clear by 3.5 um
     - 4.42
     - 5.54
     - 0.79%
   * - M5 offset 0.5 um and every clock cell clear by 3.5 um (the change)
     - 4.11
     - 4.33
     - 0.62%

Top, VDD unless stated:

.. list-table::
   :header-rows: 1

   * - case
     - worst (mV)
     - mean drop (mV)
   * - before
     - 9.67 (1.38%), VSS 8.72 in sign-off
     - 4.80
   * - M8 at a 6.24 um pitch, so that every partition's middle falls between a VDD
       and a VSS strap
     - 10.4
     - 6.06
   * - the same with M8 and M9 2.0 um wide
     - 9.34
     -
   * - M8 and M9 2.0 um wide on their old centre lines (the change)
     - 8.68 (1.24%), VSS 7.96 (1.14%)
     - 4.21

The 6.24 um pitch took the M8 straps off the bump rows, and the feed points then
crowded more than the partitions' middles gained. Wider straps on the old centre
lines keep every feed point where it was and lower the mesh's resistance by a fifth.
M8 allows no strap wider than 2.0 um (PDN-0107 at 2.4 um).

Checks run
----------

* ``make pdn-subcarrier_cpe THREADS=4`` in this worktree, from synthesis, with the M5
  offset change (the clock clearance setting was added to the file after it): pass. pdngen
  printed no warning, ``check_power_grid`` passed on both nets, and the VSS stripe at
  108.98 um has its via stacks on the rows east of the macro. Floorplan and pdn
  report 35,177 cells at 0.544 utilization, as before.
* The clock cell step was run alone on the last ``final.odb``: it moved 46 cells, the
  same set as the estimate.

Not run
-------

* Clock tree, routing and sign-off with the change. The clock cells move after the
  local trees, ahead of the latency balance and repair, so timing is left to them.
  The real figure after the change comes from the next full sign-off run, and these
  estimates leave out legalization of the moved cells and the new routes.
* The top's VSS estimate of the unchanged copy was not run; sign-off's 8.72 mV stands
  for it.
* The top's pdn stage with the wider straps. It is checked by ``make pdn-bagual_cpe``
  (which needs the partition's placement abstract), then ``make bumps``, whose
  ``signoff/bagual_cpe.bumps.toml`` must come out unchanged, and the drc check of the
  next sign-off for M8 and M9 spacing. On the estimate copy pdngen built the wider
  grid without a warning and ``check_power_grid`` passed on both nets, but
  ``scripts/bump_sources.py`` on that copy took M8 as its top layer and wrote other
  points, which was not explained.
* The top's clock cells were not moved (``clock_macro_clearance`` is unset there).

After the full run
------------------

``make signoff`` at ``f48ab66`` built both levels with the change, and sign-off's ``ir``
check read 0.70% (4.9 mV) in the partition and 1.00% (7.0 mV) at the top, against the
estimates of 0.62% and 1.24%. Both are under the aims of 0.81% and 1.26%. The top's pdn
stage built the wider straps without a warning, and sign-off's drc check found no
violation on M8 or M9. ``make bumps`` was not run again, so the feed points are those
of the committed ``signoff/bagual_cpe.bumps.toml``, on the straps' unchanged centre
lines.

``make ir-hot-spots`` on that run's results (pictures
``doc/images/subcarrier_cpe_ir_bins.png`` and ``doc/images/bagual_cpe_ir_bins.png``):

.. list-table::
   :header-rows: 1

   * - level
     - worst bins now
     - cause
   * - partition
     - 85-95, 15-20 um: VSS 4.89 mV; 180-185, 25-30 um: VDD 4.43 mV
     - the SRAM clock buffers ``clock_macro_2`` and ``clock_macro_3`` beside the east
       macro's pins, and two ``BUFx24`` output buffers at the east edge
   * - top
     - 210-220, 70-80 um: VDD 6.99 mV; 200-210, 140-150 um: VSS 6.81 mV
     - register clock taps and output port buffers in the column, between the
       partitions and the capture stack, not the partitions' centres any more

The partitions' centres, which read 9.7 mV before, no longer appear among the top's
worst bins. The partition's drop near the delay-line pins fell from 6.3 to 4.9 mV.
