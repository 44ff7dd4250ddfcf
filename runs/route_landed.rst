Detailed route of the landed RTL
================================

The global-route database of ``clock_tree_landed.rst`` (clean checkout of commit 385914d) was routed in detail with the committed settings of ``flow/backend.mk`` on eight threads: ORFS ``do-5_2_route``, then fill and the route database.
The tracks of ``flow/tracks.tcl`` and the global-route layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above were in place, as they were for the earlier RTL whose route was stopped after three passes (``clock_tree_route.rst``).

Congestion
----------

Global routing of the same database had no overflow on any layer:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          217853        106181           48.74%             0 /  0 /  0
   Metal3          382779        188751           49.31%             0 /  0 /  0
   Metal4          538120         66687           12.39%             0 /  0 /  0
   Metal5          648610         98751           15.23%             0 /  0 /  0
   Total          1787362        460370           25.76%             0 /  0 /  0

Convergence
-----------

The router converged in five passes, and the two rounds of antenna repair each cost one more short route.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time (min)
   * - 0
     - 14,635
     - 8.6
   * - 1
     - 2,238
     - 9.4
   * - 2
     - 1,586
     - 8.1
   * - 3
     - 25
     - 3.9
   * - 4
     - 0
     - 0.0
   * - antenna round 1 (9 nets, 12 diodes), passes 0 to 3
     - 83, 8, 10, 0
     - 10.2
   * - antenna round 2 (2 nets), passes 0 to 1
     - 26, 0
     - about 8

The earlier RTL had 17,186 violations after the first pass and 2,356 after the second, so its route was most likely converging too when it was stopped.
The whole step took 70 minutes (``5_2_route``, 4,208 s, peak 4.6 GB).

::

   Total wire length = 3225252 um.
   Total wire length on LAYER Metal2 = 838565 um.
   Total wire length on LAYER Metal3 = 1343188 um.
   Total wire length on LAYER Metal4 = 415174 um.
   Total wire length on LAYER Metal5 = 628324 um.
   Total number of vias = 443499.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

Sign-off on the routed database
-------------------------------

``signoff run --only`` on ``5_route.odb`` (layout and timing checks, its own extraction) gave these verdicts before the final stage and the ECO:

::

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   FAIL  grid         6 of 7 items passed
           fail pins: 225020 supply pins are on no net of their kind
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   9 of 19 items passed
           fail slew/func/slow_1p08V_125C_aged: 118 pins over; worst u_parser/payload_high[27]$_DFF_PN0_/SCE 1.722 ns
           fail capacitance/func/slow_1p08V_125C_aged: 15 pins over; worst u_corr_ram_2/u_macro/A_DOUT[4] 82.38 fF (at most 64)
   FAIL  slack        35 of 42 items passed
           fail hold/func/fast_1p32V_m40C: -0.006083 ns, u_corr_ram_0/din_q[60]$_DFFE_PN0P_/Q to u_corr_ram_0/u_macro/A_DIN[60]
           fail recovery/shift/slow_1p08V_125C_aged: -12.936 ns, rst_smp_n to u_tx_framer/host_tx_data[1]$_DFFE_PN0P_/RESET_B
           fail setup/shift/slow_1p08V_125C_aged: -11.719 ns, rst_host_n to u_packer/writing$_DFF_PN0_/D
   PASS  corners      13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed

Setup in the functional mode passes at every corner once routed and extracted, so the output NCO loop that missed by 0.048 ns at global route meets timing.
The supply pins are those of the fill cells, which the stock fill step places without connecting them, and the final stage connects them.

Causes and fixes
----------------

- Slew and capacitance: sign-off reads the slow corner with 12% more wire capacitance than the flow's extraction, and the flow's repair at global route worked on estimates. The ECO stage repairs both 20% inside their limits.
- Hold at the SRAM data inputs: 6 ps at the fast corner with minimum RC. The ECO repairs hold with the flow's 0.05 ns margin on extracted parasitics.
- Shift mode: with test mode high, each reset port reaches the other clock's flops through the bypassed synchronizers, and the 4.0 ns bound that the shift SDC set between the clocks then applied to a port with a 10 ns input delay. The bound now runs between the two clocks' registers only, so the reset ports are timed against the 50 ns shift period like every other test input.
