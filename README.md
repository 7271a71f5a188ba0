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

The RTL was frozen at commit `0e876a0`. Since then it changed three times, each for
a failing run: the partition's port stages register `in_valid` and `in_data` at the
west edge and keep `out_ready` away from clock-gate enables, the output queue's select
is held in eight copies of 16 bits each, and the estimator's clock gates stay on for
one cycle after a memory test, so that the next test clears its fail flags. Pin
timing, handshake and latency are unchanged.

**Release 1.2 is not yet declared.** One `make -j2 signoff THREADS=7 SIGNOFF_JOBS=7`
from a clean clone of commit `e5059b8`, with an empty build folder, built both levels to
GDS, and sign-off gave **SIGNOFF PASS** at the partition (29 checks) and at the top
(30 checks) in that run (`runs/fifth_pass.rst`). The run then stopped in `make views`,
where the top's hand-off views found no scan input checks to write, so its own checks
did not run. Commit `6df8e80` fixes the views. The own checks and `make release` then
ran in the same clone, on the same databases, as separate commands.

- Setup and hold are positive in both modes at SS, TT and FF at both levels. The
  top's hold in shift, which failed release 1.1 at the ring inputs, is now repaired by
  the ECO stage under the shift constraints: +6.0 / +6.6 / +4.6 ps at SS / TT / FF.
- `make release` on those databases: `signoff run --release` **PASS** at the partition
  (30 checks) and at the top (31 checks).
- `make own-checks` on those databases: every own check passes but one. Flat timing
  passes both modes at SS and FF (func setup +7.2 ps, shift hold +6.0 ps at SS and
  +5.0 ps at FF). Its comparison with the partition views fails at 5 pin checks, where
  the views read up to 1.0 ps better than flat timing (`boundary_agreement` in
  `signoff/pending`).
- A flow file changed after the run, so release 1.2 needs one more clean `make
  signoff` at `6df8e80` or later, with nothing run by hand, and the views' comparison
  with flat timing to pass.

Everything still open, with its figure and cause, is in `signoff/pending` and in the
open items of `doc/integration.rst`.

## Targets and results

Figures come from `make signoff` at `e5059b8` and, for the own checks, from `make
own-checks` on its databases, unless the last column says otherwise. Sign-off figures
are recorded in `runs/signoff.csv`.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 27 ps | 888.888 ps | setup +7.2 ps at the partition, +5.6 ps at the top | `signoff run` at each level |
| hold at FF, functional | >= 0 | +5.5 ps at the partition, +4.3 ps at the top | same |
| hold in shift mode | >= 0 | +16.1 / +8.8 / +5.0 ps at SS / TT / FF at the partition, +6.0 / +6.6 / +4.6 ps at the top | same |
| flat timing across both levels | >= 0 | func setup +7.2 ps at SS, hold +5.5 ps at FF; shift hold +6.0 ps at SS and +5.0 ps at FF | `make own-checks` (flat-sta) |
| partition views against flat timing | no view better than flat at any pin | 5 pin checks up to 1.0 ps better (pending) | same |
| port-register skew | sign-off's limit at each level | 15.1 ps at the partition, 28.4 ps (functional) and 41.8 ps (shift) at the top, all within it | `signoff run` (clocks) |
| clock slew | <= 60 ps at TT | at most 53.4 ps at the partition, 20.5 ps at the top | `signoff run` |
| slew at partition pins | views' 40 ps | every pin within it at every corner and mode | top `signoff run` (electrical) |
| throughput | 8 symbols a cycle a partition, 32 at the top | 8 and 32 | `+test=power_virus` at both levels |
| latency | <= 96 cycles | 73 advances (74 behind a waiting word) | partition bench, every run |
| partition utilization | 56% | 57.8% routed, without fill | flow report of the ECO stage |
| die outlines | frozen | partition 187.164 x 47.52 um (8,894.0 um2), top 286.416 x 220.32 um (63,103.2 um2) | `signoff run` (goals) |
| top aspect ratio and channels | about 1.3, channels <= 10 um | aspect ratio 1.300, 8.64 um between partitions | `scripts/check_physical.tcl` |
| SLVT share | <= 32% | 0.5% of cells at the partition, 0.3% at the top | flow reports of the ECO stage |
| static IR drop at virus power | partition 1.0%, top 1.4% | 0.80% and 1.17% | `signoff run` (ir) |
| power on the power virus | the plan estimates 150 to 250 mW | 31.4 mW a partition, 155.4 mW for the whole | `signoff run` (power) |
| scan | 8 chains a level, lockups between trees | 8 chains, the shift passes through every chain of the final netlists: 2,539 scan flops in the partition and 13,906 through the whole block | `make scan-shift-final` |
| memory BIST on the final netlists | every macro passes, once with `out_ready` low | 21 of 21 runs pass; each of the 13 planted stuck columns, one in each macro, fails exactly its macro | `make bist-netlist` |
| memory test after a failing one | the second test reports only its own result | `bist_retest` and `bist_retest_reset` pass | `make bench-retest` |
| four-state reset | no control output unknown after reset | none unknown at either level | `make xcheck` |
| equivalence and RTL | every register and output as in the RTL | pass: at the top 529 of 529 outputs and 3,753 of 3,753 register next states | `signoff run` (equiv, rtl) |
| cells | partition 48,000, top 30,000 (planned) | 35,726 and 29,341 synthesized, 37,656 and 31,572 placed, 159,743 logic cells in all | `signoff run` (size, placement, levels) |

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
  full run is in `runs/fifth_pass.rst`, the power virus in `runs/power_virus.rst` and
  the IR hot spots in `runs/ir_hot_spots.rst`.

## Release

No release is signed off yet. Release 1.2 waits for one clean `make signoff` at
`6df8e80` or later that passes with nothing run by hand. The databases of `make
signoff` at `e5059b8` gave SIGNOFF PASS at both levels in that run and `--release`
PASS at both levels afterwards, and the views in `build/views/` (`make views`) come
from them. Their own checks ran outside the make run, as said above.

Release 1.1 (commit `c2f6ef9`, databases of `make signoff` at `1906959`) was not
signed off: its top failed hold in shift mode at 15 ring inputs (24.2 ps at SS).
Release 1.0 (commit `f48ab66` with the configuration of `dc31e82`) was not signed off
either. Its partition passed `--release`, and its top failed hold in shift at 35
partition input pins and the slew at two `u_sc3` pins.

Known weaknesses, listed in `doc/integration.rst`: the planted memory faults are stuck
columns only, one in each of the 13 macros; the top's own timing views carry no scan
checks and no stated margins; only `capture_stall` checks the capture writer's turn
and the load cycle.
