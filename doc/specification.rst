Bagual-CPE specification
========================

Bagual-CPE removes the carrier frequency offset and the carrier phase from the four
digital subcarriers of one quarter of a 16-subcarrier coherent receiver. Each
subcarrier carries dual-polarization QPSK at 4.5 GBd. At the 1.125 GHz core clock one
subcarrier moves eight symbols a cycle, four symbol times of X and Y.

The block is four identical hardened partitions (``subcarrier_cpe``, instances
``u_sc0`` to ``u_sc3``, one subcarrier each) and a top level (``bagual_cpe``). The top
holds what the subcarriers share: the frequency estimator, the header matcher, the
configuration ring station and the memory BIST controller. The ports, registers and
transfer rules are given in the interface document (*Bagual-CPE interface*). This
document gives the arithmetic, the sequencing and the physical plan.

The RTL is frozen at commit ``0e876a0``. The files under ``rtl/`` and the design lists
(``design.json``, ``designs/``) stay as they are there, and a later change needs a
reason from a report, a review or a failing test. The frozen die outlines are
187.164 x 47.52 um for the partition (8,894.0 um2, 56% utilization) and
286.416 x 220.32 um for the top (63,103.2 um2).

Since the freeze the partition's port stages have changed (``input_queue`` and
``output_stage``). Sign-off's setup report at the slow corner found both setup misses
of the design in one class. An input port, after its port budget, ran through logic
into a clock-gate enable whose clock arrives about 130 ps ahead of the registers:

* in the partition, ``in_valid`` through the accept term into the enable of the input
  queue's head entry, 1.6 ps short,
* at the top, ``sc1_out_ready`` through the partition's delivery term into the enable
  of its output register, 1.2 ps short with the partition views and 22.8 ps short in
  flat timing.

The symbol pins now reach only register D inputs through a few gates, and every
clock-gate enable behind them is decided from registers. The handshake rules and the
latency are unchanged, but ``out_data`` no longer leaves from a register. It passes a
2:1 select per bit from the two output entries. The select register is held in eight
equal copies (``out_select[7:0]``), and copy k drives the selects of bits 16k to
16k+15. In the trial synthesis (see Trial synthesis) ``out_data`` has 212 ps of slack
against its 480 ps output budget, and the paths from ``in_valid`` and ``out_ready``
have 275 ps and 268 ps. These are synthesis figures with ideal clocks and no wires.

ECO 1 adds a limit on the step that a tracking round may apply to F, set in
``ACQ.track_limit`` and reported in ``STATE.rejected``. It is a functional change to
the frozen top, and the partitions are unchanged. The change is kept as a patch set
in ``eco/``, which make applies to a copy of ``rtl/``, ``tb/`` and ``model/`` in the
build folder, so the frozen files still build the frozen top. The sections
Frequency controller, Estimation round, Round timing, Configuration copy, Status
snapshots and Controller mark what ECO 1 adds. Round timing, Configuration copy,
Memory test start, Memory BIST and Controller also state the frozen RTL's behaviour
more exactly where the ECO's cases reach it, with no change to that RTL. With
``ACQ.track_limit`` at 0 the patched design behaves exactly as the release, except
that ``ACQ`` bits 27:24 keep what is written where the release reads them as 0.

Number formats
--------------

Symbol word
   A symbol word is 128 bits. Slot k (0 to 7) holds time instant k/2, earliest first,
   and polarization k%2 (0 is X). Bits 16k+7..16k are I and bits 16k+15..16k+8 are Q,
   both two's complement.

Frequency word
   F is 24 bits, two's complement, in units of 2^-24 turn per symbol time. One LSB is
   4.5 GHz / 2^24 = 268.2 Hz, and the range is ±2.25 GHz. A positive F means that
   the received constellation turns counterclockwise, and the derotators turn it back.

Angles
   Phases are 24-bit unsigned values in units of 2^-24 turn and wrap modulo one turn.
   The CORDIC result is 16 bits in units of 2^-16 turn.

Rounding helpers used below:

* ``rshift_round(v, s)`` is ``(v + 2^(s-1)) >> s`` with an arithmetic shift, and
  ``v`` itself for ``s = 0``.
* ``sat(v, n)`` clamps ``v`` to the n-bit two's complement range.

Partition pipeline
------------------

The partition is a fixed-latency pipeline from the west edge to the east edge. It
moves as a whole, one step per *advance*. A cycle is an advance unless the output is
stalled.

Advances and stalls
~~~~~~~~~~~~~~~~~~~

* The pipeline is stalled in cycle c exactly when ``out_valid`` was 1 and
  ``out_ready`` was 0 in cycle c-1. An empty output therefore never stops the
  pipeline, and a receiver may wait for ``out_valid`` before it raises ``out_ready``.
* The stall is registered at the east edge and acts through the pipeline's clock
  gates. The second output entry holds the one word made in the cycle in which the
  stall was decided (see Output stage).
* Advances are numbered from 0, starting with the first cycle after reset, that is the
  first cycle in which ``rst_n`` is 1 and ``bist_mode`` is 0 after either was active. The word
  or bubble that enters in advance n belongs to block floor(n/32). Every advance moves one word or one bubble down the
  pipeline, so block boundaries and the latency in advances do not depend on traffic.

Input stage
~~~~~~~~~~~

``in_valid`` and ``in_data`` are registered at the pins. Behind the pin register is a
two-entry input queue. In an advance the oldest word enters the first pipeline stage,
that is the head of the queue if the queue holds a word, else the word in the pin
register. With neither a bubble enters. A word in the pin register that does not enter
moves into the queue at the end of the cycle. A word accepted in cycle c can therefore
enter in the advance of cycle c+1 at the earliest.

``in_ready`` comes from a register and is 1 when the queue and the pin register
together will hold at most one word in the next cycle. The word accepted in the
current cycle counts, because it is in the pin register in the next cycle. At most two
words are held, so the queue never overflows and a sustained stream enters at one word
per advance.

The pins reach only the pin register and the ``in_ready`` register, each through a
few gates. The loads of the queue entries and the clock gate of the pin data
register are decided from registers alone.

Raised-power lanes
~~~~~~~~~~~~~~~~~~

Lane i (0 to ``COV_LANES``-1) owns one slot. Its polarization is p = i%2 and its time
instant is t = (floor(i/2)·step + p) mod 4 with step = floor(4/ceil(COV_LANES/2)).
With four lanes, X is taken at instants 0 and 2 (slots 0 and 4) and Y at instants 1
and 3 (slots 3 and 7). The partition is built with ``COV_LANES`` = 2. Lane 0 takes X at
instant 0 (slot 0) and lane 1 takes Y at instant 1 (slot 3).

The input NCO holds the ramp θ (24 bits). The symbols of an advance use the ramp
before it is incremented, and θ increases by 4F (modulo 2^24) after every advance that
carries a word. Bubbles leave θ unchanged. After reset θ and F are 0.

For a lane's symbol (I, Q) at time instant t:

1. Ramp angle φ = θ + t·F (modulo 2^24).
2. Table index a = (φ + 2^13) >> 14, taken modulo 1024.
3. C = clamp(round(256·cos(2πa/1024)), -255, 255) and
   S = clamp(round(256·sin(2πa/1024)), -255, 255), with Python's ``round`` (half to
   even) on the exact value. These are 9-bit signed.
4. Derotation by -φ: zr = sat(rshift_round(I·C + Q·S, 8), 9) and
   zi = sat(rshift_round(Q·C - I·S, 8), 9).
5. Square: x = zr² - zi² and y = 2·zr·zi, then xq = sat(rshift_round(x, 7), 11) and
   yq = sat(rshift_round(y, 7), 11).
6. Moments: xq², yq² and xq·yq (22 bits).

Lane 0 (X, instant 0) also forms the raised-power sample z⁴ = (xq² - yq²) + j·2·xq·yq,
requantized as rp_i = sat(rshift_round(xq² - yq², s), 8) and
rp_q = sat(rshift_round(2·xq·yq, s), 8) with s = ``cfg_rp_shift``.
``rp_data`` carries I in bits 7..0 and Q in bits 15..8. One sample leaves per advance
that carries a word, and none for a bubble.

Covariance accumulators
~~~~~~~~~~~~~~~~~~~~~~~

For each polarization the partition sums xq² - yq² and xq·yq over the lanes of that
polarization and the 32 advances of a block. Bubbles add nothing to the sums. These are
Sxx - Syy and Sxy, the only combinations the angle unit needs. It also counts the
advances of the block that carried a word (0 to 32).

Angle unit and unwrap
~~~~~~~~~~~~~~~~~~~~~

At the end of each block one shared CORDIC works on X and Y in alternate advances.

1. A = Sxx - Syy and B = 2·Sxy (32-bit signed).
2. Normalize: L is the bit length of max(abs(A), abs(B)). If L > 16 both are shifted right
   (arithmetically) by L-16, otherwise left by 16-L. With A = B = 0 the block is held
   (see below).
3. If A < 0: x0 = -A, y0 = -B and z0 = 2^15 (half a turn), else x0 = A, y0 = B and
   z0 = 0. x and y are 20-bit signed, z is 16 bits modulo 2^16.
4. For i = 0 to 13: if y ≥ 0 then x ← x + (y >> i), y ← y - (x >> i),
   z ← z + T[i], else x ← x - (y >> i), y ← y + (x >> i), z ← z - T[i], where both
   updates use the values before the step and T[i] = round(2^16·atan(2^-i)/(2π)).
5. The axis angle is a = z/2 and the block phase is p = a/2 - 1/8 turn. In 24-bit
   units p = ((sign-extended z) << 6) - 2^21, reduced into [-2^21, 2^21) by adding or
   subtracting 2^22. p is known modulo a quarter turn.
6. Unwrap: d = p - u_prev reduced modulo 2^22 into [-2^21, 2^21), and u = u_prev + d
   modulo 2^24. With no history, u = p.

A block is *held* when it carried fewer words than ``cfg_min_valid`` (at least one,
so an empty block is always held) or when A = B = 0. A held block keeps the previous
u and leaves the unwrap history unchanged. The history is cleared by reset and by a
``freq_restart`` (below). The latest u of each polarization is reported, top 8 bits,
on ``sts_phase_x`` and ``sts_phase_y``.

Delay line
~~~~~~~~~~

