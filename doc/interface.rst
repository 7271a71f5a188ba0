Bagual-CPE interface
====================

This document gives what is seen at the ports and registers of both levels, fully
enough to verify from. Times are for the core clock ``clk`` (888.888 ps) unless a port
belongs to ``ring_clk`` or ``scan_clk`` (10 ns). The arithmetic behind the data is in
the specification (*Bagual-CPE specification*).

Top level ``bagual_cpe``
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - edge
     - clock
     - timing
   * - ``sc{s}_in_valid``, s = 0 to 3
     - 1
     - in
     - west
     - clk
     - input delay 400 ps
   * - ``sc{s}_in_data``
     - 128
     - in
     - west
     - clk
     - input delay 400 ps
   * - ``sc{s}_in_ready``
     - 1
     - out
     - west
     - clk
     - output delay 355 ps
   * - ``sc{s}_out_valid``
     - 1
     - out
     - east
     - clk
     - output delay 355 ps
   * - ``sc{s}_out_data``
     - 128
     - out
     - east
     - clk
     - output delay 355 ps
   * - ``sc{s}_out_ready``
     - 1
     - in
     - east
     - clk
     - input delay 400 ps
   * - ``ring_clk``
     - 1
     - in
     - north
     - 
     - 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - north
     - ring_clk
     - synchronized inside, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - 1, 8
     - in
     - north
     - ring_clk
     - input delay 5 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - 1, 8
     - out
     - north
     - ring_clk
     - output delay 5 ns
   * - ``clk``
     - 1
     - in
     - south
     - 
     - 1.125 GHz
   * - ``rst_n``
     - 1
     - in
     - south
     - clk
     - synchronized inside, active low
   * - ``test_mode``
     - 1
     - in
     - south
     - 
     - static, 1 gives both clock trees ``scan_clk``
   * - ``scan_clk``
     - 1
     - in
     - south
     - 
     - 100 MHz
   * - ``scan_en``
     - 1
     - in
     - south
     - scan_clk
     - shift enable
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - south
     - scan_clk
     - eight chains

Partition ``subcarrier_cpe``
----------------------------

Every input enters registers at the pins through at most a few gates, and every output
leaves from a register, with three exceptions. ``in_ready`` and ``out_valid`` are also
gated by ``rst_n`` and ``bist_mode`` in the same cycle, and ``out_data`` is selected
from two registers by a registered pointer. ``rst_n`` and ``bist_mode`` also force the
datapath's clock gates on in the same cycle, which is why they come from registers
next to the pins. The exception is the gate of the ``in_data`` pin register, whose
enable is the ``in_ready`` register alone. Nothing depends on it, because that register
has no reset and is read only with the registered ``in_valid``.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - edge
     - meaning
   * - ``in_valid``, ``in_data``, ``in_ready``
     - 1, 128, 1
     - in, in, out
     - west
     - symbols in, valid/ready
   * - ``out_valid``, ``out_data``, ``out_ready``
     - 1, 128, 1
     - out, out, in
     - east
     - symbols out, valid/ready
   * - ``rp_valid``, ``rp_data``, ``rp_epoch``
     - 1, 16, 1
     - out
     - east
     - raised-power sample, one cycle per sample
   * - ``freq_word``, ``freq_load``, ``freq_restart``
     - 24, 1, 1
     - in
     - east
     - frequency load
   * - ``freq_busy``
     - 1
     - out
     - east
     - a load is in flight
   * - ``quad_x``, ``quad_y``
     - 2, 2
     - in
     - east
     - quadrant correction, quarter turns, acts from the cycle after it is on the pins
   * - ``cfg_min_valid``, ``cfg_rp_shift``
     - 6, 4
     - in
     - east
     - block hold threshold, raised-power shift, each acts from the cycle after it is
       on the pins
   * - ``sts_phase_x``, ``sts_phase_y``
     - 8, 8
     - out
     - east
     - latest unwrapped block phase, top 8 bits
   * - ``bist_mode``, ``bist_write``, ``bist_read``
     - 1, 1, 1
     - in
     - east
     - memory test control
   * - ``bist_address``, ``bist_data``
     - 7, 1
     - in
     - east
     - memory test address and data background
   * - ``bist_fail``
     - 2
     - out
     - east
     - sticky compare failure, bit 0 X macro, bit 1 Y macro
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - east
     - core clock, synchronous reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 8, 8
     - in, in, out
     - east
     - scan

