Integration notes
=================

Bagual-CPE is delivered to chip integration as one hard macro, the top level
``bagual_cpe``, with its four ``subcarrier_cpe`` partitions already placed and routed
inside it. A partition carries one subcarrier from the equalizer on the west edge to
the east edge. The top adds the shared frequency estimator, the configuration ring
station and the memory BIST controller. These notes give what the chip needs to place,
power, clock, time and test the block. The ports and registers are specified in the
interface document (*Bagual-CPE interface*), and the arithmetic and physical plan in
the specification (*Bagual-CPE specification*).

Outlines
--------

The outlines are frozen.

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - area
     - signal layers
     - supply pins
   * - ``subcarrier_cpe``
     - 187.164 x 47.52 um
     - 8,894.0 um2
     - M1 to M6
     - VDD and VSS straps on M7
   * - ``bagual_cpe``
     - 286.416 x 220.32 um
     - 63,103.2 um2
     - M1 to M7
     - VDD and VSS straps on M9

The top routes no signal on M8 or M9, which carry its power mesh. Inside the top the
partitions stand in R0 with their south-west corners at x = 21.168 um and
y = 170.64 um (``u_sc0``), 114.48 um (``u_sc1``), 58.32 um (``u_sc2``) and 2.16 um
(``u_sc3``). The channels between them are 8.64 um. The east column from
x = 208.332 um holds the top's logic and its five SRAM macros.

Pins
----

Every signal pin of the partition is on M4. The pin places are set by the flow's
settings for each level and were read back from the final DEF.

.. list-table::
   :header-rows: 1

   * - partition pins
     - edge
     - layer
     - place along the edge (from the south-west corner)
   * - ``in_valid``, ``in_data``, ``in_ready``
     - west
     - M4
     - 15.13 to 27.52 um
   * - ``out_valid``, ``out_data``, ``out_ready``
     - east
     - M4
     - 24.83 to 37.21 um, the upper half
   * - ``clk``
     - east
     - M4
     - 23.77 um, mid-height
   * - ``rst_n``, ``scan_*``, ``rp_*``, ``freq_*``, ``quad_*``, ``cfg_*``, ``sts_*``,
       ``bist_*``
     - east
     - M4
     - 12.64 to 22.72 um, the lower half

The top's symbol pins stand beside their partition, on M4 and M6. The ring is at the
north end of the east column and the clock, reset and test pins at its south end.

.. list-table::
   :header-rows: 1

   * - top pins
     - edge
     - layer
     - place along the edge
   * - ``sc{s}_in_valid``, ``sc{s}_in_data``, ``sc{s}_in_ready``
     - west
     - M4, M6
     - within the height of ``u_sc{s}``
   * - ``sc{s}_out_valid``, ``sc{s}_out_data``, ``sc{s}_out_ready``
     - east
     - M4, M6
     - 24.72 to 38.88 um above the south edge of ``u_sc{s}``, between two macros
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - north
     - M7
     - x = 220.88 to 223.31 um
   * - ``rst_n``, ``test_mode``, ``scan_clk``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - x = 220.76 to 222.59 um
   * - ``clk``
     - south
     - M5
     - x = 249.47 um, the column's centre line

Port budgets
------------

Delays count from the mean clock arrival at the registers once the tree is built, as
in the sign-off configuration. Every input is timed as driven by ``BUFx2_ASAP7_75t_L``
and every output as loading 4 fF. Minimum delays are 0 throughout. The chip must meet
these figures from its own side of each pin.

.. list-table:: Top ``bagual_cpe``
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input delay
     - output delay
   * - ``sc{s}_in_valid``, ``sc{s}_in_data``, ``sc{s}_out_ready``
     - ``func``
     - ``clk``
     - 400 ps
     -
   * - ``sc{s}_in_ready``, ``sc{s}_out_valid``, ``sc{s}_out_data``
     - ``func``
     - ``clk``
     -
     - 355 ps
   * - ``ring_in_valid``, ``ring_in_data``
     - ``func``
     - ``ring_clk``
     - 5 ns
     -
   * - ``ring_out_valid``, ``ring_out_data``
     - ``func``
     - ``ring_clk``
     -
     - 5 ns
   * - ``scan_in``, ``scan_out``
     - ``func``
     - ``clk``
     - 400 ps
     - 355 ps
   * - ``scan_in``, ``scan_out``
     - ``shift``
     - ``scan_clk``
     - 5 ns
     - 5 ns
   * - ``sc{s}_*``
     - ``shift``
     - ``scan_clk``
     - 400 ps
     - 355 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``shift``
     - ``scan_clk``
     - 0 to 4.60 ns
     - 0.40 to 5.0 ns

