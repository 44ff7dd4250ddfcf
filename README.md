# Daruma-MRX receiver core

`mrx_core` is the mixer-measurement receiver of a two-port vector network analyzer.
Four 14-bit ADC channels are mixed to DC by a rational-locked NCO pair, integrated over each sweep point, converted to magnitude and phase by one shared CORDIC, and corrected and unwrapped by a phase tracker.
A sweep sequencer steps a 512-point plan held in SRAM, drives the LO synthesizer and parses the configuration packets of the host stream.
The block is one flat level on IHP SG13G2 with seven SRAM macros, taken to long-life sign-off at 117.5 MHz with OpenROAD-flow-scripts.

![Routed mrx_core](runs/routed.png)

![Clock trunks of mrx_core](runs/clock_trunks.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, packets, registers and records are in [doc/interface.rst](doc/interface.rst), the design review is [doc/design_review.rst](doc/design_review.rst) and the integration notes are [doc/integration.rst](doc/integration.rst).

## Targets and results

The RTL is frozen at commit 2163dc7 and the outline is fixed (`runs/rtl_freeze.rst`).
Release 1.1 is the layout that `make signoff` built from a clean checkout of commit 19c04be, on eight threads in an empty build folder with the locked limits beside it, and signed off after its figures were recorded in commit 2e7b8f3 (`runs/release_1_1.rst` says how the run was made). Every figure below comes from that run. Later commits change only records and documents.
Release 1.0 (`runs/release_1_0.rst`) can still be built with `make signoff` from a checkout of its commit 43d3d8c.
Timing is at the aged slow corner (slow 1.08 V 125 C Liberty with cell delays times 1.08, maximum RC, 5% OCV, 250 ps uncertainty) for setup and at the fast corner for hold, in both modes, with sign-off's own extraction.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 117.5 MHz (8.51 ns) at the aged slow corner | setup met in both modes at all corners, worst +0.135 ns (recovery, func, aged slow); setup paths +0.841 ns | `slack` |
| Hold | no violation at any corner | worst +0.061 ns (shift, fast corner); +0.076 ns in func | `slack` |
| Point rate | one point every 64 cycles (1.84 M points/s) | `bench_point_cycles` = 64, every strobe interval 64 | bench run `workload` |
| Size | about 31,000 cells (first estimate); locked limit 62,000 | 56,569 synthesized, 53,629 logic cells; 67,615 placed cells after the ECO (sign-off's count) | `size`, `placement` |
| Outline | 3:2 at 52% starting utilization, fixed at RTL freeze | 2246.40 x 1504.44 um die (`die_area_um2` goal met), 52.1% at the floorplan | `goals`, `runs/rtl_freeze.rst` |
| Port budgets and port registers | ADC 3.83 ns, LO 5.53 ns against the synthesizer's clock, host 8.0 ns; port registers within 0.5 ns of the mean | `sdc` 23 of 23, `clocks` 16 of 16, port-register skew 0.27 ns | `sdc`, `clocks` |
| Clock insertion and skew | at most 2.7 ns and 0.6 ns, SRAM clock pins as sinks | 1.670 ns and 0.561 ns (sign-off's `clocks`: 0.580 ns); LO registers 0.142 to 0.221 ns before the mean | `make clock-report` |
| Clock trunks | every net above the final buffer level on Metal4 or Metal5 at 0.40 um | 418 trunk nets, 0 failures | `make clock-trunks` |
| Routing | Metal1 to Metal5, no violation | 0 router violations, 3.12 m of wire, no open or short | `routing` |
| Antennas | none | none | `antenna` |
| Transition | 0.9 ns on data, 0.45 ns on clock | none over at any corner in either mode | `electrical` |
| Capacitance | Liberty's limits, 64 fF at the SRAM outputs | none over | `electrical` |
| Static IR drop | at most 3% | 0.10% and 0.09% at 42.35 mW (clock 9.12 mW) | `ir`, `power` |
| DRC | clean, no waiver | clean (862 rules; density not run by sign-off) | `drc` |
| LVS | clean | clean, SRAMs as the kit's black boxes | `lvs` |
| Equivalence | final netlist equal to synthesis and RTL | `equiv` and `rtl` pass, 7,837 registers proved | `equiv`, `rtl` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | `mutants` |
| Coverage | 90% of lines and branches | 98.8% of lines, 97.4% of branches | `coverage` |

## Status

The design is **signed off** as release 1.1. `make signoff` from a clean checkout of 19c04be, with the recorded figures of 2e7b8f3, gave **SIGNOFF PASS** (30 checks passed, `lock` included) and every own check passed, the clock-trunk report included; `make` ended with status 0. `signoff/pending` is empty.

Closed:
- Specification, interface, design review (with the clock structure's cases C1 to C4 and K1 to K6), integration notes, and a bit-exact Python reference model with its tests.
- All RTL at full size with `ITERATIONS` = 12, frozen, with the outline fixed from its synthesis.
- The self-checking testbench of twelve runs, written from the specification. In CI: lock, design, bench, coverage and mutants.
- Scan in eight chains stitched by placement; both clock trees built by script (`flow/clock_tree.tcl`: feeder, centre-line tree, taps, ribs, channel branch, clusters, gate branches, the LO branch, 418 trunk nets with the rule); the trunks routed first and alone on Metal4 and Metal5 and held through the signal route and both ECO routes (`flow/route_trunks.tcl`, `flow/trunk_hold.py`); antenna repair, fill cells, GDS and a two-round ECO, all from `make`.
- DRC and LVS clean, setup and hold met in both modes at all three corners, no slew, capacitance or fanout pin over.
- The clock-trunk rule of the hand-off: every trunk net on Metal4 or Metal5 at 0.40 um (`runs/release_1_1.rst`; release 1.0 missed it on 376 of 656 nets).
- The hand-off views (`make flow-views`) of release 1.1.

Open and weaknesses:
- `make views-check` was not run on release 1.1's views; the read-back and model figures in `doc/integration.rst` are from release 1.0.
- Skew margin is small: 0.580 ns in sign-off's `clocks` and 0.561 ns in the own report against 0.6 ns, because the clk_smp reset launcher is clocked early to meet its recovery check (+0.135 ns). The reset tree itself is a chain of small buffers from placement.
- Clock gates' finals and clusters are grouped by position only: the tracker's capture-gate cluster driver sits across an SRAM and moved 104 um in legalization.
- Metal density: the block carries no metal fill; Metal1 to Metal5 are at 9.4% to 27.7% of the die against the kit's 35% minimum, which the chip's fill must make up (`doc/integration.rst`).
- Paths longer than the plan's 6.5 ns budget were not split before the freeze (`runs/rtl_freeze.rst`). None binds after routing.
- The plan SRAM capture register's reset mutant still survives in the mutant run; the four-state check covers the reset value instead.
- The LO port budget is written against `clk_smp` with the synthesizer's 2.0 ns clock delay folded in, so the optional virtual clock `clk_lo` of the limits matches no clock (a note of the `sdc` check, which passes).

## Own checks

`signoff` is the project's sign-off. These scripts cover what it does not measure, and `make signoff` runs them on the final layout after the command.
The design is one flat level, so no timing across a hierarchy is needed.

| Check | What it judges | Result on the release layout |
|---|---|---|
| `make four-state` (`scripts/four_state_check.py`) | Icarus with four-state logic: no control output unknown after reset, SRAM capture registers cleared by reset | pass: 2,904 samples of every output, no control output unknown after reset, every SRAM capture register cleared in each of 3 resets |
| `make scan-shift` (`scripts/scan_shift_check.py`) | a shift simulation through all eight chains of the final netlist | pass: chains of 1,028 (six), 1,026 and 643 flops, 300 bits each, no mismatch |
| `make clock-report` (`scripts/clock_report.tcl`) | insertion delay at most 2.7 ns and skew at most 0.6 ns with the SRAM clock pins as sinks, LO registers at or before the mean arrival, 52% utilization at the floorplan | pass: 1.670 ns, 0.561 ns, LO registers 0.142 ns before the mean, 52.09% |
| `make clock-trunks` (`scripts/clock_trunk_report.py`) | every clock net above the final buffer level on Metal4 or Metal5 at 0.40 um, per net | pass: 418 trunk nets, 0 failures |
| `make metal-density` (`scripts/metal_density.py`) | Metal1 to Metal5 density of the final GDS over the die and 800 um windows, beside the kit's rules | measured: 27.71%, 15.77%, 19.29%, 15.76%, 9.37% of the die, below the 35% minimum (no fill) |
| `make macro-reset-check` | SRAM inputs held by registers that reset synchronously | pass: 468 flops drive the 7 SRAMs' enables, addresses and data |
| `scripts/check_floorplan.py` (in `make test`) | outline, macros, keep-outs, rows, LO registers, pins and scan chains | pass on the legalized placement of the release run and in CI |
| `make checks-bad-input`, `make check-cases` | each check above fails on a planted fault | passed |

## Using the repository

The tools come with the machine: Yosys (with `read_slang`), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, KLayout's Python module in `$PYTHON_EXE`, Verilator 5, Icarus Verilog 13 and the sign-off command `signoff`, which is the project's sign-off and is configured in `signoff/mrx_core.toml`.
`.ci/run` installs `python3-pytest` and `make` from Debian and checks that the others are present.

The test command is `make test`.
It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database and the floorplan check.
It takes about 15 to 20 minutes on 8 threads.

| Target | What it does |
|---|---|
| `make test` | the CI checks above |
| `make cases` | regenerates `tests/cases/*.hex` from the reference model |
| `make kit` | builds the aged slow Liberty views in `build/kit` |
| `make flow-place` | synthesis, floorplan, scan, placement and timing repair |
| `make flow-cts`, `make flow-route`, `make flow-final` | clock tree, global and detailed routing, final report and GDS |
| `make flow-eco` | the ECO in two rounds on the final database, each with its own final report and GDS |
| `make flow-views` | the hand-off views in `build/backend/handoff` (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, kit scripts) |
| `make views-check`, `make views-check-bad-input` | reads the views back in OpenSTA, OpenROAD and KLayout against the sign-off run |
| `make signoff` | rebuilds the layout from a clean checkout, then the whole `signoff run` and the own checks (about four hours on eight threads for release 1.1: 2 h 24 min to the ECO's end, 1 h 37 min for the sign-off run and own checks) |
| `make picture` | `runs/placed.png`, `runs/routed.png` and `runs/clock_trunks.png` (the clock trunks alone) |

`build/` holds every result and is never committed.
Before each build, `scripts/restore_dates.py` gives files whose content has not changed since the last build their recorded dates, so a fresh checkout redoes only the stages whose inputs changed.
`runs/signoff.csv` is written by `signoff run --record`.