Symbol links
------------

Both symbol links are valid/ready: a word moves in a cycle in which valid and ready
are both 1. The partition may wait for ``out_ready``, and the receiver may wait for
``out_valid`` before it raises ``out_ready``. Throughput is one word a cycle on both
links.

* ``in_ready`` comes from a register. Outside reset and memory test it is 1 in cycle c
  exactly when at most one accepted word waits to enter the pipeline at the start of
  c, in the pin register or the input queue. It falls only in the cycle after a
  stalled cycle.
* The pipeline is stalled in a cycle exactly when ``out_valid`` was 1 and ``out_ready``
  was 0 in the cycle before.
* While ``out_valid`` is 1 and ``out_ready`` is 0, ``out_valid`` stays 1 and
  ``out_data`` holds. ``out_valid`` falls only after a transfer, or when ``rst_n`` is 0
  or ``bist_mode`` is 1.
* Outside reset and memory test, while ``out_valid`` is 0, ``out_data`` shows the last
  word delivered. It is undefined from the first cycle of a reset or memory test until
  the first word after it.
* ``in_ready`` and ``out_valid`` are 0 in every cycle in which ``rst_n`` is 0 or
  ``bist_mode`` is 1. ``in_ready`` is 1 in the first cycle after either ends.

The symbol pins meet these stages.

.. list-table::
   :header-rows: 1

   * - port
     - stage at the pins
   * - ``in_valid``
     - registered valid of the pin register, and the ``in_ready`` register
   * - ``in_data``
     - pin data register, clock gated by the ``in_ready`` register
   * - ``in_ready``
     - register, and ``rst_n`` and ``bist_mode`` in the same cycle
   * - ``out_valid``
     - fill register of the two-entry output queue, and ``rst_n`` and ``bist_mode``
       in the same cycle
   * - ``out_data``
     - the two output entries, selected by a registered pointer
   * - ``out_ready``
     - fill, pointer and stall registers of the output queue, and ``rp_valid``

Raised-power samples
--------------------

``rp_valid`` comes from an ungated register. It is 1 for exactly one cycle for each
advance that carries a word, and 0 in every stalled cycle. ``rp_data`` and ``rp_epoch``
are valid with it.

Estimation rounds at the partition pins
---------------------------------------

The top's estimator sees ``rp_valid``, ``rp_data`` and ``freq_busy`` one cycle after the
partition pins, and a load it sends reaches ``freq_load`` one cycle after the frequency
controller drives it. At the top's symbol ports a load shows as the first block that
uses the new word (see ``freq_load`` at a block boundary under Where requests meet).
The table gives the first round after a load, in ``ACQUIRE`` or in ``TRACK`` with
``CTRL.track_enable`` set, in cycles at the partition pins. J is the cycle in which
that round's result reaches the frequency controller, which no pin shows.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - first cycle with ``freq_busy`` 0 at all four partitions
     - f
   * - first sample of the round, for each subcarrier
     - its first ``rp_valid`` in cycle f+1 or later
   * - capture writer's turn in cycle f+3+j
     - subcarrier j mod 4
   * - last word of subcarrier s, whose 256th sample is at the pins in cycle c
     - written in the first cycle from c+3 on in which s has the turn
   * - result at the controller
     - J = W+19,084, where W is the last of the four writes
   * - round's load, ``freq_load`` 1 at every partition
     - J+2
   * - round stopped by ``ACQ.track_limit`` in ``TRACK`` (ECO 1)
     - no load, ``STATE.rejected`` 1 in the controller from J+1
   * - next round after a stopped round, captured during its transform, with last
       write W' (ECO 1)
     - result at the controller in the later of W'+19,084 and J+19,081, and its
       load, if applied, 2 cycles later
   * - consecutive stopped rounds, samples at full rate (ECO 1)
     - results 19,081 cycles (16.96 us) apart, no ``freq_load``

Memory test port
----------------

