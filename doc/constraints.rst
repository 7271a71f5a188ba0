Bagual-CPE constraints
======================

Timing constraints
------------------

Each level has one SDC file for each mode, in ``constraints/``. Times are in ps and
loads in fF, the units of the ASAP7 Liberty files. The files are arranged by clock and
then by interface, and every exception carries its reason in a comment above it.

.. list-table::
   :header-rows: 1

   * - file
     - level
     - mode
     - clocks
   * - ``subcarrier_cpe.func.sdc``
     - partition
     - ``func``
     - ``clk`` 888.888 ps on port ``clk``
   * - ``subcarrier_cpe.shift.sdc``
     - partition
     - ``shift``
     - ``scan_clk`` 10000 ps on port ``clk``
   * - ``bagual_cpe.func.sdc``
     - top
     - ``func``
     - ``clk`` 888.888 ps, ``ring_clk`` 10000 ps
   * - ``bagual_cpe.shift.sdc``
     - top
     - ``shift``
     - ``scan_clk`` 10000 ps

In shift mode the top's clock muxes give both trees ``scan_clk``, so the partition's
shift file names the clock on its ``clk`` port.

Common settings
~~~~~~~~~~~~~~~

* Uncertainty is 27 ps for setup and 8 ps for hold on every clock.
* Cells and nets are derated by 5% early and late. The SRAM macros have only a
  typical view, so their own delays are derated by 10% (``fakeregfile_128x64`` in the
  partition, ``fakeram_256x64`` and ``fakeram7_256x32`` at the top). Figures that rest
  on these macros are estimates.
* Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output sees 4 fF.
* Case analysis sets the mode. In ``func``, ``test_mode`` and ``scan_en`` are 0, and in
  ``shift`` both are 1. The partition has no ``test_mode`` pin.
* Port delays count from the mean clock arrival at the registers. Each file sources
  the sign-off tool's ``sdc.tcl`` and takes ``-clock`` and ``-reference_pin`` from
  ``at_mean_arrival``. Before the clock tree is built this gives the clock alone, so
  the flow sources the SDC again after clock tree synthesis.

Top port budgets
~~~~~~~~~~~~~~~~

The top's budgets are the specification's. Minimum delays are 0 throughout.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``sc{s}_in_valid``, ``sc{s}_in_data``, ``sc{s}_out_ready``
     - ``clk``
     - 400 ps
     -
   * - ``sc{s}_in_ready``, ``sc{s}_out_valid``, ``sc{s}_out_data``
     - ``clk``
     -
     - 355 ps
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 5000 ps
     -
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     -
     - 5000 ps
   * - ``scan_in``, ``scan_out`` in ``func``
     - ``clk``
     - 400 ps
     - 355 ps
   * - ``scan_in``, ``scan_out`` in ``shift``
     - ``scan_clk``
     - 5000 ps
     - 5000 ps

In shift mode every other port keeps its functional figure against ``scan_clk``. Those
ports reach only the deselected side of scan muxes, and the figures keep their hold
checks as in functional mode. ``scan_clk`` in ``func`` and ``clk`` and ``ring_clk`` in
``shift`` reach only the deselected inputs of the clock muxes and have no delay.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's budgets are derived from the top's. For each port we estimate the part
of the path that lies in the top and add it to the top's own budget. Where the other
end is a top register, the top's part is that register's clock-to-output delay and the
wire (inputs), or the wire and its setup time (outputs). Each budget is the sum plus at
least 15 ps for pin vias and placement spread, rounded up to 10 ps.

The estimates were timed in OpenSTA at the slow corner with LVT cells and the 5% late
derate. Wires use the platform's average signal layer, 32 ohm and 0.17 fF per um, with
a repeater about every 60 um. The paths follow the plan's floorplan, with a 5 um west
strip between the die edge and the partitions, an east column of about 60 um, and top
registers anywhere in the column, up to about 190 um from a partition pin.

The built top places the partitions 21.168 um from the west edge of the die and has an
east column of 75.92 um, so the west wires and the column paths are each about 16 um
longer than the estimates assume. We have not timed the estimates again on it. Flat
timing across both levels is the check at the partition pins, and it passes on the
built floorplan (below).

