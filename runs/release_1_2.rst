Release 1.2
===========

Release 1.2 is the layout that ``make signoff`` built from a clean checkout of commit 257e4df, in an empty build folder on eight threads, with the locked limits beside the clone so that ``lock`` compared them.
It is the first release with the designed reset trees (``reset_tree.rst``), the reset launchers at the common clock level, and gated registers grouped by the rib that they reach.
Its figures match those recorded in ``runs/signoff.csv`` (commit e656001) from a hand build of the same flow inputs, so ``record`` passed in the same run.

How the run was made
--------------------

- ``make signoff`` from 23:26 to 01:03, synthesis through both ECO rounds, the whole ``signoff run`` and the own checks, in one invocation. ``make`` ended with status 0.
- ``make flow-views`` and ``make picture`` ran afterwards in the same build folder. The clone was then brought to commit bae3ebc, which changes only the GDS read-back's expectation of the clock pins' layer, and ``make views-check`` and ``make views-check-bad-input`` were run on those views.

Runs of release 1.2 that did not give a result
----------------------------------------------

- The first clean-checkout run, of commit e656001 (21:49 to 23:26), ended SIGNOFF FAIL on ``grid`` and ``ir``: the 1,888 supply pins of the 944 reset tree cells were on no net. The cells are set do-not-touch at the clock-tree step, and ``global_connect`` passes over do-not-touch cells in every later step, so they never got their supplies in the database (the GDS rails abut, so LVS passed). Every other check passed, ``record`` included, and every own check passed. The step now connects the supplies before it holds the cells and stops if any supply pin of a reset cell is left on no net (257e4df). The same run's views gave the first read-back of the views since release 1.0, and its GDS check failed on both clock pins, which it still expected on Metal3, the platform's layer for the west and east edges, though the clock-tree step has put them on Metal5 since release 1.1. The check now expects Metal5 for the two clock pins, with a bad-input case (bae3ebc).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Result
   * - synthesis to placement
     - 23:30
     - floorplan and scan check: 0 failures
   * - clock tree and global route
     - 23:36
     - clock report at global route: insertion 1.668 ns, skew 0.456 ns, every clk_smp sink at 8 stages but the LO registers (7); reset report: recovery +4.860 ns, removal +0.640 ns (clk_smp, fast)
   * - trunk route, hold, signal route, release, final report
     - 23:59
     - 498 trunk nets on Metal4 and Metal5, 0 violations
   * - ECO, first and second round
     - 00:13, 00:22
     - both routes with the trunks held, 0 violations
   * - whole sign-off run and own checks
     - 01:03
     - below

Sign-off
--------

::

   PASS  lvs          11 of 11 items passed, 658 s
   PASS  drc          3 of 3 items passed, 2044 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mrx_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

All 30 checks passed, ``lock``, ``grid`` (7 of 7), ``ir`` and ``record`` included, and every own check passed: the clock report, the reset report in both modes at both corners, the trunk report (498 nets, 0 failures), metal density, four-state, scan shift, the macro reset check and every bad-input case.
The views read back clean: OpenSTA on the delivered netlist, SPEF and SDC matches sign-off's worst setup and hold within 1.2 ps in both modes at all three corners, the models in a test top meet every port budget, and the GDS and LEF agree. Every bad-input case of the read-back failed with its message.
The layout, its views and every own report are the same as those of the first run of e656001, apart from the reset cells' supply connections.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup (ns)
     - Worst hold (ns)
     - Recovery and removal (ns)
   * - func, aged slow
     - +0.882 (``u_mixers/u_nco/step_r[0]`` to ``phase_out[31]``)
     - +0.272
     - +3.390 (``rst_host_n`` to the first synchronizer stage), +0.930
   * - func, typical
     - +1.268
     - +0.147
     - +3.655, +0.501
   * - func, fast
     - +1.127
     - +0.076 (``host_rx_data[22]``)
     - +3.783, +0.299 (``u_host_reset/sync_chain[1]`` to ``u_tx_framer/padding``)
   * - shift, aged slow
     - +1.330
     - +0.260
     - +35.006, +0.465
   * - shift, typical
     - +2.546
     - +0.135
     - +37.062, +0.236
   * - shift, fast
     - +3.083
     - +0.064 (``lo_step_ack`` to ``u_sequencer/ack_sample``)
     - +38.055, +0.124 (``rst_host_n`` to the first synchronizer stage)

