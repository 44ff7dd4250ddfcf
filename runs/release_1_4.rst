Release 1.4
===========

Release 1.4 mends three faults of the release 1.3 RTL as one functional ECO on the release 1.3 layout, by the procedure of ``doc/plan.rst``:

- The tracker's drift is taken within half a turn, so that the reported phase no longer steps a whole turn inside a sweep when point 0's phase crosses half a turn between sweeps.
- While a register reply waits for room in the record FIFO, the sequencer holds the next advance, so that a host slower than the record rate still gets its reply.
- The clk_smp halves of both FIFOs enter reset at the third stage of the clk_smp synchronizer and the packer stops writing at the second, so that no FIFO half acts on a pointer of a half in reset.

The frozen RTL, testbench, model, cases and flow scripts are unchanged, and so are the over-range ECO's patches and scripts, so ``make`` rebuilds the release 1.2 and 1.3 databases first, and the ECO stage (``eco/mends/stage.mk``) starts from the release 1.3 final database.
The mends are held in the patches of ``eco/mends``, which ``make`` applies to a copy in ``build/mends/src`` on top of the over-range patches.

Faults and cases
----------------

Each fault was reproduced on the release 1.3 RTL by a case that the testbench now runs, at the end of an existing run, since sign-off's ``design`` check allows twelve runs:

.. list-table::
   :header-rows: 1

   * - Case (run)
     - Input
     - Release 1.3
     - Release 1.4
   * - ``drift_across_turn`` (``history``)
     - entries 0 to 5 with F = (i + 1) x 2^26, settle 3, dwell 64, a cosine of 6000 codes whose phase at dwell sample 0 is 0.49, 0.51 and 0.49 turn in three continuous sweeps
     - ``record 11.2 does not match the model``: +0.49026 turn where -0.50974 is due
     - pass
   * - ``replies_to_slow_host`` (``backpressure``)
     - entries 0 to 3 at settle 0 and dwell 64, ``host_tx_ready`` high in 5 of 13, 1 of 3 and 3 of 8 cycles, a read of ``HELD`` after 3,000 cycles
     - ``reply 4 not received within 440 clk_smp cycles``
     - replies after 324, 357 and 341 cycles, within the interface's bound (440, 480 and 447)
   * - ``resets_in_record_write`` (``resets``)
     - ``rst_smp_n`` low for 69 ns, falling 30 to 40 cycles after point 2's strobe, then ``rst_host_n`` at 33, 36 and 39 cycles
     - ``async_fifo.sv:155: Assertion failed in mrx_core_tb.dut.u_tx_fifo`` at 36 and 37 cycles
     - pass
   * - ``reset_while_record_waits`` (``backpressure``)
     - a ``rst_host_n`` pulse of 240 ns while a point record waits for room, then a ``DROPPED`` read
     - pass
     - pass; with the mutant in which the packer starts a record while the record path is in reset, the case fails (DROPPED reads 4 for 2)

The ``workload`` run also fails on release 1.3 once the model takes the drift within half a turn: its random tuning words make two sweeps' unwraps of ``rm`` take different branches, and 14 records move by whole turns in phase words 6 to 9.
Bench 16 of 16, coverage and mutants pass on release 1.4. The mutant draw keeps two survivors: the plan SRAM capture register (number 6, as in earlier releases) and the packer's write enable that ignores the stop (number 9), which no port shows with a reset of legal width (``doc/plan.rst``, "Mutants that the ports cannot show").

Netlist patch
-------------

``eco/mends/netlist_patch.py`` takes the over-range ECO's compare further. It compares reset pins as well as data pins, takes the 22 sign bits that the patched synthesis merged into one register each as registers of their own (``eco/mends/merged.json``), and, before it copies any cone, looks for single nets whose new function mends whole groups of register inputs:

::

   named point reply_ack driven anew: 1 register inputs equal
   matched point u_sequencer/_0637_ driven anew as u_sequencer/_0651_ (24 values apart): 136 register inputs equal
   matched point u_sequencer/_1042_ driven anew as u_sequencer/_1101_ (10 values apart): 6 register inputs equal
   matched point u_packer/_0512_ driven anew as u_packer/_0502_ (242 values apart): 12 register inputs equal
   ... five more points in the packer
   netlist patch: 13819 register inputs equal on every input value, 1712 equal on 8192 random values
   netlist patch: 1 new registers, 94 changed register pins, 30 cells copied, 20 nets taken from the start, 10 nets driven anew
     root smp_fifo_rst_n driven by {'new': 'eco_mends_net_1'}, old driver kept for [['u_smp_fifo_state_sync/sync_q1$_DFF_PN0_', 'D']]
     new u_packer/reply_waiting$_DFF_PN0_

