Layout and sign-off from a clean checkout
=========================================

This is the first layout built end to end by ``make signoff`` from committed files, in an empty build folder on eight threads.
The checkout was of 69896a3 and was brought forward to 3a5c05c before the ECO stage ran.
The commits between them change the ECO script, tests, records and ``signoff/pending``, and no input of the stages before the ECO, so every stage is that of 3a5c05c.
A first ECO in this build still ran the script of 69896a3 and was stopped, and ``make signoff`` was started again, which redid only the ECO and what follows.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - about 35 minutes
     - floorplan and scan check: 0 failures, 52.1% utilization at the start
   * - clock tree
     - 4 minutes
     - 656 nets under the trunk rule
   * - global route
     - 13 minutes
     - no overflow (Metal2 48.7%, Metal3 49.1%, Metal4 12.4%, Metal5 15.4%), setup +0.021 ns on estimates
   * - detailed route
     - 82 minutes
     - 14,941 violations in the first pass, 0 after five passes; one antenna round clean in four more
   * - final report
     - 5 minutes
     - setup +0.794 ns, hold -0.036 ns on the flow's extraction
   * - ECO (``eco_third.rst``, second version)
     - 65 minutes on a loaded machine
     - 34 buffers and 41 resized cells in pass 1, 646 hold buffers, 312 SRAM output buffers, 159 buffers and 115 resized cells in pass 2; route clean after two antenna rounds
   * - ECO final report
     - 5 minutes
     - setup +0.808 ns, hold +0.004 ns

The row split of ``flow/cut_macro_rows.tcl`` is in this layout.

Sign-off
--------

The whole ``signoff run`` of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - func, aged slow
     - +0.548
     - +0.188
   * - func, typical
     - +1.219
     - +0.041
   * - func, fast
     - +1.091
     - +0.004
   * - shift, aged slow
     - +1.292
     - +0.297
   * - shift, typical
     - +2.528
     - +0.159
   * - shift, fast
     - +3.083
     - +0.081

Hold at the fast corner binds at ``u_plan_ram/u_macro/A_DIN[6]``: the ECO repaired hold with 0.1 ns in hand on the extraction, and its second electrical repair then added ``wire23357`` on that path, which took most of the margin.

The run took about 80 minutes, nearly all of it in the DRC deck (4,807 s), which ran beside the other checks.
It ended in SIGNOFF FAIL with 27 checks passed, ``electrical`` open under its ``signoff/pending`` row and ``record`` failed:

::

   OPEN  electrical   17 of 19 items passed, 193 s
         fail slew/func/slow_1p08V_125C_aged: 22 pins over; worst u_corr_ram_3/_730_/A 1.061 ns (at most 0.9)
         fail slew/shift/slow_1p08V_125C_aged: 22 pins over; worst u_corr_ram_3/_730_/A 1.061 ns (at most 0.9)
   PASS  lvs          11 of 11 items passed, 1515 s
   PASS  drc          3 of 3 items passed, 4807 s
         note: density was not checked
   FAIL  record       16 of 17 items passed, 0 s
         fail excepted_endpoints: 1324, recorded as 1326 (within 0.02)
   figures: bench_point_cycles=64 synth_cells=56569 die_area_um2=3.3796e+06 core_area_um2=3.2988e+06
     cell_area_um2=1.1395e+06 wire_length_um=3.2227e+06 power_mw=58.079 period_ns=8.51 setup_slack_ns=0.54834
     hold_slack_ns=0.003977 timed_endpoints=44790 exceptions=16 excepted_endpoints=1324 max_delays_ns=4 multicycles=3

DRC and LVS pass, so the row split closes the Metal1 markers and the edge faults at the SRAMs of ``signoff_whole.rst``.
``record`` compares the figures with ``runs/signoff.csv``, which held those of the earlier layout. A run of the checks that measure the figures, with ``--record``, wrote this layout's figures to that file afterwards; the whole run was not repeated.
Capacitance passes at every corner, so the SRAM output buffers close the two A_DOUT misses.
The 22 slew pins lie on five nets of 640 to 1,170 um, each driven by a flop or a buf_1 or buf_2:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Routed length (um)
   * - ``corr_wr_data[16]``
     - ``u_parser/count_wr_data[16]`` (flop)
     - 656
   * - ``net22296``
     - ``wire22299`` (buf_1, from the ECO's first pass)
     - 804
   * - ``net22298``
     - ``load_slew22301`` (buf_1, from the ECO's first pass)
     - 745
   * - ``u_tracker/capture_gain[5]``
     - the register's own Q
     - 637
   * - ``net17127``
     - ``place17130`` (buf_2)
     - 1,172

Four of them carry the correction tables' write data to both ``u_corr_ram_0`` and ``u_corr_ram_3`` and to scan neighbours.
The estimate of the ECO's second pass reads such nets at about half the extracted slew, so it left them.

Own checks
----------

``make signoff`` then ran the project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-report``
     - pass: insertion 2.321 ns, skew 0.555 ns, LO registers 0.035 to 0.057 ns before the mean, 52.09% at the floorplan
   * - ``make clock-trunks``
     - fail: 381 of 656 trunk nets with Metal2 or Metal3 wire beyond pin access, longest 43.3 um on Metal2 (``clknet_7_23_0_clk_smp_regs``), 5 with no wire beyond the pin reach
   * - ``make four-state``
     - pass: 2,904 samples of every output, 3 clk_smp resets with every SRAM capture register cleared
   * - ``make scan-shift``
     - pass: 7,837 scan flops in 8 chains (six of 1,028, one of 1,026, one of 643), 300 bits each, no mismatch
   * - ``make macro-reset-check``
     - pass: 468 flops drive the 7 SRAMs' enables, addresses and data
   * - ``make checks-bad-input``
     - passed: each check failed on its planted fault
   * - floorplan check in the flow
     - pass on the legalized placement

The clock insertion delay and skew are 0.06 ns higher than on the earlier layout (2.26 and 0.49 ns), and still inside 2.7 and 0.6 ns.
The longest lower-layer trunk run fell from 158.4 to 43.3 um, but the count of failing trunk nets did not change.

The hand-off views were built from this layout by ``make flow-views`` and read back by ``make views-check`` and ``make views-check-bad-input``, which passed: OpenSTA's worst slack from the delivered netlist, SPEF and SDC equals sign-off's within 0.001 ns in both modes at all three corners, the models meet every port budget at the test top at every corner, and the GDS agrees with the LEF.

Not run
-------

- The two-round ECO of ``make flow-eco`` (``eco_third.rst``) came after this run and has not been through a whole sign-off.
- The kit's density rules, which sign-off does not run, on this GDS.
