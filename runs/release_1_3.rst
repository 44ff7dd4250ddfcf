Release 1.3
===========

Release 1.3 adds the per-channel over-range bits of record word 1 and the ``IDENT`` revision field (``doc/interface.rst``) as a functional ECO on the release 1.2 layout, by the procedure of ``doc/plan.rst`` ("Over-range ECO").
The frozen RTL, testbench, model, cases and flow scripts are unchanged, so ``make`` rebuilds the release 1.2 database first, and the ECO stage (``eco/overrange/stage.mk``) starts from its final database.
The change itself is held in the patches of ``eco/overrange``, which ``make`` applies to a copy in ``build/overrange/src``.

Release 1.3 is the layout that ``make signoff`` built from a clean checkout of commit 2f3c552, in an empty build folder on eight threads, with the locked limits beside the clone so that ``lock`` compared them.
The same run rebuilt release 1.2 as the ECO's start and signed it off again.
Its ECO layout is the same as that of the last hand build in the development folder, from which ``runs/signoff.csv`` was recorded: the netlist, the DEF and the SPEF match apart from their dates, so the stage repeats exactly at eight threads.

Netlist patch
-------------

``eco/overrange/netlist_patch.py`` compares the start database's netlist with the clean synthesis of the patched RTL (56,763 cells against release 1.2's 56,569), register by register and by function:

::

   netlist patch: 6028 register inputs equal on every input value, 1885 equal on 8192 random values
   netlist patch: 20 new registers, 7 changed register pins, 176 cells copied, 42 nets taken from the start
     changed u_packer/fifo_wr_data[6..11]$_DFF_PN0_/D
     changed u_parser/reply_value[8]$_DFFE_PN0P_/D

The 20 new registers are the planned ones.
The changed inputs are the packer's record word bits 6 and 8 to 11 and the parser's reply bit 8, which carries the ``IDENT`` revision.
A structural compare of the two synthesis runs would have marked 2,000 registers as changed, since ABC maps every module whose RTL changed afresh (cordic, tracker, sequencer, packer, parser), so the compare is by function.
The 37 correction-buffer capture bits and ``rd_valid`` registers that the patched netlist holds and the start lacks drive nothing, as in release 1.2, and were left out.
``equiv`` proves the result against the patched synthesis (``files.synth``), and ``rtl`` against the patched RTL.

Clock load inventory
--------------------

``make overrange-inventory`` (``scripts/eco_clock_inventory.tcl``) lists, from the release 1.2 database, every final and cluster net within 150 um of the new registers' siblings:

::

   free   finals   490:   399 with 8 loads,   91 with fewer, free fanout   482
   gated  finals   925:   232 with 8 loads,  693 with fewer, free fanout  3721
   GROUP SEQUENCER: 12 new registers, branch free clk_smp
   finals of the branch: 0 within 50 um (free 0), 9 within 100 um (free 22), 17 within 150 um (free 26)
   GROUP POINT_GATE: 4 new registers, branch gate u_tracker/u_point_gate/u_cell
   finals of the branch: 1 within 50 um (free 4), 5 within 100 um (free 25), 7 within 150 um (free 33)
   GROUP RECORD_GATE: 4 new registers, branch gate u_tracker/u_record_gate/u_cell
   finals of the branch: 1 within 50 um (free 4), 4 within 100 um (free 12), 7 within 150 um (free 24)
   fits on existing finals at 8 cells: yes

Every group fits on existing finals of its own branch, so the ECO adds no final and changes no trunk net.
The sequencer's siblings sit on full finals, and its 12 registers went to three neighbouring finals with room (``ctree_final_300``, ``303`` and ``304``, 12 to 50 um away).
The point-gate registers went to ``ctree_final_1044`` and ``1047`` and the record-gate registers to ``ctree_final_951`` and ``955``.
The inventory also shows four cluster nets with nine pins, an antenna diode beside eight finals, as in release 1.2. Sign-off's fanout check does not count the diodes and passes.

Reset leaves
------------

The reset tree is packed at the fanout limit round the sequencer and the tracker: no leaf of the siblings' tree within 160 um had a free pin, and no cluster net within 380 um.
The first build took the nearest leaves with room anyway, 318 and 1,185 um away, and stopped on the third register.
The ECO now gives such registers new leaf buffers, eight registers at most, at their centre, each fed from the nearest net of the same tree one level up with room:

