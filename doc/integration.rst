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

In ``shift`` the ring ports count from the mean arrival like the others, since the
ring's tree is balanced to the core's. The figures in the last row are the ring's half
period narrowed by the 400 ps that the trees stood apart before that balance. The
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
     - 250 ps
   * - ``scan_in`` (in), ``scan_out`` (out) in ``shift``
     - 5.4 ns
     - 4.7 ns

In ``func`` the partition is timed on ``clk`` and in ``shift`` on ``scan_clk`` at its
``clk`` pin, and every port other than the scan ports keeps its functional figure in
``shift``. ``scan_en`` is held by case analysis in both modes (0 and 1).

* ``scan_out`` leaves each chain's end latch, which opens at the falling edge. In
  ``func`` neither side of the link is timed, and the 250 ps leave up to 170 ps for the
  latch and its port buffer after that half period. In ``shift`` the two scan budgets
  split the period at 5.3 ns, by which the latch has left its pin.
* Every data input pin of the partition carries a ``max_transition`` of 40 ps in its
  views. The top must meet it, and sign-off checks it.
* No symbol port reaches a clock gate's enable. ``rst_n`` and ``bist_mode`` reach the
  gates' reset term in the same cycle, so the top drives them from registers next to
  the partition pins, within 110 ps.

Symbol links
~~~~~~~~~~~~

Both symbol links of every subcarrier are valid/ready. A word moves in a cycle in
which valid and ready are both 1, and throughput is one word a cycle on both links.
The block may wait for ``sc{s}_out_ready``, and the receiver may wait for
``sc{s}_out_valid`` before it raises ``sc{s}_out_ready``.

At the partition's pins ``in_valid`` and ``in_data`` enter registers at the west
edge. ``out_ready`` reaches only the control registers of a two-entry output queue,
and ``out_data`` is a 2:1 select of the queue's two registers by a registered pointer.

* ``sc{s}_in_ready`` is the partition's ``in_ready``, which comes from a register,
  gated by the top's registered copy of the configuration-loaded flag. The partition's
  ``in_ready`` is 1 in a cycle exactly when at most one accepted word waits to enter
  the pipeline, in the pin register or the input queue. It falls only in the cycle
  after a stalled cycle.
* The pipeline is stalled in a cycle exactly when ``out_valid`` was 1 and
  ``out_ready`` was 0 in the cycle before.
* While ``sc{s}_out_valid`` is 1 and ``sc{s}_out_ready`` is 0, ``sc{s}_out_valid``
  stays 1 and ``sc{s}_out_data`` holds. ``sc{s}_out_valid`` falls only after a
  transfer, or in reset or a memory test.
* While ``sc{s}_out_valid`` is 0, ``sc{s}_out_data`` shows the last word delivered. It
  is undefined after a reset until the first word.
* ``sc{s}_in_ready`` and ``sc{s}_out_valid`` are 0 while the core is in reset and
  during a memory test. ``sc{s}_in_ready`` also stays 0 after either until the core
  has loaded its configuration. With the ring out of reset that takes at most three
  ring cycles and eight core cycles after a reset (see Resets), and three ring cycles
  and five core cycles after a memory test.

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
     - 580.0 / 429.8 / 342.6 ps
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - ``func``
     - 629.3 / 454.0 / 350.7 ps
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns
     - ``shift``
     - 631.3 / 462.1 / 364.0 ps

The insertion delays are the sign-off tool's mean clock arrivals at the top's
registers, from which the port budgets count, in the release run (``make signoff`` at
commit 1906959). The ring's tree is balanced to the core's by a chain of delay buffers
behind its clock mux. Sign-off times the partitions by their Liberty views. Each view comes
with the mean late latency of the partition's registers behind its ``clk`` pin
(402.8 ps in the slow view), and the top's own registers are balanced to it, so that
the port budgets of both levels count from the same edge.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off's mean arrival at the registers, SS / TT / FF
     - final clock report, SS
     - final clock report, FF
   * - ``subcarrier_cpe``, from its ``clk`` pin
     - 384.5 / 286.7 / 230.7 ps
     - 345.1 to 435.1 ps
     - 202.3 to 264.3 ps
   * - ``bagual_cpe``, own registers from its ``clk`` pin
     - 580.0 / 429.8 / 342.6 ps
     - 506.8 to 651.9 ps
     - 302.4 to 383.4 ps

