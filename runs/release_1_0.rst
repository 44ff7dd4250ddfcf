Release 1.0
===========

Release 1.0 is the layout that ``make signoff`` built from a clean checkout of commit 43d3d8c, in an empty build folder on eight threads, from 13:58 to 16:12 on the same machine as ``signoff_clean2.rst``.
It is the first whole run with the weak-driver buffers of ``eco_fourth.rst`` in both ECO rounds.
The hand-off views were built from its ECO database by ``make flow-views`` while the sign-off run went on, and read back by ``make views-check`` and ``make views-check-bad-input`` in the same build folder once the run had written its timing reports.
The commits after 43d3d8c change only records, documents, ``runs/signoff.csv`` and the text of the trunk report's row in ``signoff/pending``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 6 minutes
     - floorplan and scan check: 0 failures, 52.1% at the start
   * - clock tree and global route
     - 7 minutes
     - no overflow (Metal2 48.7%, Metal3 49.1%, Metal4 12.4%, Metal5 15.4%)
   * - detailed route and final report
     - 30 minutes
     - 14,941 violations in the first pass, 0 after five passes, two antenna rounds
   * - ECO, first round
     - 27 minutes
     - 34 buffers and 41 resized cells, 16 weak drivers buffered, 646 hold buffers, 312 SRAM output buffers, 159 buffers and 115 resized cells in pass 2; route 7,482 violations to none
   * - ECO, second round
     - 16 minutes
     - 3 resized cells, 1 weak driver buffered, 43 hold buffers, 5 SRAM output buffers, 1 buffer in pass 2; route 3,301 violations to none
   * - whole sign-off run and own checks
     - 48 minutes
     - below

The stages before the ECO gave the same databases as ``signoff_clean2.rst``, whose inputs they share.

Sign-off
--------

::

   PASS  electrical   19 of 19 items passed, 134 s
   PASS  slack        42 of 42 items passed, 138 s
   PASS  routing      6 of 6 items passed, 495 s
   PASS  ir           2 of 2 items passed, 534 s
   PASS  lvs          11 of 11 items passed, 804 s
   PASS  drc          3 of 3 items passed, 2507 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mrx_core: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check of the command passed, with ``signoff/pending`` holding only the own trunk report's row.
The other 21 checks (design, size, bench, placement, structure, antenna, grid, parasitics, corners, crossings, equiv, macros, coverage, mutants, constrained, clocks, exceptions, sdc, gatesim, power, rtl) passed as well.
``lock`` reported that it had no locked copy to compare within that clone, and the other four are not applicable to one flat block without an ECO configuration of its own.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - func, aged slow
     - +0.572 (recovery, ``u_smp_reset/sync_chain[7]`` to ``u_count_ram/din_q[24]``); setup +0.800 (``u_cordic/out_channel[1]`` to ``u_tracker/calibrated_phase[21]``)
     - +0.272 (``u_corr_ram_2/din_q[40]`` to ``u_corr_ram_2/u_macro/A_DIN[40]``)
   * - func, typical
     - +1.220
     - +0.129
   * - func, fast
     - +1.093 (``lo_lock`` to ``u_sequencer/lock_sample``)
     - +0.092 (``u_plan_ram/addr_q[4]`` to ``u_plan_ram/u_macro/A_ADDR[4]``)
   * - shift, aged slow
     - +1.315
     - +0.324
   * - shift, typical
     - +2.527
     - +0.179
   * - shift, fast
     - +3.083
     - +0.095 (``u_tx_fifo/g_word[21].word_q[25]`` to ``u_tx_fifo/g_word[7].word_q[29]``, scan data)