.. list-table::
   :header-rows: 1

   * - partition ports
     - top side of the path
     - top estimate
     - partition budget
   * - ``in_valid``, ``in_data`` (in)
     - 400 ps at the west pins, port buffer, the AND with ``loaded`` on ``in_valid``
     - 51 ps
     - 470 ps
   * - ``in_ready`` (out)
     - AND with ``loaded``, port buffer, 355 ps at the west pins
     - 57 ps
     - 430 ps
   * - ``out_valid``, ``out_data`` (out)
     - 60 um of column with one repeater, port buffer, 355 ps at the east pins
     - 102 ps
     - 480 ps
   * - ``out_ready`` (in)
     - 400 ps at the east pins, port buffer driving 60 um
     - 56 ps
     - 480 ps (see below)
   * - ``rst_n``, ``bist_mode``, ``freq_word``, ``freq_load``, ``freq_restart`` (in)
     - register within 30 um of the pin, one buffer
     - 95 ps
     - 110 ps
   * - ``freq_busy``, ``rp_valid``, ``rp_data``, ``rp_epoch`` (out)
     - 30 um to a register, setup
     - 40 ps
     - 60 ps
   * - ``quad_x``, ``quad_y``, ``cfg_min_valid``, ``cfg_rp_shift``, ``bist_write``,
       ``bist_read``, ``bist_address``, ``bist_data`` (in)
     - register up to 190 um away, three repeaters
     - 241 ps
     - 260 ps
   * - ``sts_phase_x``, ``sts_phase_y``, ``bist_fail`` (out)
     - 190 um with three repeaters to a register, setup
     - 205 ps
     - 220 ps
   * - ``scan_out`` in ``func`` (out)
     - to the next partition's or the top's first scan input, not timed in ``func``
     - none
     - 250 ps (see below)
   * - ``scan_in`` in ``shift`` (in)
     - the top's 5000 ps at its scan pins, or the previous partition's end latch at
       up to 5300 ps, buffers and wire
     - about 100 ps
     - 5400 ps
   * - ``scan_out`` in ``shift`` (out)
     - the end latch opens at 5000 ps and leaves the pin by 5300 ps
     - the rest of the period
     - 4700 ps

Minimum delays are 0. The top's fastest delays are left out of them, which keeps them
as hold margin for the skew between the top's registers and the partition's clock pin.
``scan_in`` in ``func`` reaches no timed endpoint and keeps the figure of the symbol
outputs, 480 ps. Each chain leaves the partition through its end latch, which opens at
the falling edge. In ``func`` that is 444 ps after the mean arrival, and the budget of
250 ps leaves up to 170 ps for the latch and its port buffer. In ``shift`` the latch
opens at 5000 ps, and the two scan budgets split the period at 5300 ps, so the top's
link between two partitions keeps about 100 ps for its wire.

