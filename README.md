# Daruma-MRX receiver core

`mrx_core` is the mixer-measurement receiver of a two-port vector network analyzer.
Four 14-bit ADC channels are mixed to DC by a rational-locked NCO pair, integrated over each sweep point, converted to magnitude and phase by one shared CORDIC, and corrected and unwrapped by a phase tracker.
A sweep sequencer steps a 512-point plan held in SRAM, drives the LO synthesizer and parses the configuration packets of the host stream.
The block is one flat level on IHP SG13G2 with seven SRAM macros, taken to long-life sign-off at 117.5 MHz with OpenROAD-flow-scripts.
Release 1.3 adds a per-channel over-range bit to every point record and a revision field to `IDENT`, made as a functional ECO on the signed-off layout of release 1.2.

![Routed mrx_core](runs/routed.png)

![Clock trunks of mrx_core](runs/clock_trunks.png)

![Reset trees of mrx_core](runs/reset_tree.png)

The cells of the release 1.3 ECO are marked in [runs/eco_cells.png](runs/eco_cells.png).

The specification is [doc/plan.rst](doc/plan.rst), the ports, packets, registers and records are in [doc/interface.rst](doc/interface.rst), the design review is [doc/design_review.rst](doc/design_review.rst) and the integration notes are [doc/integration.rst](doc/integration.rst).

## Targets and results

The RTL of release 1.2 is frozen at commit 2163dc7 and held in the lock, and the outline is fixed (`runs/rtl_freeze.rst`).
Release 1.3 is the over-range ECO's layout (`runs/release_1_3.rst`): `make signoff` built both layouts in one invocation from a clean checkout of commit 2f3c552, on eight threads in an empty build folder with the locked limits beside it, in 2 h 17 min (`runs/release_1_3.rst` says how the run was made). Every figure below comes from that run, and the read-back of its views from the same build. Later commits change only records, documents and the `make picture` target.
Release 1.2 (`runs/release_1_2.rst`) is rebuilt by the same `make signoff` as the ECO's start and signed off again beside it. Release 1.1 (`runs/release_1_1.rst`) can still be built with `make signoff` from a checkout of its commit 6b56687, and release 1.0 (`runs/release_1_0.rst`) from 43d3d8c.
Timing is at the aged slow corner (slow 1.08 V 125 C Liberty with cell delays times 1.08, maximum RC, 5% OCV, 250 ps uncertainty) for setup and at the fast corner for hold, in both modes, with sign-off's own extraction.