``bist_mode`` gives both delay-line SRAMs to the collar and holds the datapath as in
reset. In a cycle with ``bist_write`` the collar writes the word with every bit equal
to ``bist_data`` at ``bist_address`` in both SRAMs. In a cycle with ``bist_read`` it
reads that address in both and compares every bit with ``bist_data``. A mismatch sets
the macro's ``bist_fail`` bit. Both bits clear in the first cycle of ``bist_mode``.
The comparison of a read lands at most 6 cycles after the read at the pins.

Configuration ring
------------------

The ring is byte wide and runs on ``ring_clk``. A packet is seven consecutive valid
bytes, counted from the ring reset. Counting the first ``ring_clk`` edge that samples
``ring_rst_n`` high as edge 1, the station takes and counts bytes from edge 3 on. The
bytes of the first two ``ring_clk`` cycles with ``ring_rst_n`` high are dropped.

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

The station's address is 0x2A. A packet of operation 0x01 or 0x02 for that address is
executed and forwarded with bit 7 of the operation set, and for a read with the
register's value in bytes 3 to 6. Every other packet is forwarded unchanged. A byte
leaves ``ring_out_*`` exactly 2 ``ring_clk`` cycles after it arrived, so the station
decides on a packet when its byte 1 arrives. Bytes 0 and 1 of a packet must therefore
arrive in consecutive cycles. A packet with a gap between them is forwarded unchanged
and not executed. Other gaps are allowed and forwarded as gaps. While the synchronized ring reset is active
nothing is forwarded and ``ring_out_valid`` is 0.

Registers
---------

Registers are 32 bits. Unused bits read 0 and ignore writes. A read of an unused
address returns 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0xBA6C0001
     - identification
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - 0 enable, 1 match_enable, 2 track_enable, 3 continuous
   * - 0x08
     - ``FREQ_INIT``
     - RW
     - 0
     - 23:0 starting frequency word
   * - 0x0C
     - ``ACQ``
     - RW
     - 0x00080503
     - 3:0 rounds, 11:8 rp_shift, 21:16 min_valid, 27:24 track_limit (ECO 1, the
       largest step of a tracking round in bins, 0 for no limit)
   * - 0x10
     - ``MATCH``
     - RW
     - 0x0400041C
     - 5:0 threshold, 15:8 settle (in units of 16 cycles), 31:16 window (symbols per
       pass, and a pass ends as a miss after 16·window cycles)
   * - 0x14
     - ``HEADER_LO``
     - RW
     - 0
     - header symbols 0 to 15, symbol n in bits 2n+1..2n
   * - 0x18
     - ``HEADER_HI``
     - RW
     - 0
     - header symbols 16 to 31
   * - 0x1C
     - ``BIST_CTRL``
     - WO, reads 0
     - 0
     - 0 start (a write of 1 starts one memory test)
   * - 0x20
     - ``BIST_STATUS``
     - RO
     - 0
     - 12:0 fail per macro, 30 running, 31 done
   * - 0x24
     - ``FREQ``
     - RO
     - 0
     - 23:0 frequency word in force
   * - 0x28
     - ``STATE``
     - RO
     - 0
     - 2:0 controller state, 5:4 m, 7:6 k, 8 matched, 9 rejected (ECO 1), 23:16 rounds
       applied, 31:24 peak bin of the last round
   * - 0x2C
     - ``QUAD``
     - RO
     - 0
     - quad_x and quad_y of subcarrier s in bits 4s+1..4s and 4s+3..4s+2
   * - 0x30 to 0x3C
     - ``PHASE0`` to ``PHASE3``
     - RO
     - 0
     - 7:0 sts_phase_x, 15:8 sts_phase_y of subcarrier s at 0x30+4s

Controller states in ``STATE``: 0 IDLE, 1 ACQUIRE, 2 MATCH, 3 QUAD, 4 TRACK.
Macro order in ``BIST_STATUS``: bits 0 to 7 are the delay lines of ``u_sc0`` X, ``u_sc0``
Y, ``u_sc1`` X and so on, bit 8 and 9 the capture buffers A and B, bits 10 and 11 the
FFT working memories A and B, bit 12 the spectrum accumulator.