``out_ready`` reaches only register D inputs, those of the output queue's control and
of ``rp_valid``, and no clock-gate enable (specification, Output stage), so its budget
is the 480 ps of the table. Flat timing across both levels (``make flat-sta``) passes
in the release 1.3.1 run (``make signoff`` of the sources of ``3446702``, run record
*Tenth pass: ECO 1's setup margin, and a third make signoff of the mended tree*), with
a worst functional setup slack of +12.5 ps at SS, the ``out_ready`` paths included.

Every symbol input is registered at the pins and every output leaves a register, so
the partition keeps at least 380 ps of its cycle on those paths. The exceptions are
``in_ready`` and ``out_valid``, which ``rst_n`` and ``bist_mode`` gate in the same
cycle. Their inputs enter at the east edge, and ``in_ready`` leaves at the west edge,
so this path crosses the whole partition.

.. list-table::
   :header-rows: 1

   * - path
     - input budget
     - output budget
     - left inside the partition
     - synthesized netlist
   * - ``rst_n`` or ``bist_mode`` to ``in_ready``
     - 110 ps
     - 430 ps
     - 321 ps
     - 93 ps
   * - ``rst_n`` or ``bist_mode`` to ``out_valid``
     - 110 ps
     - 480 ps
     - 271 ps
     - 106 ps

The 110 ps hold only if the top drives ``rst_n`` and ``bist_mode`` from a register next
to each partition, like the frequency load. From the shared reset synchronizer or the
BIST controller at up to 190 um, the top would need about 240 ps, and the 184 um
crossing would be left with about 190 ps, which leaves no margin once it is placed
and buffered.

The partition's sign-off configuration repeats these figures as its port limits.

Speed grades
~~~~~~~~~~~~

The 1.2 GHz grade reads the same SDC files as the 1.125 GHz grade. The Tcl variable
``clock_period`` holds the core period in ps. The flow's level settings set it
(``flow/subcarrier_cpe_1200.tcl`` and ``flow/bagual_cpe_1200.tcl`` give 833.3 ps), and
each sign-off mode sets it under ``vars``. ``constraints/port_budgets.tcl`` derives
every figure that depends on the period from it:

* The top's symbol budgets are 45% and 40% of the period, rounded up to 0.1 ps. At
  1.125 GHz the specification's 355 ps for the outputs is 39.94% of the period, and
  that figure stands.
* Each partition budget follows the rule above: the top's budget plus the top
  estimate of the table, plus 15 ps, rounded up to 10 ps. The estimates are kept at
  the grade. They were timed with LVT cells, and the grade's top can only be faster.
* ``scan_out`` in ``func`` keeps 170 ps for the end latch and its port buffer after
  half a period and the setup uncertainty, rounded up to 10 ps.
* Every crossing and asynchronous input is bounded to one core period, and the flow
  bounds ``scan_en`` at the top to eight core periods, rounded down to 1 ps.

.. list-table::
   :header-rows: 1

   * - budget
     - 1.125 GHz
     - 1.2 GHz
   * - top ``sc*`` inputs and ``scan_in`` in ``func``
     - 400 ps
     - 375.0 ps
   * - top ``sc*`` outputs and ``scan_out`` in ``func``
     - 355 ps
     - 333.4 ps
   * - partition ``in_valid``, ``in_data``
     - 470 ps
     - 450 ps
   * - partition ``in_ready``
     - 430 ps
     - 410 ps
   * - partition ``out_valid``, ``out_data``, and ``scan_in`` in ``func``
     - 480 ps
     - 460 ps
   * - partition ``out_ready``
     - 480 ps
     - 450 ps
   * - partition ``scan_out`` in ``func``
     - 250 ps
     - 220 ps
   * - crossings and asynchronous inputs
     - 888.888 ps
     - 833.3 ps
   * - ``scan_en`` at the top, flow only
     - 7111 ps
     - 6666 ps

The budgets that do not depend on the period (``rst_n``, ``bist_mode``, ``freq_*``,
``rp_*``, the configuration, status and memory test ports, and every budget in
``shift``) are the same in both grades. At 1.2 GHz the path from ``rst_n`` or
``bist_mode`` to ``in_ready`` keeps 833.3 - 110 - 410 - 27 = 286 ps inside the
partition, and to ``out_valid`` 236 ps, against 93 ps and 106 ps in the synthesized
netlist.

At the default grade ``port_budgets.tcl`` gives exactly the figures that the SDC
files of release 1.3 held. Each of the six files, before and after the change, was
read in OpenSTA on its level's synthesized netlist (the top linked with the partition's
placement abstract), and both gave the same ``write_sdc`` output line for line.

Exceptions
~~~~~~~~~~

Every crossing and asynchronous input has ``set_max_delay -ignore_clock_latency`` of
one core period, the shorter of the two periods, and ``set_false_path -hold`` on the
same paths. We use no clock groups. The endpoints are named by instance, so a path
that a design change adds between the clocks is reported rather than hidden.

.. list-table::
   :header-rows: 1

   * - paths
     - modes
     - constraint
     - reason
   * - ``rst_n`` to ``u_core_reset.meta``, ``ring_rst_n`` to ``u_ring_reset.meta``
     - both
     - 888.888 ps, no hold
     - asynchronous pins at their reset synchronizers
   * - ``ring_clk`` to the first stages of ``u_request_sync``, ``u_bist_sync``,
       ``u_ring_running_sync`` and the status ``u_acknowledge_sync``
     - ``func``
     - 888.888 ps, no hold
     - two-flop synchronizers in the core domain
   * - ``clk`` to the first stages of the configuration ``u_acknowledge_sync``,
       ``u_reload_sync`` and ``u_snapshot_sync``
     - ``func``
     - 888.888 ps, no hold
     - two-flop synchronizers in the ring domain
   * - ``held_config`` to ``core_config``
     - ``func``
     - 888.888 ps, no hold
     - qualified by the request toggle
   * - ``held_status`` to ``ring_status``
     - ``func``
     - 888.888 ps, no hold
     - qualified by the status toggle
   * - ``CLK`` to ``SI`` checks of every ``SDFH`` cell
     - ``func``
     - arc disabled
     - ``scan_en`` is 0, so no scan input is captured

The held configuration set is loaded at the same ring edge as its request toggle, and
the shadows load at least two core cycles after the toggle reaches the first
synchronizer stage. A bound of one core period on the data therefore leaves it more
than a core period of margin. The held status snapshot leaves at the same core edge as
its toggle, and the ring copy loads at least two ring cycles later.

