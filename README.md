# Daruma-MRX receiver core

`mrx_core` is the mixer-measurement receiver of a two-port vector network analyzer.
Four 14-bit ADC channels are mixed to DC by a rational-locked NCO pair, integrated over each sweep point, converted to magnitude and phase by one shared CORDIC, and corrected and unwrapped by a phase tracker.
A sweep sequencer steps a 512-point plan held in SRAM, drives the LO synthesizer and parses the configuration packets of the host stream.
The block is one flat level on IHP SG13G2 with seven SRAM macros, taken to long-life sign-off at 117.5 MHz with OpenROAD-flow-scripts.

![Routed mrx_core](runs/routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, packets, registers and records are in [doc/interface.rst](doc/interface.rst), the design review is [doc/design_review.rst](doc/design_review.rst) and the integration notes are [doc/integration.rst](doc/integration.rst).

## Targets and results

The RTL is frozen at commit 2163dc7 and the outline is fixed (`runs/rtl_freeze.rst`).
Release 1.0 is the layout that `make signoff` built from a clean checkout of commit 43d3d8c, on eight threads in an empty build folder (`runs/release_1_0.rst`). Every figure below comes from that run and from the views built from its database. Later commits change only records and documents.
Timing is at the aged slow corner (slow 1.08 V 125 C Liberty with cell delays times 1.08, maximum RC, 5% OCV, 250 ps uncertainty) for setup and at the fast corner for hold, in both modes, with sign-off's own extraction.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 117.5 MHz (8.51 ns) at the aged slow corner | setup met in both modes at all corners, worst +0.572 ns (func, aged slow) | `slack` |
| Hold | no violation at any corner | worst +0.092 ns (fast corner) | `slack` |
| Point rate | one point every 64 cycles (1.84 M points/s) | `bench_point_cycles` = 64, every strobe interval 64 | bench run `workload` |
| Size | about 31,000 cells (first estimate); locked limit 62,000 | 56,569 synthesized, 53,629 logic cells; 68,821 placed cells after the ECO (sign-off's count) | `size`, `placement` |
| Outline | 3:2 at 52% starting utilization, fixed at RTL freeze | 2246.40 x 1504.44 um die (`die_area_um2` goal met), 52.1% at the floorplan | `goals`, `runs/rtl_freeze.rst` |
| Port budgets and port registers | ADC 3.83 ns, LO 5.53 ns against the synthesizer's clock, host 8.0 ns; port registers within 0.5 ns of the mean | `sdc` 23 of 23, `clocks` 16 of 16, port-register skew 0.31 ns | `sdc`, `clocks` |
| Clock insertion and skew | at most 2.7 ns and 0.6 ns, SRAM clock pins as sinks | 2.31 ns and 0.547 ns; LO registers 0.035 to 0.057 ns before the mean | `make clock-report` |
| Clock trunks | every net above the final buffer level on Metal4 or Metal5 at 0.40 um | 376 of 656 trunk nets have Metal2 or Metal3 runs beyond pin access (longest 33.1 um), 5 have no wire beyond the pin reach (**miss**) | `make clock-trunks` |
| Routing | Metal1 to Metal5, no violation | 0 router violations, 3.22 m of wire, no open or short | `routing` |
| Antennas | none | none | `antenna` |
| Transition | 0.9 ns on data, 0.45 ns on clock | none over at any corner in either mode | `electrical` |
| Capacitance | Liberty's limits, 64 fF at the SRAM outputs | none over | `electrical` |
| Static IR drop | at most 3% | 0.17% on VSS and 0.13% on VDD at 58.1 mW | `ir`, `power` |
| DRC | clean, no waiver | clean (862 rules; density not run by sign-off) | `drc` |
| LVS | clean | clean, SRAMs as the kit's black boxes | `lvs` |
| Equivalence | final netlist equal to synthesis and RTL | `equiv` and `rtl` pass, 7,837 registers proved | `equiv`, `rtl` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | `mutants` |
| Coverage | 90% of lines and branches | 98.8% of lines, 97.4% of branches | `coverage` |

## Status

The design is **not signed off**. The whole sign-off that `make signoff` ran from a clean checkout of 43d3d8c gave **SIGNOFF PASS** (29 checks passed, none open). The project's own clock-trunk report fails, so the hand-off's rule that every clock trunk lies on Metal4 or Metal5 is missed. It has had three different attempts and stays in `signoff/pending` with its figure. The other own checks pass.

Closed:
- Specification, interface, design review with both rounds of cases, integration notes, and a bit-exact Python reference model with its tests.
- All RTL at full size with `ITERATIONS` = 12, frozen, with the outline fixed from its synthesis.
- The self-checking testbench of twelve runs, written from the specification. In CI: lock, design, bench, coverage and mutants.
- Scan in eight chains stitched by placement, the clock tree with the trunk rule, global and detailed routing on Metal1 to Metal5, antenna repair, fill cells, GDS and a scripted ECO stage in two rounds, all from `make`, with `make signoff` run end to end from a clean checkout.
- DRC and LVS clean: every cell row is split around every macro (`flow/cut_macro_rows.tcl`).
- Slew and capacitance: every SRAM output that reaches over 40 um gets a buffer at its pin, the test pin trees are repaired with their wires, and every register or small cell whose net still reads over 80% of the slew limit on the extraction gets a buf_8 beside it (`runs/eco_third.rst`, `runs/eco_fourth.rst`).
- Setup and hold met in both modes at all three corners.
- The sweep-end mutant is caught by an abort during the first read of a sweep. The SRAM capture registers' reset, which no port can show, is checked in the four-state run (`doc/plan.rst`, last section).
- The hand-off views of the release layout (`make flow-views`), read back by OpenSTA, OpenROAD and KLayout (`make views-check`, `runs/release_1_0.rst`).
- The project's own checks, run on the release layout (below) and each seen to fail on a bad input.

Open:
- The clock-trunk report: 376 of 656 trunk nets have Metal2 or Metal3 runs beyond pin access (865 pieces, 3,423 um in all, longest 33.1 um), and 5 clock-gate nets have no wire beyond the pin reach because their pins are joined within it. The detailed router takes its layer range from the block, treats the global router's Metal4 and Metal5 guides as soft, and rips up trunks with their neighbours. Three different attempts missed (`runs/clock_trunks_attempt1.rst` to `attempt3.rst`): the trunks rerouted alone on Metal4 and Metal5 after the signal nets did not converge, a clean-up route after it gave no result, and trunks routed before the signal nets came back with twice the lower-layer wire when free and left 620 spacing violations when held as special nets.
- The clock tree is an H-tree of 656 trunk nets, where the plan has one trunk along the centre line.
- Metal density: the block carries no metal fill, and its Metal1 to Metal5 densities are below the kit's 35%, which the chip's fill must make up (`doc/integration.rst`).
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
| `make clock-report` (`scripts/clock_report.tcl`) | insertion delay at most 2.7 ns and skew at most 0.6 ns with the SRAM clock pins as sinks, LO registers at or before the mean arrival, 52% utilization at the floorplan | pass: 2.31 ns, 0.547 ns, LO registers 0.035 ns before the mean, 52.1% |
| `make clock-trunks` (`scripts/clock_trunk_report.py`) | every clock net above the final buffer level on Metal4 or Metal5 at 0.40 um, per net | **fail**: 376 of 656 trunk nets have Metal2 or Metal3 runs beyond pin access (longest 33.1 um), 5 have no wire beyond the pin reach |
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
| `make signoff` | rebuilds the layout from a clean checkout, then the whole `signoff run` and the own checks (about two and a half hours on eight threads) |
| `make picture` | `runs/placed.png` and `runs/routed.png` |

`build/` holds every result and is never committed.
Before each build, `scripts/restore_dates.py` gives files whose content has not changed since the last build their recorded dates, so a fresh checkout redoes only the stages whose inputs changed.
`runs/signoff.csv` is written by `signoff run --record`.
