# Bagual-CPE

Bagual-CPE is the carrier frequency and phase estimator of a 16-subcarrier coherent
receiver DSP, for one quarter of it: four digital subcarriers of 4.5 GBd
dual-polarization QPSK. Each subcarrier passes through its own hardened partition
(`subcarrier_cpe`), which derotates eight symbols a cycle at 1.125 GHz with a phase
estimated over 256-symbol blocks. The top level (`bagual_cpe`) holds what the
subcarriers share: a raised-power FFT frequency estimator, a frame-header matcher that
settles the frequency and quadrant ambiguity, the configuration ring station and a
memory BIST controller over all 13 SRAM macros. The kit is ASAP7.

![Routed top bagual_cpe](doc/images/bagual_cpe_routed.png)

The routed top (286.4 x 220.3 um): the four partitions stacked on the west, the east
column with the top's logic, the capture stack and the FFT and spectrum stack. The
routed partition is in
[doc/images/subcarrier_cpe_routed.png](doc/images/subcarrier_cpe_routed.png).

The RTL was frozen at commit `0e876a0`. Since then the partition's port stages
changed once, for the reason that sign-off's setup reports at the slow corner gave:
`in_valid` and `in_data` now go into a register at the west edge, and `out_ready`
reaches only control registers ahead of a two-entry output queue, so no symbol port
reaches a clock-gate enable. Pin timing, handshake and latency are unchanged.

**Release 1.0 is not signed off.** One `make -j2 signoff THREADS=7 SIGNOFF_JOBS=7`
from a clean clone of commit `f48ab66` built both levels to GDS and ran sign-off and
the own checks (`runs/third_pass.rst`). Both levels ended SIGNOFF FAIL there:

