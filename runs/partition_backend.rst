Partition back end through make
================================

The partition ``subcarrier_cpe`` from synthesis to GDS and views, by
``make views-subcarrier_cpe THREADS=8``, on the RTL and scripts of the freeze commit.
It replaces the development run of ``partition_route.rst``.

What changed against the development run
----------------------------------------

* The core is 3,446 sites wide instead of 3,742. The development run grew only 5% from
  the scan netlist, to 4,523.4 um2 with tree, repair and taps, which filled the old
  core to 51.3%. The new core puts that area at 56%.
* A dense M7 strap set covers the whole width. Sign-off's IR check on the development
  database read 1.43% on VDD and 1.77% on VSS against the partition's 1.0%, with the
  worst node between the delay-line macros, where no dense strap ran.
* The flow reads ``constraints/subcarrier_cpe.flow.sdc``, the functional constraints
  with ``scan_en`` free, so repair buffers its 2,400 loads. Before, the net had a
  slew of about 100 ns.
* Detailed routing runs on eight threads, pinned.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - floorplan
     - 35,177
     - 0.544
     - -850.0
     - -10.5
     - scan_en still unbuffered, ideal clocks
   * - global_place
     - 34,612
     - 0.537
     - -158.0
     - -0.4
     - density overflow 0.10, 1.57% of global-route tiles over
   * - place
     - 34,628
     - 0.537
     - +4.0
     - -0.3
     - ideal clocks
   * - cts
     - 36,504
     - 0.562
     - 0.0
     - +8.1
     - 462 clock buffers, 100 delay buffers in five rounds
   * - route
     - 36,712
     - 0.564
     - +9.3
     - +6.7
     - extracted; global route -0.9 and +7.5; no router violation
   * - eco
     - 36,712
     - 0.564
     - +9.3
     - +5.2
     - nothing below zero, so no cell changed
   * - final
     - 36,712 and 39,533 fill
     - 0.564 without fill
     - +9.3
     - +5.2
     - extracted, clock latency 349 to 449 ps at SS

Utilization counts cells, taps and clock and repair buffers over the core less the
two macros. Setup is at SS and hold at FF, from the flow's own extraction.

Clock tree
----------

Six taps at 26.58 um on the centre line, local trees below them, and 100 delay
buffers that brought the groups' mean latencies to within 11.7 ps of the latest
(420.1 ps at SS). The view's latest clock tree path is 420.0 ps at SS, which the
top's tree balances its registers to.

Routing
-------

Detailed routing took six iterations (5,054, 988, 479, 22, 1 and then no violations) in
43 minutes on eight threads, while the top placed beside it on four. Wire length is
172 mm. The worst setup paths after routing run
from the output NCO's slot index to the derotators' sine and cosine registers
(+9.3 ps) and through the lanes' moment multipliers (+14.4 ps).

ECO
---

The first ECO round used margins of 5 ps for setup and 8 ps for hold. It put 29 hold
buffers in, and the router stopped 14 minutes into its sweep on a scan enable pin that
had lost its access point (DRT-1231). A second try that also rerouted the nets of
every cell within 1 um of a change stopped on the same pin. The stage now repairs only
endpoints below zero, and on this database found none. Hold at FF is therefore
+5.2 ps on the flow's extraction, with no margin held back for the difference to flat
timing.