The clock report figures are the flow's earliest and latest clock latency over the
level's registers.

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
  until the third edge that samples ``rst_n`` high. With the ring out of reset for
  three ring cycles or more, ``sc{s}_in_ready`` rises at most three ring cycles and
  eight core cycles after the first edge that samples ``rst_n`` high (41 core cycles at
  the rated clocks), also with a ring write in flight. Each partition takes its reset
  one core cycle after the top's own logic.
* The ring drops the bytes of the first two ``ring_clk`` cycles with ``ring_rst_n``
  high, and forwards nothing while its synchronized reset is active.

Power
-----

The partition's VDD and VSS pins are its M7 straps. The top joins them from its M8 and
M9 mesh, which covers the whole die with 2.0 um straps at a 6.4 um pitch (62% of its
area), and whose M9 straps are the top's VDD and VSS pins. The chip feeds the top from
bumps on a 50 um checkerboard. The bump plan used for sign-off is 6 columns by 4 rows of
25 um landing pads over the die, centred on it, with columns at x = 18.208 um plus
multiples of 50 um and rows at y = 35.16 um plus multiples of 50 um. The south-west bump
is VDD, and VDD and VSS alternate in both directions, 12 bumps each. Each pad feeds the
M9 straps of its net under it, and those feed points are the sources of the IR analysis.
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
     - 0.80% (5.6 mV)
     - 31.4 mW a partition
   * - ``bagual_cpe``, from the bumps to every cell and partition pin
     - 1.4%
     - 1.13% (7.9 mV)
     - 155.4 mW for the whole block
   * - sum
     - 2.4%, which is 3% at 1.25 times the power
     - 1.93%
     -

The virus power splits as below, in mW. Leakage is 0.04 mW at each level and counts
within the groups.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - sequential
     - combinational
     - macros
     - total
   * - ``subcarrier_cpe``
     - 3.8
     - 5.1
     - 16.3
     - 6.2, its two SRAMs
     - 31.4
   * - ``bagual_cpe``
     - 3.5
     - 3.3
     - 4.3
     - 144.3, its five SRAMs and the four partitions
     - 155.4

The top's own logic thus takes about 11.1 mW. The figures are from ``make signoff`` at
commit 1906959, whose top IR run fed the grid at the bump feed points above (48 for VDD
and 46 for VSS). They are estimates, because the SRAM macros count with the
specification's power figures (3 mW per 128x64, 4 mW per 256x64 and 2.5 mW per 256x32
macro) in place of a model.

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
  ``scan_out`` when it holds an odd number of flops. The shift simulation on the
  partition's final netlist (``scripts/scan_shift.py``) traced chains 0 to 6 with 317
  flops each and chain 7 with 313, each ending in its latch and inverting, 2,532 scan
  flops in all. The shift simulation of the whole block on the same databases gave no
  result, so the top's chain lengths are not given here.
* Only ``func`` and ``shift`` are sign-off modes. Capture with ``scan_en`` at 0 on
  ``scan_clk`` is not timed as a mode of its own. The paths between the ring and core
  trees, which the clock tree stage balances to within a few ps, are timed for hold only as
  scan paths, so a pattern must not rely on a value captured across them.

Scan chain order
~~~~~~~~~~~~~~~~

At the top each scan chain runs from ``scan_in[c]`` straight into ``u_sc0``'s
``scan_in[c]``, through ``u_sc0``, ``u_sc1``, ``u_sc2`` and ``u_sc3`` as the RTL links
them, and then through the top's own segment to ``scan_out[c]``. A ``DLLx1`` lockup
latch, open while its clock is low, stands wherever a chain leaves a clock tree and is
clocked by that tree.

* Each partition ends each of its eight chains in a latch on its own tree
  (``scan_lockup_<c>_0``) just ahead of ``scan_out``. The next partition or the top's
  first register takes the pin directly.
* The top's segment holds ring registers first and core registers after them, with
  one latch on the ring's tree between the two. ``scan_out[c]`` leaves a core register.

Each chain so has five latches, 40 in all, 32 of them in the partitions. No segment
ends on the first stage of a synchronizer. The shift budgets of the partition's scan
pins are in the partition's table above.

Memory test
-----------

The memory BIST controller runs on ``clk`` and is started and read through the ring.
It runs March C- with solid backgrounds over all 13 SRAM macros in one pass, the top's
five through their wrappers and each partition's two delay-line macros through its
``bist_*`` port, as the specification's Memory BIST section gives it.