Two 128x64 two-port SRAMs (``fakeregfile_128x64``), one per polarization, hold the
raw symbols while their block estimate forms. One SRAM word is the four symbols of one
polarization from one advance, earliest symbol in the low 16 bits. A side shift
register of the same length carries each advance's valid bit and NCO switch mark.

Output NCO and derotators
~~~~~~~~~~~~~~~~~~~~~~~~~

The output NCO repeats the input NCO's ramp for the same symbols: it holds θout and
Fout, uses θout before the increment, and adds 4·Fout after each advance whose carried
valid bit is 1. Symbol t of polarization p in block b is rotated back by
ψ = θout + t·Fout + u_p(b) + quad_p·2^22 (modulo 2^24), where u_p(b) is the unwrapped
phase of block b. Steps 2 to 4 of the lane arithmetic give the output, with 8-bit
saturation in place of 9: out = sat(rshift_round(I·C + Q·S, 8), 8) and likewise for Q.
Bubbles leave the partition as cycles with ``out_valid`` low.

The partition registers ``quad_x``, ``quad_y``, ``cfg_min_valid`` and ``cfg_rp_shift``
at its pins in every cycle, so a value on the pins in cycle x acts from cycle x+1. The
quadrant then enters every output table index registered in an advance from x+1 on
(advance n+68 for the word that entered in advance n), ``cfg_rp_shift`` every
raised-power sample registered in an advance from x+1 on (n+6), and ``cfg_min_valid``
the hold decision of every block b whose decision, made in advance 32b+37, falls from
x+1 on. At the top, ``quad_x`` and ``quad_y`` come straight from the controller's
registers and ``cfg_*`` from the core shadows, so each value is on the partition pins
from the edge that writes it.

Output stage
~~~~~~~~~~~~

Derotated words go into a two-entry output queue. A word is written into the entry
that the write pointer names in the advance that makes it, whatever ``out_ready`` does
in that cycle. ``out_valid`` is 1 while the queue holds a word, and ``out_data`` shows
the oldest word held, selected by a registered pointer. The pointer is held in eight
equal registers with the same reset value and next state, one for each 16-bit slot of
``out_data``, to keep the fan-out of each select register low. A word moves in a cycle in
which ``out_valid`` and ``out_ready`` are both 1, and the pointer then moves to the
next word held. Outside reset and memory test an empty queue keeps showing the last
word delivered. ``out_data`` is undefined from the first cycle of a reset or memory
test until the first word after it arrives.

The stall rule above keeps the queue within two words. A word is written only in an
advance. The queue reaches two words only when a word is written in a cycle in which
the word held is refused, and the next cycle is then stalled. It holds two words only
in stalled cycles, so no word is written while it is full.

``out_ready`` reaches only the registers of the queue's fill state, its read pointer
and the stall, and the ``rp_valid`` register, each through a few gates. It reaches no
clock-gate enable and no data register.

The link cases below follow from these rules and hold with any pattern of
``out_ready``.

* ``out_ready`` falls in the cycle after ``out_valid`` rises. The word stays on the
  pins, the next word (if any) takes the second entry, and the pipeline stalls from
  the following cycle until the first word moves.
* ``out_ready`` toggles every cycle with a full stream. Every cycle with
  ``out_ready`` at 1 moves a word and every cycle after a refusal is stalled, so one
  word moves every two cycles and none is lost or repeated.
* A receiver that waits for ``out_valid`` before it raises ``out_ready``. The
  pipeline advances while the output is empty, so the first word reaches the pins,
  and the receiver takes it in the next cycle or later.
* A transfer in the first cycle after a reset or a memory test. ``in_ready`` is 1 in
  that cycle and the input queue is empty, so a word can be accepted there. The output
  queue is empty, so ``out_valid`` stays 0 until the first word has crossed the
  pipeline.

Frequency loads and the switch mark
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A ``freq_load`` pulse with ``freq_word`` and ``freq_restart`` is caught in ungated
  registers, so a stalled partition keeps it. ``freq_busy`` rises in the next cycle.
* The input NCO takes the word at the first block whose first advance occurs in a
  cycle after the load. That advance is marked, and the mark travels with it through
  the side register.
* The output NCO takes the same word when the marked advance reaches it. The symbols
  of the marked advance already use the new word at both ends. ``freq_busy`` falls in
  the cycle after the output NCO has switched.
* With ``freq_restart`` the unwrap history of both polarizations is cleared for the
  first block under the new word, so its estimate is taken as it is. If that block is
  held, the history stays clear and the next block that is not held is taken as it is.
* ``rp_epoch`` toggles with the lane output of the marked advance. The sample of the
  marked advance, if it carries a word, and every later sample carry the new value.
* A ``freq_load`` while ``freq_busy`` is 1 is ignored. The top never sends one, so
  that at most one load is in flight.

Latency
~~~~~~~

Latency is counted in advances, from the cycle after a word is accepted at the west
edge up to and including the cycle in which it is delivered at the east edge. A word
waits in the input pin register or the input queue until it enters, and here both
count as the queue. A word accepted when no earlier accepted word waits, or in a cycle
in which the waiting word enters, always takes the same number of advances, given with
the implementation below (73). A word accepted in a stalled cycle behind a waiting
word takes one advance more (74). Both must stay within 96.

Reset and memory test
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is synchronous. While it is 0 every clock gate except that of the
``in_data`` pin register is forced on, so the reset reaches every register, and
``in_ready`` and ``out_valid`` are 0 in the same cycle. The pin data gate's enable is
the ``in_ready`` register alone. Nothing depends on it, because that register has no
reset and is read only with the registered ``in_valid``. While ``bist_mode`` is 1 the
datapath is held as in reset, ``in_ready`` and ``out_valid`` are 0, and the delay-line
SRAMs belong to the BIST collar. Symbols in flight are discarded. When ``bist_mode``
falls the partition starts as after a reset.

Top level
---------

Frequency controller
~~~~~~~~~~~~~~~~~~~~

One controller owns the frequency word F and is its only writer. It sends a load to
all four partitions at once, through one register stage near each partition, and
sends the next load only when every partition's ``freq_busy`` is 0. ``freq_busy`` and
the raised-power signals come back through one register stage as well, so the
controller ignores ``freq_busy`` for 8 cycles after each load. A load with
restart is written *load(F, restart)*. The controller runs these states:

``IDLE``
   After reset, after a memory test, and while ``CTRL.enable`` is 0. F is not changed.
   When ``CTRL.enable`` is 1 the controller sends load(``FREQ_INIT``, restart), clears
   the quadrant corrections and enters ``ACQUIRE``.
``ACQUIRE``
   Estimation rounds (below) update F. After ``ACQ.rounds`` rounds applied since it
   last entered ``ACQUIRE``, the controller enters ``MATCH`` if ``CTRL.match_enable``
   is 1, else ``TRACK``.
``MATCH``
   The base word Fb is the F on entry. For m = 0 to 3 the controller sends
   load(Fb + m·2^20, restart), waits until every ``freq_busy`` is 0 and then
   ``MATCH.settle`` further cycles, and lets the header matcher search up to
   ``MATCH.window`` X symbols of ``u_sc0``'s output for candidate (k, q). On the first
   hit it sends load(Fb + m·2^20 + k·2^22, restart) and enters ``QUAD``. With no hit
   for any m it sends load(Fb, restart) and enters ``ACQUIRE``.
``QUAD``
   After every ``freq_busy`` is 0 and ``MATCH.settle`` cycles, the matcher searches q
   alone (k = 0) on all eight polarizations within ``MATCH.window`` symbols each. Each
   polarization's q is written to its ``quad_x`` or ``quad_y`` when found. The
   controller then enters ``TRACK``, or ``ACQUIRE`` when ``CTRL.continuous`` is 1.
``TRACK``
   Estimation rounds go on updating F while ``CTRL.track_enable`` is 1. With
   ``ACQ.track_limit`` not 0, a round may move F by at most that many bins (ECO 1,
   below).

A search pass covers one polarization. A pass that has found nothing
16·``MATCH.window`` cycles after it started ends as a miss, so a subcarrier that
delivers nothing delays the controller but cannot stop it. A subcarrier whose output is
refused while its ``freq_busy`` is 1 keeps it at 1, and the controller sends no further
load until that output moves again.

Every load abandons the estimation rounds in flight, and so does ``IDLE``. Such a
round reports nothing, so every result that reaches the controller was measured at
the F in force, and a late round can undo neither a matcher step nor the load of
``FREQ_INIT`` after a re-enable. Results are applied only in ``ACQUIRE`` and
``TRACK``, and only when the word recorded at the start of the round still equals F.

ECO 1 limits the step of a tracking round, because one round with a spurious spectral
peak could move F by many bins and lose the frame. Let L be ``ACQ.track_limit`` (0 to
15). The limit judges only a result that would otherwise be applied in ``TRACK``. Such
a result reaches the controller in a cycle in which the state is ``TRACK``,
``CTRL.enable`` and ``CTRL.track_enable`` are 1 in the core shadows, ``round_word``
equals F and no load is in flight. Every other result is discarded as in the release
and leaves ``STATE.rejected`` as it is. With L not 0, a judged result is first
compared with F. The difference D = (round_result - F) mod 2^24 is read as a 24-bit
two's complement number, from -2^23 to 2^23-1. The result is applied when
-L·2^12 ≤ D ≤ L·2^12, so a step of exactly L bins is applied. Otherwise the round is
stopped:

* no load is sent, and F and ``STATE.rounds`` keep their values,
* ``STATE.rejected`` is set,
* the estimator goes on with its next round, as after any result that is not applied.

D = -2^23 lies outside every limit, since L·2^12 is at most 61,440, so such a result
is always stopped. ``STATE.rejected`` stays 1 until the controller next leaves
``IDLE``, and a later applied round does not clear it. With L at 0, and in
``ACQUIRE``, ``MATCH`` and ``QUAD`` whatever L is, the controller behaves as the
frozen release.

L is read from the core's configuration shadows in the judgement cycle, which is the
cycle in which ``round_done`` reaches the controller. The shadows change at a clock
edge. A copy loaded at the edge that starts the judgement cycle, or earlier, governs
the round, and one loaded at the edge that ends it, or later, governs the next round.
A write of ``ACQ`` can therefore govern a round that was already in flight. The copy
carries the whole configuration set, so a round is never judged by a mix of two
writes. Configuration copy gives the copy latency.