| Target | Specification | Release 1.3 | Run |
|---|---|---|---|
| Clock | 117.5 MHz (8.51 ns) at the aged slow corner | setup met in both modes at all corners, worst +0.846 ns (func, aged slow; release 1.2 +0.882 ns) | `slack` |
| Hold | no violation at any corner | worst +0.064 ns (shift, fast corner); +0.076 ns in func | `slack` |
| Reset recovery and removal | met in both modes at every corner | recovery at least +3.390 ns, removal at least +0.124 ns (shift, fast); the clk_smp tree's recovery +5.008 ns | `slack`, `make reset-report` |
| Point rate | one point every 64 cycles (1.84 M points/s) | `bench_point_cycles` = 64, every strobe interval 64 | bench run `workload` |
| Over-range bits | each record flags the channels with a full-scale dwell sample; `IDENT` revision 1 | every record of the twelve runs checked against the window by capture edges and the model | bench runs `lo_status`, `tables`, `resets`, `cordic` |
| Size | about 31,000 cells (first estimate); locked limit 62,000 | 56,763 synthesized, 53,797 logic cells; 68,086 placed cells (sign-off's count) | `size`, `placement` |
| ECO | at most 300 cells added, none moved or resized, only dead cells removed; the start's ports, pins, outline, placement and clock tree kept | 246 added, 24 removed (the dead gates and buffers of the replaced cones), 0 moved, 0 resized, 583 nets rerouted | `frozen`, `goals` |
| Outline | 3:2 at 52% starting utilization, fixed at RTL freeze | 2246.40 x 1504.44 um die (`die_area_um2` goal met), 52.1% at the floorplan | `goals`, `runs/rtl_freeze.rst` |
| Port budgets and port registers | ADC 3.83 ns, LO 5.53 ns against the synthesizer's clock, host 8.0 ns; port registers within 0.5 ns of the mean | `sdc` 23 of 23, `clocks` 16 of 16, port-register skew 0.26 ns | `sdc`, `clocks` |
| Clock insertion and skew | at most 2.7 ns and 0.6 ns, SRAM clock pins as sinks (release 1.3's own target: 0.5 ns) | 1.689 ns and 0.444 ns (sign-off's `clocks`: 0.462 ns, latency 1.547 ns); LO registers 0.150 to 0.227 ns before the mean; every clk_smp sink 8 stages from the port, the LO registers 7 | `make clock-report` |
| Clock trunks | every net above the final buffer level on Metal4 or Metal5 at 0.40 um | 498 trunk nets, 0 failures | `make clock-trunks` |
| Routing | Metal1 to Metal5, no violation | 0 router violations, 3.23 m of wire, no open or short | `routing` |
| Antennas | none | none | `antenna` |
| Transition | 0.9 ns on data, 0.45 ns on clock | none over at any corner in either mode (worst data pin 0.840 ns, a reset tree net) | `electrical` |
| Capacitance | Liberty's limits, 64 fF at the SRAM outputs | none over | `electrical` |
| Static IR drop | at most 3% | 0.09% (VSS) and 0.10% (VDD) at 42.70 mW (clock 9.11 mW) | `ir`, `power` |
| DRC | clean, no waiver | clean (density not run by sign-off) | `drc` |
| LVS | clean | clean, SRAMs as the kit's black boxes | `lvs` |
| Equivalence | final netlist equal to the patched RTL's clean synthesis and to the patched RTL | `equiv` and `rtl` pass | `equiv`, `rtl` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | `mutants` |
| Coverage | 90% of lines and branches | 98.8% of lines, 97.4% of branches | `coverage` |

## Status

The design is **signed off** as release 1.3. `make signoff` from a clean checkout of 2f3c552 gave **SIGNOFF PASS** for `mrx_core_overrange` (31 checks passed, `lock`, `frozen`, `goals` and `record` included) and for the rebuilt release 1.2 `mrx_core` (30 checks), and every own check passed on both layouts; `make` ended with status 0. `signoff/pending` is empty.

Closed:
- Specification, interface, design review (with the clock structure's cases C1 to C4 and K1 to K6, the reset distribution's D1 to D3 and E1 to E11, and the over-range change's F1 to F7 and G1 to G7), integration notes, and a bit-exact Python reference model with its tests.
- All RTL at full size with `ITERATIONS` = 12, frozen, with the outline fixed from its synthesis; the over-range change as patches in `eco/overrange` (RTL, model and case generator, cases, testbench), applied by `make` to a copy in `build/overrange/src`.
- The self-checking testbench of twelve runs, written from the specification, with the over-range window edges, each channel at both full-scale codes, resets of either domain in a flagged point and `IDENT`. In CI: lock, and design, bench, coverage and mutants of both configurations.
- Scan in eight chains stitched by placement; both clock trees built by script, with every clk_smp sink but the LO registers at eight stages; the trunks routed first and alone on Metal4 and Metal5 and held through the signal route and every ECO route.
- Each reset distributed by a designed tree (`flow/reset_tree.tcl`), seven buffers from the clk_smp synchronizer to every one of 6,094 pins in release 1.3.
- The ECO stage (`eco/overrange/stage.mk`): netlist patch by a functional compare of the start with the patched synthesis, 20 registers and 176 copied gates added, 24 dead cells removed, new cells in cleared fill windows with every start cell in place, clocks on existing finals at full depth, three new reset leaves at full depth, scan balanced, repair limited to the touched nets, routed with the trunks held (`runs/release_1_3.rst`).
- DRC and LVS clean, setup, hold, recovery and removal met in both modes at all three corners, no slew, capacitance or fanout pin over, on both layouts.
- The hand-off views of release 1.3 (`make overrange-views`), read back by `make overrange-views-check` (`doc/integration.rst`).

Open and weaknesses:
- The highest data transition of the block is 0.840 ns against 0.9 ns, at a cluster input of the clk_host FIFO half's local reset tree, whose top net is driven by the RTL's own gate as placed and is held from repair.
- On `rst_smp_n` alone, one or two stale words of the receive FIFO can reach the packet parser in the last cycles before the clk_smp domain enters reset (found by a simulation sweep outside the bench, design review E3). No port showed an effect in that sweep, but the bench has no run for it.
- Assertion of the clk_smp reset through the registers' clear arcs is not timed by any tool; its budget is argued in the plan (design review E5). The integration notes give no minimum input delay for the reset ports in shift (E9); they now give each domain's reset latency and the minimum pulse width.
- A gate cluster merged across neighbouring ribs may stand at the edge of a macro keep-out, and the tracker's capture gate keeps one buffer net that drives clusters on both sides of an SRAM (design review E10, E11).
- The reset tree had no free leaf near the new registers, so the ECO's three new leaf buffers hang on one cluster net 440 to 510 um away; their transition and recovery are within the reset report's figures, but the wire is longer than any leaf feed of the designed tree.
- The netlist patch proves 6,028 unchanged register inputs on every input value and takes 1,885 wider ones as unchanged on 8,192 random values; `equiv` then proves the whole netlist.
- The plan SRAM capture register's reset mutant still survives. No port shows the register's value, for the reasons in `doc/plan.rst` ("Mutants that the ports cannot show"). The lost resets of `overrange_seen` and `closing_overrange` are not visible at the ports either, since both are reloaded before use in every point; the mutant draws did not pick them.
- Metal density: the block carries no metal fill; Metal1 to Metal5 are below the kit's 35% minimum, which the chip's fill must make up (`doc/integration.rst`).
- Paths longer than the plan's 6.5 ns budget were not split before the freeze (`runs/rtl_freeze.rst`). None binds after routing.
- The LO port budget is written against `clk_smp` with the synthesizer's 2.0 ns clock delay folded in, so the optional virtual clock `clk_lo` of the limits matches no clock (a note of the `sdc` check, which passes).

## Own checks

`signoff` is the project's sign-off. These scripts cover what it does not measure, and `make signoff` runs them on both layouts after the command, on the release 1.3 layout with the patched RTL and its synthesis (`make overrange-checks`).
The design is one flat level, so no timing across a hierarchy is needed.

| Check | What it judges | Result on the release 1.3 layout |
|---|---|---|
| `make four-state` (`scripts/four_state_check.py`) | Icarus with four-state logic: no control output unknown after reset, SRAM capture registers cleared by reset | pass: 2,904 samples of every output, no control output unknown after reset, every SRAM capture register cleared in each of 3 resets |
| `make scan-shift` (`scripts/scan_shift_check.py`) | a shift simulation through all eight chains of the final netlist | pass: chains of 1,028 (two), 1,030, 1,032 (four) and 643 flops, 300 bits each, no mismatch |
| `make clock-report` (`scripts/clock_report.tcl`) | insertion delay at most 2.7 ns and skew at most 0.6 ns with the SRAM clock pins as sinks, LO registers at or before the mean arrival, one stage count for every clk_smp sink but the LO registers and for every clk_host sink, 52% utilization at the floorplan | pass: 1.689 ns, 0.444 ns, LO registers 0.150 ns before the mean, 8 stages (LO 7, clk_host 5), gated registers 0.099 ns after free ones, 52.09% |
| `make reset-report` (`scripts/reset_report.tcl`) | recovery and removal of both domains, depth of every reset net, transition at the reset pins, in both modes at the aged slow and fast corners | pass: recovery at least +5.008 ns, removal at least +0.157 ns, 7 buffers to every one of 6,094 pins of `smp_rst_n`, worst transition 0.414 ns |
| `make clock-trunks` (`scripts/clock_trunk_report.py`) | every clock net above the final buffer level on Metal4 or Metal5 at 0.40 um, per net | pass: 498 trunk nets, 0 failures |
| `make metal-density` (`scripts/metal_density.py`) | Metal1 to Metal5 density of the final GDS over the die and 800 um windows, beside the kit's rules | measured: 27.90%, 15.87%, 19.54%, 15.94%, 9.48% of the die, below the 35% minimum (no fill) |
| `make macro-reset-check` | SRAM inputs held by registers that reset synchronously | pass: 468 flops drive the 7 SRAMs' enables, addresses and data |
| `make overrange-inventory` (`scripts/eco_clock_inventory.tcl`) | load count of every final and cluster net within reach of the new registers' siblings, on the start database | every group fits on existing finals at eight cells (`runs/release_1_3.rst`) |
| `make overrange-views-check` | the views read back in OpenSTA, OpenROAD and KLayout against the sign-off run | pass: OpenSTA on the delivered netlist, SPEF and SDC matches sign-off's worst setup and hold within 1.3 ps in both modes at all three corners; the models in a test top meet every port budget and agree with the flat netlist within 0.055 ns (ADC setup, aged slow) and 0.003 ns elsewhere; GDS and LEF agree, 223 signal pins on their edges; every bad-input case of `make overrange-views-check-bad-input` fails with its message |
| `scripts/check_floorplan.py` (in `make test`) | outline, macros, keep-outs, rows, LO registers, pins and scan chains, the chains within seven flops of each other | pass on the legalized placement and on the release 1.3 layout, and in CI |
| `make checks-bad-input`, `make check-cases`, `make overrange-views-check-bad-input`, `make overrange-inventory-bad-input` | each check above fails on a planted fault | passed |

On the release 1.2 layout every check passes with the figures of `runs/release_1_2.rst`.

## Using the repository

The tools come with the machine: Yosys (with `read_slang`), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, KLayout's Python module in `$PYTHON_EXE`, Verilator 5, Icarus Verilog 13 and the sign-off command `signoff`, which is the project's sign-off and is configured in `signoff/mrx_core.toml` (release 1.2) and `signoff/mrx_core_overrange.toml` (release 1.3), both on the shared tables of `signoff/mrx_core_common.toml`.
`.ci/run` installs `python3-pytest`, `make`, `patch` and `rsync` from Debian and checks that the others are present.

The test command is `make test`.
It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` for release 1.2, the flow through global placement, `signoff run --early` on the placed database, the floorplan check, and `design`, `bench`, `coverage` and `mutants` of the over-range configuration on the patched copy.
It took 10 min 48 s on a clean clone.

| Target | What it does |
|---|---|
| `make test` | the CI checks above |
| `make cases` | regenerates `tests/cases/*.hex` from the reference model (release 1.2; the patched generator writes release 1.3's in the copy) |
| `make kit` | builds the aged slow Liberty views in `build/kit` |
| `make flow-place` | synthesis, floorplan, scan, placement and timing repair |
| `make flow-cts`, `make flow-route`, `make flow-final` | clock tree, global and detailed routing, final report and GDS |
| `make flow-eco` | the release 1.2 ECO in two rounds on the final database, each with its own final report and GDS |
| `make overrange-source`, `make overrange-synth` | the patched copy in `build/overrange/src` and its clean synthesis |
| `make flow-overrange` | the over-range ECO on the release 1.2 database, in two rounds (`eco/overrange/stage.mk`) |
| `make overrange-function`, `make overrange-checks` | the over-range configuration's design, bench, coverage and mutants; the own checks on its layout |
| `make flow-views`, `make overrange-views` | the hand-off views of release 1.2 in `build/backend/handoff` and of release 1.3 in `build/backend/handoff_overrange` (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, kit scripts) |
| `make views-check`, `make overrange-views-check`, `make views-check-bad-input`, `make overrange-views-check-bad-input` | reads the views back in OpenSTA, OpenROAD and KLayout against the sign-off run |
| `make reset-report` | recovery, removal, depth and transition of the reset trees on the final layout |
| `make signoff` | rebuilds both layouts from a clean checkout, runs both `signoff run`s and the own checks on both (2 h 17 min on eight threads for release 1.3) |
| `make picture` | `runs/placed.png`, `runs/routed.png`, `runs/clock_trunks.png`, `runs/reset_tree.png` and `runs/eco_cells.png` (the ECO's cells over release 1.2) |

`build/` holds every result and is never committed.
Before each build, `scripts/restore_dates.py` gives files whose content has not changed since the last build their recorded dates, so a fresh checkout redoes only the stages whose inputs changed.
`runs/signoff.csv` is written by `signoff run --record`.
