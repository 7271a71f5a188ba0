Seventh pass: views at a sharp edge, derates per pin, the top's output buffers at their pins
============================================================================================

Release 1.2 at ``85ba775`` left ``boundary_agreement`` failing at six pin checks
(``in_ready`` hold at SS), and its integration notes listed two weaknesses of the same
kind: a derate correction from the registers' mean latency, and the top's output
buffers placed far from their pins. This pass removes the three causes. The RTL and
the partition's flow do not change.

Views at a sharp edge
---------------------

Every view now takes its setup values and late arcs at the 40 ps boundary slew, and
its hold values and the early arcs of combinational paths at a sharp edge
(``flow/abstract.tcl``, BOUNDARY SLEW). The partition has four combinational arcs,
listed in the constraints document (Combinational arcs). We timed the worst
``u_sc2/in_ready`` hold path at SS in ``func`` on the databases of ``85ba775``, flat and
on the views, in ``sta`` sessions built as ``scripts/flat_sta.tcl`` builds them:

.. list-table::
   :header-rows: 1

   * - reading
     - ``u_sc2/rst_n`` to ``in_ready``
     - slack
   * - flat timing (partition netlist and SPEF)
     - 203.70 ps from ``input182/A`` to ``output195/Y``
     - 329.92 ps
   * - views of ``85ba775`` (boundary slew)
     - 206.54 ps
     - 332.01 ps, 2.1 ps better
   * - views of this pass, no margin
     - 195.54 ps
     - 321.01 ps, 8.9 ps worse
   * - views of this pass, with the stated margins
     - 195.54 ps
     - 321.01 ps, 8.9 ps worse

The views' path in both readings, from the report:

.. code-block:: text

   before   24.94    0.18  611.22 v u_sc2/rst_n (subcarrier_cpe)
            14.34  206.54  817.76 v u_sc2/in_ready (subcarrier_cpe)
                           332.01   slack (MET)
   after    24.94    0.18  611.22 v u_sc2/rst_n (subcarrier_cpe)
            14.34  195.54  806.76 v u_sc2/in_ready (subcarrier_cpe)
                           321.01   slack (MET)

Derates per pin and the margins measured again
----------------------------------------------

Each check value now gets its own pin's derate correction, the difference between the
pin's worst check slack without and with the derates, for its check and data edge
(constraints document, Derates on the check values). On the release partition the
corrections are 38.7 to 56.2 ps at SS, where the mean latency had given one figure for
every pin. ``set_false_path`` reads its callers' command text as a list, and a
bracketed pattern in the calling line (``get_ports {scan_in[*]}``) stopped it with
"list element in braces", so the scan ports are found on a line of their own.

We wrote the views with no stated margin and compared them with flat timing on two
top builds, the release run's and the output buffer trial's below, both on the release
partition. Only output setup read better, by up to 6.8 ps (``u_sc3/scan_out[4]`` in
``shift`` at SS on the trial). The new margins and their figures are in the constraints
document (Stated margins): six output setup groups, 4 to 9 ps. With them the
comparison passes on both builds:

.. code-block:: text

   func_ss    hold   in_ready          4      -9.1      -5.7  u_sc1/in_ready
   func_ss    setup  config          228     -30.0      -2.8  u_sc3/sts_phase_y[0]
   boundary_agreement: pass, no view reads better than flat timing in func_ff, func_ss, shift_ff, shift_ss

A second build of the partition, from the release's clock tree database with the
router on six threads in place of eight, came out identical to the release's (173,042
um of wire and 366,521 vias, the same slacks after routing), and we stopped it in the
ECO stage. The margins therefore rest on two top builds and one partition build.

The top's output buffers at their pins
--------------------------------------

