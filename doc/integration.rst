Integration notes
=================

These notes are for the team that places Bagual-CPE in the receiver chip. The block
is delivered as the top level ``bagual_cpe`` with its four ``subcarrier_cpe``
partitions already hardened inside it.

Views
-----

``make views`` is planned to write, for each level, the GDS, the LEF abstract, a
Liberty file for each corner, the Verilog netlist, the SPEF and the SDC of each mode.
Until the routed databases exist, only the partition's abstract is built
(``make abstract-subcarrier_cpe``), from the placed partition, with each corner's
Liberty written in a session of its own and from an SDC without a driving cell, so
that the fast view keeps the fast clock-to-output.

Placement in the chip
---------------------

* The symbol inputs of subcarrier s are on the west edge beside partition s, its
  outputs on the east edge beside the same partition. ``u_sc0`` is at the north end.
* The ring ports are at the north end of the east column, and ``clk``, ``rst_n`` and
  the test ports at its south end.
* The block routes signals on M1 to M7. M8 and M9 carry power only, as a mesh over
  the whole die that expects VDD and VSS bumps on a 50 um checkerboard.

Clocks and resets
-----------------

* ``clk`` (1.125 GHz) and ``ring_clk`` (100 MHz) are asynchronous. Every crossing
  between them is synchronized inside the block, and the SDC bounds each one with
  ``set_max_delay -ignore_clock_latency`` and no hold check.
* ``rst_n`` and ``ring_rst_n`` are synchronized inside the block. Either may be
  asserted alone. The interface document gives what each does.
* ``test_mode`` is static. At 1 both clock trees run from ``scan_clk``.

Port timing
-----------

The symbol ports are budgeted at 400 ps of input delay and 355 ps of output delay
against ``clk``, and the ring ports at 5 ns each way against ``ring_clk``. Every input
is timed as driven by ``BUFx2_ASAP7_75t_L`` and every output as loading 4 fF.

Power
-----

The IR-drop limit of 3% at 1.25 times the power-virus power is shared out between
the levels, since their drops add. A partition may drop 1.0% from its M7 pins, and the
top 1.4% from the bumps to every cell and partition pin. Both figures are at the virus
power itself, which is 2.4% in all.

Bring-up
--------

1. Release ``ring_rst_n`` and ``rst_n``. ``sc{s}_in_ready`` stays 0 until the core has
   loaded its copy of the configuration.
2. Write ``HEADER_LO`` and ``HEADER_HI`` with the frame header, ``FREQ_INIT`` with a
   starting frequency if one is known, and ``ACQ`` and ``MATCH`` if the reset values
   don't suit.
3. Write ``CTRL`` with ``enable`` and ``match_enable`` (and ``track_enable`` to keep
   tracking). ``STATE`` shows the acquisition, and ``FREQ`` the word in force.
4. A memory test is started by writing 1 to ``BIST_CTRL``. It discards the symbols in
   flight, and the estimator starts again from ``IDLE`` afterwards.