::

   Over-range ECO reset: eco_overrange_reset_0 (sg13g2_buf_4) for 8 registers on rtree_cluster_59_rst, 438.3 um from its driver, 2 loads, 7 buffers from u_smp_reset/_7_
   Over-range ECO reset: eco_overrange_reset_1 (sg13g2_buf_4) for 8 registers on rtree_cluster_59_rst, 487.9 um from its driver, 3 loads, 7 buffers from u_smp_reset/_7_
   Over-range ECO reset: eco_overrange_reset_2 (sg13g2_buf_4) for 4 registers on rtree_cluster_59_rst, 507.9 um from its driver, 4 loads, 7 buffers from u_smp_reset/_7_

So every pin of ``smp_rst_n`` is still seven buffers from the launcher (6,094 pins), and the reset report times the new leaves with the rest.

Runs of release 1.3 that did not give a result
----------------------------------------------

Each was a hand build on the release 1.2 database of the development build folder:

- The first round stopped in detailed placement (DPL-0036) on 12 new scan flops: fill windows of 12 by 4 um round each cell freed too few contiguous sites. The windows now reach two cell widths and 10 um to either side and three rows up and down.
- The first routed round left every new net unrouted: ``global_route -start_incremental`` ran after the netlist edits, so the new nets had no guides. It now runs before the first edit.
- The first complete layout failed sign-off's ``grid`` and ``ir`` on the six supply pins of the new reset leaves, which were held do-not-touch before the finish step's ``global_connect``, the fault of the first release 1.2 run. The leaves now get their supplies before they are held, and the step stops on an unconnected supply pin. Every other check of that run that finished passed, ``frozen``, ``equiv``, ``rtl`` and ``lvs`` included (``drc`` was stopped).
- The same layout failed the floorplan check: the nearest-flop rule had put 13 new registers into one chain, 1,028 to 1,041 flops long against the check's bound of seven. A new register now joins only a chain that stays within four flops of the shortest: 1,028 to 1,032.

The new and changed paths
-------------------------

The stage was first judged on its own database: the 135 input pins of the 20 new registers and of the 7 changed ones, timed in OpenROAD on the final database with the flow's nominal-RC SPEF, one corner a session (sign-off's maximum and minimum RC come on top of it):

::

   func/slow  max u_sequencer/overrange_seen[2]$_DFFE_PN0P_/D slack 2.870
   func/slow  min u_packer/fifo_wr_data[6]$_DFF_PN0_/SCD slack 0.350
   func/fast  min u_tracker/rec_flags[11]$_DFF_PN0_/SCD slack 0.114
   shift/fast min u_tracker/rec_flags[11]$_DFF_PN0_/RESET_B slack 0.082
   shift/fast min u_tracker/rec_flags[11]$_DFF_PN0_/SCD slack 0.114

The compare path from a captured sample across the block to the sticky bit leaves 2.87 ns at the aged slow corner. The closest margins are hold on the new scan stitches and the shift-mode removal of a new register, both above the flow's margin. The second round found two hold endpoints inside its 0.1 ns margin and nothing to repair outside the held nets, and added no cell.

Before and after
----------------

Sign-off's figures of the two configurations, each on its own layout (the release run):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``mrx_core``)
     - Release 1.3 (``mrx_core_overrange``)
   * - cells added, removed, resized, moved (``frozen``)
     - start
     - 246, 24, 0, 0
   * - nets rerouted
     - start
     - 583
   * - setup, func: aged slow, typical, fast (ns)
     - +0.882, +1.268, +1.127
     - +0.846, +1.268, +1.127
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
     - +5.010, +0.578
     - +5.008, +0.578
   * - clock report: insertion, skew (ns)
     - 1.689, 0.445
     - 1.689, 0.444
   * - sign-off ``clocks``: latency, skew, port-register skew (ns)
     - 1.546, 0.463, 0.26
     - 1.547, 0.462, 0.26
   * - trunk report
     - 498 nets, 0 failures
     - 498 nets, 0 failures
   * - DRC, LVS, router violations
     - clean, clean, 0
     - clean, clean, 0
   * - placed cells, cell area (um2), wire (m)
     - 67,860, 1,083,077, 3.17
     - 68,086, 1,086,410, 3.23
   * - power at the workload, clock part (mW)
     - 42.41, 9.08
     - 42.70, 9.11
   * - static IR drop, VSS and VDD
     - 0.09%, 0.10%
     - 0.09%, 0.10%

