Designed reset trees
====================

Release 1.1's worst check was the recovery of the clk_smp reset, +0.135 ns at the aged slow corner, met only because the two reset launchers were clocked one level early.
Placement's repair had buffered ``smp_rst_n`` into chains of small buffers, up to 15 deep and about 7 ns long.
This record covers the skew baseline on the release 1.1 layout, the development of ``flow/reset_tree.tcl`` at the clock-tree step, and a hand build of the result through both ECO rounds, whose measuring checks were recorded in ``runs/signoff.csv`` before the release run (``release_1_2.rst``).

Skew baseline on release 1.1
----------------------------

The release 1.1 layout was rebuilt on this machine with ``make flow-eco`` from a clean checkout of 6b56687 (19:45 to 20:55), and the clock report was run on its final database and SPEF twice, once with the two launchers left out (``CLOCK_EXCLUDE``).

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - All sinks
     - Launchers left out
   * - Insertion delay
     - 1.670
     - 1.670
   * - Earliest sink
     - 1.110 (``u_smp_reset/sync_chain[7]``)
     - 1.225
   * - Skew
     - 0.561
     - 0.446
   * - Gated mean minus free mean
     - +0.096
     - +0.096
   * - Stage count of clk_smp free registers
     - 8, and 7 for the two launchers
     - 8

The baseline for release 1.2 is therefore 0.446 ns, and the release figures of 0.561 and 0.580 ns owed about 0.115 ns to the early launchers.

Development at the clock-tree step
----------------------------------

Each version ran the clock-tree step on release 1.1's placed database, which the release 1.2 flow reproduces, since nothing before the clock tree changed.

- The first version stopped in rib balancing: ``rib_1_north carries 515 reset places after balancing``. The reset's 6,074 pins crowd the ribs more than the clock's 3,438 registers, and four balancing passes were not enough. Balancing now runs until no rib is over, up to 16 passes (the clock needs the same four as before).
- The second stopped with ``the reset on rib_1_north needs 9 clusters``, since the 150 um spread limit of the clock's finals left finals of fewer than eight pins. Reset finals have no spread limit, as the 0.9 ns data transition limit allows.
- The third stopped with ``u_mixers/u_dump_gate/u_cell needs 10 clusters``: grouping the dump gate's finals by rib split them into more clusters than its buffer can drive. Groups of neighbouring ribs along the centre line are now merged until eight remain, first where a merge saves a cluster.
- The fourth built both trees: recovery +4.16 ns at the clock-tree step, but the FIFO half's reset gate hung on a final of the domain tree, so the crossing of that reset into clk_host (``u_smp_fifo_state_sync/sync_q1``, 4.0 ns limit) became the worst setup path at +0.147 ns. Logic inputs on a reset net now hang on the root's net, and the worst setup path at the clock-tree step went back to the NCO at +0.778 ns.

The clock-tree step of the last version reads:

::

   Reset net smp_rst_n: 6074 RESET_B pins, 6075 loads, 1003 buffers taken out
   Reset net host_fifo_rst_n: 120 RESET_B pins, 121 loads, 19 buffers taken out
   Reset net smp_fifo_rst_n: 86 RESET_B pins, 87 loads, 14 buffers taken out
   Reset launcher u_smp_reset/sync_chain\[7\]$_DFF_P_ of smp_rst_n: 20 cells of u_smp_reset/ moved to the midpoint
   Reset tree of smp_rst_n: 101 clusters, 762 finals
   Clock gates: 67 on clk_smp, 8 on 3 gate taps, 59 at level 4, 6 level-3 gate buffers
   Clock structure: 1934 cells made, 2017 fixed, largest legalization move 17.49 um (ctree_rib_5_south)
   Reset trees: 944 cells and 947 nets fixed and held, largest legalization move 16.74 um (u_smp_reset/sync_chain\[7\]$_DFF_P__1831)
   Clock trunk rule on 498 nets

Grouping gated registers by rib gives more finals and clusters (1,934 clock cells and 498 trunk nets against 1,815 and 418), and the largest legalization move of a clock cell falls from 104.36 um (a tracker gate cluster over an SRAM) to 17.49 um.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow (aged)
     - Fast
   * - Recovery, clk_smp (ns)
     - +4.860
     - +6.959
   * - Removal, clk_smp (ns)
     - +1.681
     - +0.640
   * - Recovery, clk_host (ns)
     - +16.736
     - +18.603
   * - Removal, clk_host (ns)
     - +0.991
     - +0.348
   * - Latest reset pin after the launcher's output, clk_smp (ns)
     - 2.458
     - 0.947
   * - Worst transition at a reset pin (ns)
     - 0.554
     - 0.236

Every pin of ``smp_rst_n`` is seven buffers from the mux, and every pin of the two local trees two.
The clock report at global route read insertion 1.668 ns, skew 0.456 ns, the LO registers 0.152 to 0.232 ns before the mean, gated registers 0.085 ns after free ones on average, and eight stages for every clk_smp sink but the LO registers (seven).
Setup was -0.027 ns on one endpoint (``u_mixers/u_nco/phase_out[31]``), hold +0.056 ns, and global routing had no overflow.

Hand build to the final layout
------------------------------

The same build went on through the trunk and signal routes (0 violations each) and both ECO rounds (``make flow-eco``, 20:55 to 21:37).
The second ECO round started from a worst setup of +1.071 ns and hold of +0.031 ns on its own extraction.
``signoff run --only clocks,electrical,slack`` on its database passed all three checks:

::

   PASS  electrical   19 of 19 items passed, 65 s
   PASS  slack        42 of 42 items passed, 65 s
   PASS  clocks       16 of 16 items passed, 135 s
   figures: period_ns=8.51 setup_slack_ns=0.88212 hold_slack_ns=0.064304

Sign-off's clock skew read 0.463 ns and its latency 1.546 ns.
The clock report on the final database and SPEF read insertion 1.689 ns and skew 0.445 ns, at the baseline.
The trunk report read 498 trunk nets and no failure.
The reset report on the final database (its SPEF, both modes) gave recovery of at least +5.010 ns and removal of at least +0.309 ns in func, and removal of at least +0.157 ns in shift (``rst_host_n`` to the first synchronizer stage, at the fast corner).
``signoff run --record --only bench,size,placement,routing,power,slack,constrained,exceptions`` then wrote ``runs/signoff.csv`` from this layout (power 42.41 mW, cell area 1,083,080 um2, wire 3.17 m).

Not done on this build: DRC, LVS and the rest of sign-off, which the release run covers.