In ``shift`` the ring ports count from the ring's own tree, which ``scan_clk`` reaches
up to 400 ps before the core registers that set the mean arrival. The figures in the
last row are the ring's half period narrowed by those 400 ps, against the mean. The
functional ports reach only deselected scan mux inputs in ``shift``, so their figures
there serve only the hold checks. ``rst_n`` and ``ring_rst_n`` are asynchronous and
have no budget. Their path to the first stage of the reset synchronizer is bounded to
one core period.

A partition used on its own has these budgets. They are derived from the top's in the
constraints document (*Bagual-CPE constraints*, Partition port budgets) and assume
the top's register stages next to the east pins.

.. list-table:: Partition ``subcarrier_cpe``
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - ``in_valid``, ``in_data`` (in), ``in_ready`` (out)
     - 470 ps
     - 430 ps
   * - ``out_ready`` (in), ``out_valid``, ``out_data`` (out)
     - 480 ps
     - 480 ps
   * - ``rst_n``, ``bist_mode``, ``freq_word``, ``freq_load``, ``freq_restart`` (in)
     - 110 ps
     -
   * - ``freq_busy``, ``rp_valid``, ``rp_data``, ``rp_epoch`` (out)
     -
     - 60 ps
   * - ``quad_*``, ``cfg_*``, ``bist_write``, ``bist_read``, ``bist_address``,
       ``bist_data`` (in)
     - 260 ps
     -
   * - ``sts_phase_x``, ``sts_phase_y``, ``bist_fail`` (out)
     -
     - 220 ps
   * - ``scan_in`` (in), ``scan_out`` (out) in ``func``
     - 480 ps
     - 480 ps
   * - ``scan_in`` (in), ``scan_out`` (out) in ``shift``
     - 5.2 ns
     - 5.2 ns

In ``func`` the partition is timed on ``clk`` and in ``shift`` on ``scan_clk`` at its
``clk`` pin, and every port other than the scan ports keeps its functional figure in
``shift``. ``scan_en`` is held by case analysis in both modes (0 and 1).

Symbol links
~~~~~~~~~~~~

Both symbol links of every subcarrier are valid/ready. A word moves in a cycle in
which valid and ready are both 1, and throughput is one word a cycle on both links.
The block may wait for ``sc{s}_out_ready``, and the receiver may wait for
``sc{s}_out_valid`` before it raises ``sc{s}_out_ready``.

* ``sc{s}_in_ready`` is the partition's ``in_ready``, which comes from a register,
  gated by the top's registered copy of the configuration-loaded flag. The partition's
  ``in_ready`` is 1 in a cycle exactly when at most one accepted word waits to enter
  the pipeline, so it falls only when the output stalls.
* The pipeline is stalled in a cycle exactly when ``out_valid`` was 1 and
  ``out_ready`` was 0 in the cycle before.
* While ``sc{s}_out_valid`` is 1 and ``sc{s}_out_ready`` is 0, ``sc{s}_out_valid``
  stays 1 and ``sc{s}_out_data`` holds. ``sc{s}_out_valid`` falls only after a
  transfer, or in reset or a memory test.
* While ``sc{s}_out_valid`` is 0, ``sc{s}_out_data`` shows the last word delivered. It
  is undefined after a reset until the first word.
* ``sc{s}_in_ready`` and ``sc{s}_out_valid`` are 0 while the core is in reset and
  during a memory test. ``sc{s}_in_ready`` also stays 0 after either until the core
  has loaded its configuration.

A word is delivered 73 advances after it is accepted into an empty input queue, and 74
behind a queued word, where an advance is a cycle in which the output is not stalled.
The limit is 96.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - mode
     - mean insertion delay at the registers, SS / TT / FF
   * - ``clk``
     - ``clk``
     - 888.888 ps (1.125 GHz)
     - ``func``
     - 616 / 462 / 374 ps
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - ``func``
     - 165 / 121 / 95 ps
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns
     - ``shift``
     - 605 / 449 / 360 ps

