# Bagual-CPE

Bagual-CPE is the carrier frequency and phase estimator of a 16-subcarrier coherent
receiver DSP, for one quarter of it: four digital subcarriers of 4.5 GBd
dual-polarization QPSK. Each subcarrier passes through its own hardened partition
(`subcarrier_cpe`), which derotates eight symbols a cycle at 1.125 GHz with a phase
estimated over 256-symbol blocks. The top level (`bagual_cpe`) holds what the
subcarriers share: a raised-power FFT frequency estimator, a frame-header matcher that
settles the frequency and quadrant ambiguity, the configuration ring station and a
memory BIST controller over all 13 SRAM macros. The kit is ASAP7.

![Placed partition subcarrier_cpe](doc/images/subcarrier_cpe_placed.png)

The partition after placement (203.1 x 47.5 um): lanes and input registers to the
west, the two delay-line SRAMs in the middle with their pins facing east, derotators
and output registers to the east. The top floorplan is in
[doc/images/bagual_cpe_placed.png](doc/images/bagual_cpe_placed.png), and the first
routed partition in
[doc/images/subcarrier_cpe_routed.png](doc/images/subcarrier_cpe_routed.png).

The design is not signed off. Both levels are placed through make, and the partition
has been through its clock tree and routing once in a development run. The top's
clock tree and routing, the views and the sign-off runs are open.

## Targets and results

Figures come from the runs of commit `213079c` named in the last column (records in
`runs/`). Timing before the clock tree uses ideal clocks.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 27 ps | 888.888 ps | placed: partition +2.3 ps, top +5.2 ps setup WNS; partition routed and extracted: +3.2 ps | `make place-subcarrier_cpe`, `make place-bagual_cpe`; `runs/partition_route.rst` |
| hold at FF, 8 ps | >= 0 | placed: -0.3 ps and +8.9 ps; partition routed: +4.2 ps | same |
| throughput | 8 symbols a cycle a partition, 32 at the top | 8 and 32 | `+test=power_virus` at both levels |
| latency | <= 96 cycles | 73 advances (74 behind a queued word) | partition bench, every run |
| partition utilization | 56% | 49.1% before the clock tree, 51.3% routed without fill | `make place-subcarrier_cpe`, `runs/partition_route.rst` |
| top aspect ratio | about 1.3 | 1.30 (286.4 x 220.3 um) | `make place-bagual_cpe`, `scripts/check_floorplan.tcl` |
| channels between partitions | <= 10 um | 8.64 um | same |
| routing layers | partition M1 to M6, top to M7 | set in the flow and checked | `scripts/check_floorplan.tcl` |
| SLVT share | <= 32% of cells | 0% placed at both levels, 0.9% routed partition | `make place-*` |
| cells | partition 48,000, top 30,000 (locked bounds) | 35,180 and 29,306 | `make synth-*` |
| static IR drop | 3% at 1.25 times virus power | not measured yet | open |
| memory BIST | passes on the final netlists | passes in RTL simulation with and without an injected fault | top bench `+test=bist`, `+test=bist_fault` |

## Using the repository

Required tools, all installed on the build machine: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout and Python 3 with pytest. The ASAP7 platform is read from `$FLOW_HOME`.

The test command is `make test`. It runs the model tests, the sign-off function
checks (`signoff run --only lock,design,bench,coverage,mutants`) at both levels, the
early constraint checks (`signoff run --early`), the partition flow through global
placement with the floorplan check, and the project's own checks with their bad
inputs. CI (`.ci/run`) installs what it needs and calls it.

| command | result |
|---|---|
| `make place-subcarrier_cpe` | partition synthesized, floorplanned, powered and placed in `build/subcarrier_cpe/` |
| `make place-bagual_cpe` | partition abstract, then the top through placement in `build/bagual_cpe/` |
| `make final-subcarrier_cpe` | the partition's clock tree, routing, fill, extraction, netlist and GDS (about two hours on four threads) |
| `make xcheck` | four-state reset simulation of both levels in Icarus |
| `make scan-shift` | shift through every scan chain of the placed netlists |
| `python3 tests/gen_subcarrier_cases.py`, `python3 tests/gen_top_cases.py` | regenerate the bench vectors in `tests/cases/` |

## Documents

- `doc/specification.rst`: the design, its arithmetic, floorplan and clocking.
- `doc/interface.rst`: ports, registers, the ring packet and what happens where
  requests meet.
- `doc/constraints.rst`: clocks, port budgets and exceptions.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `runs/runs.rst`: the table of runs, with a record for each decisive one.