A residual that really stays beyond L stops every round. This happens after a carrier
step of more than L bins, or when ``TRACK`` starts far from the carrier (with
``ACQ.rounds`` at 0 and ``CTRL.match_enable`` at 0 it starts from ``FREQ_INIT``).
F then stays where it is, ``STATE.rounds`` stops advancing and ``STATE.rejected``
stays 1, while results keep arriving 19,081 cycles apart (see Round timing). A
residual of r bins turns the block phase by r/32 turn per block, so from 4 bins on
the unwrap cannot follow it and the partitions lose the quadrant. The controller does
not leave this state by itself. Software sees it as ``STATE.rejected`` 1 with
``STATE.rounds`` unchanged over 40 us, which is more than two results apart. Writing
L to 0, or to a value at least the residual, lets the next round apply, and a clear
and set of ``CTRL.enable`` acquires again from ``FREQ_INIT``.

Estimation round
~~~~~~~~~~~~~~~~

A round starts when every partition's ``rp_epoch`` equals the parity of the loads the
controller has sent, no load is in flight and no ``freq_busy`` is 1. It records F,
captures 256 consecutive raised-power samples of every subcarrier, runs the four FFTs,
sums their power spectra, searches the peak, interpolates and computes the new word
as the recorded word plus (k + δ)·2^12, where k is the signed peak bin and δ the
fractional offset. The arithmetic of capture, FFT, accumulation, peak search and
interpolation is given in the estimator section.

The estimator captures the next round while it processes one. When a result is
applied, its load abandons that next round, which measured the old F, and a new round
starts once the load has settled. An applied round therefore costs one round time
and the settling of its load, about 19,470 cycles (17.3 us) in the top bench.

A round stopped by the track limit of ECO 1 sends no load and abandons nothing. The
next round was captured while the stopped round was transformed and recorded the same
F, so it is judged in its turn. Its transform waits for the engine and starts in the
cycle after the stopped round's ``round_done``. Its result therefore reaches the
controller 19,081 cycles after the stopped round's result, or 19,084 cycles after its
own last capture write if that is later (see Round timing). Its samples are about two
round times old when it reports, where those of a round that starts after a load are
one round time old. In a run of stopped rounds at full rate the results are 19,081
cycles (16.96 us) apart.

Header matcher
~~~~~~~~~~~~~~

Hard decisions are quadrant indices of delivered output symbols: 0 for I ≥ 0 and
Q ≥ 0, 1 for I < 0 and Q ≥ 0, 2 for I < 0 and Q < 0, and 3 for I ≥ 0 and Q < 0. The
frame header is 32 quadrant indices h[0..31] from ``HEADER_LO`` and ``HEADER_HI``.
Candidate (k, q) turns decision n of a window clockwise by k·n + q quarter turns, so
it matches where (d[n] - k·n - q) mod 4 = h[n]. A window hits when the number of
matches reaches ``MATCH.threshold``. Windows start at every delivered symbol of the
polarization searched. Where several candidates hit in the same window the lowest
k, then the lowest q, is taken. A hit with (k, q) means that the output turns k·n + q
quarter turns too far counterclockwise, so F grows by k·2^22 and the quadrant
correction is q.

Top implementation
------------------

The top's own logic is the ring station, the configuration and status crossings, the
memory BIST controller, a register stage at each partition, the reset synchronizers
and the two clock muxes. Everything except the ring station and the ring side of the
crossings runs on the core clock.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

Each clock tree starts at a ``clock_mux`` that passes ``scan_clk`` when ``test_mode``
is 1. The kit has no multiplexer cell, so the mux is an ``AO22x2`` with an inverter on
the select. The select is static, so no glitch-free switching is needed.

Every reset in the design is synchronous, since no ASAP7 scan flop has an
asynchronous one. The plan gave every register a reset. At RTL freeze the registers
that carry only data keep none: in the partition about 2,000 of 2,430 register bits
(lane pipelines, derotators, queue and skid words), at the top about 1,400 of 3,000
(butterfly operands and products, capture words, divider and square-root operands,
matcher history). Each is qualified by a valid bit, a count or a pending flag, or is
written before it is read, as the sections below list, and the four-state reset
simulation finds no control output unknown after reset. A reset on them would put a
gate on the data input of each, about 4% of the partition's area, on paths that close
with a few picoseconds to spare.

``rst_n`` and ``ring_rst_n`` each pass a two-flop ``reset_synchronizer`` in their own
domain. The synchronized core reset drives every core register of the top, and the
synchronized ring reset every register of the ring station. Each partition takes its
``rst_n`` from one more register beside it (below), so a partition enters and leaves
reset one core cycle after the top's own logic. Counting the first ``clk`` edge that
samples ``rst_n`` low as edge 1, ``sc{s}_in_ready`` and ``sc{s}_out_valid`` are 0 from
edge 3 on. The estimator, the frequency controller and the header matcher take
``bist_mode`` on their ``hold`` inputs, which act as a reset, so the controller starts
from ``IDLE`` after a memory test. The estimator's ``hold`` also carries the round
abort of the frequency controller (below).

At the top the eight scan chains run from ``scan_in`` through ``u_sc0``, ``u_sc1``,
``u_sc2`` and ``u_sc3`` as the RTL connects them, and then through the top's own
segment from ``u_sc3``'s ``scan_out`` to the top's ``scan_out``. Every partition pin
keeps its RTL connection, and only the top's ``scan_in`` and ``scan_out`` ports are
stitched again by the flow. A ``DLLx1`` lockup latch, open while its clock is low,
stands wherever a chain leaves a clock tree and is clocked by that tree:

* Each partition ends each of its chains in a latch on its own tree, just ahead of its
  ``scan_out`` pin. The bit from the last register reaches the pin at the falling
  edge, half a shift period after that register's edge, so the next partition or the
  top's first register takes the pin directly whatever the skew between the trees.
* Each chain's top segment holds ring registers first and core registers after them,
  with a latch on the ring's tree between the two. ``scan_out`` therefore leaves a core
  register, on the tree from whose mean arrival the port budgets count.

The top segment's first register takes ``u_sc3``'s end latch directly. That latch
changes only in the low half of the period, so the ring register's edge has close to
half a period of setup and of hold margin wherever the ring's tree stands against the
core tree's, and a second latch would add nothing. Each chain
has five latches, one in each partition and one at the top, so 8 in each partition
and 8 at the top. No segment ends on the first stage of a synchronizer.

Ring station
~~~~~~~~~~~~

The station has two register stages. A byte is taken into the input register at the
edge that ends the cycle in which it arrives, and moves to the output register at the
next edge, so it leaves two ring cycles after it arrived. Gaps move through the same
registers. ``ring_out_valid`` is also gated by the synchronized ring reset, so it is 0
in every cycle in which that reset is active. Bytes are counted modulo 7 from the end
of the ring reset.

The operation byte must leave before the address byte has been registered. The
station therefore claims a packet while byte 0 is in its input register, by comparing
the byte on ``ring_in_data`` with 0x2A. It claims a packet only when byte 1 follows
byte 0 without a gap, and a packet with a gap there is forwarded unchanged and not
executed. Because every station forwards with a fixed latency, a ring master that
sends bytes 0 and 1 back to back keeps them back to back all round the ring.

* For a read, the register value is taken when byte 2 moves to the output register,
  and bytes 3 to 6 are replaced by it, least significant byte first. The four data
  bytes therefore always come from one value.
* For a write, the register changes at the edge at which byte 6 moves to the output
  register. A write of 1 to bit 0 of ``BIST_CTRL`` sends one start request.

Status registers read in the ring domain are copies of the last snapshot (below).

Configuration copy
~~~~~~~~~~~~~~~~~~

The configuration registers (``CTRL`` to ``HEADER_HI``, 136 bits, and 140 bits with
``ACQ.track_limit`` of ECO 1) are copied to the core shadows through a toggle
handshake.

1. The ring side starts a copy when its request toggle equals the synchronized
   acknowledge and a configuration register was written, or a copy is pending, or the
   core asks for a reload. It loads the held set from the registers and flips the
   request toggle.
2. The core synchronizes the request toggle. When it differs from the core's own
   acknowledge toggle, the core loads its shadows from the held set and sets its
   acknowledge toggle equal to it.
3. The ring side sees the acknowledge after its synchronizer and may start the next
   copy.

The held set never changes while a copy is unacknowledged, so the shadows always hold
one whole set. A write that lands during a copy sets a pending flag, and the copy
that follows carries the last value written.

After a core reset the core drives a reload request to the ring side and keeps
``loaded`` at 0. The first copy the core takes clears the request and sets
``loaded``. The same happens when a memory test ends, and ``loaded`` is 0 for the
whole test. Each partition has an input gate beside its west pins with its own
registered copy of ``loaded``, one cycle behind it. ``sc{s}_in_ready`` is the
partition's ``in_ready`` gated by that copy, and ``sc{s}_in_valid`` is gated by the
same copy on its way to the partition, so a partition never takes a word that its port
has refused. Without the copy the ``loaded`` net would cross the die from the east
column inside the ``in_ready`` path, whose budgets leave the top about 75 ps. The
copy's extra cycle lets no word in late. When a memory test starts, the partition's
own ``in_ready`` falls in the same cycle as ``loaded``, because ``bist_mode`` also
reaches the partition through a register, and a core reset clears the copy in the
same cycle in which it reaches the partition.

The synchronized ring reset is sent to the core through its own synchronizer. While
it shows the ring in reset, and for two more core cycles, the core ignores changes of
the request and BIST toggles and copies their synchronized values into its own
toggles. The ring reset clears those toggles one ring cycle after the reset signal
falls, so the core sees the reset first. At the end of a short ring reset the reset
and the cleared toggles can reach the core in the same cycle, or a cycle apart, and
the two extra cycles cover that. A copy cannot start sooner than three ring cycles
after the ring reset ends, because the ring side's synchronizers restart from 0. Both
arguments need a ring clock period of at least about four core periods, which the
100 MHz ring clock meets by a wide margin.

A configuration write or memory test start whose byte 6 the station takes at or after
the ring edge that first samples ``ring_rst_n`` low is lost. One taken one edge before
that edge flips its toggle at the edge at which the synchronized ring reset falls. The
two reach the core through separate synchronizers, so either can be seen first, and
the write or start is lost or reaches the core whole. One taken two or more edges
before reaches the core, a write only when no copy is in flight.

