# Daruma-MRX receiver core

`mrx_core` is the mixer-measurement receiver of a two-port vector network analyzer.
Four 14-bit ADC channels are mixed to DC by a rational-locked NCO pair, integrated over each sweep point, converted to magnitude and phase by one shared CORDIC, and corrected and unwrapped by a phase tracker.
A sweep sequencer steps a 512-point plan held in SRAM, drives the LO synthesizer and parses the configuration packets of the host stream.
The block is one flat level on IHP SG13G2 with seven SRAM macros, taken to long-life sign-off at 117.5 MHz with OpenROAD-flow-scripts.
Release 1.3 added a per-channel over-range bit to every point record and a revision field to `IDENT`, made as a functional ECO on the signed-off layout of release 1.2.
Release 1.4 mended three faults of the release 1.3 RTL (a drift correction that stepped a whole turn, a register read never answered below the record rate, FIFO halves that ran against a peer in reset) as one functional ECO on the release 1.3 layout.
Release 1.5 changes the reply hold of release 1.4, which held a point for two reads sent back to back even to a host that takes every word, as one functional ECO on the release 1.4 layout: a waiting reply now lets two advances pass before it holds the next one.
Release 1.6 adds an antenna diode beside each driven SRAM input and beside each gate that an SRAM output drives, as a physical ECO on the release 1.5 layout, so that every SRAM net meets the kit's antenna ratio with the SRAMs' own metal and gates counted.

![Routed mrx_core](runs/routed.png)

![Clock trunks of mrx_core](runs/clock_trunks.png)

![Reset trees of mrx_core](runs/reset_tree.png)

The cells of the release 1.3 ECO are marked in [runs/eco_cells.png](runs/eco_cells.png), those of the release 1.4 ECO in [runs/mends_cells.png](runs/mends_cells.png) those of the release 1.5 ECO in [runs/replies_cells.png](runs/replies_cells.png) and the diodes of release 1.6 in [runs/diodes_cells.png](runs/diodes_cells.png).

The specification is [doc/plan.rst](doc/plan.rst), the ports, packets, registers and records are in [doc/interface.rst](doc/interface.rst), the design review is [doc/design_review.rst](doc/design_review.rst) and the integration notes are [doc/integration.rst](doc/integration.rst).

## Targets and results

The RTL of release 1.2 is frozen at commit 2163dc7 and held in the lock, and the outline is fixed (`runs/rtl_freeze.rst`).
Release 1.6 is the layout of the release 1.6 ECO (`runs/release_1_6.rst`), built by one `make signoff` through releases 1.2 to 1.5 from a clean clone of 692e4a5 on eight threads in an empty build folder, with the locked limits beside it (08:41 to 12:00). Its figures equal those of the first build and sign-off of the same commit, from which the figures below, and the read-back of its views, come; later commits change only records and documents.
Release 1.5 (`runs/release_1_5.rst`) can still be signed off with `make signoff-replies`, which signs off release 1.5 as `make signoff` did at aab9ceb, and its figures stand in that record.
Release 1.4 (`runs/release_1_4.rst`) can still be signed off with `make signoff-mends`, which signs off release 1.4 as `make signoff` did at 81f3b58. Its model tests and function checks (`make mends-model-test`, `make mends-function`), own checks (`make mends-checks`) and views (`make mends-views`, `make mends-views-check`) stay in the tree outside `make signoff` and CI; they ran last at f4c38a8 (its release run) and 81f3b58 (CI).
Release 1.3 (`runs/release_1_3.rst`) can still be signed off with `make signoff-overrange`, which signs off releases 1.2 and 1.3 as `make signoff` did at commit 2f3c552. Its own checks (`make overrange-checks`, with the clock load inventory) and views (`make overrange-views`, `make overrange-views-check`) stay in the tree outside `make signoff` and CI, and ran last at 2f3c552. Release 1.1 can be built with `make signoff` from a checkout of 6b56687, and release 1.0 from 43d3d8c.
Timing is at the aged slow corner (slow 1.08 V 125 C Liberty with cell delays times 1.08, maximum RC, 5% OCV, 250 ps uncertainty) for setup and at the fast corner for hold, in both modes, with sign-off's own extraction.

