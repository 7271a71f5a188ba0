Sign-off runs
=============

These are the first complete runs. The second pass, which closed the shift-mode hold,
clock slew and clock pin items found here, is in ``runs/second_pass.rst``, and the
third, from one ``make signoff`` on a clean clone, in ``runs/third_pass.rst``. The
figures in ``runs/signoff.csv`` are now the third pass's.

Full ``signoff run`` at both levels on the databases that make builds, the partition
first. Each run's figures are recorded in ``runs/signoff.csv`` by ``--record``. What
fails stands in ``signoff/pending``. Excerpts below are from ``build/signoff/NAME/``.

Partition ``subcarrier_cpe``
----------------------------

``signoff run signoff/subcarrier_cpe.toml --record -j 6``, 16.5 minutes. Verdict
OPEN: 26 checks pass, and slack and clocks fail on pending items.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit or note
   * - setup slack, functional, SS / TT / FF
     - +9.3 / +104.4 / +140.2 ps
     - at least 0
   * - hold slack, functional, SS / TT / FF
     - +27.8 / +17.0 / +6.7 ps
     - at least 0
   * - hold slack, shift, SS / TT / FF
     - -32.7 / -27.0 / -28.1 ps
     - pending: 98, 152 and 211 scan-input endpoints
   * - setup slack, shift, SS
     - +4,529.8 ps
     - at least 0
   * - clock latency and skew at SS
     - 392 ps and 38.5 ps
     - this level's registers only
   * - clock slew
     - 68.9 ps at TT on 6 pins
     - pending: at most 60 ps
   * - power on the power virus
     - 30.9 mW (clock 3.8, macros 6.2, leakage 0.04)
     - from 74 to 1,890 ns of the virus run
   * - IR drop
     - 0.90% (6.3 mV)
     - at most 1.0%
   * - coverage
     - 99.8% of lines, 99.6% of branches
     - at least 90%
   * - mutants
     - 100% of all, 85% of control
     - three control survivors change no output
   * - DRC, LVS, routing
     - no violation
     - 12,877 markers in 16 rules that stock blocks break too, not judged
   * - cells, die
     - 36,712 placed, 187.164 x 47.52 um
     - 48,000

The shift-mode hold misses run from one clock gate's tree to another's, from a
register's output straight into a scan input: 31 ps of data against up to 50 ps of
skew between two gated groups at FF. The flow never saw them (see
``signoff/pending``). A check of the routed database in OpenROAD with the shift
constraints read +10.8 ps at FF, because OpenSTA passes no clock edge through a gate
whose test enable is held at 1, and so leaves the gated registers untimed in that
mode.

Top ``bagual_cpe``
------------------

``signoff run signoff/bagual_cpe.toml --record -j 10``, after the partition's run, 35
minutes. Verdict FAIL: 22 checks pass, equiv, routing, slack, clocks and levels fail
on pending items, and rtl and sdc fail on items dealt with after the run (below).
A first run on the same databases found 288 crossings without a ``[[crossing]]``
entry, shift-mode hold misses of up to 350 ps at the functional crossings between the
ring and core trees, and output hold misses of 211 ps at the ring ports in shift
mode, which were timed from the core tree's mean arrival. The configuration now lists
the crossings, and the shift constraints drop the hold check at the crossings' data
inputs, which the scan muxes deselect in that mode, and time the ring ports from the
ring's tree. That run was stopped, and the one below started.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit or note
   * - setup slack, functional, SS / TT / FF
     - +20.3 / +153.8 / +224.1 ps
     - at least 0, partitions timed by their views
   * - hold slack, functional, SS / TT / FF
     - +22.8 / +13.3 / +4.8 ps
     - at least 0
   * - hold slack, shift, SS / TT / FF
     - -26.3 / -28.3 / -28.2 ps
     - pending: 31, 77 and 119 scan-input endpoints
   * - IR drop on VDD / VSS
     - 1.37% / 1.25% (9.6 and 8.7 mV)
     - at most 1.4%, fed at the 94 bump points
   * - power on the power virus
     - 152.5 mW: partitions 4 x 30.9, SRAMs 18.5, the top's own logic 10.5
     - each partition counts with its own run's 30.9 mW
   * - crossings
     - 8 of 8 items pass
     - six entries from the specification's crossing list
   * - clock slew
     - 112.9 ps at TT on 6 pins
     - pending: at most 60 ps
   * - routing
     - 3 ``Rect Only`` markers on M5 at the ``clk`` pin
     - pending
   * - equiv and rtl
     - the partitions' 32 ``scan_in`` pins differ from the synthesized netlist and the RTL
     - pending (tool): ``[[inserted]]`` takes only top-level ports
   * - mutants
     - pass, 7 survivors listed
     - the partition's modules are left to its own run
   * - sdc
     - ring port budgets in shift mode off by 0.32 ns against the mean arrival
     - the budgets were restated against the mean arrival after the run (below)
   * - DRC, LVS
     - no violation; 105,434 markers in 18 rules that stock blocks break too, not judged
     - LVS traced to the cells' pins and the partitions' LEF pins

Own checks on the final databases
---------------------------------

Each was run by the command that its make target runs.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-sta``: both netlists, the top's SPEF and one SPEF for each partition
     - functional SS: setup -15.9 ps, 8 endpoints; functional FF: hold +3.8 ps; shift SS
       and FF: hold -16.1 and -22.1 ps. Latency over both levels' registers 535 to
       725 ps at SS, 189 ps from the earliest partition register to the capture SRAM's
       clock pin.
   * - ``make scan-shift-final``
     - pass: 8 chains of 2,401 flops in the partition, 8 chains of 13,353 flops and 40
       lockup latches through the top and its partitions
   * - ``make bist-netlist``
     - pass: 13 of 13 runs on the final netlists, the memory test with every
       ``out_ready`` low among them, and each of six injected faults caught on its macro
   * - ``make xcheck``
     - pass: no checked output unknown after reset at either level (Icarus on the RTL)
   * - ``scripts/check_physical.tcl`` on both final databases (``make check-physical``)
     - pass: partition utilization 56.4%, SLVT 0.3% and 0.2% of cell area, channels
       8.64 um, aspect ratio 1.300
   * - ``make ir-maps``
     - worst drop 0.90% in the partition and 1.37% at the top, pictures in
       ``doc/images/``

The flat setup misses are at the partitions' output-stage clock gates, whose enables
come from ``out_ready`` through the top. The top's view of the partition passed
them, so the partition's Liberty view is more optimistic than its own netlist on
that arc. The hold figure inside the partitions, +3.8 ps, is 1.4 ps under the
partition's own run.

After the top's run
~~~~~~~~~~~~~~~~~~~

* rtl failed on the same 32 partition ``scan_in`` pins as equiv, and on 26 registers
  behind the partitions' outputs that it left undecided because of them. Both items now
  stand in ``signoff/pending`` as tool rows.
* The ring ports' shift-mode budgets in ``signoff/bagual_cpe.toml`` were restated
  against the mean arrival (``doc/constraints.rst``).
  ``signoff run signoff/bagual_cpe.toml --only sdc`` on the same databases then passed
  22 of 22 items, and the early run on the synthesized netlist passes too.
* A full top run with the final configuration has not been made yet.