The sequencer's advance enable reaches 136 register inputs through a start net that ABC named ``_0637_``, so it is driven anew once; copying each register's cone took about 480 gates in a first trial.
The 86 reset pins of the clk_smp FIFO halves change together, so their tree keeps its buffers and wires and its root takes the new gate, while ``u_smp_fifo_state_sync``, which keeps the two domain resets, moves to the old driver.
The eight drift bits 31:24 take the sign net of bit 23, which the start already has, and the subtractor's upper bits and the old drivers, 74 cells, are removed.
A changed point is accepted only where it mends register inputs and breaks none on the shared random values, within its own module; ``equiv`` then proves the whole netlist against the patched synthesis, and ``rtl`` against the patched RTL.

Hand builds that did not give the release
-----------------------------------------

Each was a build on the release 1.3 database of the development folder:

.. list-table::
   :header-rows: 1

   * - Build
     - What stopped it
     - Fix
   * - 1
     - The first round crashed (signal 11) after removing the old drivers: a net reached the dead-gate list twice and was destroyed the first time.
     - Dead gates are followed by net name.
   * - 2
     - The timing round stopped with ODB-0372 on the held ``rst_smp_n`` net. With the test pins free, the repair timed ``rst_smp_n`` through the new bypass muxes to the sequencer's enables at the functional period (-3.745 ns), a path that exists only in shift at 50 ns. The root of ``smp_fifo_rst_n`` read 1.01 ns of transition.
     - The timing round keeps the test pins at 0. A new gate that drives a held net takes its old driver's place.
   * - 3
     - Sign-off failed setup by 0.257 ns and ``electrical`` by 0.0006 ns. The hold gate by the record path's reset, added after design review H3, put the synchronizer's second-stage tap at the die's midpoint in front of the sequencer's enables, whose serial buffer chain takes 3.3 ns.
     - The gate is dropped (the FIFO reads as empty during that reset, H3).
   * - 4
     - The flow's extraction read -0.472 ns from the tx FIFO's write pointer through the copied room compare and reply hold to the same enables, and the timing round stopped with RSZ-0074.
     - The reply hold is a register of the packer.
   * - 5
     - Sign-off passed every check but ``electrical``: 0.9006 ns at the four buffers of ``smp_fifo_rst_n``, held from repair, driven by the new ``nor2b_2`` at the old ``inv_1``'s place. Its figures were recorded in ``runs/signoff.csv`` (setup +0.566 ns, hold +0.064 ns, 42.71 mW).
     - A ``buf_8`` at the old driver's place drives the held root, and the gate feeds it. The release run is the first build with it.

The new and changed paths
-------------------------

Sign-off's worst setup path moved from release 1.3's mixer clear strobe (+0.846 ns) to the record FIFO's write pointer through the room check into the sequencer's next-point enables, ``u_tx_fifo/wr_binary[2]`` to ``u_sequencer/point_remainder[1]`` (+0.585 ns).
That path existed in release 1.3 with more than +0.846 ns. Its advance logic is now the copied gates behind the changed point ``u_sequencer/_0637_``, one-drive cells placed between the FIFO and the sequencer, and the enable then runs through the start's serial chain of eight buffers (3.3 ns), which the ECO holds.
The new paths from the synchronizer's second and third stages reach only the packer and the clk_smp FIFO halves' reset tree, and the reply hold register's output reaches the advance logic in one gate.
The held root of ``smp_fifo_rst_n`` is driven by the new ``buf_8`` at 0.15 ns of transition, where the bare ``nor2b_2`` gave 0.9006 ns at the tree's buffers.

Before and after
----------------

Sign-off's figures, each on its own layout: release 1.3 from its release run, release 1.4 from the release run below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``mrx_core_overrange``)
     - Release 1.4 (``mrx_core_mends``)
   * - cells added, removed, resized, moved (``frozen``)
     - 246, 24, 0, 0 (against release 1.2)
     - 35, 74, 0, 0 (against release 1.3)
   * - nets rerouted
     - 583
     - 185
   * - setup, func: aged slow, typical, fast (ns)
     - +0.846, +1.268, +1.127
     - +0.585, +1.269, +1.127
   * - setup, shift: aged slow, typical, fast (ns)
     - +1.330, +2.546, +3.083
     - +1.330, +2.546, +3.083
   * - hold, func: aged slow, typical, fast (ns)
     - +0.272, +0.147, +0.076
     - +0.272, +0.147, +0.076
   * - hold, shift: aged slow, typical, fast (ns)
     - +0.260, +0.135, +0.064
     - +0.260, +0.135, +0.064
   * - recovery and removal, worst of both modes (ns)
     - +3.390, +0.124
     - +3.390, +0.124
   * - reset report: clk_smp recovery (aged slow), removal (fast) (ns)
     - +5.008, +0.578
     - +4.796, +0.586
   * - clock report: insertion, skew (ns)
     - 1.689, 0.444
     - 1.689, 0.444
   * - sign-off ``clocks``: latency, skew, port-register skew (ns)
     - 1.547, 0.462, 0.26
     - 1.547, 0.462, 0.27
   * - trunk report
     - 498 nets, 0 failures
     - 498 nets, 0 failures
   * - DRC, LVS, router violations
     - clean, clean, 0
     - clean, clean, 0
   * - worst data transition (ns)
     - 0.840
     - 0.840
   * - placed cells, cell area (um2), wire (m)
     - 68,086, 1,086,410, 3.23
     - 68,047, 1,086,085, 3.23
   * - power at the workload, clock part (mW)
     - 42.70, 9.11
     - 42.71, 9.11
   * - static IR drop, VSS and VDD
     - 0.09%, 0.10%
     - 0.09%, 0.10%