The insertion delays are the sign-off tool's mean clock arrivals at the registers,
from which the port budgets count, in the last recorded run. Sign-off times the
partitions by their Liberty models, and the top's own registers are balanced to the
partitions' insertion delay. The core
tree reaches each partition's ``clk`` pin about 212 ps after the top's ``clk`` pin at
SS, and the partition's own tree adds a mean of 395 ps (SS), 294 ps (TT) and 237 ps
(FF). On the final clock reports the top's own registers see ``clk`` between 558 and
701 ps at SS and between 338 and 435 ps at FF. The latest are the capture buffers'
clock pins, whose load comes from a typical-only view, so the maxima are estimates.

* Every crossing between ``clk`` and ``ring_clk`` is synchronized inside the block.
  The SDC bounds each one to one core period with ``set_max_delay
  -ignore_clock_latency`` and no hold check. The chip needs no relation between the
  two clocks, but the ring clock period must stay at least about four core periods,
  which 100 MHz meets by a wide margin.
* ``test_mode`` is static. At 1 the two clock muxes give both trees and all four
  partitions ``scan_clk``.
* Clock gates sit in front of the partition pipelines and the top's estimator
  stages. Every gate is open during reset and during a memory test.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring station and its
registers. Both are active low and asynchronous at the pins, and each passes a
two-flop synchronizer in its own domain. Every register reset is synchronous, so
``clk`` must run while ``rst_n`` is 0 and ``ring_clk`` while ``ring_rst_n`` is 0.

* At power-up both resets are asserted with both clocks running and released in
  either order. The core then requests a full copy of the configuration from the ring,
  and ``sc{s}_in_ready`` stays 0 until the copy is done.
* Either reset may be asserted alone, in mid-traffic. ``rst_n`` alone resets the core,
  including its copy of the configuration, which reloads from the ring registers when
  the reset ends. ``ring_rst_n`` alone returns the ring registers to their reset
  values, and the core keeps its copy until the ring writes again.
* Counting the first ``clk`` edge that samples ``rst_n`` low as edge 1,
  ``sc{s}_in_ready`` and ``sc{s}_out_valid`` are 0 from edge 3 on. They stay 0 at least
  until the third edge that samples ``rst_n`` high. Each partition takes its reset one
  core cycle after the top's own logic.
* The ring drops the bytes of the first two ``ring_clk`` cycles with ``ring_rst_n``
  high, and forwards nothing while its synchronized reset is active.

Power
-----

The partition's VDD and VSS pins are its M7 straps. The top joins them from its M8 and
M9 mesh, which covers the whole die with 1.6 um straps at a 6.4 um pitch, and whose M9
straps are the top's VDD and VSS pins. The chip feeds the top from bumps on a 50 um
checkerboard. The bump plan used for sign-off is 6 columns by 4 rows of 25 um landing
pads over the die, centred on it, with columns at x = 18.208 um plus multiples of
50 um and rows at y = 35.16 um plus multiples of 50 um. The south-west bump is VDD,
and VDD and VSS alternate in both directions, 12 bumps each. Each pad feeds the M9
straps of its net under it, and those feed points are the sources of the IR analysis.
A different bump plan needs a new IR run at the top.

The static IR-drop limit is 3% at 1.25 times the power-virus power, which is 2.4% at
the virus power itself because static drop scales with current. The drops of the two
levels add, so the limit is shared out.

.. list-table::
   :header-rows: 1

   * - level
     - share at virus power
     - measured, worse of VDD and VSS
     - virus power
   * - ``subcarrier_cpe``, from its M7 pins
     - 1.0%
     - 0.90% (6.3 mV)
     - 31.0 mW a partition
   * - ``bagual_cpe``, from the bumps to every cell and partition pin
     - 1.4%
     - 1.38% (9.7 mV)
     - 153.1 mW for the whole block
   * - sum
     - 2.4%, which is 3% at 1.25 times the power
     - 2.28%
     -

The figures are from the last recorded sign-off run. They are estimates, because the
SRAM macros count with the specification's power figures (3 mW per 128x64, 4 mW per
256x64 and 2.5 mW per 256x32 macro) in place of a model.

Test
----

The block has full scan with mux-D scan flops and eight chains. For shift and capture
the tester holds ``test_mode`` at 1 for the whole test and clocks ``scan_clk`` at up to
100 MHz, while ``clk`` and ``ring_clk`` are unused. ``scan_en`` is 1 for shift and 0
for capture, and it drives the test enable of every clock gate too.

* ``scan_en`` changes only between the shift and capture phases. The tester leaves a
  gap of at least one ``scan_clk`` period (10 ns) without a clock edge between the
  phases and changes ``scan_en`` within it. Its paths are bounded to 7.1 ns (eight core
  cycles) in the flow and have no hold check, which that gap covers.