- The partition failed only the port-register skew of the eight new lockup latches
  that end its scan chains (53.6 ps from the registers' mean against 44.4 ps). They
  open while `clk` is low and `scan_out` is timed from that edge, so they are now
  listed as registers clocked apart (commit `dc31e82`). On the same databases the
  partition's own `signoff run --record` then gave **SIGNOFF PASS** (29 checks), and
  `signoff run --release` PASS (30 checks).
- The top fails two items, both in `signoff/pending`: hold in shift mode at FF, 4.1 ps
  short at 35 partition input pins, and slew at two `u_sc3` pins (68.8 and 59.2 ps
  against the partition views' 40 ps limit). Flat timing misses the same shift hold
  by 5.0 ps. Fixes for both are in the flow since commit `062083e` and have not been
  through a full run.
- The top's timing on the partition views and flat timing still disagree at the
  partition pins by up to 32 ps at setup and, on `out_data`, up to 165 ps at hold
  (pending row `boundary_agreement`). Flat timing is the check for those paths, and it
  passes in `func` at both corners.

Everything still open, with its figure and cause, is in `signoff/pending` and in the
open items of `doc/integration.rst`.

## Targets and results

Figures come from `make signoff` at `f48ab66` unless the last column says otherwise.
Sign-off figures are recorded in `runs/signoff.csv`.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 27 ps | 888.888 ps | setup +10.7 ps at the partition, +19.0 ps at the top | `signoff run` at each level |
| hold at FF, functional | >= 0 | +6.1 ps at the partition, +5.2 ps at the top | same |
| hold in shift mode | >= 0 | +5.4 ps at the partition; -4.1 ps at the top at FF (pending) | same |
| flat timing across both levels | >= 0 | func setup +10.7 ps at SS, hold +5.2 ps at FF; shift hold -5.0 ps at FF (pending) | `scripts/flat_sta.tcl` at `07ffcaa` on these databases |
| port-register skew | within 5% of the period | the partition's end latches 53.6 ps, passes once listed as clocked apart (`dc31e82`) | partition `signoff run` at `dc31e82` |
| clock slew | <= 60 ps at TT | at most 45.4 ps at the partition, 22.7 ps at the top | `signoff run` |
| slew at partition pins | views' 40 ps | two `u_sc3` pins at 68.8 and 59.2 ps (pending) | top `signoff run` |
| throughput | 8 symbols a cycle a partition, 32 at the top | 8 and 32 | `+test=power_virus` at both levels |
| latency | <= 96 cycles | 73 advances (74 behind a waiting word) | partition bench, every run |
| partition utilization | 56% | 57.6% routed, without fill | `make final-subcarrier_cpe` |
| die outlines | frozen | partition 187.164 x 47.52 um (8,894.0 um2), top 286.416 x 220.32 um (63,103.2 um2) | `signoff run` (goals) |
| top aspect ratio | about 1.3 | 1.300 | `scripts/check_physical.tcl` |
| channels between partitions | <= 10 um | 8.64 um | same |
| SLVT share | <= 32% | 0.4% of cells at the partition, 0.2% at the top | flow reports |
| static IR drop at virus power | partition 1.0%, top 1.4% | 0.70% and 1.00% | `signoff run` (ir) |
| power on the power virus | the plan estimates 150 to 250 mW | 31.3 mW a partition, 154.5 mW for the whole | `signoff run` (power) |
| scan | 8 chains a level, lockups between trees | 8 chains, 5 lockup latches each (32 in the partitions, 8 at the top); the shift passes through every chain of the final netlists | `make scan-shift-final` |
| memory BIST on the final netlists | every macro passes, once with `out_ready` low | 21 of 21 runs pass; each of the 13 planted stuck columns, one in each macro, fails exactly its macro | `scripts/bist_netlist.py` on the development databases |
| four-state reset | no control output unknown after reset | none unknown at either level | `make xcheck` |
| equivalence and RTL at the top | every partition pin as in the RTL | pass, 1,119 of 1,119 partition inputs | top `signoff run` (equiv, rtl) |
| cells | partition 48,000, top 30,000 (locked bounds) | 35,729 and 29,297 synthesized | `signoff run` (size) |

## Using the repository

Required tools, all installed on the build machine: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout and Python 3. The ASAP7 platform is read from `$FLOW_HOME`.

Python packages outside the standard library are installed with

```
apt-get install python3-numpy python3-matplotlib python3-pytest
```

- numpy and matplotlib serve the IR maps of the own checks and the bump and hot-spot
  pictures. These run under `openroad -python`, which reads the system Python's site
  packages. `odb` comes with OpenROAD.
- pytest serves the model tests in `python3`. Where `python3` is not the system
  Python, `python3 -m pip install pytest` serves it instead.
- `scripts/gds_picture.py` imports `klayout` from the installed tools' Python at
  `$PYTHON_EXE`. The scripts that make runs under `$PYTHON_EXE` need only the standard
  library.

`make signoff` and `make own-checks` run `make python-packages` first. It fails with
`missing Python package NAME for INTERPRETER` before any stage or check starts.

The test command is `make test`. It runs the model tests, the sign-off function
checks (`signoff run --only lock,design,bench,coverage,mutants`, coverage included) at
both levels, the early constraint checks (`signoff run --early`), the partition flow
through placement with the floorplan check, and the project's own checks with their
bad inputs. CI (`.ci/run`) installs what it needs and calls it.

Each stage runs again when the content of its inputs changes, not their dates. Stage
results are in `build/LEVEL/`.

| command | result |
|---|---|
| `make final-subcarrier_cpe` | the partition from synthesis to GDS, netlist and SPEF, about 1.5 hours on eight threads |
| `make views-subcarrier_cpe` | the partition's LEF and Liberty at ss, tt and ff, each corner in a session of its own |
| `make final-bagual_cpe` | the top on those views, to GDS, about 1.5 hours |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/views/` |
| `make signoff` | every level to GDS, `signoff run` at the partition and then the top, and the own checks |
| `make own-checks` | four-state reset simulation, scan shift, flat timing with its comparison against the partition views, BIST on the netlists, physical targets, IR maps |
| `make bench-retest` | the top bench's runs `bist_retest` and `bist_retest_reset` on the RTL, in which one macro fails a memory test and must pass the next |
| `make ir-hot-spots` | the worst bins of power and static drop at both levels, with the cells in them |

## Documents

- `doc/specification.rst`: the design, its arithmetic, floorplan and clocking.
- `doc/interface.rst`: ports, registers, the ring packet and what happens where
  requests meet.
- `doc/constraints.rst`: clocks, port budgets and exceptions.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `doc/integration.rst`: what chip integration needs, views, and the open items.
- `runs/runs.rst`: the table of runs, with a record for each decisive one. The latest
  full run is in `runs/third_pass.rst`, the power virus in `runs/power_virus.rst` and
  the IR hot spots in `runs/ir_hot_spots.rst`.

## Release

This README marks release 1.0. It is not signed off. `signoff run --release` passed at
the partition (30 checks, on the databases of `make signoff` at `f48ab66` with the
configuration of `dc31e82`). At the top, on the same databases, it failed `slack` and
`electrical` on the items in `signoff/pending`, which a release run does not allow, and
`record`, because that checkout's `runs/signoff.csv` still held the second pass's
figures. The items open:

- hold in shift mode at FF, 4.1 ps short at 35 partition input pins;
- slew at two `u_sc3` pins, 68.8 and 59.2 ps against 40 ps, in both modes and every
  corner;
- flat timing, hold in shift mode at FF, 5.0 ps short on the same class of path;
- the views' and flat timing's readings at the partition pins, not yet within a few ps.

Known weaknesses, listed in `doc/integration.rst`: the top's mutant 101 (the `rst_n` of
`force_clock`'s `!rst_n` stuck at 0, which holds the estimator's gates on) survives,
and a run shows that it moves a round's end by a few cycles without failing; the
planted memory faults are stuck columns only, one in each of the 13 macros.

Both runs of `make bench-retest`, `bist_retest` and `bist_retest_reset`, pass since the
estimator's gates stay on for one cycle after each memory test.