The clk_smp domain's worst recovery in the reset report moved from +5.008 ns to +4.796 ns, at the receive FIFO's read pointer, whose reset now comes from the third stage at the die's midpoint through the new gate, the root buffer and the local tree. Hold, the port figures and every figure of the shift mode are those of release 1.3.

How the run was made
--------------------

The release run used a clone of the repository in an empty build folder under ``/var/cache``, with the locked limits beside it and a clean environment (``env -i``, an empty ``HOME``), on eight threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make flow-mends`` in a clone of 3334c36: synthesis, back end, release 1.2 ECO, release 1.3 ECO
     - 22:16 to 23:57
     - release 1.3 final database; the run was stopped in the release 1.4 synthesis, since the ECO's scripts were still changing
   * - the clone brought forward to 2d5a0a3, ``make flow-mends``
     - 00:24 to 00:45
     - the stages through release 1.3 were left as built, since their inputs are unchanged; release 1.4 synthesis and both ECO rounds, 0 router violations
   * - the clone brought forward to f4c38a8 (records and the picture target only), ``make signoff``
     - 00:46 to 01:38
     - nothing rebuilt; ``SIGNOFF PASS mrx_core_mends`` and every own check; status 0
   * - ``make mends-views``, ``make mends-views-check``, ``make mends-views-check-bad-input`` in the same build folder
     - 01:24 to 01:31
     - pass

So every stage up to release 1.3 ran from the files of 3334c36, which equal those of f4c38a8, and the release 1.4 stage and its sign-off from f4c38a8.
``runs/signoff.csv`` holds the figures of the fifth hand build, recorded before the root buffer was added; the release run's figures lie within the record check's 2% of them (setup +0.585 against +0.566 ns).

Sign-off
--------

::

   PASS  electrical   19 of 19 items passed, 122 s
   PASS  slack        42 of 42 items passed, 132 s
   PASS  frozen       7 of 7 items passed, 317 s
   PASS  lvs          11 of 11 items passed, 848 s
   PASS  drc          3 of 3 items passed, 2469 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mrx_core_mends: 31 passed; not applicable: rebuilt, levels, faults

All 31 checks passed, ``lock``, ``frozen`` (ports, pins, pin order, outline, placement and clock tree, with the reply hold register and the 74 dead cells excepted), ``goals`` (35 cells added, 74 removed, none moved or resized), ``equiv``, ``rtl``, ``crossings``, ``grid`` and ``ir`` included.

Own checks
----------

Every own check passed on the release 1.4 layout in the same run, with each bad-input case failing as it must: the clock report 1.689 ns of insertion and 0.444 ns of skew with every clk_smp sink but the LO registers at eight stages, the reset report 7 buffers to each of 6,095 pins of ``smp_rst_n`` and 3 to the 86 pins of the clk_smp FIFO halves with recovery at least +4.796 ns and removal at least +0.157 ns, the trunk report 498 nets with no failure, the floorplan check chains of 1,028 to 1,032 flops, the scan shift all eight chains without a mismatch, and four-state and the macro reset check on the patched RTL and synthesis.
The views read back within 1.3 ps of sign-off's worst setup and hold in both modes at all three corners.

Not checked or not met:

- The netlist patch takes 1,712 register inputs whose cones have more than 20 inputs as unchanged, and each changed point as right, on random values. ``equiv`` proves the final netlist, so a miss would fail sign-off rather than pass it.
- The release run's ECO layout was not compared file by file with a hand build, since the last hand build came before the root buffer.
- Mutant 9 (the packer's write enable ignoring its stop) survives; the plan gives the reason. A case with a ``rst_host_n`` pulse shorter than the minimum width killed it and was not kept, since that input is not legal.
- The cases of the three faults were added at the end of existing runs, so on release 1.3 a run stops at its first failure and the later cases of that run do not run there.

Picture
-------

``runs/mends_cells.png`` marks the ECO's 35 new cells in red over the release 1.3 cells in grey (``make picture``).
The copied advance and room logic and the reply hold register sit between the record FIFO's write half and the sequencer near the top of the centre line, and the reset gate and root buffer of the clk_smp FIFO halves at the east end of that group, where the old driver stood.

.. image:: mends_cells.png