With no copy in flight, a write to a configuration register reaches the core shadows
20 ns plus two to four core cycles after the ring edge that takes byte 6. The ring
side starts the copy two ring edges after that edge, and the request synchronizer and
the shadow load add the core cycles. A copy whose request toggle flips while the core
is in reset or before the fourth ``clk`` edge that samples ``rst_n`` high is
acknowledged without a load, as a memory test start is lost then. The reload request
stays, so the reload copy that follows carries the write. A write that lands while a
copy is in flight waits for that copy's acknowledge, which adds up to three ring
cycles. A memory test leaves the shadows as they are, and a copy that reaches the core
during the test is taken.

Status snapshots
~~~~~~~~~~~~~~~~

The status (``BIST_STATUS``, ``FREQ``, ``STATE`` with the peak bin, ``QUAD`` and
``PHASE0`` to ``PHASE3``, 143 bits, and 144 bits with ``STATE.rejected`` of ECO 1)
crosses the other way with the same handshake. The core loads
a held snapshot and flips its toggle whenever the previous snapshot has been
acknowledged, and the ring side copies the held snapshot into its status registers
when the synchronized toggle differs from its acknowledge. A snapshot reaches the ring
registers every three ring cycles, and all fields of one register come from the same
core cycle. Except during a reset and until the first snapshot after it, a status read
returns the values of a core cycle that ended less than six ring periods minus two core
periods before the ring edge that takes the read value (58.2 ns at the rated clocks).
After a core reset the first snapshot waits three cycles, until the acknowledge
synchronizer shows the ring side's toggle. A core reset that lands while the ring
copies a snapshot can leave that one copy with fields of two snapshots. The next copy
replaces it.

Memory test start
~~~~~~~~~~~~~~~~~

A ``BIST_CTRL`` start flips a ring-side toggle, which the core synchronizes. A change
of the synchronized toggle outside the ring reset window gives one start pulse. The
BIST controller takes it only while no test runs, whatever the frequency controller
does, so a start while a test runs is ignored. A start is lost when the ring edge that
flips its toggle (two ring edges after the one that takes byte 6) falls while the core
is in reset or before the fourth ``clk`` edge that samples ``rst_n`` high, because the
core copies the synchronized toggles while its copy of the synchronized ring reset
settles. ``BIST_STATUS`` then reads 0, and software starts the test again. Results
return in ``BIST_STATUS`` through the status snapshots.

Crossing list
~~~~~~~~~~~~~

Every crossing uses the ``synchronizer`` wrapper. Each crossing path is constrained
to one core period with ``set_max_delay -ignore_clock_latency`` and has no hold
check.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - scheme
   * - ``rst_n``, ``ring_rst_n``
     - pin to own domain
     - reset synchronizer
   * - configuration request toggle
     - ring to core
     - synchronizer
   * - held configuration set
     - ring to core
     - qualified by the request toggle
   * - synchronized ring reset
     - ring to core
     - synchronizer
   * - BIST start toggle
     - ring to core
     - synchronizer
   * - configuration acknowledge toggle
     - core to ring
     - synchronizer
   * - reload request
     - core to ring
     - synchronizer
   * - status toggle
     - core to ring
     - synchronizer
   * - held status snapshot
     - core to ring
     - qualified by the status toggle
   * - status acknowledge toggle
     - ring to core
     - synchronizer

Partition register stages
~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition has a register stage (``distribution_stage``) placed next to its east
edge. The partition's port budgets in the constraints document assume that ``rst_n``,
``bist_mode`` and the frequency load come from a register next to the pins (110 ps),
and that ``freq_busy`` and the raised-power signals go into one (60 ps). Every
register of the stage is reset by the core reset, except the two that carry only
data. The input gate of the partition (see Configuration copy) belongs to the same
instance but is placed at the west edge. Four identical copies of ``loaded`` in one
module would be merged by synthesis, which one instance per partition avoids.

.. list-table::
   :header-rows: 1

   * - partition pins
     - direction
     - source
     - reset
   * - ``rst_n``
     - to the partition
     - synchronized core reset
     - yes
   * - ``freq_word``, ``freq_load``, ``freq_restart``
     - to the partition
     - frequency controller
     - yes
   * - ``bist_mode``, ``bist_write``, ``bist_read``
     - to the partition
     - BIST controller
     - yes
   * - ``bist_address``, ``bist_data``
     - to the partition
     - BIST controller
     - no, qualified by ``bist_write`` and ``bist_read``
   * - ``freq_busy``, ``rp_valid``, ``rp_data``, ``rp_epoch``
     - from the partition
     - to the controller and the estimator
     - yes
   * - ``bist_fail``
     - from the partition
     - to the BIST controller
     - yes

The reset register drives only the partition's ``rst_n`` pin, which sees one short net
instead of the core reset tree. A load reaches every partition one cycle after the
controller sends it, and the controller sees the partition's ``freq_busy`` one cycle
after the partition drives it.

After a core reset of a single cycle the returning registers leave reset before the
partition's outputs have been reset, and ``freq_busy`` and ``rp_*`` can show values
from before the reset for one cycle after it. The controller is in ``IDLE`` then
and the estimator starts no round, so neither uses them.

Memory BIST
~~~~~~~~~~~

The controller runs March C- over all 13 macros in one pass, with solid data
backgrounds. Each operation takes one cycle, and a read and the write after it at the
same address take two.

.. list-table::
   :header-rows: 1

   * - element
     - addresses
     - operations
   * - 0
     - 0 to 255
     - write 0
   * - 1
     - 0 to 255
     - read 0, write 1
   * - 2
     - 0 to 255
     - read 1, write 0
   * - 3
     - 255 to 0
     - read 0, write 1
   * - 4
     - 255 to 0
     - read 1, write 0
   * - 5
     - 0 to 255
     - read 0

The top's five macros see every address. The partitions see ``bist_read`` and
``bist_write`` only for addresses below 128, with ``bist_address[6:0]``. Every
collar compares the read data one cycle after the read with a registered copy of
``bist_data`` and sets its sticky fail bit on a mismatch. The collars clear their fail
bits in the first cycle of ``bist_mode``. The partitions' signals pass their register
stage, so a partition runs the test one cycle behind the top's macros.

The test takes 2560 operation cycles. The controller then waits 13 cycles, takes the
13 fail bits into ``BIST_STATUS`` in the documented order, sets ``done`` and clears
``running``. The wait covers the slower of the two result paths.

.. list-table::
   :header-rows: 1

   * - macros
     - result at the BIST controller, cycles after the read leaves it
   * - partitions
     - at most 8, one register stage each way and at most 6 at the partition pins
   * - estimator
     - 2

``bist_mode`` is 1 for 2573 cycles, 2.29 us at 1.125 GHz, and the same at the
partition pins one cycle later. The start toggle flips at the second ring edge after
the one that takes byte 6 of the ``BIST_CTRL`` write, the edge at which a configuration
write starts its copy. ``bist_mode`` and the first operation are 1 at the top from the
fifth ``clk`` edge after that ring edge, or from the sixth where a ``clk`` edge nearly
coincides with it, and at the partition pins one cycle later.

While ``bist_mode`` is 1 every partition holds its datapath as in reset and forces on
the clock gates of its delay lines, the estimator is held by ``hold`` with the gates
in front of its macros forced on, and the controller and matcher are in reset. The
estimator's gates stay on for one more cycle after ``bist_mode`` falls, so that each
of its collars sees the mode fall (see Frequency estimator). A partition's memory gate
needs no such cycle, because the cycle in which its registered ``bist_mode`` first
reads 0 is an advance.

The frequency controller leaves the test in ``IDLE`` with the shadows it had before,
or with a copy taken during the test. With ``CTRL.enable`` 1 it sends
load(``FREQ_INIT``, restart) at once, so ``freq_load`` is 1 in the second cycle with
``bist_mode`` 0, before the reload that follows the test has landed.
Symbols in flight are discarded, and ``sc{s}_in_ready`` is 0.

Timing of the top logic
~~~~~~~~~~~~~~~~~~~~~~~

We synthesized the top with the flow's synthesis script, the partitions as black
boxes, and timed it in OpenSTA with the functional SDC at SS with ideal clocks and no
wires. Each partition was represented by a timing model built from its port budgets in
the constraints document, so a path to or from a partition pin is held to the top's
share of that budget. The figures are estimates until placement.

.. list-table::
   :header-rows: 1

   * - paths
     - worst setup slack
   * - between top registers (spectrum accumulator, power sum)
     - 104 ps
   * - FFT butterfly, nibble products
     - 129 ps
   * - spectrum read into the running maximum (fixed path)
     - 274 ps
   * - header matcher, class counts
     - 330 ps
   * - stage registers to partition ``rst_n``, ``bist_mode`` and frequency load pins
     - 48 ps
   * - partition outputs into the stage registers
     - 21 ps
   * - ``sc{s}_in_valid`` to the partition pin
     - 46 ps
   * - partition ``in_ready`` to ``sc{s}_in_ready``
     - 40 ps

The last four rows are budget paths. Their slack is the part of the top's share that
the wires of the placed design may use, and no change of the top's logic can raise it
much further. Without the stages, the core reset and ``bist_mode`` reached the
partition pins through their fan-out trees 67 ps late, and ``loaded`` made
``sc{s}_in_ready`` 27 ps late. The synthesized top has 29,437 standard cells with
3,727 flip-flops and 3,648 um2 of cell area. Each partition stage takes 178 of them.

Frequency estimator
-------------------

The estimator (``spectral_estimator``) measures the frequency left over after the
partitions' derotation. A round captures 256 raised-power samples of every subcarrier,
transforms each subcarrier's samples with a 256-point FFT, sums the four power spectra,
finds the strongest bin and refines it by interpolation. The result is a new frequency
word for the controller.

Scale of a bin
~~~~~~~~~~~~~~

A residual r (in units of F, 2^-24 turn per symbol time) turns a derotated symbol by
r·2^-24 turn per symbol time, and its fourth power by 4r·2^-24. A raised-power sample
is taken once per advance, which is every 4 symbol times, so the samples turn by
16r·2^-24 turn per sample. Bin k of a 256-point transform is k/256 turn per sample, so

   r = k·2^24 / (16·256) = k·2^12.

Bins k = -128 to 127 cover residuals from -2^19 to 2^19 - 2^12, which is ±140.6 MHz.
A positive k means that the constellation still turns counterclockwise, so F grows.
The transform is X(k) = Σ x(n)·exp(-j2πkn/256), and bin k is stored at address
k mod 256.

