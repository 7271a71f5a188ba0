# Bagual-CPE

Bagual-CPE is the carrier frequency and phase estimator of a 16-subcarrier coherent
receiver DSP, for one quarter of it: four digital subcarriers of 4.5 GBd
dual-polarization QPSK. Each subcarrier passes through its own hardened partition
(`subcarrier_cpe`), which derotates eight symbols a cycle at 1.125 GHz with a phase
estimated over 256-symbol blocks. The top level (`bagual_cpe`) holds what the
subcarriers share: a raised-power FFT frequency estimator, a frame-header matcher that
settles the frequency and quadrant ambiguity, the configuration ring station and a
memory BIST controller over all 13 SRAM macros. The kit is ASAP7.

<img src="doc/images/bagual_cpe_eco1_routed.png" alt="Routed top bagual_cpe with ECO 1" width="420">

The routed top of release 1.3.1 (286.4 x 220.3 um): the four partitions stacked on the
west, and the east column with the top's logic, the capture stack and the FFT and
spectrum stack. The routed partition is in
[doc/images/subcarrier_cpe_routed.png](doc/images/subcarrier_cpe_routed.png).

The block comes in two speed grades of the same RTL, outlines, pins and macro places:
1.125 GHz, signed off as release 1.3.1, and 1.2 GHz for subcarriers of 4.8 GBd, which
is not signed off (`runs/grade_second_pass.rst`).

## Targets and results

### 1.125 GHz grade, release 1.3.1