* ``scan_in`` is timed at 5 ns of input delay and ``scan_out`` at 5 ns of output delay
  against the mean arrival of ``scan_clk`` at the registers.
* ``SDFHx1`` has only an inverted output, so a chain inverts from ``scan_in`` to
  ``scan_out`` when it holds an odd number of flops. The last shift simulation on the
  final netlists traced chains 0 to 6 with 1,673 flops each, inverting, and chain 7
  with 1,642, not inverting, 13,353 scan flops in all.
* Only ``func`` and ``shift`` are sign-off modes. Capture with ``scan_en`` at 0 on
  ``scan_clk`` is not timed as a mode of its own. The paths between the ring and core
  trees, which ``scan_clk`` reaches about 450 ps apart, are timed for hold only as
  scan paths, so a pattern must not rely on a value captured across them.

Scan chain order
~~~~~~~~~~~~~~~~

At the top the eight scan chains run from ``scan_in`` through ``u_sc0``, ``u_sc1``,
``u_sc2`` and ``u_sc3`` to ``scan_out``. The flow adds the top's own segment in front
of ``u_sc0``. Each chain's top segment holds ring registers first and core registers
after them, so it changes clock tree once. A ``DLLx1`` lockup latch, open while the
launching clock is low, stands at every change of tree: between the ring and core
segments, between the core segment and ``u_sc0``, and between consecutive partitions.
It is clocked by the launching side's tree, so each chain has five of them, 40 in all.
No segment ends on the first stage of a synchronizer.

Memory test
-----------

The memory BIST controller runs on ``clk`` and is started and read through the ring.
It runs March C- with solid backgrounds over all 13 SRAM macros in one pass, the top's
five through their wrappers and each partition's two delay-line macros through its
``bist_*`` port, as the specification's Memory BIST section gives it.

1. Write 1 to ``BIST_CTRL`` (0x1C). The start crosses to the core and is taken only
   when the controller is idle, so a start during a test is ignored and a start while
   the core is in reset is lost.
2. The test holds ``bist_mode`` at 1 for 2,573 core cycles (2.29 us at 1.125 GHz). The
   symbols in flight are discarded, every partition datapath and the estimator are held
   as in reset with the clock gates in front of the macros forced on, and
   ``sc{s}_in_ready`` is 0.
3. Read ``BIST_STATUS`` (0x20) until bit 31 (done) is 1 and bit 30 (running) is 0.
   Bits 12 to 0 are the fail bits of the macros, 1 for a macro that failed.

.. list-table::
   :header-rows: 1

   * - ``BIST_STATUS`` bits
     - macros
   * - 0 to 7
     - delay lines of ``u_sc0`` X, ``u_sc0`` Y, ``u_sc1`` X and so on to ``u_sc3`` Y
       (``fakeregfile_128x64``)
   * - 8, 9
     - capture buffers A and B (``fakeram_256x64``)
   * - 10, 11
     - FFT working memories A and B (``fakeram_256x64``)
   * - 12
     - spectrum accumulator (``fakeram7_256x32``)

After the test the core reloads its configuration as after a reset, and the frequency
controller starts again from ``IDLE``. The results stay in ``BIST_STATUS``.

The test passes in simulation on the final netlists of both levels, started and read
through the ring (``make bist-netlist``). All 13 macros pass, in traffic and with
every ``sc{s}_out_ready`` held low, and a stuck bit planted in a macro of each of the
three kinds fails exactly that macro's bit. The simulation has no gate delays.

Configuration ring
------------------

The ring is byte wide on ``ring_clk`` and daisy-chained through every station of the
chip. A packet is seven consecutive valid bytes, counted from the ring reset.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - operation: 0x01 write, 0x02 read, 0x81 write done, 0x82 read done
   * - 1
     - station address
   * - 2
     - register address
   * - 3 to 6
     - data, least significant byte first

The station's address is 0x2A. It executes a write or read for that address and
forwards it with bit 7 of the operation set, with the register's value in bytes 3 to 6
for a read. Every other packet is forwarded unchanged. A byte leaves ``ring_out_*``
exactly two ``ring_clk`` cycles after it arrived. Bytes 0 and 1 of a packet must
arrive in consecutive cycles, and a packet with a gap between them is forwarded
unchanged and not executed. Other gaps are allowed and forwarded as gaps.