The library gives the scan input checks of ``SDFH`` cells conditions on ``SE``, but
OpenSTA also keeps an unconditional copy. In ``func`` we disable that copy at both
levels. Otherwise the chains that the flow stitches across the ring and core trees, and
into the partitions, would appear as unbounded crossings. In ``shift`` every register
is on ``scan_clk`` and every scan path is timed, lockup latches included.

In ``shift`` the configuration and status paths join registers that are both on
``scan_clk``, from the ring's tree to the core's and back. Before the ring's tree was
balanced to the core's, the core tree reached its registers about 450 ps after the
ring's, and the first top sign-off run found hold misses of up to 350 ps there. These paths reach only deselected scan mux inputs, so the shift file
drops the hold check at the data inputs of the crossings' ends (the first synchronizer
stages, ``core_config`` and ``ring_status``) and keeps their scan inputs timed. This
is a false path inside one clock. Its proof is the shift simulation of
``scripts/scan_shift.py`` on the final netlists, in which every one of these registers
loads its scan input while ``scan_en`` is 1.

The ring ports are timed in ``shift`` from the mean arrival of ``scan_clk``, like every
other port, since the clock tree stage balances the ring's tree to the core's. Their
sign-off budgets are 0 to 4.60 ns for inputs and 0.40 to 5.0 ns for outputs: the
ring's half scan period, less or more the 400 ps that the trees stood apart before
that balance (320 ps on the first routed top and 391 ps on the second). The first
release run counted them from a ring register, which the balance left 49 ps after the
mean at SS, and sign-off's constraint check then read the input window from +49 ps and
the output window to 4.951 ns.

Flow constraints
~~~~~~~~~~~~~~~~

The flow reads ``constraints/LEVEL.flow.sdc``: the functional file with ``scan_en``
left free, so that repair buffers its net like any other. Before, the net carried
2,400 loads at the partition with a slew of about 100 ns. Both sign-off modes hold
``scan_en`` constant. It changes only between the shift and capture phases of a test,
which the tester spaces by at least one ``scan_clk`` period of 10 ns, so the flow
bounds its paths to eight core cycles (7.1 ns), as a multicycle path in the partition
and as a path delay at the top, where it also reaches the ring's registers, and checks
no hold on them. The partitions' views are written from the functional file.

The flow files also enable the scan input checks that the functional file disables,
on the functional clock, so that hold repair covers the shift paths from a register's
output to the next register's scan input. In ``shift`` the same trees carry
``scan_clk``, and a hold check depends only on the trees and the path, not on the
period. The first routed runs, whose flow left these checks off, missed hold in
``shift`` by up to 33 ps in the partition and 28 ps at the top. At the top, the scan paths that pass between the ring and core
trees, through a lockup latch or from ``u_sc3``'s ``scan_out`` into a ring register,
join unrelated clocks in the flow and stay untimed there. Sign-off times them in
``shift`` on one clock.

The partition views hold their ``scan_in`` checks under ``scan_en``, which the flow
leaves free, so the flow also times the link from one partition's ``scan_out`` to the
next one's ``scan_in`` on the functional clock. That path leaves the partition's end
latch at the falling edge, so on ``clk`` it is a half-cycle path, and it missed setup by
51 ps after the top's tree. It exists only with ``scan_en`` at 1, where sign-off's shift
mode gives it half of the 10 ns ``scan_clk`` period. The top's flow file drops its
setup check and keeps its hold check. In the functional mode the views' condition
removes the check. On the databases of ``e5059b8`` flat timing's session on the views
read at least 4.4 ns of setup slack on these links in ``shift`` at SS.

Repair margins
~~~~~~~~~~~~~~

The flow and sign-off read the same extracted wires: the partition's and the top's
``final.spef`` of the second pass equal sign-off's own extraction byte for byte, apart
from the date line. Their slacks still differed by up to 21 ps, because each port
budget counts from the register nearest the mean clock arrival, and that register is
chosen when the constraints are read. Sign-off reads the parasitics first. The flow read
the constraints first and chose on clock trees without wires, which picked
``u_input_nco.freq[12]`` in the partition, 19.6 ps ahead of the mean at SS, and a
header matcher register 8.5 ps ahead of it at the top.