Figures come from `make signoff` of the sources of `3446702` (`runs/tenth_pass.rst`),
sign-off and own checks alike, unless the last column says otherwise; at the top they
are those of the top with ECO 1. Sign-off figures are recorded in `runs/signoff.csv`.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 27 ps | 888.888 ps | setup +12.5 ps at the partition, +12.0 ps at the top | `signoff run` at each level |
| hold at FF, functional | >= 0 | +5.8 ps at the partition, +5.7 ps at the top | same |
| hold in shift mode | >= 0 | +21.0 / +11.8 / +5.4 ps at SS / TT / FF at the partition, +16.9 / +12.2 / +5.2 ps at the top | same |
| setup and hold at every corner and mode | >= 0 | all positive at SS, TT and FF in `func` and `shift` at both levels (`runs/tenth_pass.rst`) | same |
| flat timing across both levels | >= 0 | func setup +12.5 ps at SS, hold +5.7 ps at FF; shift hold +16.9 ps at SS and +5.2 ps at FF | own checks (flat-sta) |
| partition views against flat timing | no view better than flat at any pin | none better, in `func` and `shift` at SS and FF (`in_ready` hold at SS at least 5.9 ps worse) | same |
| output port wires of both levels | at most 400 ohm from driver to pin | worst 271.3 ohm at the partition (`rp_valid`), 226.0 ohm at the top (`sc2_out_data[8]`) | `scripts/check_physical.tcl` |
| port-register skew | sign-off's limit at each level | 21.1 ps at the partition, 23.2 ps (functional) and 77.7 ps (shift, limit 500 ps) at the top, all within it | `signoff run` (clocks) |
| clock slew | <= 60 ps at TT | at most 36.1 ps at the partition, 33.4 ps at the top | `signoff run` |
| slew at partition pins | views' 40 ps | every pin within it at every corner and mode (worst 39.3 ps) | top `signoff run` (electrical) |
| throughput | 8 symbols a cycle a partition, 32 at the top | 8 and 32 | `+test=power_virus` at both levels |
| latency | <= 96 cycles | 73 advances (74 behind a waiting word) | partition bench, every run |
| partition utilization | 56% | 58.1% routed, without fill | flow report of the ECO stage |
| die outlines | frozen | partition 187.164 x 47.52 um (8,894.0 um2), top 286.416 x 220.32 um (63,103.2 um2) | `signoff run` (goals) |
| top aspect ratio and channels | about 1.3, channels <= 10 um | aspect ratio 1.300, 8.64 um between partitions | `scripts/check_physical.tcl` |
| SLVT share | <= 32% | 0.4% of cells (0.3% of cell area) at the partition, 0.5% (0.4%) at the top | `scripts/check_physical.tcl` |
| static IR drop at virus power | partition 1.0%, top 1.4% | 0.65% and 1.03% | `signoff run` (ir) |
| power on the power virus | the plan estimates 150 to 250 mW | 31.5 mW a partition, 155.0 mW for the whole | `signoff run` (power) |
| scan | 8 chains a level, lockups between trees | 8 chains, the shift passes through every chain of the final netlists: 2,539 scan flops in the partition and 13,921 through the whole block | `make scan-shift-final` |
| memory BIST on the final netlists | every macro passes, once with `out_ready` low | 21 of 21 runs pass; each of the 13 planted stuck columns, one in each macro, fails exactly its macro | `make bist-netlist` |
| memory test after a failing one | the second test reports only its own result | `bist_retest` and `bist_retest_reset` pass | `make bench-retest` |
| search dropped when `CTRL.enable` falls | a search in progress is dropped, and the next `MATCH` steps `m` after its first search | `search_dropped` of the controller bench passes (cycle 9,001 of 9,201 at `m` 1), on the frozen top and with ECO 1; with the planted fault that keeps the request, it fails | `make controller-bench` on the sources after release 1.3.1, whose run did not have it |
| four-state reset | no control output unknown after reset | none unknown at either level | `make xcheck` |
| equivalence and RTL | every register and output as in the RTL | pass: at the top 529 of 529 outputs and 3,799 of 3,799 register next states proved equal to the RTL with ECO 1; at the partition 167 of 167 outputs and 2,524 of 2,577 register next states proved; 53 compare points (the first named are bits of a covariance lane's `moment_xy`) rest on 64 random runs of 20,000 cycles with no difference, not on a proof | `signoff run` (equiv, rtl) |
| cells | partition 48,000, top 30,000 (planned) | 35,726 and 29,562 synthesized, 37,865 and 32,145 placed; 33,339 and 26,608 by sign-off's count (buffers and ties aside), 159,964 in all | `signoff run` (size, levels), flow reports |
| ECO 1 at the top | goals: cells added <= 1,129, moved <= 602, nets rerouted <= 5,788; ports, pins, pin order and outline frozen | 779 cells added, 373 moved, 3,856 nets rerouted; the patch session removed 280 cells and renamed 392 registers; nothing frozen changed; sign-off setup at SS +15.0 ps before, +12.0 ps after, hold at FF +5.2 ps before, +5.7 ps after, shift hold at FF +5.7 ps before, +5.2 ps after | `signoff run` (goals, frozen) on `signoff/bagual_cpe_eco1.toml` and on the frozen top |

### 1.2 GHz grade

The grade's targets are those of the 1.125 GHz grade at 833.3 ps, with the symbol
budgets at 45% and 40% of the period, and the grade's own IR targets of 0.90% at the
partition and 1.26% at the top inside the specification's 1.0% and 1.4%. It is not
signed off. The placement trial closed setup at SS on placement wires at both levels
(`runs/grade_trial.rst`). The first pass (`runs/grade_first_pass.rst`) missed the
partition's VSS drop and the top's `in_valid` pins. The second pass
(`runs/grade_second_pass.rst`) mended both and gave:

| target | specification | second pass | run |
|---|---|---|---|
| core clock at SS, 5% OCV, 27 ps | 833.3 ps | setup +8.6 ps at the partition; at the top +21.0 ps on the routed extraction before its ECO stage | `signoff run` at the partition, the top's flow reports |
| hold at FF, both modes | >= 0 | +7.0 ps `func`, +5.9 ps `shift` at the partition | `signoff run` |
| static IR drop at virus power | 1.0% (target 0.90%) at the partition | 0.628% VDD, 0.748% VSS | `signoff run` (ir) |
| power on the power virus | | 34.1 mW a partition | `signoff run` (power) |
| partition utilization | 56%, the project's band 0.53 to 0.59 | **0.591** after the ECO stage, over the band | flow report of the ECO stage |
| footprint | release 1.3's outline, pins and macro places | ports, pins, pin order and outline unchanged at the partition | `signoff run` (frozen) |

The partition signed off (SIGNOFF PASS, 30 checks). The third pass frees the HB1xp67
delay cell at the grade's partition, for its utilization. Its partition signed off as
well (30 checks) at +6.0 ps of setup, +5.5 ps of hold at FF in both modes, 0.688% of
drop and a utilization of 0.586, inside the band, but the delay cells it added to the
partition's port logic left its top at +0.8 ps of setup after routing, and the top's
ECO stage stopped on a router error. No top of the grade has signed off, and the
grade's own checks have not been run.

## Using the repository

Required tools, all installed on the build machine: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout and Python 3. The ASAP7 platform is read from `$FLOW_HOME`.

Python packages outside the standard library:

- numpy and matplotlib serve the IR maps of the own checks and the bump and hot-spot
  pictures, which run under `openroad -python`, the system's Python 3.13. `make
  python-packages` installs the pinned wheels of `scripts/requirements.txt` for that
  interpreter with its pip (Debian: `python3-pip`) from PyPI into `build/python/site`,
  again whenever the file changes, and puts that folder first on the pictures' path.
  It then imports every module those scripts import, and fails with `missing Python
  package NAME for INTERPRETER` where one is missing. `make signoff` and `make
  own-checks` run it first, before any stage or check starts. `odb` comes with
  OpenROAD.
- pytest serves the model tests in `python3`: `apt-get install python3-pytest`, or
  `python3 -m pip install pytest` where `python3` is not the system Python.
- `scripts/gds_picture.py` imports `klayout` from the installed tools' Python at
  `$PYTHON_EXE`. The scripts that make runs under `$PYTHON_EXE` need only the standard
  library.

The test command is `make test`. It runs the model tests, the sign-off function
checks (`signoff run --only lock,design,bench,coverage,mutants`, coverage included) at
both levels with the top's planted faults (`faults`), the controller bench (`make
controller-bench`), the install and check of the
pictures' Python packages (`make python-packages`, and the check on a missing module),
the early constraint checks (`signoff run --early`), the partition flow
through placement with the floorplan check, and the project's own checks with their
bad inputs. At the 1.2 GHz grade it runs the lock, design and bench checks and the
early constraint checks on the grade's synthesized netlists. CI (`.ci/run`) installs
what it needs and calls it.

The make variable `GRADE` selects the speed grade: `GRADE=1125`, the default, builds
the 1.125 GHz levels of release 1.3.1, and `GRADE=1200` the 1.2 GHz grade, whose levels
are named `subcarrier_cpe_1200` and `bagual_cpe_1200` and build in folders of those
names. Both grades read the same SDC files with their own core period
(`doc/constraints.rst`, Speed grades). The grade's top is built from the RTL with the
ECO 1 patches, as a new implementation.

Each stage runs again when the content of its inputs changes, not their dates. Stage
results are in `build/LEVEL/`.

| command | result |
|---|---|
| `make final-subcarrier_cpe` | the partition from synthesis to GDS, netlist and SPEF, about 1.5 hours on eight threads |
| `make views-subcarrier_cpe` | the partition's LEF and Liberty at ss, tt and ff, each corner in a session of its own |
| `make final-bagual_cpe` | the top on those views, to GDS, about 1.5 hours |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/views/` |
| `make eco1-layout` | ECO 1 applied to a copy of the routed top, in `build/bagual_cpe_eco1/`, about 65 minutes on seven threads |
| `make signoff` | every level to GDS, ECO 1 on the top, `signoff run` at the partition and then the changed top, the views and the own checks |
| `make own-checks` | four-state reset simulation, scan shift, flat timing with its comparison against the partition views, BIST on the netlists, physical targets, IR maps |
| `make signoff SIGNOFF_TOP=bagual_cpe` | the same with the frozen top alone, without ECO 1 |
| `make bench-retest` | the top bench's runs `bist_retest` and `bist_retest_reset` on the RTL, in which one macro fails a memory test and must pass the next |
| `make controller-bench` | the controller bench `tests/controller_tb.sv`: cases of the frequency controller at the ports of `bagual_cpe` that the top bench does not run (`search_dropped`); sign-off's coverage and mutants of the top count its runs as the top's extra bench, and the top's planted fault `fault_search_request_kept` must fail it |
| `make ir-hot-spots` | the worst bins of power and static drop at both levels, with the cells in them |
| `make signoff GRADE=1200` | both levels of the 1.2 GHz grade to GDS, the top from the ECO 1 sources, `signoff run` at each, the views in `build/views_1200/` and the own checks, among them the footprint comparison with the 1.125 GHz levels |
| `make footprint GRADE=1200` | the grade's die, core, pins and macro places against the 1.125 GHz grid databases (`scripts/compare_footprint.tcl`) |

## Documents

- `doc/specification.rst`: the design, its arithmetic, floorplan and clocking.
- `doc/interface.rst`: ports, registers, the ring packet and what happens where
  requests meet.
- `doc/constraints.rst`: clocks, port budgets and exceptions.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `doc/integration.rst`: what chip integration needs, views, and the open items.
- `runs/runs.rst`: the table of runs, with a record for each decisive one. The latest
  full run, that of release 1.3.1, is in `runs/tenth_pass.rst`, the power virus in `runs/power_virus.rst` and
  the IR hot spots in `runs/ir_hot_spots.rst`.

## Release

Release 1.3.1, the sources of `3446702`, is the current signed-off release. It is
release 1.3 with two mends: the controller keeps `STATE.m`, `STATE.k` and
`STATE.matched` when `ACQUIRE` goes on to `TRACK` (the top bench's run
`state_into_track`), and the partition's flow checks no hold on the `scan_en` paths.
`make -j2 signoff THREADS=7 SIGNOFF_JOBS=7` of the sources of `3446702` built both
levels to GDS, applied ECO 1 to the routed top, gave SIGNOFF PASS at the partition (29
checks) and at the top with ECO 1 (30 checks), wrote the views and ran every own check
(`runs/tenth_pass.rst`). `signoff run --release` passed at both levels on those
databases (`make release`). The run started from a clean clone with an empty build
folder and ran in three starts of that folder, each stage once from the committed
sources. The GDS, LEF, Liberty, netlists, SPEF and SDC for hand-off are those that
`make views` wrote to `build/views/` in that run. ECO 1, the step limit of a tracking
round (`ACQ.track_limit`, `STATE.rejected`), is a patch set in `eco/` that `make
eco1-sources` applies to a copy of `rtl/`, `tb/` and `model/`, and `make eco1-layout`
to a copy of the routed frozen top (`doc/eco1.rst`). The earlier releases are listed
in `runs/runs.rst`, and each rebuilds at its own commit. At this run's pace a clean
`make signoff` takes about 7 h 20 min on the build machine, more than a working
session.

Known weaknesses, listed in `doc/integration.rst`: the planted memory faults are stuck
columns only, one in each of the 13 macros; the top's own timing views carry no scan
checks and no stated margins; the partition views' margins rest on two top builds on
one partition build; the views read input hold 10 to 25 ps worse than flat timing;
only `capture_stall` checks the capture writer's turn and the load cycle; ECO 1's
repair session reads its paths 43 ps better on its estimates than on the extraction,
and the top's passes close them on the extraction; the top's ECO passes mend slew by
buffers at the loads where their slew repair stops (RSZ-0074), which left two buffers
in series at each load of `freq_word[21]`; the ECO 1 configuration has no planted
fault of its own.
Everything still open, with its figure and cause, is in `signoff/pending` and in the
open items of `doc/integration.rst`.