Round start and capture
~~~~~~~~~~~~~~~~~~~~~~~

A round starts in a cycle in which ``round_enable`` and ``freq_settled`` are 1, every
``rp_epoch`` equals ``expected_epoch``, no capture is running and a capture buffer is
free. The round records ``freq_current`` of that cycle. For each subcarrier it takes
the first 256 cycles with ``rp_valid`` = 1, counting from the start cycle itself.
Subcarriers are counted separately, so a stalled partition only finishes later.
Samples outside a round, and those of a subcarrier that already has its 256, are
ignored.

Two ``fakeram_256x64`` buffers work as a ping-pong pair. The writer fills one while the
transform reads the other, so the next round can be captured while a round is
processed. Rounds end in the order in which they started. A buffer is free again when
its round has ended. It is free from the cycle of that round's ``round_done``, and a
capture ends in the second cycle after its last write W. The estimator decides a start
one cycle behind the ports, so at the ports a round can start from the cycle before
that ``round_done``, and from W+2 after a capture.

.. list-table::
   :header-rows: 1

   * - item
     - position
   * - subcarrier s, samples 4w to 4w+3
     - word 64s + w
   * - sample 4w+j
     - bits 16j+15..16j, as on ``rp_data`` (I in the low byte, Q in the high byte)

Each subcarrier has a gather register for the first three samples of a word and one
holding register for a complete word. The writer serves the subcarriers round robin,
one per cycle, and writes the holding register of the subcarrier whose turn it is when
that register is full. A word waits at most four cycles, and the next word of the same
subcarrier needs four more samples, so nothing is lost when partitions stall
independently. The capture ends when all 256 words are written.

The writer works one cycle behind the estimator's ports, because of the input
registers. Its turn is a 2-bit count that is 0 after reset and after ``hold``, and it
advances by one at every edge of the capture clock (see Clock gating and reset). In the
first round after a reset or ``hold``, which starts in cycle S at the ports, the writer
serves subcarrier j mod 4 in cycle S+1+j. The samples of cycle c at the ports reach the
writer in cycle c+1, and a word completed by them is written in the first cycle from
c+2 on in which its subcarrier has the turn. The capture clock is gated, and no pin
shows when it runs, so the turn of any later round, such as one that starts while an
earlier one is transformed, is free. For such a round only the buffer contents are
promised, and its last write falls within the cycles c+2 to c+5, where c is the cycle
at the ports of the last of the four subcarriers' 256th samples. The order of the
writes never changes what a buffer holds, but the turn sets the cycle of the last
write, and with it the cycle of the round's load.

Transform
~~~~~~~~~

The FFT is radix-2, decimation in frequency, with results in place and one subcarrier
at a time. Stage s (0 to 7) pairs entries i and i + 2^(7-s), where bit 7-s of i is 0,
and uses the twiddle W^e with e = (i mod 2^(7-s))·2^s. After stage 7, entry p holds
the bin whose 8-bit address is p in reverse bit order.

.. list-table::
   :header-rows: 1

   * - stage
     - reads
     - writes
   * - 0
     - capture buffer
     - working memory A
   * - 1, 3, 5, 7
     - A
     - working memory B
   * - 2, 4, 6
     - B
     - A

Both working memories are ``fakeram_256x64``. The formats are these:

.. list-table::
   :header-rows: 1

   * - value
     - format
   * - transform input
     - (I·2^8, Q·2^8) from the 8-bit sample, 17-bit signed parts
   * - working memory word
     - real part in bits 16..0 and imaginary part in bits 48..32, each sign-extended
       to 32 bits
   * - twiddle
     - 16-bit signed parts in units of 2^-14, from the table
       C[m] = round(2^14·cos(2πm/256)), m = 0 to 64 (15-bit unsigned)
   * - butterfly difference
     - 18-bit signed parts
   * - products
     - 34-bit signed, rounded at bit 15

The twiddle W^e = exp(-j2πe/256) is (C[e], -C[64-e]) for e < 64 and
(-C[128-e], -C[e-64]) for e ≥ 64. A butterfly on entries a and b gives, part by part,

* a' = rshift_round(a + b, 1)
* d = a - b
* b'.re = rshift_round(d.re·W.re - d.im·W.im, 15)
* b'.im = rshift_round(d.re·W.im + d.im·W.re, 15)

Every stage halves, so the transform gives X(k)·2^8/256. The modulus of an entry
cannot grow through a stage beyond the twiddle's rounding, which adds at most a factor
of 1 + 4.4·10^-5 and 0.71 per stage. Starting from at most 128·√2·2^8 = 46341, no
part exceeds 46363, which fits 17 bits with room to spare. The difference fits 18 bits
and each product sum 33 bits, so no stage saturates.

The butterfly reads its two operands in two consecutive cycles and writes its two
results 8 and 11 cycles after the first read. One real multiplier forms d.re·W.re, d.im·W.im,
d.re·W.im and d.im·W.re in four consecutive cycles, so a butterfly starts every four
cycles. The multiply splits the 16-bit twiddle part into four nibbles and forms four
18x4 products in one stage, the lower three nibbles unsigned and the top nibble
signed. The next stage shifts them by 0, 4, 8 and 12 bits and adds them. A stage
waits until the previous stage's last write is done, and takes 521 cycles.

Spectrum accumulator
~~~~~~~~~~~~~~~~~~~~

After each transform one pass reads working memory B and adds the power of every bin
to the ``fakeram7_256x32`` spectrum memory:

* P(k) = (X.re² + X.im²) >> 1, 32-bit unsigned
* S(k) = min(S(k) + P(k), 2^32 - 1), where the first transform of a round writes P(k)
  without reading S(k)

The pass handles one bin every two cycles. It reads the spectrum five cycles after the
working memory and writes it three cycles later, so reads fall in odd cycles and writes
in even ones. A pass takes 521 cycles.

A single power stays below 1.075·10^9, just above 2^30, by the bound on the parts.
Samples of -128 - j128 at every position give exactly 2^30 in bin 0, and four such
spectra reach 2^32, which saturates at 2^32 - 1 instead of wrapping to 0.
A full-scale tone on the real axis (I = -128, Q = 0), which is where the fourth power
of an undisturbed QPSK stream lies, gives 2^31 in bin 0.

Peak search
~~~~~~~~~~~

One pass reads the spectrum at addresses 0 to 255 in order, one per cycle. Each read
result is compared with the running maximum, and a strictly larger value replaces it
together with its address. The first of several equal maxima is therefore kept, and an
empty spectrum gives address 0. The two neighbours, at addresses peak - 1 and
peak + 1 modulo 256, are then read. The search takes 262 cycles.

The compare takes the memory's read data directly, with no register between them. At
SS the macro's clock-to-output is 218 ps in its typical-only view, or 240 ps with the
10% derate, which leaves about 600 ps for the 32-bit compare and the update of the
maximum and its address.

Interpolation
~~~~~~~~~~~~~

We use the two-point estimator on magnitudes, which is unbiased for a rectangular
window up to terms of order 1/N². Parabolic interpolation on power was rejected
because its bias reaches about 0.2 bin. With the peak power P0 and the stronger
neighbour P1 (the right one when its power is strictly larger than the left one's,
else the left one):

* M0 = floor(sqrt(P0)) and M1 = floor(sqrt(P1)), 16 bits each
* q = floor(M1·2^13 / (M0 + M1)), 13 bits, or 0 when M0 is 0
* δ = (q + 1) >> 1, from 0 to 2048 in units of 2^-12 bin, negated for the left
  neighbour

The square roots and the division are sequential and give one bit per cycle, so
interpolation and the word update take 54 cycles. Over offsets from -0.5 to 0.5 bin
in steps of 0.05 bin, clean tones give an error below 0.001 bin in the model. The
design limit is 0.05 bin.

Frequency update
~~~~~~~~~~~~~~~~

The new word is

   round_result = (round_word + k·2^12 + δ) mod 2^24