Sign-off's worst recovery is now the asynchronous assertion path from ``rst_host_n`` to the first stage of the clk_host synchronizer, an input path, and no longer a path of the reset trees.

Reset report
------------

``make reset-report`` on the final database with its SPEF (nominal RC):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - clk_smp recovery
     - clk_smp removal
     - clk_host recovery
     - clk_host removal
     - Latest clk_smp pin after the launcher
     - Worst transition at a reset pin
   * - func, aged slow
     - +5.010
     - +1.589
     - +17.086
     - +0.902
     - 2.352
     - 0.414
   * - func, fast
     - +7.019
     - +0.578
     - +18.729
     - +0.309
     - 0.909
     - 0.183
   * - shift, aged slow
     - +36.432
     - +1.569
     - +35.228
     - +0.485
     - 2.756 after ``rst_smp_n``
     - 0.414
   * - shift, fast
     - +38.488
     - +0.561
     - +37.982
     - +0.157
     - 1.085 after ``rst_smp_n``
     - 0.183

``smp_rst_n`` reaches its 6,074 pins through exactly seven buffers, and ``host_fifo_rst_n`` (120 pins) and ``smp_fifo_rst_n`` (86 pins) through two.
The highest transition on a reset tree net is 0.840 ns at the input of ``rtree_host_fifo_rst_n_2_2`` (sign-off's ``electrical``, aged slow, limit 0.9 ns): the local tree's top net is driven by the RTL's own gate as placed, and the net is held, so nothing repaired it.

Before and after
----------------

Release 1.1 figures are from ``release_1_1.rst`` and the baseline from ``reset_tree.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Reset launchers
     - one level early (7 stages)
     - common level (8 stages)
   * - Recovery, clk_smp, aged slow, sign-off (ns)
     - +0.135
     - at least +3.390 over all resets; +5.010 on the clk_smp tree (reset report)
   * - Removal, fast corner, sign-off (ns)
     - +0.212 (func)
     - +0.299 (func), +0.124 (shift)
   * - Worst setup, func, aged slow (ns)
     - +0.841 (data), +0.135 (recovery)
     - +0.882
   * - Worst hold (ns)
     - +0.061 (shift, fast)
     - +0.064 (shift, fast)
   * - Skew, own clock report (ns)
     - 0.561; 0.446 without the launchers (baseline)
     - 0.445
   * - Skew and latency, sign-off ``clocks`` (ns)
     - 0.580, 1.528
     - 0.463, 1.546
   * - Insertion delay, own clock report (ns)
     - 1.670
     - 1.689
   * - LO registers against the mean (ns)
     - -0.142 to -0.221
     - -0.149 to -0.227
   * - Gated against free registers, mean (ns)
     - +0.096
     - +0.100
   * - Reset tree of ``smp_rst_n``
     - placement's buffer chains, 1 to 15 buffers, about 7 ns
     - 7 buffers to every pin, 2.352 ns after the launcher's output
   * - Largest legalization move of a clock cell (um)
     - 104.36 (a tracker gate cluster over an SRAM)
     - 17.49
   * - Trunk nets, failures (trunk report)
     - 418, 0
     - 498, 0
   * - Power on the workload, clock power (mW)
     - 42.35, 9.12
     - 42.41, 9.08
   * - Static IR drop, VSS and VDD
     - 0.10%, 0.09%
     - 0.09%, 0.10%
   * - DRC, LVS
     - clean, clean
     - clean (862 rules), clean
   * - Router violations
     - 0
     - 0
   * - Placed cells, cell area (um2)
     - 67,615, 1,068,018
     - 67,860, 1,083,077
   * - Wire length (m)
     - 3.12
     - 3.17
   * - Run time of ``make signoff``
     - about 4 hours over two invocations, on an earlier machine
     - 1 h 36 min in one invocation

Not run or not measured
-----------------------

- The views were read back with the scripts of commit bae3ebc, not of the release commit, since the release commit's GDS check still expected the clock pins on Metal3.
- No coupling analysis between the reset nets and the clock trunks.
- Assertion of the clk_smp reset through the registers' clear arcs is not timed by any tool (design review E5).