We measured the spread on the second pass's final databases with
``scripts/timing_spread.tcl``, once as the flow's last session reads them (both corners,
the flow's constraints) and once as sign-off does (one corner, the functional
constraints, parasitics first), and compared every endpoint within 50 ps of missing
with ``scripts/timing_spread.py``. Figures are the flow's slack minus sign-off's, in ps.

.. list-table::
   :header-rows: 1

   * - Level, check
     - Endpoints
     - Constraints read first
     - Parasitics read first
   * - Partition, setup at SS
     - 131
     - 0.0 to +20.7
     - -0.5 to 0.0
   * - Partition, hold at FF
     - 1,309
     - -14.7 to +14.7
     - -0.3 to +0.3
   * - Top, setup at SS
     - 23
     - 0.0 to +8.5
     - -0.4 to 0.0
   * - Top, hold at FF
     - 3,213
     - -5.9 to +1.4
     - -0.3 to +0.5

Every stage that times extracted wires now reads them before the constraints and again
after them, since the constraints' port loads change the annotation. The clock tree
and global-route stages read the constraints again once their wires are estimated.

What remains between the flow's repair and sign-off is the ECO stage's own reroute.
In the second pass the ECO round repaired to a 3 ps margin once, and a setup and a hold
path came out 2 ps short after the nets it touched were routed again, so a round moves
paths by up to 5 ps. The margins follow from that:

* Setup repair after placement, after the tree and on global routes aims at 5 ps, so
  that the ECO stage starts with room for its reroute.
* The ECO stage repairs every endpoint within 5 ps of missing, setup and hold, on the
  extraction. On the top with ECO 1 the two last functional passes aim setup repair at
  15 ps, since there a round that met +5.5 ps on its estimates read -4.4 ps on the
  extraction after its route.
* Hold repair on estimated wires keeps 10 ps, because global-route estimates read one
  SRAM address path 7 ps better than its extraction.

Partition views
~~~~~~~~~~~~~~~

In the second pass the top's run on the partition views and flat timing disagreed by
21.6 ps at SS on ``sc1_out_ready``. Term by term:

* The views' setup and hold values are single numbers. ``write_timing_model`` took them
  at a sharp edge, while the top brought a 140 ps slew to ``u_sc1/out_ready`` through a
  ``BUFx2`` driving 18.7 fF. The first cell inside is slower by about a quarter of the
  slew, so flat timing read the pin 37 ps later than the view did. Taken at a 40 ps
  slew, the view's setup value on ``out_ready`` moves from -85.1 to -74.6 ps.
* Flat timing counted the budget from a register 20.1 ps earlier than the views' run
  did. The top balanced its own registers to the latest of the partition's registers
  (427.7 ps behind ``clk`` at SS), not to their mean (413.8 ps), so the top's registers
  sat behind the partitions' and the mean over all of them moved off the top's own.
  Flat timing also chose its reference before reading parasitics.
* Derates, uncertainty and the boundary parasitics are the same in both runs. The
  remaining 4 ps is within the slew estimate above.

The fixes follow the terms. Every view takes its setup values and its late arcs at a
40 ps input slew, and every data input of the views carries a 40 ps
``max_transition``, which the top's repair meets and sign-off checks. Hold values and
the early arcs of combinational paths are taken at a sharp edge, so they are never
later than the partition's path behind any edge up to that slew. Each view also writes
the partition's mean late register latency (``subcarrier_cpe_ss.clock``), and the
top's clock tree balances its own registers to it. Flat timing reads parasitics before
the constraints, as sign-off does.

``make flat-sta`` now also times the top on the partition views and compares both
readings at every partition pin (``scripts/boundary_agreement.py``). On the databases
of the third pass, pins within 100 ps of missing, views minus flat:

.. list-table::
   :header-rows: 1

   * - check
     - views of the run
     - checks corrected for derates
   * - setup at SS, input pins
     - +23.7 to +32.3 ps (12 pins)
     - -27.6 to +4.2 ps
   * - setup at SS, output pins
     - -19.0 to -6.2 ps (242 pins)
     - -31.6 to -18.7 ps
   * - hold at FF, input pins
     - -4.7 to +19.2 ps (706 pins)
     - -18.4 to +5.2 ps
   * - hold at FF, output pins
     - +3.9 to +159.8 ps (580 pins)
     - +9.5 to +165.0 ps

Two more terms showed there. ``write_timing_model`` takes no derate, so a view's check
values lack the 5% that flat timing puts on the partition's own clock latency and data
delay (Derates on the check values). And a view has one delay for each arc, the
longest: ``out_data``'s shortest path runs from an entry register through its select,
while the longest runs from the ``out_select`` register through the 128 selects, so at
hold the views read ``out_data`` up to 165 ps better than flat timing. Each output arc
of the views now has an early twin for hold (integration notes, Timing models at the
partition pins).

