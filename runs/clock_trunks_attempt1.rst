Clock trunks routed on Metal4 and Metal5 alone
==============================================

The trunk report of the ECO database (``make clock-trunks``) fails.
Of 655 trunk nets, 384 carry Metal2 or Metal3 wire beyond pin access, and 6 show no wire at all:

::

   655 trunk nets and 1579 leaf nets below clock ports clk_smp clk_host
   clknet_7_82_0_clk_smp_regs   clock_trunk  Metal2:57.6 Metal3:340.4 Metal4:260.8 Metal5:147.1
   FAIL clknet_7_82_0_clk_smp_regs: wire on Metal3 158.40 um at (1130.30, 320.36)
   FAIL u_cordic/serial_clk: no wire on any layer

Diagnosis
---------

We read the guides, the routed wires and the supply wiring of the worst trunk nets in the ECO database and in ``route.guide`` of the back end.

- The global router gave every trunk net its runs on Metal4 and Metal5 but one.
  ``clknet_7_82_0_clk_smp_regs`` is driven from above ``u_corr_ram_3`` and has loads in the channel below it.
  Its guide goes down the 60 um gap between ``u_corr_ram_2`` and ``u_corr_ram_3`` on Metal4 and then runs 165.6 um east on Metal3 along the bottom edge of ``u_corr_ram_3``.
  Metal5 is free there apart from the supply via pads, and Metal4 and Metal5 were 12.4% and 15.2% used at global route, so capacity does not explain it.
  Why the global router chose Metal3 for this net was not found.
- Every pin's gcell (7.2 um) also carries guides on Metal1 to Metal4 for pin access, and inside them the detailed router is free to use Metal2 and Metal3.
  Of the 924 lower-layer pieces in the report, 207 are under 2 um, 623 are 2 to 7.2 um and 94 are longer than a gcell, and 652 of them start inside a guide of their own layer.
  The other 272 start outside every guide of their layer, where the router left its guides.
- The detailed router takes its layer range from the block, which is set by ``set_routing_layers -signal``.
  The ``-clock`` range binds the global router only, so the trunks were detailed-routed over Metal2 to Metal5.
  The double width and spacing on Metal4 and Metal5 make those layers dearer to the router than Metal2 and Metal3 at default width, so short jogs near pins drop to them.
  ``detailed_route -bottom_routing_layer`` is refused by this OpenROAD (``[ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.``).
- The six nets without wire are a clock gate placed next to the buffer that it drives (``u_cordic/serial_clk``, ``u_tracker/point_gclk``, four FIFO and CORDIC gates) or a leaf buffer pair of ``clk_host``.
  Their pins lie 1 to 5 um apart and are joined by 1 to 3 um of Metal2, all within the 2 um pin reach of the report.
  They are not open: a geometric check of every clock net (wire and via shapes joined against the pin shapes) found none of 2,234 open in the ECO database, and all 2,234 open in the global-route database, which has no wires.
- There are 655 trunk nets because the tree builder makes an H-tree, not one trunk along the centre line.
  The register tree of ``clk_smp`` has 176 nets in seven levels with buffers every 200 um, the 83 clock gates each drive a buffered sub-tree (83 gate outputs and 253 sub-tree nets), and latency balancing added 61 delay-buffer nets and the fanout split of the tree step 28 more.
  A sink sees up to 14 tree cells.
  228 trunk nets span 200 um or more, 307 span 50 to 200 um, and 22 span less than 10 um.

Change
------

The stage removes the wires of the 655 trunk nets from a copy of the ECO database, narrows the block's range with ``set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5`` and runs ``detailed_route``.
Every other net keeps its wires, so the router routes only the trunks, and it reaches Metal1 pins through via stacks.
The first run, with up to 30 passes, was stopped in its fourth pass because each pass took 6 to 16 minutes on four threads of a loaded machine.
The figures below are from a second run of the same commands limited to four passes (``-droute_end_iter 3``).

::

   [INFO DRT-0199]   Number of violations = 2039.
   [INFO DRT-0199]   Number of violations = 646.
   [INFO DRT-0199]   Number of violations = 558.
   Viol/Layer      Metal2   Via2 Metal3 Metal4 Metal5
   Metal Spacing        6      0     16    184     10
   Short               10      1    214    110      6

Other nets kept their layers: after the first pass the design held 830,964 um of Metal2 and 1,346,046 um of Metal3, against 832,942 and 1,349,832 um after the ECO's own route.
The session ended in the fourth pass, halfway through at 486 violations and 29 minutes into that pass, without writing its database, so the trunk report, the open check and the antenna check have not been run on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO database
     - Trunk route, four passes
   * - Trunk nets with Metal2 or Metal3 beyond pin access
     - 384 of 655
     - not measured
   * - Trunk nets with no wire in the report
     - 6
     - not measured
   * - Longest lower-layer run
     - 158.4 um
     - not measured
   * - Router violations
     - 0
     - 558 after three passes
   * - Open clock nets (geometric check)
     - 0 of 2,234
     - not measured
   * - Insertion delay and skew, aged slow
     - 2.259 and 0.486 ns
     - not measured

Not checked
-----------

- The route to convergence in this range.
  The Metal3 shorts lie against other nets' wires, which the narrowed range cannot move to Metal2 or Metal3.
- Antenna repair after the route, and clock timing on this database, because it is not free of violations.
- Why the global router put ``clknet_7_82_0_clk_smp_regs`` on Metal3.
