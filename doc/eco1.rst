ECO 1 layout
============

ECO 1 (``ACQ.track_limit`` and ``STATE.rejected``, specification, Frequency controller)
is put into the frozen top as a change to its routed database. The frozen RTL and
scripts build the frozen top, and ``make eco1-layout`` builds the changed top from
them:

#. ``make eco1-sources`` copies ``rtl/``, ``tb/`` and ``model/`` and applies the
   patches of ``eco/``.
#. ``flow/synth.tcl`` synthesizes the patched RTL under the level name
   ``bagual_cpe_eco1`` (``flow/bagual_cpe_eco1.tcl`` takes every setting of the top),
   into ``build/bagual_cpe_eco1/synth.v``. That netlist is the sign-off
   configuration's ``files.synth``.
#. The routed top ``build/bagual_cpe/final.odb`` and its extraction are copied to
   ``start.odb`` and ``start.spef``, the start of the ``[frozen]`` comparison.
#. ``flow/eco1.tcl`` adds the new logic, places and routes it, and
   ``flow/eco_markers.tcl`` routes again any net in a router marker.
#. ``flow/eco1_repair.tcl`` repairs the new paths in a session of its own, followed by
   the marker session. The two ECO sessions share the procedures of
   ``flow/eco1_lib.tcl`` (cell states, legalization with start cells locked, the nets
   to route again, detailed routing with its retry, extraction).
#. The three timing-repair passes of the top's eco stage (``flow/eco.tcl``, functional
   at SS and FF, shift at SS, TT and FF, functional again) and the finish stage run on
   the result as they do for the top, and write ``final.odb``, ``.def``, ``.gds``,
   ``.v`` and ``.spef``.

``make signoff`` then signs off the partition and this top, not the frozen one
(Sign-off and release, below).

Finding the change
------------------

No gate or net name of the patched netlist is that of the database, since synthesis
numbers them anew. Registers keep their RTL names, so the stage matches registers by
name and checks every pair by its support, the set of registers, ports and partition
or macro pins in its fan-in cone (its own output counted as itself). The support is
taken through any buffer, resized cell or pin swap, so the repair of the release does
not hide a pair.

A field added to a packed set moves every bit above it. ``config_t`` gains
``track_limit`` at bit 42 and ``status_t`` gains ``rejected`` at bit 88, so the
database's ``u_config_crossing.held_config[42]`` is the patched netlist's
``held_config[46]``. Bit by bit under the old names such a bus still looks consistent,
because ``held_config[i]`` reads ``config_registers[i]`` on both sides. A pair therefore
stands only while the registers in its support stand too. Unsettled bits are matched
again by support within their bus, in index order, and where the patched bus has more
bits of one support, the new ones are those that leave the smallest index shift. Changed
registers of a bus that did not grow keep their names. A patched register with no
partner is new.

.. list-table:: Registers on the release database
   :header-rows: 1

   * - class
     - count
     - registers
   * - new
     - 15
     - ``config_registers``, ``held_config`` and ``core_config`` bits 42 to 45
       (``track_limit``), ``rejected``, ``held_status[88]`` and ``ring_status[88]``
   * - changed
     - 60
     - 55 in ``u_frequency_controller`` (``freq_word``, ``rounds``, ``state``, ``m``,
       ``k``, ``step``, ``guard``, ``acquire_count``, ``settle_count`` ... every
       register that reads the load select), 5 of ``u_ring_station.read_shift`` (the
       read data of ``ACQ`` bits 27:24 and ``STATE`` bit 9)
   * - renamed
     - 392
     - the bits of the configuration and status sets above the new fields, which take
       the patched names
   * - unchanged
     - 3,298
     -

The partition, macro and clock gate inputs and the output ports (``scan_out`` aside)
are compared by support as well, and none changed.

Adding the logic
----------------

For each new or changed register, the stage builds the patched net at its input. A
patched net maps to a database net when it is a port, a register or partition output,
or the output of a gate that the database holds with the same function (drive and
threshold flavor aside) on the same mapped inputs. A net that does not map is built
from a copy of its patched gate, whose inputs are built the same way, so the copy stops
at the registers or at logic that the database already has. Synthesis buffers are not
copied. The database gates and buffers that no longer reach a load are removed.

A new register becomes the ``SDFH`` of its drive, as the floorplan stage's scan swap
does. Both have only ``QN``, so the patched netlist's ``DFFHQN`` keeps its polarity.
It takes the clock net and scan enable net of the nearest register that shares its
clock in the patched netlist, which puts it on a leaf of the same tree and behind the
same clock gate. In its tree's chain segment it goes right after the nearest scan flop
of that tree, and takes over that flop's link to the next element. The order of trees
in every chain is kept, so the lockup latches stand, and a synchronizer's first stage is
never taken as the predecessor, so no chain ends on one.

New cells are placed at the centre of the cells they share nets with, nets of more than
24 pins left out. The fill is removed, because the new cells and the repair passes need
free sites, and the finish stage fills every row again. Every start cell is locked
while the new cells are legalized. The nets of new cells, the nets that lost or gained a
pin, and the nets of every cell within 1 um of a new one lose their wires and are routed
again (``global_route -start_incremental`` and ``-end_incremental``, then
``detailed_route`` on four threads).

