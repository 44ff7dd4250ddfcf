# Daruma-MRX receiver core

`mrx_core` is the mixer-measurement receiver of a two-port vector network analyzer.
Four 14-bit ADC channels are mixed to DC by a rational-locked NCO pair, integrated over each sweep point, converted to magnitude and phase by one shared CORDIC, and corrected and unwrapped by a phase tracker.
A sweep sequencer steps a 512-point plan held in SRAM, drives the LO synthesizer and parses the configuration packets of the host stream.
The block is one flat level on IHP SG13G2 with seven SRAM macros, taken to long-life sign-off at 117.5 MHz with OpenROAD-flow-scripts.

![Routed mrx_core](runs/routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, packets, registers and records are in [doc/interface.rst](doc/interface.rst), the design review is [doc/design_review.rst](doc/design_review.rst) and the integration notes are [doc/integration.rst](doc/integration.rst).

## Targets and results

The RTL is frozen at commit 2163dc7 and the outline is fixed (`runs/rtl_freeze.rst`).
The routed figures come from the whole `signoff run` on the final database of the ECO stage (`runs/signoff_whole.rst`).
That layout was built stage by stage in one build folder: placement, clock tree and global route from a clean checkout of 385914d, detailed route and final stage with the unchanged scripts of 08e31ad, and the ECO with the script of 1c175fc.
The row split of 1c175fc (`flow/cut_macro_rows.tcl`) came after the floorplan of that layout, so the layout does not have it, and `make signoff` from a clean checkout has not yet been run end to end.
Timing is at the aged slow corner (slow 1.08 V 125 C Liberty with cell delays times 1.08, maximum RC, 5% OCV, 250 ps uncertainty) for setup and at the fast corner for hold, in both modes, with sign-off's own extraction.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 117.5 MHz (8.51 ns) at the aged slow corner | setup met in both modes at all corners, worst +0.657 ns (func, aged slow) | `runs/signoff_whole.rst` |
| Hold | no violation at any corner | worst +0.041 ns (fast) | same |
| Point rate | one point every 64 cycles (1.84 M points/s) | `bench_point_cycles` = 64, every strobe interval 64 | bench run `workload` |
| Size | about 31,000 cells (first estimate); locked limit 62,000 | 56,569 synthesized, 53,629 logic cells; 67,744 placed | `size`, `placement` |
| Outline | 3:2 at 52% starting utilization, fixed at RTL freeze | 2246.40 x 1504.44 um die, 52.1% at the floorplan, 61.7% final | `runs/rtl_freeze.rst` |
| Port budgets and port registers | ADC 3.83 ns, LO 5.53 ns against the synthesizer's clock, host 8.0 ns; port registers within 0.5 ns of the mean | `sdc` 23 of 23, `clocks` 16 of 16, port-register skew 0.30 ns | `runs/signoff_whole.rst` |
| Clock insertion and skew | at most 2.7 ns and 0.6 ns, SRAM clock pins as sinks | 2.26 ns and 0.49 ns; LO registers 0.02 to 0.04 ns before the mean | `make clock-report` |
| Clock trunks | every net above the final buffer level on Metal4 or Metal5 at 0.40 um | 384 of 655 trunk nets have Metal2 or Metal3 runs (**miss**) | `make clock-trunks` |
| Routing | Metal1 to Metal5, no violation | 0 router violations, 3.21 m of wire, no open or short | `routing` |
| Antennas | none | none | `antenna` |
| Transition and capacitance | 0.9 ns data, Liberty's capacitance | 57 pins over 0.9 ns (worst 2.65 ns) and 2 SRAM outputs over 64 fF (**miss**) | `electrical` |
| Static IR drop | at most 3% | 0.18% (2.1 mV) at 58.1 mW | `ir`, `power` |
| DRC | clean, no waiver | M1.b 9,797 and M1.e 3,578 markers, all at the north SRAMs' top rows (**miss**) | `drc` |
| LVS | clean | 6,005 and 6,330 faults where the same rows' Metal1 rails touch the two SRAM masters (**miss**) | `lvs` |
| Equivalence | final netlist equal to synthesis and RTL | `equiv` and `rtl` pass, 7,837 registers proved | same |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | `mutants` |
| Coverage | 90% of lines and branches | 98.8% of lines, 97.4% of branches | `coverage` |

## Status

The design is **not signed off**. The whole sign-off run on the ECO database ended in SIGNOFF FAIL with 26 checks passed and drc, lvs and electrical failed. Every miss stands in `signoff/pending` with its figure; the rows were written while that run was going, so no run has applied them yet.

Closed:
- Specification, interface, design review with both rounds of cases, integration notes, and a bit-exact Python reference model with its tests.
- All RTL at full size with `ITERATIONS` = 12, frozen, with the outline fixed from its synthesis.
- The self-checking testbench of twelve runs, written from the specification. In CI: lock, design, bench, coverage (98.8% of lines, 97.4% of branches) and mutants.
- Scan in eight chains stitched by placement, the clock tree with the trunk rule, global and detailed routing on Metal1 to Metal5, antenna repair, fill, GDS and a scripted ECO stage, all from `make`.
- A whole sign-off run in both modes at all three corners, with the misses listed.
- The project's own checks, run on the final layout (below) and each seen to fail on a bad input.

Open (the misses of the sign-off run and of the own checks are rows of `signoff/pending`):
- DRC and LVS fail on one cause: four cell rows that `cut_rows` left whole across the north SRAMs, whose Metal1 rails touch the SRAMs' own Metal1 (M1.b and M1.e markers, edge faults on both SRAM masters). The flow now splits every row around every macro and the floorplan check fails on such a row, but the layout has not been rebuilt with the fix.
- Slew and capacitance: 57 pins over 0.9 ns, the worst on the `scan_mode` tree that the ECO rebuffered with its case analysis released (2.65 ns), and 2 SRAM outputs over 64 fF (`runs/eco_second.rst`).
- The clock-trunk report: the detailed router lays 384 of 655 trunk nets partly on Metal2 and Metal3, outside their Metal4 and Metal5 guides.
- Paths longer than the plan's 6.5 ns budget were not split before the freeze (`runs/rtl_freeze.rst`). None binds: the worst setup slack after routing is +0.657 ns.
- Two surviving mutants: the plan SRAM's capture register without reset (no port-level test can show it, because every plan word is used only after the read that loads it) and one term of the sequencer's sweep-end logic.
- The LO port budget is written against `clk_smp` with the synthesizer's 2.0 ns clock delay folded in, so the optional virtual clock `clk_lo` of the limits matches no clock (a note of the `sdc` check, which passes).
- The hand-off views (`make flow-views`) were generated for the ECO database, but no consumer has read them.

## Own checks

`signoff` is the project's sign-off. These scripts cover what it does not measure, and `make signoff` runs them on the final layout after the command.
The design is one flat level, so no timing across a hierarchy is needed.

| Check | What it judges | Result on the final layout |
|---|---|---|
| `make four-state` (`scripts/four_state_check.py`) | Icarus with four-state logic: no control output unknown after reset | pass: 2,904 samples of every output, no control output unknown after reset |
| `make scan-shift` (`scripts/scan_shift_check.py`) | a shift simulation through all eight chains of the final netlist | pass: chains of 1,028 (six), 1,026 and 643 flops, 300 bits each, no mismatch |
| `make clock-report` (`scripts/clock_report.tcl`) | insertion delay at most 2.7 ns and skew at most 0.6 ns with the SRAM clock pins as sinks, LO registers at or before the mean arrival, 52% utilization at the floorplan | pass: 2.26 ns, 0.49 ns, LO registers 0.02 ns before the mean, 52.1% |
| `make clock-trunks` (`scripts/clock_trunk_report.py`) | every clock net above the final buffer level on Metal4 or Metal5 at 0.40 um, per net | **fail**: 384 of 655 trunk nets have Metal2 or Metal3 runs beyond pin access (longest 158 um), 6 have no wire |
| `make macro-reset-check` | SRAM inputs held by registers that reset synchronously | pass: 468 flops drive the 7 SRAMs' enables, addresses and data |
| `scripts/check_floorplan.py` (in `make test`) | outline, macros, keep-outs, rows, LO registers, pins and scan chains | **fail** on the routed layout (four rows cross the north SRAMs); pass in CI with the row fix |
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
| `make flow-eco` | the ECO stage on the final database, with its own final report and GDS |
| `make flow-views` | the hand-off views in `build/backend/handoff` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | rebuilds the layout from a clean checkout, then the whole `signoff run` and the own checks |
| `make picture` | `runs/placed.png` and `runs/routed.png` |

`build/` holds every result and is never committed.
Before each build, `scripts/restore_dates.py` gives files whose content has not changed since the last build their recorded dates, so a fresh checkout redoes only the stages whose inputs changed.
`runs/signoff.csv` is written by `signoff run --record`.
