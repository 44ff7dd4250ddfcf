Runs
====

Runs of ``mrx_core``. The first four placed the RTL as it stood before ``ITERATIONS`` was set to 12, and the rest take the frozen RTL (``rtl_freeze.rst``) from placement to the final layout.
Setup is at the aged slow corner and hold at the fast corner.
Placement rows use ideal clocks and placement parasitics, clock-tree rows global-route estimates, and the routed rows sign-off's own extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - test pins free in the flow
     - detailed placement, stopped in repair
     - -6.12
     - -46,102
     - not measured
     - not routed
     - not routed
     - not measured
     - ``test_pins_in_flow.rst``
   * - first placement
     - placement timing repair
     - +0.04
     - 0
     - 0.00
     - not routed
     - not routed
     - 1,945,945
     - ``placement_first.rst``
   * - LO region, test nets released
     - placement timing repair, floorplan check failed
     - not kept
     - not kept
     - not kept
     - not routed
     - not routed
     - not kept
     - ``placement_first.rst``
   * - LO registers fixed in the corner
     - placement timing repair
     - +0.25
     - 0
     - 0.00
     - not routed
     - not routed
     - 1,956,509
     - ``placement_first.rst``

   * - landed RTL, ``ITERATIONS`` = 12, clean checkout
     - placement timing repair
     - 0.00 (worst slack +0.14)
     - 0
     - -0.00 (4 endpoints)
     - not routed
     - not routed
     - 1,917,171
     - ``placement_iterations12.rst``

   * - first tree, first placement (earlier RTL)
     - global route
     - +0.004
     - 0
     - +0.026
     - 0
     - not routed
     - not measured
     - ``first_clock_tree.rst``
   * - second placement, trunk wire model (earlier RTL)
     - detailed route, stopped after 3 of 40 passes
     - +0.068 at global route
     - 0
     - +0.050
     - 0
     - 1,851 router violations
     - not measured
     - ``clock_tree_route.rst``
   * - landed RTL, clock tree and global route, clean checkout
     - global route
     - -0.048 at global route
     - -0.048
     - +0.050
     - 0
     - not routed
     - not measured
     - ``clock_tree_landed.rst``

   * - frozen RTL, detailed route and final stage
     - final database, before the ECO
     - +0.637 (sign-off)
     - 0
     - -0.006 (sign-off, 1 endpoint)
     - 0
     - 0 router violations, 0 antenna; DRC and LVS fail on rows across the north SRAMs
     - 1,121,844 (cells)
     - ``route_landed.rst``
   * - first ECO
     - final database
     - +0.555 (sign-off)
     - 0
     - -0.007 (sign-off, 14 endpoints)
     - 0
     - 153 clock nets open
     - 1,124,000 (cells)
     - ``eco_first.rst``
   * - second ECO, every clock net routed again
     - final database
     - +0.657 (sign-off)
     - 0
     - +0.041 (sign-off)
     - 0
     - 0 router violations; DRC and LVS fail on rows across the north SRAMs
     - 1,124,017 (cells)
     - ``eco_second.rst``, ``signoff_whole.rst``
   * - third ECO, new nets repaired on estimates, SRAM outputs buffered (hand run)
     - final database
     - +0.639 (sign-off)
     - 0
     - -0.011 (sign-off, 1 endpoint)
     - 0
     - 0 router violations; DRC and LVS not run
     - not measured
     - ``eco_third.rst``
   * - trunk nets alone on Metal4 and Metal5, from the second ECO
     - detailed route of the trunks, ended in the fourth pass
     - not measured
     - not measured
     - not measured
     - not routed again
     - 486 router violations
     - not measured
     - ``clock_trunks_attempt1.rst``, ``clock_trunks_attempt2.rst``
   * - ``make signoff`` from a clean checkout, one ECO round
     - whole sign-off and own checks
     - +0.548 (sign-off)
     - 0
     - +0.004 (sign-off)
     - 0
     - 0 router violations; DRC and LVS clean
     - 1,139,500 (cells)
     - ``signoff_clean.rst``
   * - second ECO round on that layout (hand run)
     - final database, electrical and slack only
     - +0.549 (sign-off)
     - 0
     - +0.085 (sign-off)
     - 0
     - 0 router violations; DRC and LVS not run
     - not measured
     - ``eco_third.rst``
   * - ``make signoff`` from a clean checkout of 753d196, two ECO rounds
     - whole sign-off and own checks
     - +0.551 (sign-off)
     - 0
     - +0.085 (sign-off)
     - 0
     - 0 router violations; DRC and LVS clean
     - 1,140,200 (cells)
     - ``signoff_clean2.rst``
   * - trunks routed before the signal nets (hand run on that build's global route)
     - detailed route with antenna rounds
     - not measured
     - not measured
     - not measured
     - 0
     - 0 router violations; trunk report 207 of 656 nets
     - not measured
     - ``clock_trunks_attempt3.rst``
   * - trunks held as special nets during the signal route (hand run)
     - detailed route, then a repair route of the released trunks
     - not measured
     - not measured
     - not measured
     - 0
     - 0 with the trunks held; 1,212 in the repair route's first pass
     - not measured
     - ``clock_trunks_attempt3.rst``
   * - ECO with a 400 um wire length bound, first round (hand run)
     - ECO final database, electrical only
     - not measured
     - not measured
     - not measured
     - 0
     - 0 router violations; 128 slew and 8 capacitance pins over
     - not measured
     - ``eco_fourth.rst``
   * - ECO second round with weak-driver buffers (hand run)
     - ECO final database, electrical and slack only
     - +0.550 (sign-off)
     - 0
     - +0.085 (sign-off)
     - 0
     - 0 router violations; no electrical miss
     - not measured
     - ``eco_fourth.rst``
   * - release 1.0: ``make signoff`` from a clean checkout of 43d3d8c
     - whole sign-off (SIGNOFF PASS), own checks and views
     - +0.572 (sign-off)
     - 0
     - +0.092 (sign-off)
     - 0
     - 0 router violations; DRC and LVS clean
     - 1,140,695 (cells)
     - ``release_1_0.rst``
   * - release 1.1 hand build of the first scripted tree (e0f8a16, by hand)
     - whole sign-off and own checks
     - -0.048 (recovery, sign-off)
     - not recorded
     - not recorded
     - 0
     - 0 router violations; DRC and LVS clean; trunk report 0 of 418 nets
     - 1,068,000 (cells)
     - ``release_1_1.rst``
   * - release 1.1: ``make signoff`` from a clean checkout of 19c04be, figures recorded in 2e7b8f3
     - whole sign-off (SIGNOFF PASS, 30 checks), own checks and views
     - +0.135 (sign-off)
     - 0
     - +0.061 (sign-off)
     - 0
     - 0 router violations; DRC and LVS clean; trunk report 0 of 418 nets
     - 1,068,018 (cells)
     - ``release_1_1.rst``
   * - release 1.2 development: designed reset trees, launchers at the common level, gated registers grouped by rib (hand build on release 1.1's placement)
     - final database after both ECO rounds; ``clocks``, ``electrical`` and ``slack`` of sign-off
     - +0.882 (sign-off); -0.027 at global route
     - 0
     - +0.064 (sign-off)
     - 0
     - 0 router violations; trunk report 0 of 498 nets; DRC and LVS not run
     - 1,083,080 (cells)
     - ``reset_tree.rst``
   * - release 1.2, first clean-checkout run of e656001
     - whole sign-off (SIGNOFF FAIL on ``grid`` and ``ir``: reset tree cells without supplies), own checks
     - +0.882 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 0
     - 0 router violations; DRC and LVS clean; trunk report 0 of 498 nets
     - 1,083,077 (cells)
     - ``release_1_2.rst``
   * - release 1.2: ``make signoff`` from a clean checkout of 257e4df
     - whole sign-off (SIGNOFF PASS, 30 checks), own checks, views read back
     - +0.882 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 0
     - 0 router violations; DRC and LVS clean; trunk report 0 of 498 nets
     - 1,083,077 (cells)
     - ``release_1_2.rst``
   * - over-range ECO, first hand build on the release 1.2 database
     - ECO first round, stopped in detailed placement (DPL-0036, 12 scan flops without sites)
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - not measured
     - ``release_1_3.rst``
   * - over-range ECO, second hand build
     - ECO first round routed, every new net left unrouted (no global route guides)
     - not measured
     - not measured
     - not measured
     - 0
     - not measured
     - not measured
     - ``release_1_3.rst``
   * - over-range ECO, third hand build
     - both rounds and sign-off; ``grid`` and ``ir`` failed (new reset leaves unsupplied), floorplan check failed (chains 1,028 to 1,041)
     - +0.846 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 0
     - 0 router violations; LVS clean; DRC not run to the end
     - not recorded (run stopped before its report)
     - ``release_1_3.rst``
   * - over-range ECO, fourth hand build
     - both rounds, whole sign-off of ``mrx_core_overrange`` (SIGNOFF PASS, 31 checks), own checks, views read back
     - +0.846 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 0
     - 0 router violations; DRC and LVS clean; trunk report 0 of 498 nets
     - 1,086,410 (cells)
     - ``release_1_3.rst``
   * - release 1.3: ``make signoff`` from a clean checkout of 2f3c552
     - both layouts, both sign-off runs (SIGNOFF PASS, 30 and 31 checks), own checks on both, views read back
     - +0.846 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 0
     - 0 router violations; DRC and LVS clean; trunk report 0 of 498 nets
     - 1,086,410 (cells)
     - ``release_1_3.rst``
   * - release 1.4 ECO, first hand build on the release 1.3 database
     - ECO first round, crashed in the dead-gate removal (signal 11)
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - not measured
     - ``release_1_4.rst``
   * - release 1.4 ECO, second hand build
     - ECO timing round, stopped in repair (ODB-0372 on a held net)
     - -3.745 (repair, test pins free)
     - not measured
     - not measured
     - 0
     - 0 router violations (first round)
     - not measured
     - ``release_1_4.rst``
   * - release 1.4 ECO, third hand build
     - both rounds and sign-off; ``slack`` and ``electrical`` failed
     - -0.257 (sign-off)
     - not recorded
     - not recorded
     - 0
     - 0 router violations; LVS clean; DRC stopped
     - not recorded
     - ``release_1_4.rst``
   * - release 1.4 ECO, fourth hand build (reply hold combinational, no hold gate)
     - ECO timing round, stopped in repair (RSZ-0074)
     - -0.472 (flow extraction)
     - -3.6 (flow extraction)
     - +0.095 (flow extraction)
     - 0
     - 0 router violations (first round)
     - not measured
     - ``release_1_4.rst``
   * - release 1.4 ECO, fifth hand build (reply hold registered)
     - both rounds, whole sign-off of ``mrx_core_mends`` (29 checks passed, ``electrical`` failed by 0.0006 ns), own checks
     - +0.566 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 0
     - 0 router violations; DRC and LVS clean; trunk report 0 of 498 nets
     - 1,086,089 (cells)
     - ``release_1_4.rst``
   * - release 1.4: ``make signoff`` from a clean clone (the chain through release 1.3 from 3334c36, the ECO from 2d5a0a3 and the sign-off at f4c38a8)
     - release 1.4 ECO and sign-off (SIGNOFF PASS, 31 checks), own checks, views read back
     - +0.585 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 0
     - 0 router violations; DRC and LVS clean; trunk report 0 of 498 nets
     - 1,086,085 (cells)
     - ``release_1_4.rst``
   * - release 1.5 ECO, first hand build on the release 1.4 database
     - netlist patch, stopped (2 start registers missing in the patched netlist)
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - not measured
     - ``release_1_5.rst``
   * - release 1.5 ECO, second hand build
     - ECO first round, stopped after repair (2 start cells resized)
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - not measured
     - ``release_1_5.rst``
   * - release 1.5 ECO, third hand build
     - ECO first round, stopped after repair (1 start cell resized)
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - not measured
     - ``release_1_5.rst``
   * - release 1.5 ECO, fourth hand build, with ``signoff run`` and ``signoff run --record``
     - both rounds, whole sign-off of ``mrx_core_replies`` (30 checks passed, ``record`` failed with no row, then N/A when recorded), own checks, views read back
     - +0.667 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 0
     - 0 router violations; DRC and LVS clean; trunk report 0 of 498 nets
     - 1,086,301 (cells)
     - ``release_1_5.rst``
   * - release 1.5: ``make signoff`` from a clean clone of aab9ceb
     - releases 1.2 to 1.5 and sign-off (SIGNOFF PASS, 31 checks), own checks, views read back
     - +0.667 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 0
     - 0 router violations; DRC and LVS clean; trunk report 0 of 498 nets
     - 1,086,301 (cells)
     - ``release_1_5.rst``
   * - release 1.6 trial: the diode ECO on the release 1.2 flow's final database, routed as a variant of its own
     - ECO, route, final report and GDS; strict antenna check before and after
     - +1.070 (flow)
     - 0
     - +0.014 (flow)
     - 0
     - 0 router violations; strict antenna check 8 gates before, none after
     - not measured
     - ``release_1_6.rst``
   * - release 1.6: ``make flow-diodes`` on the release 1.5 database, ``make signoff`` at 692e4a5
     - ECO, route and sign-off (SIGNOFF PASS, 31 checks), own checks, views read back
     - +0.667 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 0
     - 0 router violations; DRC and LVS clean; trunk report 0 of 498 nets; strict antenna check no item
     - 1,090,803 (cells)
     - ``release_1_6.rst``

Area in the placement rows is the design area that the flow reports (cells and macros), over a core of 3,363,310 um2; in the routed rows it is sign-off's cell area without fill.
The early sign-off on the global placement of the last run passed its three checks (``lo_port_budget.rst``).