Note that a change of function that keeps a register's support, such as an inverted
term, would not be found. ECO 1 adds state to every changed cone, so each changed
register reads a new one, and the sign-off equivalence check proves the result against
the patched netlist.

Timing repair
-------------

The new paths are repaired before the top's own passes run. ``flow/eco1_repair.tcl``
estimates every net from placement and reads the extraction of the patched database
over those estimates, so only the nets that repair makes or splits are estimated. It
repairs slew, setup and hold at SS and FF in the functional mode with 5 ps of margin,
legalizes with unchanged cells locked, and routes again the nets of changed cells and
their neighbours, as ``flow/eco.tcl`` does. The top's passes then repair what is left,
hold in shift mode at SS, TT and FF included. After the shift passes come two
functional passes that edit only for a real miss, where the top has one, and they
repair setup to 15 ps instead of the top's 5 ps, since on the controller's patched paths
a pass that had met +5.5 ps on its estimates read -4.4 ps on the extraction after its
route. The first functional pass keeps 5 ps: at 15 ps its setup repair reached a
patched net with a load pin across a global-route cell's edge (RSZ-0074), and the
session stopped. The repair session's placement estimates read the patched nets' wires
about a quarter short of their extraction, so its paths end below its estimates
(43 ps in the run of release 1.3.1), and the top's passes close them on the
extraction.

A repair session of its own is needed because the top's passes estimate from the
global routes stored with the database. On the patched database their setup repair
stopped at a new gate whose pin lies on the edge of a global-route cell (RSZ-0074,
route to 2 of 3 pins), and the functional pass could not repair the new step compare
(setup -31.1 ps at SS).

Sign-off configuration
----------------------

``signoff/bagual_cpe_eco1.toml`` has the locked limits of the top, the same modes,
macros, crossings, port entries, ``[[allow]]`` and ``[[inserted]]`` as the top's
configuration, ``eco/design.json`` as its design and the patched netlist as
``files.synth``. The planted faults of the top's configuration are left out, since
their patches apply to the frozen ``rtl/`` that the patched design does not read.

``[frozen]`` compares the result with ``start.odb`` and keeps ``ports``, ``pins``,
``pin_order`` and ``outline``. We tried ``placement`` and ``clock_tree`` on the patched
database of the ECO 1 layout trial. Placement failed with 686 changes, the 294 removed gates and the 392
renamed registers, and the clock tree with 335, every one a renamed register that the
comparison sees on another leaf. The frozen comparison matches cells by name, so a
register that takes a moved bit's name counts as moved. ``netlist``, ``logic`` and
``base_layers`` change by design.

The bounds of the figures follow from the patch, counted on the patched netlist of the
ECO 1 layout trial:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - derivation
   * - ``cells_added``
     - 1,129
     - The fan-in cones of the 75 new and changed registers in the patched netlist hold
       1,031 cells, 165 of them synthesis buffers that are not copied, so the copy adds
       at most 866 gates. Add the 15 new scan flops, 38 register names that the start
       does not have, and 210 repair cells (two for each of the 75 rewired register
       inputs and the 30 scan inputs on new links). The 38 names are the 14 bits above
       the top of each moved bus and 24 renamed bits whose synthesis suffix, which
       carries the reset value, differs from the name they replace.
   * - ``cells_moved``
     - 602
     - No start cell is moved to legalize the new ones. The 392 renamed registers
       count as moved (less the 24 whose full name is new), and repair may move at most
       its 210 cells' worth of resized start cells.
   * - ``nets_rerouted``
     - 5,788
     - The nets on the at most four signal pins of each added cell (1,129) and removed
       cell (294 swept gates and the 24 old register names).

The bounds were derived on release 1.3's pair of netlists. On the pair of the frozen
top with the controller's mend (ninth pass), the patch session matched 76 changed
registers, rewired 91 register inputs and added 709 cells; the bounds were not
derived again on that pair, and its final figures have not been counted yet.

Sign-off and release
--------------------

The make variable ``SIGNOFF_TOP`` names the top that ``make signoff``, ``make views``,
``make own-checks`` and ``make release`` take. It is ``bagual_cpe_eco1`` by default,
and ``bagual_cpe`` gives the frozen top alone, without ECO 1. ``make signoff``
builds the partition and the frozen top, applies the ECO, and runs ``signoff run
--record`` at the partition and with ``signoff/bagual_cpe_eco1.toml`` at the changed
top, whose figures go into ``runs/signoff.csv`` under ``bagual_cpe_eco1``.

* ``make views`` writes the top's views from ``build/bagual_cpe_eco1/final.odb`` under
  the top's own names (``build/views/bagual_cpe/bagual_cpe*``), since its module is
  still ``bagual_cpe``.
* The four-state reset simulation and the memory retest runs read the patched RTL and
  bench of ``eco/design.json``.
* The scan shift simulation, flat timing with its comparison against the partition
  views, the memory test on the netlist, the physical checks and the IR maps read the
  changed top's database and netlist.
* ``make signoff-bagual_cpe`` still signs off the frozen top on its own.