1. Write 1 to ``BIST_CTRL`` (0x1C). The start crosses to the core and is taken only
   when the controller is idle, so a start during a test is ignored. A start is lost
   when its toggle flips, two ring edges after the edge that takes byte 6, while the
   core is in reset or before the fourth ``clk`` edge that samples ``rst_n`` high.
   ``BIST_STATUS`` then reads 0, and software writes the start again.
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

In the full run sign-off's gate-level simulation passed the top bench's two memory
tests on the synthesized and final netlists, started and read through the ring. All
13 macros pass in the clean test, and with faults planted in both of ``u_sc2``'s delay
lines exactly their two bits fail (0x30). ``make bist-netlist`` runs the test on the
final netlists without gate delays, in traffic and with every ``sc{s}_out_ready`` held
low, and with a stuck column planted in each of the 13 macros, one macro a run. One
clean run holds every ``sc{s}_out_ready`` low from reset while symbols are offered, so
every output holds a refused word when the test begins. The check fails when a planted
column is missed or shows on another macro, and when a macro has no planted run of its
own. The figures below come from one run of ``scripts/bist_netlist.py`` on the
development databases, not on those of the full run. In them the top's final netlist
is older than the partition's.

.. list-table::
   :header-rows: 1

   * - runs
     - result
     - time each
   * - Verilator build of both final netlists
     - 116 cell types
     - 295 s
   * - memory test in traffic (``bist``), from zeros, ones and a random start
     - pass, 4 tests each, all 13 macros pass
     - 5 s
   * - ``out_ready`` low from reset, from zeros, ones and a random start
     - pass, all 13 macros pass
     - 1 s
   * - ``out_ready`` low from reset with symbols offered, a word held in every output
     - pass, all 13 macros pass
     - 1 s
   * - unknown inputs in Icarus
     - pass, all 13 macros pass
     - 104 s
   * - a stuck column in each of the 13 macros, one a run
     - pass, each fails exactly its own macro
     - 1 s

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
     - yes (below)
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

* Every model takes its setup values and late arcs at a 40 ps input slew, the
  partition's limit on its data inputs, and its hold values and the early arcs of its
  combinational paths at a sharp edge. Every data input pin carries
  ``max_transition`` 40 ps.
* Each corner's session also writes ``LEVEL_CORNER.clock``, the level's mean late
  register latency. The top balances its own registers to the partition's, 402.8 ps at
  SS. ``make views`` copies the top's files into ``build/views/bagual_cpe/``, and the
  partition's stay with its flow views in ``build/subcarrier_cpe/views/``.
* ``write_timing_model`` takes no derate, so each check value gets the difference
  between its pin's worst check slack without and with the derates, over that pin's
  own paths (constraints document, Derates on the check values).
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
  estimates. The top's timing on the partition's views and flat timing across both
  netlists still differ at the partition pins (Open items). Flat timing is the check
  for the paths out of the partitions.
* The kit has one extraction model, so the three SPEF files of a level hold the same
  extraction under each corner's name. They match the parasitics of the sign-off runs.
* The SDC files take their port references from the sign-off tool's ``sdc.tcl``
  (``at_mean_arrival``), which must be on the path where they are read.
* The chip reads the top as a macro from ``bagual_cpe.lef`` and its Liberty, or flat
  from the netlists and the SPEF of both levels, with the partition's SPEF read once
  for each of ``u_sc0`` to ``u_sc3``.

Timing models at the partition pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off and the chip time the partitions by their Liberty models, so at
every pin, corner and mode a model must read no better than flat timing across both
netlists. ``flow/abstract.tcl`` builds each model in these steps.

* ``write_timing_model`` keeps one arc per output and related pin, from the latest
  path. On ``out_data`` the shortest path (entry register through the 2:1 mux) is up
  to 170 ps shorter than the longest (select register through its buffer tree), which
  such a model hides at hold. Every clocked and combinational output arc therefore gets
  a second timing group, shifted to the earliest path, rise and fall apart, with its
  transition shifted to that path's slew. The pin's own driver is the last stage of
  both paths, so the load dependence is kept. The top then takes the late arc for setup
  and the early one for hold.
* OpenSTA keeps only one of two timing groups with the same pins and type, so the pair
  carries the conditions ``clk`` and ``!clk`` (or those of its input, for a
  combinational arc). No mode holds these pins constant.
* The model is written before any timing update of the session. A wire reduction made
  with the SDC's 4 fF port load stays cached otherwise, and the model counted that
  load twice (5.6 ps on ``out_data[86]`` at FF).
