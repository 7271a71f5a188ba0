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

The RTL is frozen at commit `0e876a0`: `rtl/`, `design.json` and `designs/` stay as
they are there, and a later change needs a reason from a report, a review or a failing
test. The design is not signed off. Both levels are routed to GDS through make and
have had a full sign-off run on the second pass (`runs/second_pass.rst`). Both end
OPEN: every failing item stands in `signoff/pending`. The partition's one item is a
setup path 1.6 ps short at SS into a clock gate enable; the top's are a setup path
1.2 ps short at SS on the same kind of path through `u_sc1`, the partition's open
verdict, and three items where the sign-off tool compares the partitions' scan inputs,
which lockup latches feed after synthesis, with the synthesized netlist and the RTL.
Flat timing across both levels, the project's own check, misses setup by 22.8 ps on
that path into `u_sc1`.

## Targets and results

Figures come from the runs named in the last column, on the RTL frozen at `0e876a0`
(records in `runs/`), all on the second pass's databases. Sign-off figures are from
`build/signoff/NAME/report.json`, recorded in `runs/signoff.csv`.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 27 ps | 888.888 ps | setup -1.6 ps at the partition, -1.2 ps at the top, one endpoint each: open, `signoff/pending` | `signoff run` at each level, `runs/second_pass.rst` |
| hold at FF, functional | >= 0 | +5.4 ps at the partition, +4.4 ps at the top | same |
| hold in shift mode | >= 0 | +5.4 ps at the partition, +4.0 ps at the top | same |
| clock slew | <= 60 ps at TT | at most 42.9 ps at the partition, 34.3 ps at the top (sign-off's clock slew figure) | same |
| flat timing across both levels | >= 0 | setup -22.8 ps at SS (`u_sc1`'s output-stage gate enables), hold +1.7 ps at FF; shift hold +4.0 ps at FF | `make flat-sta`, `runs/second_pass.rst` |
| throughput | 8 symbols a cycle a partition, 32 at the top | 8 and 32 | `+test=power_virus` at both levels |
| latency | <= 96 cycles | 73 advances (74 behind a queued word) | partition bench, every run |
| partition utilization | 56% | 57.0% routed, without fill | `scripts/check_physical.tcl` |
| die outlines | | partition 187.164 x 47.52 um, top 286.416 x 220.32 um | `make final-*` |
| top aspect ratio | about 1.3 | 1.300 | `scripts/check_physical.tcl` |
| channels between partitions | <= 10 um | 8.64 um | same |
| SLVT share | <= 32% | 0.4% of cell area at the partition, 0.3% at the top | same |
| routing layers | partition M1 to M6, top to M7 | as specified | `signoff run` (routing) |
| static IR drop at virus power | partition 1.0%, top 1.4% | 0.90% and 1.38% | `signoff run` (ir), `make ir-maps` |
| power on the power virus | the plan estimates 150 to 250 mW | 31.0 mW a partition, 153.1 mW for the whole | `signoff run` (power) |
| scan | 8 chains a level, lockups between trees | 8 chains, 40 lockup latches at the top; the shift passes on the final netlists | `make scan-shift-final` |
| memory BIST on the final netlists | every macro passes, once with `out_ready` low | 13 of 13 runs pass, each injected fault caught | `make bist-netlist` |
| four-state reset | no control output unknown after reset | none unknown at either level | `make xcheck` |
| cells | partition 48,000, top 30,000 (locked bounds) | 35,178 and 29,306 synthesized | `make synth-*` |

## Using the repository

Required tools, all installed on the build machine: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and matplotlib in the Python that `openroad -python`
runs (for the bump and IR pictures). The ASAP7 platform is read from `$FLOW_HOME`.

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
| `make own-checks` | four-state reset simulation, scan shift, flat timing, BIST on the netlists, physical targets, IR maps |

## Documents

- `doc/specification.rst`: the design, its arithmetic, floorplan and clocking.
- `doc/interface.rst`: ports, registers, the ring packet and what happens where
  requests meet.
- `doc/constraints.rst`: clocks, port budgets and exceptions.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `runs/runs.rst`: the table of runs, with a record for each decisive one.