DRC ran the kit's 862 rules on the GDS with no marker, and the GDS holds every shape and cell of the database.
LVS compared 179,356 instances, 69,207 nets and 225 ports with no fault, the SRAMs as the kit's black boxes.
No pin is over the slew, capacitance or fanout limit at any corner in either mode. The worst slew at the aged slow corner is 0.793 ns (``u_tracker/place16778/A``) against 0.9 ns, and the worst SRAM output load 13.6 fF against 64 fF.
The clock reaches the registers 2.13 ns after the port with 0.56 ns of skew and 114 ps of clock slew at the aged slow corner.
Power on the workload run is 58.07 mW (clock 24.9 mW), and the static drop 0.17% on VSS and 0.13% on VDD.
The router left no violation in 3.22 m of wire (Metal2 0.84 m, Metal3 1.37 m, Metal4 0.40 m, Metal5 0.60 m).
The placement holds 68,821 cells of 1,140,695 um2 besides the SRAMs, at 62.2% of the core.

``record`` compared the figures with ``runs/signoff.csv`` of 753d196 and found them within 2%.
The file was then written again from this layout by ``signoff run --record --only bench,size,placement,routing,power,slack,constrained,exceptions``, whose figures equal the release run's.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report
     - pass: insertion 2.314 ns, skew 0.547 ns, LO registers 0.035 to 0.057 ns before the mean, 52.09% at the floorplan
   * - clock trunks
     - **fail**: 376 of 656 trunk nets have Metal2 or Metal3 beyond pin access (865 pieces, 3,423 um, longest 33.1 um on ``clkfanout_net_19``), and 5 clock-gate nets show no wire beyond the pin reach; no Metal4 or Metal5 trunk wire is narrower than 0.40 um
   * - four-state
     - pass: 2,904 samples of every output, no control output unknown after reset, every SRAM capture register cleared
   * - scan shift
     - pass: all eight chains of the final netlist (six of 1,028, one of 1,026 and one of 643 flops), 300 bits each
   * - SRAM reset check
     - pass: 468 flops drive the 7 SRAMs' enables, addresses and data
   * - bad-input cases
     - pass: each check failed on its planted fault

``make signoff`` therefore ended with ``failed: own checks``, from the trunk report alone.

Pending rows
------------

``signoff/pending`` holds one row, the own clock-trunk report, with the figure above and the three attempts that missed it (``clock_trunks_attempt1.rst`` to ``clock_trunks_attempt3.rst``).

Views
-----

``make flow-views`` wrote the views into ``build/backend/handoff`` in about 8 minutes on four threads, and ``make views-check`` read them back:

::

   READBACK STA PASS func slow_1p08V_125C_aged
   READBACK STA PASS func typ_1p20V_25C
   READBACK STA PASS func fast_1p32V_m40C
   READBACK STA PASS shift slow_1p08V_125C_aged
   READBACK STA PASS shift typ_1p20V_25C
   READBACK STA PASS shift fast_1p32V_m40C
   READBACK MACRO PASS slow_1p08V_125C_aged
   READBACK MACRO PASS typ_1p20V_25C
   READBACK MACRO PASS fast_1p32V_m40C
   READBACK GDS PASS: mrx_core 2246.4 x 1504.44 um, 223 signal pins on their edges and labelled in the GDS, VDD and VSS on TopMetal1 and TopMetal2 over drawn metal, no metal fill

OpenSTA on the delivered netlist, SPEF and SDC gave the sign-off run's worst setup and hold in both modes at all three corners within 0.3 ps (tolerance 10 ps).
OpenROAD placed the LEF and each corner's model in a test top, and the models' port slack agreed with the flat netlist's nominal slack within 0.053 ns (LO ports), 0.029 ns (ADC ports) and 0.006 ns (host and scan ports).
Against the flat timing with OCV the models are up to 0.335 ns optimistic (host input setup at the aged slow corner), as stated in ``doc/integration.rst``.
KLayout read the GDS, and its outline and pin labels agree with the LEF.
``make views-check-bad-input`` then failed each of the three read-backs on its planted fault, as it must.

Not checked by the read-back: the LEF's obstructions against the GDS, and the netlist with supplies, since no chip LVS was run.

Not run
-------

- The stricter antenna deck of the kit, which sign-off does not run.
- Metal density, which sign-off's DRC leaves out. The block carries no metal fill.
- ``make views-check`` compares the Liberty models with the flat netlist at nominal delays only, as the models carry no OCV.
