Clock structure by script, judged at global route
=================================================

Release 1.0 used the tree builder's H-tree: 656 trunk nets and up to 14 cells from port to sink.
``flow/clock_tree.tcl`` replaces it with the plan's structure (``doc/plan.rst``, section "Clock structure"): a feeder and a binary tree along the centre line, eight taps with a north and a south rib each, a channel branch down the gap between the correction columns, clusters on the ribs, gate branches at the depth of the free registers, an early LO branch, and a small clk_host tree.
Three versions were run by hand on the placed database of the release 1.0 build (commit 43d3d8c), each through the clock step and the flow's global route, on four threads.
Each was judged by the clock report at global route (``scripts/clock_report.tcl``, aged slow corner, SRAM clock pins as sinks), by a list of every sink's arrival with its chain of drivers, and by the slack at global route.

First version
-------------

Finals were groups of up to eight registers, and every rib driver a buf_16.

::

   Clock ribs: 18 ribs, 64 clusters, 446 finals
   Clock gates: 67 on clk_smp, 54 on 7 gate taps, 13 on level-3 nets
   skew                                  0.577   <= 0.6

The skew passed by 23 ps only.
The arrival list showed the gated registers 0.17 ns after the free ones on average (1.566 against 1.395 ns), and the latest sink behind a final that spanned 732 um of half perimeter.
The gates' registers are scattered (the tracker's capture gate has 118 registers from y 280 to 1,168 um), so groups of eight by count alone gave long final nets.

Second version
--------------

Finals were also split until they spanned 150 um at most, finals over 80 um got a buf_8, and clusters over 400 um a buf_16.
The extra finals made most gates too large for one level, so such gates sit one level higher, and extra level-3 buffers carry the gate loads that the centre-line nets have no room for.
The skew fell to 0.490 ns.
The latest sink was now a transmit FIFO gate that had joined the channel's level-3 net, 1,000 um away, because every nearer net was full.

Third version
-------------

A gate load joins a level-3 net only within 600 um, or else an extra level-3 buffer near it.
The rib drivers are buf_8, whose 0.1 ns over a buf_16 matches the gate's extra delay on the gated branches.

::

   ('clk_smp', 'free') 3438 min 1.190 mean 1.427 max 1.592
   ('clk_smp', 'gated') 3679 min 1.355 mean 1.512 max 1.647
   ('clk_smp', 'lo') 77 min 1.241 mean 1.307 max 1.321
   ('clk_smp', 'sram') 7 min 1.355 mean 1.377 max 1.425
   ('clk_host', 'free') 131 min 0.696 mean 0.797 max 0.822
   ('clk_host', 'gated') 512 min 0.859 mean 0.877 max 0.904

The spread that remains is mostly between ribs.
The south ribs of the middle strips reach only the 216 um band above the correction SRAMs and carry one or two clusters (11 to 97 registers), so they are early (means 1.24 to 1.33 ns), and the north rib of the last strip and the largest gate branches are late (1.52 to 1.56 ns).

Fourth version
--------------

The design review's case K4 asks that no gate load join a centre-line net, so that no tap's branch is slowed by a gate far from the centre line.
Every gate load went on level-3 gate buffers of their own (seven of them, on the level-1 nets).

::

   skew                                  0.498   <= 0.6
   ('clk_smp', 'free') 3438 min 1.165 mean 1.399 max 1.588
   ('clk_smp', 'gated') 3679 min 1.412 mean 1.530 max 1.663

The lighter centre-line nets made their taps faster, so the short south ribs, already the earliest, came earlier still (the south rib of strip 3 from 1.327 to 1.243 ns on average), while the gate branches, now on the longer level-1 nets, came later.
The third version's rule is kept, with a 600 um reach, and every cell of the structure, finals included, is fixed after legalization (review case K2).
That is the version in the flow; its figures at the clock step are listed as the fifth column below.

Figures
-------

Release 1.0 figures are from the same report on its global route database.
Power is OpenSTA's ``report_power`` at the aged slow corner with the default activity on the global route estimate, which serves to compare trees only; the workload figures come from sign-off.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Release 1.0
     - First
     - Second
     - Third
     - Fourth
     - In the flow
   * - Trunk nets with the rule
     - 656
     - 322
     - 417
     - 418
     - 420
     - 418
   * - Insertion delay (ns)
     - 2.258
     - 1.753
     - 1.705
     - 1.647
     - 1.663
     - 1.645
   * - Skew (ns)
     - 0.525
     - 0.577
     - 0.490
     - 0.457
     - 0.498
     - 0.455
   * - Mean register arrival (ns)
     - 2.038
     - 1.481
     - 1.460
     - 1.469
     - 1.465
     - 1.468
   * - LO registers to the mean (ns)
     - -0.040 to -0.052
     - -0.171 to -0.252
     - -0.148 to -0.228
     - -0.148 to -0.228
     - -0.148 to -0.228
     - -0.148 to -0.227
   * - Hold buffers from the clock step
     - 1,066
     - 931
     - 857
     - 812
     - 831
     - 812
   * - Setup WNS at global route (ns)
     - +0.021
     - +0.009
     - -0.027
     - -0.062
     - -0.046
     - -0.062
   * - Hold WNS at global route (ns)
     - +0.051
     - -0.031
     - +0.050
     - +0.054
     - +0.053
     - +0.054
   * - Clock group power, default activity (mW)
     - 28.5
     -
     -
     - 11.6
     -
     -
   * - Total wire at global route (m)
     - 4.36
     - 4.21
     - 4.24
     - 4.23
     -
     -

The version in the flow differs from the third only in that finals are fixed too, so its figures match the third to a few picoseconds.
After the first sign-off of a build with it missed the recovery check of the domain reset by 0.048 ns (``release_1_1.rst``), the two reset launchers were given a cluster driver and a final each on the taps nearest them, one level early, which is not in the figures above. A first try with one shared cluster on a tap, as for the LO registers, gave them a later clock (1.341 against 1.310 ns at global route), because they lie at opposite ends of the core. Finals of their own straight on the taps, two levels early, clocked the domain's launcher at 0.965 ns and gave its recovery path 0.608 ns at global route (0.30 before), but the clock report then read 0.726 ns of skew, over the limit, so the clean-checkout run built with it stopped at global route. A cluster driver and a final of their own on the taps, one level early, still read 0.622 ns (the launcher at 1.023 ns), and that run stopped there too. Each launcher's final now hangs straight on its rib, one level early.
The clock step places 1,812 new cells and fixes them with the 83 gates. Its largest legalization move is 104 um, a cluster driver of the tracker's capture gate, whose registers lie on both sides of an SRAM, so that their centre fell inside its keep-out.

The global route reads setup about 0.6 ns worse than the extraction does, and release 1.0 went from +0.021 ns there to +0.572 ns at sign-off, so -0.062 ns was taken forward.

The guides of the third version's 418 trunk nets were read from its global route database: 4,225 on Metal4 and 1,640 on Metal5, and 6,849 on Metal1 to Metal3, every one of which overlaps a pin of its own net.
So the global route keeps every trunk on Metal4 and Metal5 away from its pins, and the detailed route decides the rest.

Not checked here
----------------

- The worst clock transition, which is read on the routed layout.
- The trunk report itself, which reads detailed wires.
