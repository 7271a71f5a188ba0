Top congestion at placement
===========================

Global placement of the top reported 17.5% of its routing tiles overflowed. Of its
28,200 cells, 23,000 sat in the east column, 3,900 in the 7.5 um between the
partitions and the capture stack, and 1,370 further west, in the port strip and
the channels. We judged the floorplan at global
route, with the layers and adjustments of the route stage, on a copy of the placed
database, and then changed the floorplan.

What the tools printed
----------------------

Global placement (``global_place.log``), last routability round::

   [INFO GPL-0042] Number of overflowed tiles: 30214 (17.52%)

Global route of the same ``place.odb``, M2 to M7, adjustments M2 0.5, M3 0.3, M4 to
M6 0.2. The first pass alone, then the full run::

   Total          2343854        365684           15.60%             6 /  4 / 2260
   [INFO GRT-0102] Start extra iteration 8/50
   Total          2343854        368927           15.74%             0 /  0 /  0

The router cleared the overflow, but only after eight rounds of rip-up, most of it
on M3.

Cause
-----

The placer's figure is mostly not the column. Its estimate counts tiles over the
partitions, where M1 to M6 are blocked and any net whose box spans a partition
overflows. Such nets came from 842 column cells that the placer had strung along the
4.3 um channels between partitions, up to 50 um in from their east ends. In the
router's map the real hot spots were these:

* The gap of 7.5 um between the partitions and the capture stack. A box over it
  beside ``u_sc1`` and ``u_sc2`` carries 2,470 routed nets: 2,020 of top logic
  placed in the gap, 279 ``out_data`` bits and about 210 of the partitions' ``rp``,
  ``freq``, ``bist``, ``sts`` and scan pins, all on M4 at a 0.096 um pitch.
* The 17.3 um centre between the stacks. It carries 6,650 top nets, 583 macro pin
  nets and 256 ``out_data`` bits of ``sc1`` and ``sc2``, whose buses had to climb to
  M6 to cross both stacks.
* The mouths of the channels, fed by the cells strung along them.

Fix
---

* The channels between partitions go from 4.32 to 8.64 um, the widest multiple of
  2.16 um under the 10 um limit. The die grows to 286.416 x 220.32 um, still 1.30 to
  1, and the column from 60.8 to 75.9 um. The partitions keep their shape.
* Soft placement blockages cover the channels, so the placer puts no logic there but
  a repeater on a net from the west pins can still be legalized there. With hard
  ones, two repeaters over a partition found no row in reach (DPL-0036).
* The column is laid out as 12.4 um for the partition pins and distribution
  registers, the capture stack, a 24 um centre, the FFT and spectrum stack and 6 um
  for the output port buffers.
* Each macro starts 38.88 um above a partition's south edge, so the 14.16 um between
  two macros of a stack lines up with one partition's ``out_data`` pins (24.8 to
  37.2 um). The east pins of each subcarrier take the same gap. The buses now cross
  the column on M4 and M6 between the macros.
* A 4 um soft corridor runs along each stack's pin face for the pin wires and the
  hold buffers that the macro inputs will need.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - die
     - 271.296 x 207.36 um, 1.31 to 1
     - 286.416 x 220.32 um, 1.30 to 1
   * - column, partition edge to core edge
     - 60.8 um
     - 75.9 um
   * - widest channel
     - 4.32 um
     - 8.64 um
   * - cells in channels
     - 842
     - 4
   * - GPL-0042, last round
     - 30214 (17.52%)
     - 1952 (1.01%)
   * - global route, first pass overflow
     - 2260
     - 172
   * - global route, extra iterations
     - 8
     - 2
   * - global route overflow
     - 0
     - 0
   * - global route wirelength
     - 265,508 um
     - 264,034 um
   * - setup WNS at SS after placement
     - +35.4 ps
     - +6.4 ps
   * - hold WNS at FF after placement (ideal clocks)
     - -2.0 ps
     - +8.2 ps

After the change, global route prints::

   Total          3375810        366549           10.86%             3 /  1 / 172
   [INFO GRT-0102] Start extra iteration 2/50
   Total          3375810        366096           10.84%             0 /  0 /  0

The router's map now shows no heat in the channels or along the partitions' edge.
Its fullest tiles are M2, which carries half its tracks after adjustment, in the
bus crossings between the macros and in the logic north of the capture stack.

The worst setup paths before and after are inside the FFT butterfly's multipliers
(``multiplicand`` to ``product``), whose placement moves between runs. The
interface paths stay positive, with 112 ps to the east output pins (109 ps before)
and 72 ps to the west ``in_ready`` pins (90 ps before, shorter across the lower die). ``scripts/check_floorplan.tcl`` passes on the new placement,
with an aspect ratio of 1.300 and a widest channel of 8.64 um.

A lower placement density was tried on the new floorplan and not kept. At 0.50
instead of 0.60 the column's cells spread further, the wirelength rose to 277,932 um
and the first pass overflowed by 278. GPL-0042 read 2.59%, and the setup WNS was
+6.7 ps.

Not checked
-----------

* Detailed routing. The judgement is at global route, before the clock tree and
  hold repair, which add cells in the corridors and the column.
* The partition budgets for ``out_data`` assumed 60 um of column. The bus now
  crosses about 78 um, and the top's side of those paths still shows 112 ps of slack.
* IR drop on the larger grid.
* Both runs placed the same top netlist, synthesized before the latest change to the
  frequency controller.