Derates on the check values
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each setup and hold value of a view gets the difference between its pin's worst check
slack without and with the derates, for its check and data edge, at the slew the value
was taken at. The slacks are those of the paths from the pin into the partition's
registers and macros, so the correction follows the registers that this pin reaches.
A correction from the registers' mean latency left each pin's own latency spread in
the values, and what the views read better than flat timing then moved between
partition builds. On the release databases the corrections are 38.7 to 56.2 ps at SS,
29.0 to 40.7 ps at TT and 23.3 to 31.8 ps at FF, the largest on ``bist_mode`` and
``rst_n`` setup, whose paths end on the far registers of the reset and test gating.

Combinational arcs
~~~~~~~~~~~~~~~~~~

The partition has four combinational arcs, all through the reset and memory-test
gating of its handshake outputs. Their late delay is taken at the 40 ps boundary slew
and their early delay at a sharp edge, both at no load, from the view sessions on the
release databases:

.. list-table::
   :header-rows: 1

   * - arc
     - late at SS, rise / fall
     - early at SS, rise / fall
     - early at FF, rise / fall
   * - ``rst_n`` to ``in_ready``
     - 251.9 / 220.8 ps
     - 238.4 / 206.2 ps
     - 126.4 / 117.6 ps
   * - ``bist_mode`` to ``in_ready``
     - 274.5 / 240.1 ps
     - 255.9 / 222.6 ps
     - 131.4 / 126.8 ps
   * - ``rst_n`` to ``out_valid``
     - 160.6 / 167.2 ps
     - 141.1 / 146.8 ps
     - 76.6 / 79.3 ps
   * - ``bist_mode`` to ``out_valid``
     - 176.4 / 165.3 ps
     - 155.3 / 145.5 ps
     - 78.7 / 77.3 ps

At the boundary slew the early arc of ``rst_n`` to ``in_ready`` kept the partition's
first buffer behind a 40 ps edge, and the views read ``u_sc2/in_ready`` hold at SS
2.1 ps better than flat timing, where the top brings 24.9 ps. At a sharp edge they read
it 8.9 ps worse (run record of the seventh pass).

Stated margins
~~~~~~~~~~~~~~

With the sharp-edge hold values, the early arcs and each pin's own derate correction,
we wrote the views with no margin and compared them with flat timing pin by pin on
two top builds, both on the partition of the release run at ``85ba775``: that run's
top, and the trial top with its output buffers at their pins (Output port buffers). No
input check and no output hold read better on the views. The closest were ``rst_n``
setup at -1.1 ps and output hold at -1.6 ps (``sts_phase_y[6]`` at FF). Output setup
read better in six groups, and only those carry a margin, which the views add to the
late arcs. Each margin is the group's highest figure over both builds plus 1.6 ps, the
largest change of any group between the builds (``in_ready`` at FF), rounded up. The
typical views take the slow corner's margins, since flat timing runs at SS and FF only.

.. list-table::
   :header-rows: 1

   * - output pins
     - views better, SS (release / trial)
     - margin, SS and TT
     - views better, FF (release / trial)
     - margin, FF
   * - ``out_data``
     - 4.5 / 4.6 ps
     - 7 ps
     - 3.5 / 3.0 ps
     - 6 ps
   * - ``in_ready``
     - 1.7 / 1.4 ps
     - 4 ps
     - 0.6 / 2.2 ps
     - 4 ps
   * - ``sts_*``, ``freq_busy``
     - 6.7 / 6.6 ps
     - 9 ps
     - 6.0 / 6.0 ps
     - 8 ps
   * - ``rp_*``
     - 4.1 / 3.9 ps
     - 6 ps
     - 2.3 / 2.1 ps
     - 4 ps
   * - ``scan_out``
     - 5.7 / 6.8 ps
     - 9 ps
     - 5.2 / 5.6 ps
     - 8 ps
   * - ``bist_fail``
     - 3.9 / 3.9 ps
     - 6 ps
     - 2.1 / 2.0 ps
     - 4 ps

``out_valid`` read 4.2 ps worse on the views at the least and carries none. Every
margin of the earlier views on input checks and output hold is removed: without them
the views read every such check at least 1.1 ps worse than flat timing. The earlier output
setup margins (up to 32 ps) were measured with a pin slack that clock reconvergence
pessimism removal had distorted.