The top's placement now puts each output buffer at its pin, as the partition's does,
and ``scripts/check_physical.tcl`` bounds every output port wire at 400 ohm at both
levels. Trial: copies of the floorplan and grid databases of ``85ba775``, global
placement through the finish stage on seven threads, with the release partition's
views, in a folder of its own.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - ``85ba775``
     - trial
   * - global placement
     - routing overflow (tiles)
     - 5.70%
     - 2.31%
   * - placement
     - setup WNS at SS / hold WNS at FF
     - +6.2 / +3.4 ps
     - +5.8 / +2.9 ps
   * - clock tree
     - setup WNS / hold WNS
     - +5.6 / +8.9 ps
     - -7.4 / +9.6 ps
   * - routing
     - setup WNS / hold WNS
     - +10.8 / -5.0 ps
     - +5.8 / -4.5 ps
   * - ECO, ``func``
     - setup WNS / hold WNS, cells added
     - +11.4 / +4.0 ps, 753
     - +2.8 / +0.1 ps, 595
   * - ECO, ``shift``
     - hold WNS at SS, cells added
     - +11.9 ps, 46
     - -0.1 ps, 134
   * - ECO, ``shift`` again
     - hold WNS at SS, cells added
     - not run
     - +7.6 ps, 10
   * - final
     - setup WNS / hold WNS
     - +11.4 / +4.1 ps
     - +5.5 / +3.9 ps
   * - final
     - farthest output buffer, worst port wire
     - 139.48 um, 4,407.6 ohm (``scan_out[4]``)
     - 3.50 um (``sc2_out_data[1]``), 233.0 ohm (``sc1_out_data[57]``)
   * - final
     - ports over 400 ohm
     - 322 of 537
     - 0

``signoff run --only timing`` on the trial top passed all eight timing checks, setup
+5.5 ps and hold +3.5 ps. Its worst setup path is ``bist_mode`` into ``u_sc2``, through the
old views' 10 ps input margin, which the new views no longer carry.

The port paths at SS, worst of each group, on the release partition's views:

.. list-table::
   :header-rows: 1

   * - ports
     - check
     - ``85ba775``
     - trial
   * - ``sc*_out_*``
     - setup, ``func``
     - +10.84 ps (``sc0_out_data[95]``)
     - +55.94 ps (``sc3_out_data[47]``)
   * - ``sc*_out_*``
     - hold, ``func``
     - +162.72 ps
     - +165.78 ps
   * - ``ring_out_*``
     - hold, ``func`` / ``shift``
     - +122.98 / +172.12 ps
     - +124.76 / +213.22 ps
   * - ``scan_out*``
     - setup / hold, ``shift``
     - +4,707.62 / +126.97 ps
     - +4,699.56 / +121.32 ps

The ``sc*`` outputs gained 45 ps of setup, since the 76 um to the pins is now driven by a
repeater and the output buffer rather than by the buffer alone. The partitions'
``out_data`` pins drive 15.3 fF there (``u_sc3/out_data[47]``, 101.7 ps of slew),
which the views time through their load tables.

Two flow faults showed in the trial. In the ``shift`` ECO pass, ``repair_design``
stopped with RSZ-0074 ("found route to 2 pins, expected 3") on a net whose routes
from the session before missed a pin; the pass now goes on without it and buffers the
pins over their slew limit itself. That pass then met its 5 ps hold margin on
estimates and missed by 0.1 ps on the extraction, at ``ring_in_valid`` into the ring
station. The ECO stage now runs a second ``shift`` pass and a last ``func`` pass, both
editing only for a real miss. The second ``shift`` pass added 10 cells and left +7.6 ps.

``make check-physical-fails`` now also reads a copy of the top's extraction with
``scan_out[4]`` at ten times its resistance. On the trial the check fails there at
1,267.9 ohm, and it fails on the top of ``85ba775`` at 322 ports.

Not run
-------

- The partition views were not written from a second, different partition build
  (above).
- The trial top was built on the release partition's old views, so its hold repair
  and its ``bist_mode`` setup are not those of the release run, which rebuilds the top on
  the new views.
- Flat timing of the trial top ran at SS and FF only, as the own check does.
