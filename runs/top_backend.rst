Top back end through make
=========================

The top ``bagual_cpe`` from synthesis to GDS by ``make final-bagual_cpe THREADS=8``, on
the routed partition's views (``build/subcarrier_cpe/views/``), after
``partition_backend.rst``.

What changed against the placed top
-----------------------------------

* The partitions are 187.164 um wide. They keep their east edges on the column, so
  the column and its macros stay where they were and a 21.2 um strip opens at the
  west edge, which carries only the symbol inputs.
* The scan chains change clock tree through 40 ``DLLx1`` lockup latches, five a
  chain, and ``scripts/scan_shift.py`` passes the placed top flat.
* The flow reads ``constraints/bagual_cpe.flow.sdc``, in which ``scan_en`` is free
  and bounded by a path delay of eight core cycles.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - place
     - 28,392
     - +33.6
     - +6.3
     - ideal clocks, density overflow 0.10
   * - cts
     - 30,275
     - +6.8
     - +9.7
     - 625 clock buffers
   * - route
     - 30,343
     - +21.7
     - +4.8
     - extracted; no global-route overflow; 3 router markers on ``clk``
   * - eco
     - 30,343
     - +19.9
     - +4.8
     - nothing below zero, so no cell changed
   * - final
     - 30,343 and 78,164 fill
     - +19.9
     - +4.8
     - extracted

Setup is at SS and hold at FF, from the flow's own extraction, with the partitions
timed by their views.

Clock tree
----------

The partitions' slow view gives a latest clock tree path of 420.0 ps. The trunk to
the four partition pins reached them at about 246 ps, and the register trunk reached
the top's registers at 445 ps before any balancing. Eight delay buffers ahead of the
register trunk and 83 more on taps and gates in four rounds brought every group's
mean to within 11.5 ps of the partitions' 664.7 ps (pin plus insertion). The
report of the top's own sinks (``final.rpt``, 190 to 725 ps at SS) counts the
partition pins as sinks, so its spread is the partitions' insertion delay, not skew.
Flat timing measures the skew over both levels.

Routing
-------

Global routing had no overflow on any layer: M2 20.6%, M3 15.5%, M4 13.5%, M5 and M6
under 8% and M7 1.0% of their capacity, 289 mm of wire. After repair on the global
routes setup was +0.2 ps and hold +10.1 ps. Detailed routing fell from 4,978 to 3
markers in its first eight iterations and kept those 3 through the rest, 57 minutes
on eight threads. The 3 are "Rect Only" on M5 at the ``clk`` pin, where the pin meets
the die's south edge. They stand in ``signoff/pending``.