* The input pins' setup and hold values come from the longest and the shortest
  internal path, as ``write_timing_model`` computes them. Every model is written at
  the 40 ps boundary slew for its setup values and late arcs, and a second model at a
  sharp edge gives its hold values. At the sharp edge, ``in_data`` setup read up to
  1.5 ps better than flat timing at FF, and at the boundary slew ``in_ready`` hold
  through ``rst_n`` read up to 2.1 ps better at SS.
* The early twin of a combinational arc is measured at a sharp edge and its late arc
  at the boundary slew, each from its own input. The four such arcs are listed in the
  constraints document (Combinational arcs).
* Each check value gets its own pin's derate correction, the difference between the
  pin's worst check slack without and with the derates, for its check and data edge.
* A model's output pin carries its own internal net's capacitance (5.6332 fF at
  ``sts_phase_x[5]``, which is that net's total in the SPEF), and its tables already
  hold that net, so the top counts it twice. That errs on the safe side at setup, but
  the early arc's slew came out 57 ps against 39 ps flat, and the top's next gate read
  1.4 ps late at hold. The early twin reads its tables one pin capacitance lower.
* The functional constraints disable the scan input checks, so the models had no
  check at ``scan_in``, and the top's sign-off left each chain's entry into a
  partition untimed in ``shift``. A third model is written with them enabled, and its
  ``scan_in`` checks join the view under ``when : "scan_en"``, which the top's shift
  mode sets and its functional mode clears. Their hold values come from a sharp edge
  and their setup values from the boundary slew. At the boundary slew ``scan_in`` hold
  read up to 9.9 ps better than flat timing at SS.
* What the models still read better than flat timing after these steps is added back
  as a stated margin on the late arcs of six output groups, 4 to 9 ps (``STATED
  MARGINS`` in ``flow/abstract.tcl``, constraints document, Stated margins). No input
  check and no output hold needs one. The typical model takes the slow corner's
  margins, since flat timing runs at SS and FF only.
* A pin model drives the top's wire as if from the pin's output buffer itself. In the
  run at ``e5059b8`` the buffer of ``u_sc3/sts_phase_x[7]`` stood 31.5 um and 687 ohm
  of partition wire from its pin, which gave 32.7 ps of wire delay to the top's gate
  against 47.2 ps flat, and the model read that pin 1.0 ps better than flat timing at
  FF past a status margin raised from 9 to 13 ps for it. The partition's placement now
  puts every output buffer at its pin (constraints document, Output port buffers).
  The top does the same since release 1.2.1, for the chip that reads the top's own
  models.
* ``scan_in`` hold, traced at ``u_sc0/scan_in[6]`` in shift at SS on the databases of
  ``e5059b8``, read 0.62 ps better on the models: the top's last buffer drives the
  model's pin capacitance as one lump, where flat timing sees it behind the
  partition's wire (0.29 ps); the derate correction counts the registers' mean
  latency, not this register's, and leaves out the library hold time (0.25 ps); and
  the ``clk`` pin's own wire (0.10 ps). The first two move with each register's latency
  against the mean, so the residues move between partition builds: on the trial build
  with the output buffers at their pins, the configuration inputs' hold residue moved
  from -0.3 to +1.1 ps at SS and ``scan_in``'s from +0.7 to +1.3 ps. The hold values
  are now taken at a sharp edge with each pin's own derate correction, and on the
  release databases ``scan_in`` hold reads at least 10.5 ps worse on the models than
  flat timing, with no margin.

``scripts/boundary_agreement.py`` compares both readings pin by pin in every mode
and corner that flat timing runs. It fails when a model reads better than flat timing
by more than 0.2 ps (the rounding of the tables) at any pin, or leaves a check out that
flat timing makes.

Flat timing (``scripts/flat_sta.tcl``) runs each mode and corner in a ``sta`` session
of its own, side by side, with the netlists of both levels and the SPEF of each, and
again on the partition models, as the top's sign-off reads them. Three of its
readings were wrong before this pass.

* A pin's slack was the slack property of its load. With clock reconvergence
  pessimism removal on, that property takes the credit of another launch, by a
  different amount in each session. At ``u_sc1/sts_phase_x[7]`` it read the models
  8.2 ps better at setup at FF, where the worst path through the pin reads them
  6.1 ps worse (669.94 ps flat, 663.81 ps on the models). A pin's slack is now the
  worst path through it.
* On the models, each model's ``clk`` pin counted as a register in the mean arrival
  that the port budgets count from, which moved it 0.26 ps early and chose another
  reference register than flat timing did. Both sessions now take the mean over the
  top's own registers, as sign-off does.
* In ``shift`` both sessions left the registers behind the clock gates unclocked, as
  the flow's ECO session did (``doc/constraints.rst``, Hold in ``shift``), and the
  ring inputs read -13.2 ps where sign-off reads -24.2 ps. The gates' ``SE`` is now held
  at 0, and the chains' entries into the partitions are timed, 224 checks that the
  first models did not have.

With the models rewritten by the fifth pass, the check passed on the databases of
``make signoff`` at ``1906959`` and failed at 5 pin checks on those of ``e5059b8``
(``u_sc3/sts_phase_x[7]`` setup at FF by 1.0 ps, ``u_sc0/scan_in[3]`` and ``[6]`` hold
by up to 0.7 ps). Both are gone in ``make signoff`` at ``85ba775``, the run of release
1.2, with the output buffers at their pins and the input hold margins' 3 ps spread.
That run fails it at 6 other pin checks (pending list): ``in_ready`` hold at SS in
``func`` and ``shift``, by 2.1 ps at ``u_sc2``, 1.9 ps at ``u_sc0`` and 0.8 ps at
``u_sc3``, where the hold slack is about 330 ps.

* The worst hold path at ``u_sc0`` and ``u_sc2/in_ready`` runs from the top's
  ``partition_rst_n`` register through the partition's combinational arc from ``rst_n``
  to ``in_ready``, to the top's output. The models' combinational arcs have tables
  indexed by the output load only, and the slow model is written at the 40 ps boundary
  slew at every data input, so its early arc keeps the partition's first buffer behind
  a 40 ps edge. The top brings 24.9 ps to ``u_sc2/rst_n``: through the partition the
  models read 206.80 ps and flat timing 204.54 ps, after derate. The top's driver also
  sees the model's pin capacitance as one lump (0.14 fF more, 0.7 ps). The boundary slew
  errs on the safe side for setup, and on the unsafe side for hold values and a
  combinational arc's early delay. Every model now takes both at a sharp edge. On the
  same databases the path then reads 195.54 ps through the partition on the models
  and 321.01 ps of slack, against 329.92 ps flat, 8.9 ps worse (run record of the
  seventh pass).

The table gives the models' slack minus flat slack (positive where the models read
better), lowest to highest over ``func`` and ``shift``, from the own checks of ``make
signoff`` at ``85ba775``, with the models of release 1.2. The models of release 1.2.1
read no pin better (constraints document, Stated margins).