``ACQ.track_limit`` and ``STATE.rejected`` are added by ECO 1. Let L be
``ACQ.track_limit``. The limit judges only a round whose result would otherwise be
applied in ``TRACK``. The result must reach the controller while the state is
``TRACK``, ``CTRL.enable`` and ``CTRL.track_enable`` are 1 in the core shadows, the
round recorded the current F and no load is in flight. Any other result is discarded
without judgement and leaves ``STATE.rejected`` as it is. With L not 0, a judged
round whose result differs from F by more than L bins (D = (result - F) mod 2^24 as a
signed 24-bit number, outside -L·2^12 to L·2^12) sends no load, leaves ``FREQ`` and
``STATE.rounds`` unchanged and sets ``STATE.rejected``. A difference of exactly L bins
is applied, and -2^23 is always stopped. ``STATE.rejected`` is cleared when the
controller leaves ``IDLE``, by a core reset and by a memory test, and by nothing else.
The specification (*Bagual-CPE specification*, Frequency controller) gives the full
rule.

A write of ``ACQ`` sets all four of its fields, and ``rp_shift`` and ``min_valid``
act on the partitions at once. Software therefore changes L by reading ``ACQ`` and
writing it back with only bits 27:24 changed.

A residual that stays beyond L stops every round, so ``FREQ`` and ``STATE.rounds``
stay constant with ``STATE.rejected`` 1. The controller does not recover by itself.
``STATE.rounds`` unchanged over 40 us with ``STATE.rejected`` 1 shows this lock-out.
Writing a larger L, or 0, lets the next round apply, and a clear and set of
``CTRL.enable`` acquires again from ``FREQ_INIT``.

Memory test results
~~~~~~~~~~~~~~~~~~~

A start sets ``BIST_STATUS`` to running with every fail bit 0. At the end of the test
the controller takes the 13 collar fail bits, sets done and clears running, and the
register then holds that result until the next start or a core reset. Each collar
clears its own fail bit in the first cycle of a test and sets it on a mismatch, so a
result shows the fails of that test alone. A core reset clears the controller's result
and every collar's fail bit. An estimation round neither compares nor clears, and
``hold`` does not reach the collars. The table gives the reading after each order of
events. F is the set of macros that fail the first test, G the set that fail the
second, and done is bit 31.

.. list-table::
   :header-rows: 1

   * - order
     - ``BIST_STATUS`` between the two tests
     - after the second test
     - bench run
   * - test, test
     - done, F
     - done, G
     - ``bist_retest`` (F capture buffer A, G empty)
   * - test, core reset, test
     - 0 from the reset on
     - done, G
     - ``bist_retest_reset`` (a one-cycle reset with the estimator's gates off, F capture
       buffer A, G empty)
   * - test, estimation round, test
     - done, F
     - done, G
     - none with F and G different
   * - test, core reset
     - 0 from the reset on
     -
     - ``bist_retest_reset``

The two ``bist_retest`` runs are built by ``make bench-retest``, since their fault is
forced into one macro model for part of a run. They reach the top's 256x64 macros
only, so for the partitions' delay lines the table rests on reading their RTL, with no
run. The ``bist`` and ``bist_fault`` runs of the top bench keep their faults for the
whole run, in which F and G are equal.

Configuration and status crossings
----------------------------------

Configuration registers live in the ring domain. The core uses shadow copies. After
every ring write to a configuration register the whole set is copied to the core
through a synchronized toggle, and the core acknowledges. Status registers are
snapshots of the core, copied to the ring domain the same way, continuously.

* After a core reset (``rst_n`` or the end of a memory test that is not part of it) the core
  requests a full reload of its shadows and acknowledges it. ``sc{s}_in_ready`` stays
  0 until the reload is done. With the ring out of reset for three ring cycles or more,
  it rises at most three ring cycles and eight core cycles after the first ``clk`` edge
  that samples ``rst_n`` high, or three ring cycles and five core cycles after the
  top's ``bist_mode`` falls (at most 41 and 38 core cycles at the rated clocks). A ring
  write in flight adds nothing, because the first copy that the core takes after the
  reset ends the wait, whether it carries the reload or the write.