with k the signed peak address (-128 to 127) and round_word the word recorded at the
start of the round. Because δ is in units of 2^-12 bin, it adds to F without scaling.
Every input of the estimator is registered once, so all of them are delayed alike and
the definitions above hold at the ports. ``round_done`` is 1 for one cycle. ``round_word``, ``round_result`` and
``round_peak_bin`` (k, 8-bit two's complement) are valid with it and hold until the
next round ends. All four leave from registers, and all are 0 after reset.
``round_done`` is also cleared by ``hold``, but the other three are cleared only by
reset and by ``bist_mode``, so an abandoned round leaves the last result, and the
peak bin in ``STATE``, in place.

Round timing
~~~~~~~~~~~~

The figures are for samples at full rate. Stalls and bubbles lengthen only the
capture. Everything after the last capture write has a fixed length, whatever the
data. A round whose buffer is transformed as soon as its capture ends reports 19,084
cycles after its last write. That is every round after a load, since the load
abandons the round in flight. A round captured while an earlier round is processed
waits for the engine, which takes it in the cycle after the earlier round's
``round_done`` (t). Such a round reports in the later of W+19,084 and t+19,081, W
being its own last write. This happens after every result that is not applied,
including a round stopped by the track limit of ECO 1.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - capture, from the start cycle to the last buffer write
     - 260
   * - last buffer write to ``round_done``
     - 19,084
   * - transform, per subcarrier
     - 4,170
   * - spectrum pass, per subcarrier
     - 521
   * - peak search
     - 262
   * - interpolation and update
     - 54
   * - round, from the start cycle to ``round_done``
     - 19,344 (17.2 us)
   * - applied round to the next applied round, top bench
     - about 19,470 (17.3 us)
   * - ``round_done`` of a round captured while round t was processed
     - the later of W+19,084 and t+19,081
   * - results of consecutive rounds that are not applied, full rate
     - 19,081 (16.96 us) apart

Clock gating and reset
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - enabled while
   * - capture
     - capture writer, both capture buffers
     - a round starts, a capture runs, or a transform runs
   * - transform
     - FFT engine, both working memories
     - a transform or a spectrum pass runs
   * - spectrum
     - spectrum accumulator, spectrum memory
     - a spectrum pass or the peak search runs
   * - peak
     - peak search, interpolation
     - the peak search or the interpolation runs

Every gate is also on while ``rst_n`` is 0, while ``bist_mode`` is 1 and in the first
cycle of ``hold``, so the reset reaches every register and the collars see the clock.
The gates must also stay on in the first cycle after ``bist_mode`` falls, which a
register of ``bist_mode`` on ``clk`` gives. A collar clears its fail bit only in a
cycle in which its own registered copy of ``bist_mode`` is 0 and ``bist_mode`` is 1,
and it registers that copy on its gated clock. Without that cycle the last gated edge
of a test would leave the copy at 1, and the next test would keep an earlier fail.
``hold`` acts as a reset on everything except the collars of the five macros and the
result registers. It ends every round in progress and empties both buffers, and none
of those rounds reports. For the rest of a long ``hold``, as while the controller is
in ``IDLE``, the gates stay off, because the sequencing that enables them is held in
reset.
Registers that carry only data have no reset: the capture's gather and holding words,
the butterfly's operands, products and write data, the powers and the operands of the
square root and the division. Each of them is written in a round before that round
reads it.

Partition implementation
------------------------

The RTL of the partition is in ``rtl/subcarrier``. Every register runs on ``clk``,
either directly or through a ``clock_gate`` wrapper. We number the register stages by
the advance that fills them: a stage-k register holds the word that entered in advance
n during advance n+k, and the logic in front of it works on that word in advance
n+k-1. The entry advance n itself is stage 0. The reference model
(``model/subcarrier.py``) uses the same numbering.

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - registers
   * - 0
     - input queue, input NCO, delay line
     - queue head or pin register enters, ramp update, SRAM write of the word
   * - 1
     - input NCO, lanes
     - lane symbol, table index per time instant
   * - 2
     - lanes
     - C, -C, S and -S (9-bit), Booth digits of the symbol
   * - 3
     - lanes
     - derotated symbol zr, zi (9-bit)
   * - 4
     - lanes
     - squared point xq (10-bit), yq (11-bit)
   * - 5
     - lanes
     - moments xq², yq² and xq·yq (18, 20 and 20 bits)
   * - 6
     - accumulators, raised power
     - block sums Sxx - Syy and Sxy, fourth-power terms xq² - yq² and 2·xq·yq
   * - 7
     - raised power
     - ``rp_data``, reported with ``rp_valid`` in advance n+7
   * - 1 to 71
     - delay line
     - side register of valid bits (marks to stage 68)
   * - 69
     - output NCO, delay line
     - table index per slot, SRAM read data (read in advance n+68)
   * - 70
     - derotators
     - C, -C, S and -S per slot, Booth digits of the read symbol
   * - 71
     - derotators
     - derotated symbol before saturation (9-bit)
   * - 72
     - output stage
     - one of the two output entries

The word is written into an output entry in advance n+71 and delivered in advance
n+72, or in a stall cycle that follows it. Counted as in the Latency section, which
counts the input pin register with the queue, the latency is 73 advances for a word
accepted when no earlier accepted word waits, or in a cycle in which the waiting word
enters, and 74 advances for a word accepted in a stalled cycle behind a waiting word.
The pin register adds no advance of its own, because its word enters directly when
both queue entries are empty. The SRAM read data holds through a stall, so the
derotators register it directly. The SRAM write and read addresses are two 7-bit
counters, reset to 0 and 60, so a word written in advance n is read in advance n+68
and about 69 of the 128 words are in use.

Block schedule
~~~~~~~~~~~~~~

A 5-bit counter in the input NCO holds the advance number modulo 32. It marks the block
boundary for the input NCO and sequences the accumulators and the angle unit, which
decode their steps from it one advance ahead. The last word of block b is added to
the sums in advance 32b+36, so the angle unit works on block b in the advances 32b+37
to 32b+67.

.. list-table::
   :header-rows: 1

   * - advance modulo 32
     - action
   * - 0
     - input NCO takes a caught load and marks the advance
   * - 5
     - accumulators start the next block, the angle unit reads A and B of both
       polarizations, the word count (``cfg_min_valid`` applies here) and the restart
       flag, and X is normalized from the accumulators
   * - 6
     - X start shifted into its CORDIC registers, Y normalized
   * - 7
     - Y start shifted, first stage of X iteration 0
   * - 8 to 31, 0 to 2
     - CORDIC iterations, the first stage of X in the odd and of Y in the even
       advance numbers, each second stage one advance later, so that X ends in
       advance 1 and Y in advance 2
   * - 3
     - unwrap of both polarizations, u_x and u_y written

The phases of block b are written at the end of advance 32b+67, which is also when
``sts_phase_x`` and ``sts_phase_y`` change. The output NCO reads them for the words of
block b in the advances 32b+68 to 32b+99, and the next block's phases are written at
the end of the last of these.

Event timing
~~~~~~~~~~~~

The table gives, for the word that entered in advance n, or the block b, the advance in
which each port-visible event happens. A pin value sampled "in advance m" is the value
on the pin in the last cycle before the cycle of advance m, because every such input is
registered at the pins.

.. list-table::
   :header-rows: 1

   * - event
     - advance
   * - ``cfg_rp_shift`` used for the sample of word n
     - n+6
   * - raised-power sample registered
     - n+6
   * - ``rp_valid`` 1 with the sample of word n
     - n+7
   * - ``rp_epoch`` toggles for a marked word n
     - n+6
   * - ``cfg_min_valid`` used for block b
     - 32b+37
   * - phases of block b written, ``sts_phase_*`` updated
     - 32b+67
   * - output NCO takes the load of a marked word n, ``freq_busy`` 0 in the next cycle
     - n+68
   * - ``quad_x`` and ``quad_y`` used for word n
     - n+68
   * - derotated word n written into an output entry
     - n+71

The quadrant correction is applied at the output NCO and not carried from the input,
so a change reaches the next word at the output without a pipeline of its own.

Clock gates and reset
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enabled in an advance or while
   * - lane (one per lane), accumulator, input NCO, raised-power terms, delay-line
       pipeline, angle unit, output NCO, derotators
     - the pipeline registers of the unit
     - every advance
   * - angle read
     - A, B, word count flags
     - advance number 5 modulo 32
   * - memory
     - both ``sram_2p_128x64`` wrappers
     - every advance, and while the registered ``bist_mode`` is 1
   * - input pin data
     - ``in_data`` pin register
     - the ``in_ready`` register is 1
   * - queue head, queue tail
     - one entry of the input queue
     - that entry is loaded
   * - output entry (two)
     - one entry of the output queue
     - a word is written into that entry
   * - raised-power sample
     - ``rp_data``
     - an advance that registers a sample

Every gate except the input pin data gate is forced on while the datapath is in reset,
and ``scan_en`` drives its test enable. The pin data register has no reset and is read
only with the registered ``in_valid``, so its gate takes no reset term, and it is on
through most of a reset because the ``in_ready`` register resets to 1. The datapath
reset is ``rst_n`` at 0 or ``bist_mode`` at 1, both taken from the pins in the same
cycle. The frequency-load registers, the control of the input queue and of the output
stage (``in_ready``, the registered ``in_valid``, the valid bits, the pointers and the
stall), ``rp_valid``, ``rp_epoch`` and the pin registers run on ``clk`` without a
gate.

Registers that carry only data have no reset: the ``in_data`` pin register, the queue
entries, the lane pipelines, the block sums, the operands, the CORDIC and stage
registers of the angle unit, the table indices, the derotator registers, the output
entries, ``rp_data``, the
caught word and restart flag, and the pin registers of ``quad_*``, ``cfg_*``,
``bist_address`` and ``bist_data``, which load every cycle. A valid bit, a word
count or a pending flag qualifies each of them. The held flags of the angle unit
reset to held, so the write of advance 3, before the first block is read, leaves
both phases at 0.

``in_ready`` resets to 1 and is gated by ``rst_n`` and ``bist_mode``, so a word can be
accepted in the first cycle after a reset. ``rp_valid`` is computed from the stall of
the next cycle, so a sample registered before a stall waits for the next advance and
``rp_valid`` stays 0 in every stalled cycle.

Memory test
~~~~~~~~~~~

The ``bist_*`` inputs are registered at the pins and drive both collars, and
``bist_fail`` is registered again at the east edge. A compare failure therefore shows
on ``bist_fail`` 4 cycles after the read at the pins. The collars get the registered
``bist_mode``, so a macro returns to the datapath one cycle after ``bist_mode`` falls.
That cycle is advance 0, in which the input queue is empty and nothing is written.

Timing notes
~~~~~~~~~~~~

* The input ramp accumulator selects the new word and adds 4F in one cycle. The
  output NCO selects F and 3F one advance ahead, from the mark at stage 67, so its
  ramp update is the 24-bit add alone. Both ramps stay single-cycle loops. The output
  ramp register holds θout + 2^13, the rounding half of the table index, so each slot
  angle is one sum of the block phase, t·F, the ramp and the quadrant.
* The table gives the magnitudes of cosine and sine and their signs, and each
  derotation registers C, -C, S and -S with the radix-4 Booth digits of the symbol.
  Every partial product is then a plain select and needs no carry. The derotators
  register the rounded 9-bit result and saturate after the register.
* The lane squares and moments are Baugh-Wooley bit matrices, and a square keeps one
  of each pair of equal cross terms. With zr and zi in -255..255, xq lies in -508..508
  and yq in -1016..1016, so the 11-bit saturation never acts and xq fits in 10 bits.
  The accumulators sum Sxx - Syy and Sxy directly, in the widths that these bounds
  give (26 and 25 bits with two lanes), and every operand is gated before the sum.
* The angle unit takes two advances per CORDIC iteration, the variable shift and then
  the add, with its own x, y and z registers for each polarization. X and Y alternate
  between the two stages, and X finishes 28 advances after the read, Y one advance
  later. A negative A negates the start vector in the first stage of iteration 0. The
  last iteration only steps z, by one unit, so its first stage does that and the
  second stage skips it.

Trial synthesis
~~~~~~~~~~~~~~~

The flow's synthesis script maps every module on its own with ABC on the SS LVT
libraries at 888.888 ps and flattens the netlist afterwards. For ``COV_LANES`` = 2 it
gives the figures below. They count the logic before scan, clock tree and repair and
leave out the two macros. The slack is from OpenSTA on that netlist with ideal clocks,
no wires and the functional constraints at SS with the LVT and SLVT libraries.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - area (um²)
     - flip-flops
     - worst setup slack
   * - flow script
     - 35,180
     - 4,176
     - 2,401
     - 102 ps
   * - flow script with ``synth -booth``
     - 35,180
     - 4,176
     - 2,401
     - 102 ps

The worst paths are the lane squares (102 ps), the lane moments (116 ps), and the
cosine tables and derotations (128 to 133 ps). Every product is written out as partial products, so ``-booth``
finds no multiplier to change. The ten complex multiplies take about 1,600 um², the
ten cosine tables about 310 um² and the two lanes' squares and moments about 650 um².

The port stages added since the freeze (the ``in_data`` pin register, the entry select
behind it and the output entry select with its eight select registers) raise the
flow script's figures to 35,728 cells, 4,254 um² and 2,539 flip-flops, that is 548
cells, 78 um² (1.9%) and 138 flip-flops more. OpenSTA, run as above, gives the same
worst setup slack (102 ps, the lane squares). The paths from ``in_valid`` and
``out_ready`` end at register D inputs with 275 ps and 268 ps of slack there. The
``out_ready`` path now ends at the eight select registers, 25 ps less than at the
single register. The path to ``out_data``, from a select register through its 16
selects, has 212 ps of slack against its 480 ps output budget, where the single
register driving 128 selects had 192 ps in the same run. These figures leave out the
wires and the clock tree.

Frequency controller and header matcher implementation
-------------------------------------------------------

The controller (``frequency_controller``) and the matcher (``header_matcher``, with
its datapath ``header_correlator``) run on ``clk``. Both take ``hold`` as a
synchronous reset besides ``rst_n``, and every output leaves from a register. The
reference model is ``model/matcher.py``.

Controller
~~~~~~~~~~

F is the register that drives ``freq_word`` and ``FREQ``. It changes only in the cycle
in which a load is sent. A load is a one-cycle pulse on ``freq_load`` with the new word
on ``freq_word`` and its flag on ``freq_restart``, and ``expected_epoch`` toggles with
every load.

After a load in cycle c the controller first looks at ``freq_busy`` in cycle c+9. A
partition's ``freq_busy`` reaches the controller about four cycles after the load (one
distribution stage each way and the partition's pin register), so the guard has some
margin. A load is sent only in a cycle in which the guard has run out and every
``freq_busy`` is 0, which keeps one load in flight. ``freq_settled`` is the same
condition registered, and it is 0 in the cycle of a load.

``round_enable`` is 1 in ``ACQUIRE`` while fewer than ``ACQ.rounds`` results have been
applied since the controller entered ``ACQUIRE``, and in ``TRACK`` while
``CTRL.track_enable`` is 1. It is a register, so it follows the state and the shadows
one cycle later, and only the estimator uses it, to start rounds. A result is applied
when it reaches the controller in a cycle in which ``CTRL.enable`` is 1 in the
shadows, the state and the shadows of that same cycle meet the condition of
``round_enable``, ``round_word`` equals F and no load is in flight. With ECO 1 a
result in ``TRACK`` must also be within the track limit. An applied result is sent as
a load without restart in the next cycle. Every other result is discarded, including
one that arrives while a load is in flight. ``STATE.rounds`` counts from leaving
``IDLE`` and is not cleared on a return to ``ACQUIRE``, so the two counts differ after
a ``MATCH`` miss and in continuous mode.

The top registers the round abort, which is 1 in the cycle after the controller was in
``IDLE`` or drove ``freq_load``, and drives the estimator's ``hold`` with it, OR
``bist_mode``. A load in cycle c therefore abandons the rounds in flight at the edge
that ends cycle c+1. Each of them started by cycle c-1, since ``freq_settled`` is 0 in
the cycle of a load, and recorded the old word. ``freq_settled`` stays 0 until the
guard has run out and every ``freq_busy`` is 0, so the next round starts after that
and records the new word. A result that reaches the controller in cycle c or c+1 is
discarded because a load is in flight. With these rules ``round_word`` always equals
F when a result could apply, and the comparison stays as a second guard.

``MATCH`` and ``QUAD`` go through four steps for each search: send the load, wait for
the guard and ``freq_busy``, wait ``MATCH.settle``·16 cycles, and search. Threshold,
window and header are copied into the search set-up when the search starts, so a ring
write during a search does not disturb it. Leaving ``ACQUIRE`` for ``MATCH`` takes F as
the base word Fb, and every later word in ``MATCH`` and ``QUAD`` is built from Fb.
When the last m misses, the controller sends load(Fb, restart) and returns to
``ACQUIRE``.

A load with restart clears all eight quadrant corrections. The restart clears the
partitions' unwrap history, and corrections found against the old history would turn
the new estimate by a random quadrant. The ``QUAD`` search therefore always runs with
the corrections at 0, and the q it finds is the correction itself. This matters in
continuous mode, where ``QUAD`` returns to ``ACQUIRE`` and the next ``MATCH`` restarts
the partitions again.

``CTRL.enable`` at 0 returns the controller to ``IDLE`` in the next cycle from any
state, and a search in progress is dropped. F and the corrections keep their values.
A result that reaches the controller in the last cycle before enable falls there is
still applied, or judged by the track limit. Its load then reaches the partition pins
in the first cycle of ``IDLE``, and ``FREQ`` reads the new word in ``IDLE``.

ECO 1 adds the track limit without a pipeline stage. In the cycle of ``round_done``
the controller subtracts F from ``round_result``, compares the magnitude of the
difference with L·2^12 and uses the outcome to gate the load and the rounds count of
``TRACK``, so an applied round's load is still sent in the next cycle. The operands
are registers (``round_result``, F and the shadow of ``ACQ.track_limit``). The
``rejected`` register is set at the end of the cycle in which the limit stops a
result, and cleared with rounds when the controller leaves ``IDLE``. Reset and a
memory test clear it like every other ``STATE`` field. A stopped result does not
count as applied, so it neither sends a load nor abandons the round in flight.

The path from F through the difference and the compare into the load enable of F is
the controller's longest. Synthesized alone and timed at SS with ideal clocks and no
wires, it has 224.4 ps of slack, where the frozen controller's worst path had
464.6 ps (run record *ECO 1 RTL: track limit, lint, bench and synthesis*). The patch
adds about 250 cells and 15 flip-flops to the top.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - load sent, ``freq_load`` 1
     - c
   * - ``freq_busy`` first looked at
     - c+9
   * - ``round_done`` with a result that applies
     - t, load in t+1
   * - ``round_done`` of the last ``ACQUIRE`` round, applied
     - t, load in t+1, ``MATCH`` or ``TRACK`` from t+2
   * - entry into ``ACQUIRE`` with ``ACQ.rounds`` 0
     - a, ``MATCH`` or ``TRACK`` from a+1, so ``ACQUIRE`` lasts one cycle
   * - ``round_done`` with a result that the track limit stops (ECO 1)
     - t, no load, ``rejected`` 1 from t+1
   * - guard run out and every ``freq_busy`` 0, in ``MATCH`` or ``QUAD``
     - x
   * - ``search_request`` to the matcher rises
     - x+16·settle+2
   * - ``search_done`` from the matcher
     - d, next load in d+2
   * - ``search_done`` of ``QUAD``'s last pass
     - d, ``TRACK`` or ``ACQUIRE`` from d+1
   * - ``quad_found`` from the matcher
     - f, ``quad_x`` or ``quad_y`` written in f+1
   * - rounds in flight abandoned
     - at the edge that ends c+1
   * - ``CTRL.enable`` 0 at the controller
     - e, ``IDLE`` in e+1, rounds in flight abandoned at the edge that ends e+2
   * - ``round_done`` with ``CTRL.enable`` 1 at the controller, enable 0 from the next
       cycle
     - t = e-1, applied (load in e, at the partition pins in e+1) or judged
   * - ``round_done`` with ``CTRL.enable`` or, in ``TRACK``, ``CTRL.track_enable`` 0 at
       the controller
     - t, discarded, not judged, ``rejected`` unchanged

The controller drives these register fields.

.. list-table::
   :header-rows: 1

   * - field
     - content
   * - ``STATE`` 2:0
     - state, coded as in the interface
   * - ``STATE`` 5:4, m
     - m of the ``MATCH`` step in progress, or of the last one
   * - ``STATE`` 7:6, k
     - k of the last hit, 0 from entry into ``MATCH`` until a hit
   * - ``STATE`` 8, matched
     - 1 from a hit until the next entry into ``MATCH``
   * - ``STATE`` 9, rejected (ECO 1)
     - 1 from a round stopped by the track limit until the controller leaves ``IDLE``
   * - ``STATE`` 23:16, rounds
     - results applied since the controller left ``IDLE``, modulo 256
   * - ``FREQ`` 23:0
     - F
   * - ``QUAD``
     - ``quad_x`` and ``quad_y``

Leaving ``IDLE`` clears m, k, matched and rounds, and with ECO 1 also rejected.

Header matcher
~~~~~~~~~~~~~~

The matcher taps ``sc{s}_out_valid``, ``sc{s}_out_ready`` and ``sc{s}_out_data`` at the
top's ports and takes the words delivered on them (valid and ready both 1). Only the
sign bits of I and Q are used. A search in ``MATCH`` reads polarization 0, which is X
of ``u_sc0``. A search in ``QUAD`` makes one pass for each polarization in the order
0 to 7, where polarization 2s+p is X (p = 0) or Y (p = 1) of ``u_sc{s}``. A pass
ends at its first hit, when its budget is used up or when it times out, and the next
pass starts at once.

Symbols of a pass are numbered from 0, starting with the first word delivered in the
cycle after the pass starts. The first pass starts in the first cycle in which the
matcher sees ``search_request``. A pass takes the words that hold symbols 0 to
``MATCH.window``-1 and counts the windows that lie wholly within symbols 0 to
``MATCH.window``-1, so a window budget below 32 symbols never hits. A pass that has not
ended 16·``MATCH.window`` cycles after it started times out and ends as a miss in that
cycle. With ``MATCH.window`` 0 a pass takes no word and ends as a miss in the cycle
after it starts. At full rate the words of a pass take ``MATCH.window``/4 cycles, a
64th of the limit, so only a subcarrier that stalls for most of the pass, or delivers
nothing, reaches it. A down counter of 20 bits, loaded with 16·``MATCH.window`` when
the pass starts, gives the limit.

Each cycle the correlator looks at the four windows that end in the symbols of the
newest word. Window j (0 to 3) of the word w starts at symbol 4w+j-31 and ends at
symbol 4w+j of the pass. Instead of 16 sums of 32 bits per window we count classes
and add them up. With e[n] = (d[n] - h[n]) mod 4 and g[n] = (e[n] - n) mod 4,

* E(v) and O(v) count the even and the odd n with e[n] = v,
* P(v) and R(v) count the even and the odd n with g[n] = v,

and the candidate counts are

.. list-table::
   :header-rows: 1

   * - k
     - count of candidate (k, q)
   * - 0
     - E(q) + O(q)
   * - 1
     - P(q) + R(q)
   * - 2
     - E(q) + O(q+2)
   * - 3
     - P(q) + R(q+2)

with q+2 taken modulo 4. The first stage counts, for every window, every residue r of
n modulo 4 and every value v, the n with e[n] = v (64 sums of eight bits per cycle).
For n of residue r, g[n] is e[n] - r, so E, O, P and R are each the sum of two of these
class counts, and the first stage forms them as well. The second stage adds the pair of
each candidate and compares it with ``MATCH.threshold``.

.. list-table::
   :header-rows: 1

   * - cycle
     - register
   * - c
     - word delivered at the top's ports
   * - c+1
     - tap register (delivered flag, 4 decisions of the searched polarization)
   * - c+2
     - history of the last 35 decisions, window valid flags
   * - c+3
     - E, O, P and R of the 4 windows
   * - c+4
     - 64 threshold flags
   * - c+5
     - ``search_done``, ``match_hit``, ``match_k``, ``quad_found``, ``quad_index``, ``quad_value``

A hit therefore appears 5 cycles after the word that completes its window was
delivered. Among the flags of one cycle the earliest window wins, then the lowest k,
then the lowest q. Windows enter in symbol order, so the first cycle with a flag holds
the first window that hits. A hit in window j of word w places the header at symbols
4w+j-31 to 4w+j of the pass. A pass without a hit ends 4 cycles after the delivery of
its last word (2 cycles when the budget is below 32 symbols), or at its time-out if
that comes first. The result of every pass (``search_done``, ``match_hit``,
``match_k``, ``quad_found``, ``quad_index``, ``quad_value``) appears in the cycle after
the pass ends, and in ``QUAD`` the next pass starts in the cycle in which the previous
one ends. Windows still in the pipeline at a time-out are dropped. In ``QUAD`` the
next pass takes words from the cycle in which the result of the previous one appears.

The history, the class counts and the threshold flags each sit behind a clock gate.
They are clocked only when a word is taken, when a complete window is in the history,
and when the counts of such a window are ready. These registers, the tap's decisions
and the header copy in the controller have no reset. Each is written before a valid
flag marks it, and the valid flags, counters and results are reset.

Timing and size
~~~~~~~~~~~~~~~

Synthesis alone (Yosys and ABC on the SS LVT libraries at 888.888 ps, before scan,
placement and clock tree) gives the figures below. The stage delays are register to register,
from OpenSTA on that netlist without wires, with 5% derate and 27 ps uncertainty, so they are estimates.

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - area (um²)
     - flip-flops
     - longest stage
   * - ``header_matcher`` with ``header_correlator``
     - 7,023
     - 897
     - 525
     - class counts, 560 ps
   * - ``frequency_controller``
     - 1,311
     - 156
     - 198
     - load select, 380 ps

The threshold stage takes about 500 ps. Writing the eight-bit counts as a full-adder
tree and the class flags as comparisons with h[n]+v saved about 14% of the
correlator's cells against plain sums and a shifted one-hot code.

Physical plan
-------------

Both levels are sized from trial synthesis by the same rule: the standard-cell area
with scan flops, plus 15% for the clock tree, repair and taps, is 56% of the core less
the macro footprints. Sizes are whole rows (0.27 um) and sites (0.054 um). The flow's
settings files derive each figure in their comments.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

* Cell area with scan flops is 4,296 um2, and the first core took 15% on top of it for
  the clock tree, repair and taps. The first routed partition grew by only 5%, to
  4,523.4 um2 with tree, repair and taps, which filled that core to 51.3%. The core is
  therefore resized to that area at 56%, 4,523.4 / 0.56 + 561.8 = 8,639 um2, which is
  172 rows by 3,446 sites (186.084 x 46.44 um). Two rows of margin make the die
  187.164 x 47.52 um.
* The partition is about 3.9 times as wide as it is tall, so that four of them
  stacked beside the top's east column keep the top near 1.3 to 1.
* The two delay-line macros stand side by side at mid-width, mirrored so that their
  pins face east, with a 12 um corridor between them for the west macro's pins and
  their hold buffers. The lanes and input registers fill the west part, the
  accumulators and the angle unit sit around the macros, and the derotators and
  output registers fill the east part.
* Symbols enter on the west edge. The output bus takes the upper half of the east
  edge and every other port the lower half, with ``clk`` at mid-height. Pins are on
  M4.
* Signals route on M2 to M6. Power uses M1 and M2 rails, M5 and M6 stripes at a
  5.4 um pitch, and M7 straps that are the partition's VDD and VSS pins: a set at
  21.6 um and a denser set at 5.4 um between them across the whole width. The plan
  kept the dense set off the corridor at the delay-line pins, but with it there the
  drop near the macros fell from 1.77% to under the partition's 1.0%. M7 carries no
  partition signal and its straps land only on M6 stripes, so the corridor loses no
  track.

Top floorplan
~~~~~~~~~~~~~

* The partitions are stacked from ``u_sc0`` in the north to ``u_sc3`` in the south at a
  pitch of 56.16 um, so the channels between them are 8.64 um, the widest multiple of
  2.16 um under the limit of 10 um. That pitch keeps every partition on the top's rows
  and M4 tracks, and the channels carry soft placement blockages.
* The partitions' east edges meet the column at x = 208.332 um of the die. The 21.2 um
  between their west edges and the die's carry only the symbol inputs' wires and port
  buffers, which keeps every path between the column and the partitions as short as
  the column allows.
* An east column of about 76 um holds the top's logic and its five macros in two
  stacks: the capture buffers on the column's west side with their pins facing east,
  and the FFT working memories and the spectrum accumulator on its east side with their
  pins facing west. From west to east the column has 12.4 um for the partitions' east
  pins and the distribution registers, the capture stack, a 24 um centre for the FFT
  datapath and the peak search, the second stack, and 6 um for the output port
  buffers.
* Each macro starts 38.88 um above a partition's south edge, so the gaps between the
  macros line up with each partition's ``out_data`` pins and its east ports. The output
  buses cross the column there on M4 and M6, and the header matcher sits where they
  cross.
* The ring ports are at the north end of the column, and the clock and test ports at
  its south end.
* The die is 286.416 x 220.32 um, 1.30 to 1.
* Signals route up to M7. M8 and M9 carry a power mesh over the whole die, 2.0 um
  straps at a 6.4 um pitch that cover 62% of it, fed from bumps on a 50 um
  checkerboard.

Clocking
~~~~~~~~

* In the partition, ``clk`` enters at the middle of the east edge and runs on a trunk
  of buffers along the horizontal centre line, tapping local trees about every 25 um,
  so the clock buffers spread along the datapath instead of clustering among the
  multipliers. The SRAM clock pins hang on the register tree of their clock gate.
  Clock cells keep 3.5 um from the delay-line macros' sides, where the rows' first
  vias to M5 are, since a cluster of ``BUFx12`` there read the partition's worst
  static drop.
* At the top, the core tree starts at the clock mux at the south end of the column.
  One branch is a binary trunk of ``BUFx12`` along the column's west edge with a tap
  beside each partition's ``clk`` pin. The other rises along the column's centre line
  to register taps about every 24 um, each with a local tree. The top's own registers
  are balanced to the mean late latency of the partition's registers behind its
  ``clk`` pin, which the partition's slow view gives with it, so that the port budgets
  of both levels count from the same edge: a chain of delay buffers ahead of the
  register trunk takes most of it, and a buffer loop on each tap and clock gate the
  rest. The
  ring's tree is built by the tree builder, and a chain of delay buffers behind its
  clock mux brings its mean latency to the core tree's. In ``func`` nothing crosses
  between the two without a synchronizer, but in ``shift`` both carry ``scan_clk``, and
  the symbol inputs count from the mean over both.
* The SRAM clock pins leave the tree before it is built. Afterwards each gets a
  buffer of its own, a copy of the leaf buffer that drives the nearest register of
  its gate's tree, on the same parent net, so it keeps the registers' latency without
  loading their leaf net. Hung on the leaf net itself, the SRAM pins raised its slew
  to 69 ps in the partition and 113 ps at the top, against 60 ps at TT.
* The report of each level's own registers leaves out the partitions' trees, so the
  skew and insertion delay across the hierarchy come from flat timing.
* Clock gates sit in front of the partition pipeline (closed on a stall) and in front
  of the capture, FFT, peak search and matcher at the top (closed when idle). Every
  gate is open during reset and during a memory test.

Sizes and margins
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - margin
   * - partition latency
     - 73 advances, 74 behind a queued word
     - 22 advances under the limit of 96
   * - delay-line depth
     - 69 of 128 words in use
     - 59 words
   * - partition core
     - 8,642 um2, sized for 56% on the first routed cell area
     - 57.6% routed, without fill, on the third pass, after the port registers
       (57.0% on the second, 56.4% on the first)
   * - channels
     - 8.64 um
     - 1.36 um under the limit of 10 um
   * - top aspect ratio
     - 1.30 to 1
     - within 0.01 of 1.3
   * - port budgets at the partition boundary
     - derived in the constraints document
     - 15 ps or more over the top's own share on every path
   * - IR drop at virus power
     - partition 1.0%, top 1.4%
     - 2.4% in all, which is 3% at 1.25 times that power (see below)
   * - SRAM power
     - 3, 4 and 2.5 mW per 128x64, 256x64 and 256x32 macro
     - sign-off reads copies of the kit's SRAM views with their own power set to zero
       (``scripts/macro_power_views.py``) and adds these estimates, so each macro
       counts once

The two IR shares add because they lie in series. The top's analysis draws each
partition as one load at its M7 pins and gives the drop from the bumps to every cell
and partition pin, and the partition's analysis gives the drop from its own M7 pins,
held ideal, to its cells. The worst cell in a partition therefore sees at most the sum.
A static drop is the grid's resistance times the current, and at a fixed supply the
current follows the power, so 1.25 times the virus power gives 1.25 times each drop.
The limit of 3% at 1.25 times the virus power is then 2.4% at the virus power, split
1.0% for the partition and 1.4% for the top. The third pass measured 0.70% and 1.00%,
1.70% together, which is 2.1% at 1.25 times the power.