.. list-table::
   :header-rows: 1

   * - pin group
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - ``in_data``
     - -14.9 to -9.1 ps
     - -25.7 to -19.7 ps
     - -10.6 to -6.9 ps
     - -11.4 to -8.5 ps
   * - ``in_valid``
     - -10.9 to -10.3 ps
     - -21.1 to -20.0 ps
     - -7.5 to -7.2 ps
     - -10.2 to -9.5 ps
   * - ``in_ready``
     - -30.6 to -22.5 ps
     - -5.7 to +2.1 ps
     - -11.8 to -11.4 ps
     - -5.1 to -3.3 ps
   * - ``out_data``
     - -30.9 to -29.1 ps
     - -5.3 to -2.8 ps
     - -14.4 to -12.2 ps
     - -3.7 to -1.3 ps
   * - ``out_valid``
     - -26.6 to -24.1 ps
     - -3.7 to -3.4 ps
     - -12.3 to -10.3 ps
     - -2.2 to -1.8 ps
   * - ``out_ready``
     - -12.8 to -11.1 ps
     - -8.8 to -7.0 ps
     - -10.9 to -9.7 ps
     - -4.0 to -3.1 ps
   * - configuration and status
     - -33.8 to -25.9 ps
     - -13.4 to -2.1 ps
     - -35.0 to -3.5 ps
     - -8.6 to -1.7 ps
   * - ``rp_*``
     - -2.0 to -0.1 ps
     - -6.1 to -4.2 ps
     - -2.0 to -0.8 ps
     - -3.6 to -2.1 ps
   * - ``rst_n``
     - -29.8 to -25.2 ps
     - -10.8 to -7.8 ps
     - -11.4 to -9.5 ps
     - -9.5 to -8.1 ps
   * - memory test
     - -31.2 to -6.6 ps
     - -10.0 to -3.6 ps
     - -22.8 to -1.1 ps
     - -12.7 to -1.9 ps
   * - scan (``shift`` only)
     - -40.1 to -7.9 ps
     - -11.6 to -3.6 ps
     - -20.4 to -7.3 ps
     - -8.5 to -3.4 ps