* ``ring_rst_n`` resets the ring station and its registers to their reset values.
  Toggle changes seen while the synchronized ring reset is active are ignored, and the
  core keeps its shadows until the ring writes again. The core's copy of the toggle
  is realigned when the ring reset ends. The status registers read 0 until the first
  snapshot after the reset reaches them. A configuration write or memory test start
  whose byte 6 the station takes at or after the first ``ring_clk`` edge that samples
  ``ring_rst_n`` low is lost. One taken one edge before it is either lost or reaches
  the core whole, and one taken two or more edges before it reaches the core, a write
  only when no copy is in flight. Note that the next write of any
  configuration register copies the whole set, so the reset values of the other
  registers reach the core with it (``CTRL.enable`` 0 and ``ACQ.track_limit`` 0
  among them). Software rewrites every configuration register after a ring reset to
  avoid this.
* ``rst_n`` resets the core domain, including the shadows, which reload from the ring
  registers when the reset ends. The ring registers are unchanged. Counting the first
  ``clk`` edge that samples ``rst_n`` low as edge 1, ``sc{s}_in_ready`` and
  ``sc{s}_out_valid`` fall at edge 3 and are 0 in the cycle after it. They stay 0 at
  least until the third edge that samples ``rst_n`` high.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ring write against a core reload
     - The reload copies a set that is held stable while it crosses. A write that lands
       during a copy starts another copy after it, so the core ends with the last
       value written, and never with a mix of two sets.
   * - memory test against functional use of a macro
     - The memory test wins. It holds every partition datapath, the capture, the FFT,
       the peak search, the matcher and the frequency controller in reset, and the
       symbols in flight are discarded. Afterwards the controller starts from ``IDLE``
       and the results stay in ``BIST_STATUS``.
   * - ``freq_load`` during a stall
     - The load is kept in ungated registers and taken when the pipeline moves on.
   * - ``freq_load`` at a block boundary
     - A load is taken by the first block whose first advance is in a later cycle
       than the load.
   * - ``freq_load`` while ``freq_busy`` is 1
     - Ignored by the partition. The top never sends one.
   * - complete capture words of several subcarriers at the one buffer write port
     - Served round robin, one subcarrier a cycle in the turn order of Estimation rounds
       at the partition pins. A word waits 1 to 4 cycles and none is lost. The buffer
       contents do not depend on the order, but the cycle of the last write, and so of
       the round's load, does.
   * - FFT loop and matcher both changing F
     - The frequency controller is the only writer of F. Every load abandons the
       estimation rounds in flight, which report nothing, and the next round starts
       after the load has settled. Round results are discarded outside ``ACQUIRE`` and
       ``TRACK``.
   * - ``CTRL.enable`` 0 during an estimation round
     - The round is abandoned, and no round runs while the controller is in ``IDLE``.
       A result can never apply to the ``FREQ_INIT`` loaded by the next enable.
   * - ``ACQ.track_limit`` written while an estimation round is in flight (ECO 1)
     - The round is judged by the value in the core shadows in the cycle J in which
       its result reaches the controller. A copy loaded at the edge that starts J or
       earlier governs that round, and a later copy governs the next round. At the
       ports, a write whose byte 6 the station takes 60 ns or more before J governs
       the round, and one whose byte 6 is taken after J starts governs only the next
       round. In between, either outcome can occur, but always a whole one.
   * - ``CTRL.track_enable`` 0 while an estimation round is in flight
     - The round completes. A result that reaches the controller while
       ``CTRL.track_enable`` is 0 in the shadows is discarded without judgement, so
       ``FREQ``, ``STATE.rounds`` and ``STATE.rejected`` keep their values and
       ``STATE`` 31:24 shows its peak bin. No new round starts until the bit is set
       again.
   * - ``CTRL.enable`` 0 against a result
     - With enable 0 at the controller from cycle e, a result in e-1 is still applied
       or judged, and its load reaches the partition pins in e+1, the first cycle of
       ``IDLE``. Results from e on are discarded without judgement.
   * - ``ACQ`` written during a memory test
     - The copy reaches the shadows during the test, and the reload after the test
       carries the same set. The controller leaves ``IDLE`` in the cycle after
       ``bist_mode`` falls, without waiting for the reload.
   * - a round stopped by ``ACQ.track_limit`` against the next round
     - The stopped round sends no load, so the next round, which recorded the same F,
       is not abandoned and is judged in its turn.
   * - ``BIST_CTRL`` start while a memory test runs
     - Ignored.
   * - memory test during an estimation round
     - The round is abandoned and reports nothing. The next round starts after the
       controller has left ``IDLE`` again.
