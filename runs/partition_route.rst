Partition clock tree and routing, first pass
============================================

A development run of ``flow/cts.tcl``, ``flow/route.tcl`` and ``flow/finish.tcl`` on a
copy of the placed partition (``STAGE_DIR=build/backend_dev``), before these stages
were joined to make. It is not a sign-off run. No ``signoff run`` was made on it.

Clock tree
----------

The first tree from the tool had 214 ps of skew at SS. The tree builder does not
balance the sixteen gated trees against each other or against the ungated registers
(200 ps on the trunk taps, 414 ps on the derotator tree). A balancing loop now puts
delay buffers in front of each early gate group until every group's mean latency is
within 12 ps of the latest. That took 87 buffers in five rounds.

::

   clock_latency_ps_ss 337.66 435.07
   clock_skew_ps_ss 97.41
   clock_latency_ps_ff 198.35 268.23
   clock_skew_ps_ff 69.87

The skew figures are from ``report_clock_latency`` and include the 5% OCV spread.

Routing
-------

Layer adjustments of 0.5 on M2, 0.3 on M3 and 0.2 on M4 to M6 gave no global-route
overflow. The stock 0.25 on every layer also gave none, but put 26% more demand on M2
and left setup at -18.4 ps after the same repair, against -1.7 ps. Detailed routing
ended with no violations after five iterations (8,363, 913, 494, 18, 0), in 64 minutes
on four threads.

A naming fault showed at extraction: the trunk nets had the names of their buffers,
so 1,000 SPEF nodes were read as instance pins and lost their parasitics (STA-1652).
The first figures (-5.7 ps setup, -7.1 ps hold) came from that reading and are void.
``flow/cts.tcl`` now names those nets apart, and the routed database was renamed and
finished again.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS, extracted
     - +3.2 ps, TNS 0
   * - hold WNS at FF, extracted
     - +4.2 ps
   * - router violations
     - 0
   * - antenna violations (no rules in the kit's LEFs)
     - 0
   * - cells without fill
     - 36,474, utilization 51.3%
   * - SLVT share
     - 0.9%

The worst setup paths are the angle unit's polarization select into the CORDIC and
the input NCO's lane index into the lane tables. The worst hold paths are the delay
line's address and data into the SRAM pins. Both margins are a few ps, so a hold
margin on the SRAM inputs at the clock tree and a post-route ECO stage are next.
The picture of this run was ``doc/images/subcarrier_cpe_routed.png``, drawn by
``scripts/gds_picture.py``; that file now holds the routed partition of ``make
signoff`` at ``bcc6fb4``, which came out the same as that of ``85ba775``.