A second partition build from the same flow, routed with six router threads in place
of eight, came out identical to the release's (173,042 um of wire and 366,521 vias in
both), so both builds above share one partition. The margins therefore rest on the
spread between two top builds, not between partition builds. The per-pin derate
correction removes the term that had moved between partition builds, and the next
partition build's own comparison (``make flat-sta``) checks what remains.

Symbol inputs in shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``shift`` both of the top's trees carry ``scan_clk``, so the symbol inputs' budgets
count from the mean over the core and ring registers. The ring's tree reached its
registers about 390 ps ahead of the core tree's at SS (162.2 against 554.1 ps), which
pulled that mean 21 ps (FF) to 34 ps (SS) ahead of the core tree's, the one ``func``
and the flow count from. The third pass missed hold in ``shift`` at FF by 4.1 ps at
35 partition input pins.

A first fix took those inputs 35 ps early in the flow's hold repair. It passed hold
in ``shift`` (+2.3 ps at FF) but put 2,524 hold buffers into the top, and its setup
at SS fell from +19.0 to +4.1 ps. We removed it. The clock tree stage now balances
the ring's tree to the core's instead: a chain of ``BUFx2`` behind the ring's clock mux
brings the ring registers' mean latency behind their mux to the core registers' mean
behind theirs, measured at SS on the tree's estimated wires. On the development top
the chain took 24 buffers and left the ring 4 ps short of the core tree (561.5
against 565.6 ps). The mean in ``shift`` is then the core tree's, and the skew that
the lockup latches between the trees cover shrinks to a few ps. The ring ports and
the crossings between ``ring_clk`` and ``clk`` count from the ring's own registers,
so their budgets move with the tree.

In ``shift`` the ring ports count from the mean arrival of ``scan_clk`` too, and the
ring station's input registers take that clock about 50 ps (SS) to 18 ps (FF) later,
against the reference, than ``ring_clk`` does in ``func``. The run at ``1906959``
missed hold in ``shift`` by 24.2 ps at 15 ring inputs, where ``func`` kept +26.0 ps.

Hold in ``shift``
~~~~~~~~~~~~~~~~~

The ECO stage repairs hold under the shift file itself, so that neither tree's
balance decides whether ``shift`` holds. It runs three sessions on the routed
database: repair under the flow file, hold repair under the shift file with SS, TT and
FF loaded, and the flow file again on the result, which repairs only what the second
session broke. Each session reads the extraction of the one before, and its log gives
setup and hold at each corner before and after.

OpenSTA passes no clock edge through an ``ICG`` cell whose ``SE`` is held at 1, and
``shift`` holds it there. Read as written, the shift file left 2,156 of the top's 3,767
registers unclocked, and the mean arrival that the ports count from moved from
``u_config_crossing.core_config[96]`` to a register 11 ps later at SS. The flow's
session then read the worst ring input at -13.3 ps against sign-off's -24.2 ps. The
ECO session holds the gates' ``SE`` at 0 before it reads the file, which changes no
delay through a gate. It then chose sign-off's reference pin and read -24.3 / -16.0 /
-10.8 ps at SS / TT / FF on the databases of the run at ``1906959``, against sign-off's
-24.2 / -15.9 / -11.0 ps. In ``make signoff`` at ``e5059b8`` the shift session read
-10.2 / -6.8 / -5.0 ps before its edits and +7.5 / +7.2 / +4.7 ps after them, and
sign-off then read +6.0 / +6.6 / +4.6 ps.

The 55 ps allowance on the ring inputs in the top's flow file, which an ECO trial had
passed, is removed. It was sized from one run's trees.

The ring tree is left about 49 ps after the core tree at SS and 8 ps at FF, counted
at the clock pins on the extraction. The balance runs before routing, on the tree's
estimated wires, where no extraction exists, and a target moved by the offset of one
run would be a sized margin of the same kind as the allowance. What the lateness
costs is repaired by the ECO's shift session at every corner.

Output port buffers
~~~~~~~~~~~~~~~~~~~

A partition view drives the top's wire at each output pin as if the pin's own output
buffer stood there. Partition wire between that buffer and the pin is in series with
the top's load, and a pin model cannot carry it: the view then reads the pin early by
about that resistance times the top's load. In the run at ``e5059b8`` the placer had
left six status output buffers 30 to 32 um from their pins, behind 598 to 847 ohm of
wire, mostly on M4, and at FF ``u_sc3/sts_phase_x[7]`` read 1.0 ps better on the views
than in flat timing, past a margin that had been raised from the measured 9 ps to
13 ps for that pin on the top before.