Bring-up
~~~~~~~~

1. Release ``ring_rst_n`` and ``rst_n``. ``sc{s}_in_ready`` stays 0 until the core has
   loaded its copy of the configuration.
2. Write ``HEADER_LO`` and ``HEADER_HI`` with the frame header, ``FREQ_INIT`` with a
   starting frequency if one is known, and ``ACQ`` and ``MATCH`` if the reset values
   don't suit.
3. Write ``CTRL`` with ``enable`` and ``match_enable`` (and ``track_enable`` to keep
   tracking). ``STATE`` shows the acquisition, and ``FREQ`` the word in force.

A write reaches the core about two ring cycles and two core cycles after its byte 6
arrived.

Views
-----

``make views`` writes the hand-off views of both levels into ``build/views/LEVEL/``
from the final databases. The top's netlist instantiates ``subcarrier_cpe`` four
times, and its layout holds the partition's layout, so the partition's netlist, SPEF
and models serve each of ``u_sc0`` to ``u_sc3``.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - estimate
   * - ``LEVEL.gds``
     - layout, with the kit's cells as instances of the kit's layouts and, at the top,
       the partition's layout merged
     - no, but the kit has no layout for the SRAM macros, which stay empty cells
   * - ``LEVEL.lef``
     - abstract with pins, outline and obstructions, from the slow corner's session
     - no
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing models of the functional mode, each corner written in a session of its
       own and from the functional SDC without ``set_driving_cell``
     - the partition's no, the top's yes (below)
   * - ``views.sdc``
     - that SDC, as the models were written from it
     - no
   * - ``LEVEL.v``
     - netlist without fill, decap and tap cells
     - no
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - extracted parasitics for each timing corner
     - no
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - sign-off constraints of each mode, in ps and fF
     - no

* The kit's three SRAM macros (``fakeregfile_128x64`` in the partition,
  ``fakeram_256x64`` and ``fakeram7_256x32`` at the top) have only a typical Liberty
  view, which the flow reads at every corner with a 10% derate on the macros' own
  delays. No arc of the timing models passes through a macro, since every port is
  registered away from them. We checked this by writing both SS models again with the
  macro derates at 50% early and 200% late, and both came out byte for byte the same.
  Figures that do rest on these views are estimates: the sign-off slack of the paths
  through the macros, the clock latency at their clock pins, and the IR drop, which
  counts the specification's SRAM power.
* The top's models rest on the partition's models, which are abstracts, so they are
  estimates. The top's setup path into ``u_sc1``'s ``out_ready`` reads 1.2 ps short
  with the partition's model and 22.8 ps short in flat timing across both netlists.
* The kit has one extraction model, so the three SPEF files of a level hold the same
  extraction under each corner's name. They match the parasitics of the sign-off runs.
* The SDC files take their port references from the sign-off tool's ``sdc.tcl``
  (``at_mean_arrival``), which must be on the path where they are read.
* The chip reads the top as a macro from ``bagual_cpe.lef`` and its Liberty, or flat
  from the netlists and the SPEF of both levels, with the partition's SPEF read once
  for each of ``u_sc0`` to ``u_sc3``.

Open items
----------

The block is not signed off. The table lists each row of the sign-off pending list.
Its figures are from the last recorded sign-off run, recorded as ``subcarrier_cpe``
and ``bagual_cpe`` in the sign-off figures of the run records, and will be refreshed
after the next full run.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - ``subcarrier_cpe``, setup at SS in ``func``
     - 1.6 ps short at 1 of 2,577 endpoints, from ``in_valid`` to the input queue's clock
       gate enable
   * - ``bagual_cpe``, setup at SS in ``func``
     - 1.2 ps short at 1 of 4,862 endpoints, from ``sc1_out_ready`` to ``u_sc1``'s
       output-stage clock gate enable. Flat timing reads the same path 22.8 ps short.
   * - ``bagual_cpe``, equivalence of the macros' inputs
     - 32 of 1,119 partition inputs compared as direct links, the ``scan_in`` pins that
       the lockup latches feed after synthesis
   * - ``bagual_cpe``, RTL comparison of the macros' inputs
     - the same 32 ``scan_in`` pins
   * - ``bagual_cpe``, RTL comparison of the registers
     - 26 registers behind the partitions' outputs undecided. Equivalence proves them
       against the synthesized netlist.
   * - ``bagual_cpe``, levels
     - open while the partition's own run is open