Setup at the aged slow corner moved from the NCO's step register (+0.882 ns) to a mixer's clear strobe into a sum bit, ``u_mixers/clear_pipe[6]`` to ``g_channel[2].u_mixer/sum_i[37]`` (+0.846 ns). The ECO touched no net of that path, and the path read +0.882 ns or more before it. On the release 1.3 extraction the nets after ``g_channel[2].u_mixer/_7274_`` and ``_7287_`` read 3 fF and 1 fF more, from new wires routed beside them, which costs the path 0.04 ns. Every other worst slack is the same to the picosecond.
The 58 mm of new wire are mostly the four ``full_scale`` nets from the captured samples in the west half to the sequencer, the scan stitches (up to 232 um) and the three reset leaf feeds (440 to 510 um).

How the run was made
--------------------

``make signoff`` from 05:22 to 07:40 (2 h 17 min), in one invocation, both layouts, both sign-off runs and every own check on both. ``make`` ended with status 0.
``make overrange-views``, ``make overrange-views-check`` and the read-back's bad-input cases on those views (the target ``make overrange-views-check-bad-input`` runs the same recipe) ran afterwards in the same build folder and passed. The read-back matches sign-off's worst setup and hold within 1.3 ps in both modes at all three corners, as on the hand build.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Result
   * - synthesis to placement
     - 05:27
     - floorplan and scan check: 0 failures
   * - clock tree and global route
     - 05:33
     - as release 1.2
   * - trunk route, hold, signal route, release, final report
     - 06:00
     - 498 trunk nets on Metal4 and Metal5, 0 violations
   * - release 1.2 ECO, first and second round
     - 06:15, 06:25
     - both routes with the trunks held, 0 violations
   * - release 1.2 sign-off run, beside the over-range build
     - 07:02
     - SIGNOFF PASS ``mrx_core``, 30 checks, ``record`` included
   * - patched synthesis and over-range ECO, first and second round
     - 06:40, 06:50
     - both routes with the trunks held, 0 violations; the second round added no cell
   * - over-range sign-off run
     - 07:27
     - below
   * - own checks on both layouts
     - 07:40
     - every check and bad-input case passed

Sign-off
--------

::

   PASS  frozen       7 of 7 items passed, 262 s
   PASS  lvs          11 of 11 items passed, 768 s
   PASS  drc          3 of 3 items passed, 2247 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mrx_core_overrange: 31 passed; not applicable: rebuilt, levels, faults

and for the rebuilt start, ``SIGNOFF PASS mrx_core: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with ``record`` against release 1.2's figures.
All 31 checks of ``mrx_core_overrange`` passed, ``lock``, ``frozen`` (ports, pins, pin order, outline, placement and clock tree, with the 20 new sinks and the 24 dead cells excepted), ``goals`` (246 cells added, 24 removed, none moved or resized), ``equiv``, ``rtl``, ``grid`` and ``ir`` included.
Each of its 93 figures equals that of the hand build but the RTL simulation time.

Own checks
----------

Every own check passed on both layouts in the same run, with each bad-input case failing as it must.
On release 1.3 the clock report reads 1.689 ns of insertion and 0.444 ns of skew with every clk_smp sink but the LO registers at eight stages, the reset report 7 buffers to each of 6,094 pins of ``smp_rst_n`` with recovery at least +5.008 ns and removal at least +0.157 ns, the trunk report 498 nets with no failure, the floorplan check chains of 1,028 to 1,032 flops, the scan shift all eight chains without a mismatch, and four-state and the macro reset check pass on the patched RTL and synthesis. These reports are the same as the hand build's, line for line.

Not checked or not met:

- The netlist patch takes 1,885 register inputs whose cones have more than 20 inputs as unchanged on random values. ``equiv`` proves the final netlist, so a miss would fail sign-off rather than pass it.
- The three new reset leaves are fed across 440 to 510 um from one cluster net, longer than any leaf feed of the designed tree. The reset report and ``electrical`` pass, but the tree no longer follows the plan's placement rule for those three leaves.
- The lost resets of ``overrange_seen`` and ``closing_overrange`` pass the bench, since both are reloaded before use in every point; no mutant draw picked them.

Picture
-------

``runs/eco_cells.png`` marks the ECO's new cells in red over the release 1.2 cells in grey (``make picture``).
The compare gates follow the 56 captured sample registers, which placement spread over the west half of the block, and the flag and scan logic sits between the sequencer and the tracker at the top of the centre line.

.. image:: eco_cells.png