The partition's flow now places each output port's buffer at its pin
(``flow/ports.tcl``). ``buffer_ports`` inserts the buffers; the placement script
finds each by query, as the driver of the port's net, puts it inside the core at its
pin and holds it there through global placement, so that the placer draws its fan-in
toward it; the first legalization then sets it beside the pin. The top's flow does
the same, since a chip reads the top through its own pin models. Its ``sc*`` output
buffers go into the 6.07 um strip between the FFT stack and the core's east edge, and
those of the ring and scan outputs onto the end rows beside their pins.

``scripts/check_physical.tcl`` lists every output port of the final database with its
driver, the distance from the driver's output pin to the port, the routed wire length
and the wire's resistance along the extracted tree from that pin to the port, and
gives the worst distance and resistance. At both levels the resistance is bounded: at
most 400 ohm. Both levels budget their outputs at 4 fF (Common settings), and 400 ohm
in series with 4 fF moves the far end by 1.6 ps, within the rounding of the models'
stated output margins (Stated margins), and about half of what the 687 ohm above
cost on the top's real load. The distance is reported, not bounded: a short wire
carries most of its resistance in the via stack from M1 to the M4 pin.

On a trial build of the partition from the floorplan databases of ``e5059b8``, the
buffers stood at most 2.3 um from their pins after the first legalization and 4.8 um
(``rp_data[4]``) after the clock tree's, which put its buffers beside the delay-line
macros near those pins. On its extraction the port wires measured 103 ohm at the
median and 286 ohm at the most (``rp_data[15]``, 4.6 um of wire), against 502 and
847 ohm (``sts_phase_y[5]``) in the run at ``e5059b8``.

On the top, the run at ``85ba775`` had placed its output buffers with the rest of its
logic, and the farthest stood 139.5 um and 4,407.6 ohm of wire from its pin
(``scan_out[4]``). 322 of its 537 output ports were over 400 ohm, 314 of them
``sc0``, ``sc1`` and ``sc3`` ``out_data`` pins whose buffers sat beside the partitions'
east edges, 76 um away. On a trial from copies of that top's floorplan and grid
databases, with its buffers at their pins, the worst port stood 3.5 um and 233.0 ohm
from its driver (``sc1_out_data[57]``), the median 140.7 ohm, and ``scan_out[4]``
2.6 um and 126.8 ohm. The partitions' ``out_data`` pins now drive the 76 um to the
buffers themselves, through the repeaters that the top's repair puts on those nets.

``make check-physical-fails`` reads copies of the extraction in which the wire of
``sts_phase_x[7]`` at the partition and of ``scan_out[4]`` at the top has ten times its
resistance, and the check must fail at that port and on the worst resistance. The
check also fails on the top of ``85ba775`` (322 ports).

Checks run
~~~~~~~~~~

Each file was read in OpenSTA on netlists synthesized from the RTL with the flow's
synthesis script, for both levels and both modes. Each netlist was checked as
synthesized and again on a copy with every flop swapped to ``SDFHx1`` and stitched into
eight chains, at the top with the ring registers first and a lockup latch before the
core registers. The top was linked with a timing model of the stitched partition,
written from the partition's files. ``check_setup -verbose`` reported no unconstrained
endpoint and no object that matched nothing. The only ports without a delay were the
clock pins that reach nothing in their mode (``scan_clk`` in ``func``, ``clk`` and
``ring_clk`` in ``shift``).

On the stitched top every path between ``ring_clk`` and ``clk`` lies in one of the
bounded groups, 140 from ring to core and 146 from core to ring, and no hold path
remains between the clocks. With the scan input arcs left enabled, 16 scan paths
between the clocks were unbounded, 8 each way.

In shift mode OpenSTA passes no clock edge through an ``ICG`` cell whose ``SE`` is held
at 1 and leaves the gated registers untimed. The sign-off tool times them. For our own
check we moved the case analysis from ``scan_en`` to the scan flops' ``SE`` pins, and
the shift files then left no endpoint untimed.

``signoff run --early`` passed the ``sdc``, ``constrained`` and ``exceptions`` checks at
both levels, on the synthesized and on the stitched netlists, with port limits in the
configurations for the partition and for the top's shift mode. Slack, clock skew at
the port registers and the reference pins are judged only by a whole run after
routing, so none of that was checked here.