* Before the early arcs, the same comparison on the development databases read the
  models up to 156.6 ps better at hold on ``out_data`` and 54.0 ps on the symbol inputs
  at SS, and up to 31.4 ps better at setup on ``out_data``.
* The top's own models get the same early arcs. We did not compare them with flat
  timing at the top's ports, so they carry no stated margin.

Open items
----------

Release 1.3.1 is signed off: release 1.3 with two mends, the controller's ``STATE``
fields kept into ``TRACK`` and no hold check on the partition's ``scan_en`` paths in
the flow. ``make signoff`` of the sources of ``3446702`` gave SIGNOFF PASS at the
partition and at the top with ECO 1, wrote the views and passed every own check, and
``signoff run --release`` then passed at both levels on its databases (``make
release``). The run started from a clean clone with an empty build folder and ran in
three starts of that folder, each stage once (run record *Tenth pass: ECO 1's setup
margin, and a third make signoff of the mended tree*). The frozen top of the same run
passed sign-off too. The pending list is empty. The
views' comparison with flat timing passes at every pin (Timing models at the partition
pins).

Worst slacks of that run, from sign-off: at the top with ECO 1, setup +12.0 ps at SS
and hold +5.7 ps at FF in ``func``, hold +16.9 / +12.2 / +5.2 ps at SS / TT / FF in
``shift``; at the partition, setup +12.5 ps at SS, hold +5.8 ps at FF in ``func`` and
+5.4 ps in ``shift``. Static IR drop 0.65% at the partition and 1.03% at the top,
31.5 mW a partition and 155.0 mW for the whole block on the power virus. Hand-off views
come from that run.

The 1.2 GHz grade is not signed off and has no hand-off views. Its partition signed
off in its second and third passes, and no top of the grade has
(``runs/grade_second_pass.rst``). Views of the grade must not be taken from a build.

Known weaknesses
~~~~~~~~~~~~~~~~

These are not rows of the pending list.

* Only ``capture_stall`` predicts and checks the capture writer's turn and the cycle of
  a round's load. The runs with random stalls do not check them.
* The timed rounds' frequency words (``0102de`` and ``00fee5`` on the RTL) are judged
  within half a bin of the case's true word, not exactly. The case's allowed results
  are those of a capture at a ramp of 0 with one subcarrier active, and no exact
  result is computed for a capture from ``FREQ_INIT`` ``00c000`` with four.
* The top's own timing views carry no scan checks, since its ``scan_in`` reaches only
  the first partition, whose checks stand under ``scan_en``. They carry no stated
  margins either.
* The stated margins rest on two top builds on one partition build. A second
  partition build from the same flow came out identical, so the spread between
  partition builds is not measured; each partition build's own ``make flat-sta``
  checks it.
* With hold values at a sharp edge and each pin's own derates, the models read input
  hold about 10 to 25 ps worse than flat timing, so the top repairs hold at those pins
  harder than it needs to.
* The planted memory faults are stuck columns only, one in each of the 13 macros.
* ECO 1's repair session repairs on placement estimates for the nets that it changes,
  and reads its paths 43 ps better there than on the extraction after its route (run
  record *Tenth pass: ECO 1's setup margin, and a third make signoff of the mended
  tree*, Estimates against the extraction). The top's functional passes then close
  them on the extraction, at 15 ps in the last two. The top's worst setup path is
  ``partition_bist_mode`` into ``u_sc2/bist_mode`` at SS, +12.0 ps.
* The top's ECO passes stop their slew repair at nets whose load pin straddles a
  global-route cell's edge (RSZ-0074), and then put a buffer in front of each load pin
  over its limit instead of mending the driver. In release 1.3.1 that left each of the
  five loads of ``freq_word[21]`` (an INVx1) behind two BUFx4 in series at the top
  with ECO 1; no pin is over its slew limit in the flow's final extraction or in
  sign-off. ``flow/eco.tcl`` does not catch that error in its setup repair, which no
  pass of this release reached.
* The ECO's configuration has no planted fault of its own, since the top's fault
  patches apply to the frozen RTL.