| Target | Specification | Release 1.6 | Run |
|---|---|---|---|
| Clock | 117.5 MHz (8.51 ns) at the aged slow corner | setup met in both modes at all corners, worst +0.667 ns (func, aged slow; release 1.5 the same, release 1.4 +0.585 ns, release 1.3 +0.846 ns) | `slack` |
| Hold | no violation at any corner | worst +0.064 ns (shift, fast corner); +0.067 ns in func (release 1.5 +0.076 ns), at an SRAM data input routed again with its diode | `slack` |
| Reset recovery and removal | met in both modes at every corner | recovery at least +3.390 ns, removal at least +0.124 ns (shift, fast); the clk_smp tree's recovery +4.796 ns | `slack`, `make reset-report` |
| Point rate | one point every 64 cycles (1.84 M points/s) | `bench_point_cycles` = 64, every strobe interval 64 | bench run `workload` |
| Drift removal | the reported phase continuous within a sweep where the input does not move | the three sweeps of `drift_across_turn` at 0.49, 0.51 and 0.49 turn match the model, which takes the drift within half a turn | bench run `history` |
| Register reads | a reply at any legal host rate, and no held point for reads that a host taking every word can absorb | replies after 461, 512, 479, 3,292 and 148 cycles at 5 of 13, 1 of 3, 3 of 8, 1 of 20 and 1 of 2, within the interface's bound of 784, 856, 795, 3,973 and 673 (the bench checks 2 words and 2 cycles less); two or three reads back to back at offsets 0 to 63 after a strobe at 1, 2 of 3 and 3 of 5 hold no point, every strobe interval 64 | bench run `backpressure` |
| Resets | either reset alone at any time, the design's assertions holding | `rst_smp_n` falling 30 to 40 cycles after a strobe in a record write, `rst_host_n` at 33, 36 and 39 cycles, no assertion fails | bench run `resets` |
| Size | about 31,000 cells (first estimate); locked limit 62,000 | 56,741 synthesized, 53,720 logic cells; 68,883 placed cells (sign-off's count), 827 of them the diodes of release 1.6 | `size`, `placement` |
| ECO | no logic cell added, moved, resized or removed, at most 1,000 nets routed again; the start's ports, pins, outline, placement and clock tree kept | 827 diodes (sign-off counts no antenna cell as added: 0 added), 0 removed, 0 moved, 0 resized, 855 nets rerouted | `frozen`, `goals` |
| Outline | 3:2 at 52% starting utilization, fixed at RTL freeze | 2246.40 x 1504.44 um die (`die_area_um2` goal met), 52.1% at the floorplan | `goals`, `runs/rtl_freeze.rst` |
| Port budgets and port registers | ADC 3.83 ns, LO 5.53 ns against the synthesizer's clock, host 8.0 ns; port registers within 0.5 ns of the mean | `sdc` 23 of 23, `clocks` 16 of 16, port-register skew 0.27 ns | `sdc`, `clocks` |
| Clock insertion and skew | at most 2.7 ns and 0.6 ns, SRAM clock pins as sinks (own target 0.5 ns) | 1.690 ns and 0.444 ns (sign-off's `clocks`: 0.462 ns, latency 1.547 ns); every clk_smp sink 8 stages from the port, the LO registers 7 | `make clock-report` |
| Clock trunks | every net above the final buffer level on Metal4 or Metal5 at 0.40 um | 498 trunk nets, 0 failures | `make clock-trunks` |
| Routing | Metal1 to Metal5, no violation | 0 router violations, 3.24 m of wire, no open or short | `routing` |
| Antennas | none | none on the routed wires | `antenna` |
| Antennas in the GDS | none, the SRAMs' own metal and gates counted, a diode or drain counted from the layer that joins it | none (release 1.5: 8 gates on 4 SRAM nets, up to 224.4 against 200 on Metal4) | `make antenna-gds` |
| Transition | 0.9 ns on data, 0.45 ns on clock | none over at any corner in either mode (worst data pin 0.840 ns) | `electrical` |
| Capacitance | Liberty's limits, 64 fF at the SRAM outputs | none over | `electrical` |
| Static IR drop | at most 3% | 0.09% (VSS) and 0.10% (VDD) at 42.73 mW (clock 9.11 mW) | `ir`, `power` |
| DRC | clean, no waiver | clean (density not run by sign-off) | `drc` |
| LVS | clean | clean, SRAMs as the kit's black boxes | `lvs` |
| Equivalence | final netlist equal to the patched RTL's clean synthesis and to the patched RTL | `equiv` and `rtl` pass | `equiv`, `rtl` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (2 proved equivalent), 20 of 20 | `mutants` |
| Coverage | 90% of lines and branches | 98.8% of lines, 97.4% of branches | `coverage` |

## Status

The design is **signed off** as release 1.6. `make signoff` from a clean clone of 692e4a5 gave **SIGNOFF PASS** for `mrx_core_diodes` (31 checks passed, `lock`, `frozen`, `goals`, `record` and `antenna` included), and every own check passed on its layout, the strict antenna check with no item; `make` ended with status 0 (`runs/release_1_6.rst`). `signoff/pending` is empty.

Closed:
- Specification, interface, design review (with the clock structure's cases C1 to C4 and K1 to K6, the reset distribution's D1 to D3 and E1 to E11, the over-range change's F1 to F7 and G1 to G7, release 1.4's H1 to H9 and release 1.5's J1 to J9), integration notes, and a bit-exact Python reference model with its tests.
- All RTL at full size with `ITERATIONS` = 12, frozen, with the outline fixed from its synthesis; the over-range change, the release 1.4 mends and the release 1.5 reply hold as patches in `eco/overrange`, `eco/mends` and `eco/replies` (RTL, model and case generator, cases, testbench), applied by `make` in that order to a copy in `build/replies/src`.
- The antenna diodes of release 1.6: one `sg13g2_antennanp` beside each of the 475 driven SRAM inputs (the seven clock pins among them) and each of the 352 gates on SRAM outputs, placed with every start cell locked and routed with the trunks held (`eco/diodes/stage.mk`, `doc/plan.rst`, "Release 1.6 ECO"). The strict antenna check (`make antenna-gds`) finds 8 gates on 4 SRAM nets over the limit on release 1.5 and none on release 1.6; its bad input runs in CI.
- The reply hold of release 1.5: a waiting reply lets two advances pass and then holds the next one until it starts to be written (`doc/plan.rst`, "Hold"). Case `reads_back_to_back` (two or three reads back to back at offsets 0 to 63 after a strobe, host at 1, 2 of 3 and 3 of 5) fails on release 1.4 and passes on release 1.5; the slow-host replies meet the new bound down to 1 of 20.
- The faults of release 1.3 mended in release 1.4 (drift within half a turn, a reply at any host rate, the FIFO halves' reset), each with its case.
- The self-checking testbench of twelve runs, written from the specification, with the later cases at the end of `history`, `backpressure` and `resets`. In CI: lock, design, bench, coverage and mutants of release 1.2, the model tests, design, bench, coverage and mutants of release 1.5, and the strict antenna check's bad input.
- Scan in eight chains stitched by placement; both clock trees built by script, with every clk_smp sink but the LO registers at eight stages; the trunks routed first and alone on Metal4 and Metal5 and held through the signal route and every ECO route.
- Each reset distributed by a designed tree (`flow/reset_tree.tcl`), seven buffers from the clk_smp synchronizer to every one of 6,096 pins.
- The release 1.5 ECO stage (`eco/replies/stage.mk`) with the netlist patch of release 1.4: one register and 6 gates copied, the 9 dead cells of the old hold input removed, a reset leaf of its own for the new register, repair limited to the touched nets with every start cell that only drives them held, 0 moved and 0 resized, routed with the trunks held (`runs/release_1_5.rst`).
- DRC and LVS clean, setup, hold, recovery and removal met in both modes at all three corners, no slew, capacitance or fanout pin over.
- The hand-off views of release 1.6 (`make diodes-views`), read back by `make diodes-views-check` (`doc/integration.rst`).

Open and weaknesses:
- Sign-off's `antenna` check runs `check_antennas` on the routed wires and reads no layout inside the SRAMs, and the kit's antenna deck counts a diode or drain on every layer once any layer joins it, so neither sees the faults that the strict check finds; the own strict check (`make antenna-gds`) stands in. Nets between standard cells rest on the router's antenna repair and on the strict check, and the tied SRAM inputs on their own tie cells' drains, with no diode of their own.
- The block's LEF carries no antenna areas on its pins, so a chip router does not see the block's gates and drivers (`doc/integration.rst`, "Antennas").
- The ECO script of release 1.6 (`eco/diodes/eco.tcl`) repeats the net and legalization steps of the earlier, frozen ECO scripts.
- Three reads back to back at 3 of 5 have little margin: the third reply needs 33 words taken in 128 cycles, and the host gives 32 or 33. No hold was seen at every offset and six phases of the ready pattern, but the design review's model of the written rules found holds at a few phases and record latencies (J2). A host below 3 of 5, or one that sends groups more often than every eight points, can see held advances, each of which costs `NO_DRIFT` on two points.
- The hold's release while the record path is in reset has no testbench case: a hand mutant that keeps the hold through that reset passes every run. The reply bound was checked with one read per host rate, not at its worst moment against the advances.
- The new register's reset leaf is fed over 614 um from the nearest cluster with room, and it joined a scan chain at a flop 372 um away; the repair buffered those wires with 10 buffers.
- Worst setup +0.667 ns, below release 1.3's +0.846 ns. The path runs from the record FIFO's write pointer through the advance logic copied in release 1.4, which takes the reply hold, into the sequencer's next-point enables, whose serial buffer chain of the start (3.3 ns) the ECOs hold.
- A drift of half a turn between sweeps cannot be told from one of the same size in the other direction, so the tracker removes drift only below half a turn between sweeps; a drift that ramps through half a turn inside a sweep puts whole turns into the corrected phases (design review H1).
- Register reads sent back to back while the host takes records below the record rate hold the sweep as long as they come (H6). A `LAST_POINT` write in the one cycle between a sweep's last advance and the next sweep's first table read leaves the history valid for the old value (H8).
- The packer's write enable that ignores its stop (mutant 9) and the plan SRAM capture register's reset (mutant 6) survive the mutant draw; no port shows either with resets of legal width (`doc/plan.rst`, "Mutants that the ports cannot show").
- The netlist patch takes about 1,900 wide register inputs as unchanged on 8,192 random values; `equiv` then proves the whole netlist.
- The ECO scripts of release 1.5 (`eco/replies/eco.tcl`, `eco_timing.tcl`) are copies of release 1.4's with the repair's held-cell rule changed, since the frozen scripts cannot be shared without changing release 1.4's inputs.
- Carried over: the clk_host FIFO half's local reset tree top near the transition limit, assertion of the clk_smp reset through the registers' clear arcs untimed (E5), no minimum input delay for the reset ports in shift, E10 and E11, the three long reset-leaf feeds of release 1.3.
- Metal density: the block carries no metal fill; Metal1 to Metal5 are below the kit's 35% minimum, which the chip's fill must make up (`doc/integration.rst`).
- Paths longer than the plan's 6.5 ns budget were not split before the freeze (`runs/rtl_freeze.rst`).
- The LO port budget is written against `clk_smp` with the synthesizer's 2.0 ns clock delay folded in, so the optional virtual clock `clk_lo` of the limits matches no clock (a note of the `sdc` check, which passes).

## Own checks

`signoff` is the project's sign-off. These scripts cover what it does not measure, and `make signoff` runs them on the release 1.6 layout after the command, with the release 1.5 RTL and its synthesis (`make diodes-checks`).
The design is one flat level, so no timing across a hierarchy is needed.

| Check | What it judges | Result on the release 1.6 layout |
|---|---|---|
| `make four-state` (`scripts/four_state_check.py`) | Icarus with four-state logic: no control output unknown after reset, SRAM capture registers cleared by reset | pass: 2,904 samples of every output, no control output unknown after reset, every SRAM capture register cleared in each of 3 resets |
| `make scan-shift` (`scripts/scan_shift_check.py`) | a shift simulation through all eight chains of the final netlist | pass: chains of 1,028 (two), 1,032 (five) and 643 flops, 300 bits each, no mismatch |
| `make clock-report` (`scripts/clock_report.tcl`) | insertion delay at most 2.7 ns and skew at most 0.6 ns with the SRAM clock pins as sinks, LO registers at or before the mean arrival, one stage count for every clk_smp sink but the LO registers and for every clk_host sink, 52% utilization at the floorplan | pass: 1.690 ns, 0.444 ns, LO registers 0.150 ns before the mean, 8 stages (LO 7, clk_host 5), gated registers 0.099 ns after free ones, 52.09% |
| `make reset-report` (`scripts/reset_report.tcl`) | recovery and removal of both domains, depth of every reset net, transition at the reset pins, in both modes at the aged slow and fast corners | pass: recovery at least +4.796 ns, removal at least +0.157 ns, 7 buffers to every one of 6,096 pins of `smp_rst_n`, 3 to the 86 pins of the clk_smp FIFO halves, worst transition 0.415 ns |
| `make clock-trunks` (`scripts/clock_trunk_report.py`) | every clock net above the final buffer level on Metal4 or Metal5 at 0.40 um, per net | pass: 498 trunk nets, 0 failures |
| `make metal-density` (`scripts/metal_density.py`) | Metal1 to Metal5 density of the final GDS over the die and 800 um windows, beside the kit's rules | measured: 27.92%, 15.87%, 19.57%, 15.96%, 9.49% of the die, below the 35% minimum (no fill) |
| `make antenna-gds` (`scripts/antenna_report.py`, deck made at run time in `mk/checks.mk`) | the kit's antenna rules on the final GDS with the SRAMs' own metal and gates, a diode or drain counted only on the layers at and above the one that joins it to the gate; every item fails | pass: no item in 31 categories (release 1.5's GDS: 8 gates over the limit) |
| `make macro-reset-check` | SRAM inputs held by registers that reset synchronously | pass: 468 flops drive the 7 SRAMs' enables, addresses and data |
| `make diodes-views-check` | the views read back in OpenSTA, OpenROAD and KLayout against the sign-off run | pass: OpenSTA on the delivered netlist, SPEF and SDC matches sign-off's worst setup and hold within 1.2 ps in both modes at all three corners; the models in a test top meet every port budget and agree with the flat netlist within 0.056 ns (ADC setup, aged slow) and 0.003 ns elsewhere; GDS and LEF agree, 223 signal pins on their edges; every bad-input case of `make diodes-views-check-bad-input` fails with its message |
| `scripts/check_floorplan.py` (in `make test`) | outline, macros, keep-outs, rows, LO registers, pins and scan chains, the chains within seven flops of each other | pass on the legalized placement and on the release 1.6 layout, and in CI |
| `make checks-bad-input`, `make check-cases`, `make antenna-gds-bad-input`, `make diodes-views-check-bad-input` | each check above fails on a planted fault | passed |

## Using the repository

The tools come with the machine: Yosys (with `read_slang`), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, KLayout's Python module in `$PYTHON_EXE`, Verilator 5, Icarus Verilog 13 and the sign-off command `signoff`, which is the project's sign-off and is configured in `signoff/mrx_core_diodes.toml` (release 1.6), `signoff/mrx_core_replies.toml` (release 1.5), `signoff/mrx_core_mends.toml` (release 1.4), `signoff/mrx_core_overrange.toml` (release 1.3) and `signoff/mrx_core.toml` (release 1.2), all on the shared tables of `signoff/mrx_core_common.toml`.
`.ci/run` installs `python3-pytest`, `make`, `patch` and `rsync` from Debian and checks that the others, KLayout among them, are present.

The test command is `make test`.
It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` for release 1.2, the flow through global placement, `signoff run --early` on the placed database, the floorplan check, the patched model's tests and `design`, `bench`, `coverage` and `mutants` of release 1.5 on the patched copy, and the strict antenna check on its bad input (`make antenna-gds-bad-input`).
It took 9 min 48 s on a clean clone of 692e4a5, with an empty HOME, while other runs shared the machine.

| Target | What it does |
|---|---|
| `make test` | the CI checks above |
| `make cases` | regenerates `tests/cases/*.hex` from the reference model (release 1.2; the patched generators write the later releases' cases in their copies) |
| `make kit` | builds the aged slow Liberty views in `build/kit` |
| `make flow-place` | synthesis, floorplan, scan, placement and timing repair |
| `make flow-cts`, `make flow-route`, `make flow-final` | clock tree, global and detailed routing, final report and GDS |
| `make flow-eco` | the release 1.2 ECO in two rounds on the final database, each with its own final report and GDS |
| `make overrange-source`, `make overrange-synth` | the patched copy in `build/overrange/src` and its clean synthesis |
| `make flow-overrange` | the over-range ECO on the release 1.2 database, in two rounds (`eco/overrange/stage.mk`) |
| `make overrange-function`, `make overrange-checks` | the over-range configuration's design, bench, coverage and mutants; the own checks on its layout |
| `make flow-diodes`, `make diodes-checks` | release 1.6's ECO on the release 1.5 database in one round (`eco/diodes/stage.mk`); the own checks on its layout, the strict antenna check among them |
| `make antenna-gds`, `make antenna-gds-bad-input` | the strict antenna check on a final GDS (the release 1.2 layout unless a sub-make names another, as `make diodes-checks` does), and on its three small bad-input layouts |
| `make replies-source`, `make replies-synth`, `make flow-replies` | release 1.5's patched copy in `build/replies/src`, its clean synthesis, and its ECO on the release 1.4 database in two rounds (`eco/replies/stage.mk`) |
| `make replies-model-test`, `make replies-function`, `make replies-checks` | release 1.5's model tests; its design, bench, coverage and mutants; the own checks on its layout |
| `make mends-source`, `make mends-synth`, `make flow-mends` | release 1.4's patched copy in `build/mends/src`, its clean synthesis, and its ECO on the release 1.3 database in two rounds (`eco/mends/stage.mk`) |
| `make mends-model-test`, `make mends-function`, `make mends-checks` | release 1.4's model tests; its design, bench, coverage and mutants; the own checks on its layout |
| `make diodes-views`, `make replies-views`, `make mends-views`, `make overrange-views`, `make flow-views` | the hand-off views of release 1.6 in `build/backend/handoff_diodes`, of release 1.5, of release 1.4, of release 1.3 and of release 1.2 (GDS, LEF, Liberty per corner each written in a session of its own, netlists, SPEF per corner, SDC per mode, kit scripts) |
| `make diodes-views-check`, `make diodes-views-check-bad-input` (and the same for `replies-`, `mends-`, `overrange-` and without a prefix) | reads the views back in OpenSTA, OpenROAD and KLayout against the sign-off run |
| `make reset-report` | recovery, removal, depth and transition of the reset trees on the final layout |
| `make signoff` | rebuilds the release 1.6 layout through releases 1.2 to 1.5 from a clean checkout, runs `signoff run` on it and the own checks (release 1.5's chain took 3 h 4 min on eight threads from a clean clone; the release 1.6 run from a clean clone of 692e4a5 took 3 h 19 min while other runs shared the machine) |
| `make signoff-replies` | the sign-off of release 1.5 as made at aab9ceb |
| `make signoff-mends` | the sign-off of release 1.4 as made at 81f3b58 |
| `make signoff-overrange` | the sign-off of releases 1.2 and 1.3 as made at 2f3c552 (2 h 17 min on eight threads) |
| `make picture` | `runs/placed.png`, `runs/routed.png`, `runs/clock_trunks.png`, `runs/reset_tree.png`, `runs/eco_cells.png` (release 1.3's cells over release 1.2), `runs/mends_cells.png` (release 1.4's cells over release 1.3), `runs/replies_cells.png` (release 1.5's cells over release 1.4) and `runs/diodes_cells.png` (release 1.6's diodes over release 1.5) |

`build/` holds every result and is never committed.
Before each build, `scripts/restore_dates.py` gives files whose content has not changed since the last build their recorded dates, so a fresh checkout redoes only the stages whose inputs changed.
`runs/signoff.csv` is written by `signoff run --record`.
