Whole sign-off of the routed layout
===================================

``signoff run signoff/mrx_core.toml --record`` ran on the final database of ``eco_second.rst`` (the ECO variant, commit 1c175fc), in both modes at the three corners of the locked limits, with its own extraction.
The same run on the final database before the ECO, and the first run on the database of ``eco_first.rst``, are listed for comparison.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Before the ECO
     - After the second ECO
   * - lock, design, size, bench, coverage, mutants, gatesim, goals
     - pass
     - pass
   * - structure, crossings, equiv, rtl
     - pass
     - pass
   * - placement, macros, grid, routing, antenna, parasitics
     - pass
     - pass
   * - power, ir
     - pass (58.1 mW)
     - pass (58.1 mW, drop 0.18%)
   * - corners, sdc, constrained, exceptions, clocks
     - pass
     - pass
   * - slack
     - fail: hold -0.006 ns at the fast corner, 1 endpoint
     - pass
   * - electrical
     - fail: 118 slew and 15 capacitance pins at the aged slow corner
     - fail: 57 slew and 2 capacitance pins at the aged slow corner
   * - drc
     - fail: M1.b 9,797 and M1.e 3,578, all at the north SRAMs' top rows
     - fail: the same M1.b 9,797 and M1.e 3,578 markers
   * - lvs
     - fail: 6,005 and 6,330 faults at the SRAM masters' edges
     - fail: the same 6,005 and 6,330 faults
   * - frozen, rebuilt, levels, faults
     - not applicable
     - not applicable
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL (drc, lvs, electrical)

The DRC deck alone took 88 minutes of the run before the ECO (92 minutes in all on ten cores) and 93 minutes of the run after it.
The rows of ``signoff/pending`` were written while the run after the ECO was going, so its verdict is FAIL and not OPEN. They name exactly its three failed checks, but no run has applied them yet.

Timing after the second ECO
---------------------------

Worst slack of each check, from the slack items of sign-off (ns):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Recovery
     - Removal
     - Output setup
     - Output hold
   * - func, slow aged
     - +0.657
     - +0.200
     - +0.828
     - +0.861
     - +1.813
     - +0.400
   * - func, typical
     - +1.220
     - +0.078
     - +3.515
     - +0.468
     - +3.017
     - +0.208
   * - func, fast
     - +1.093
     - +0.041
     - +3.706
     - +0.283
     - +3.565
     - +0.128
   * - shift, slow aged
     - +1.263
     - +0.200
     - +32.12
     - +0.673
     - +37.03
     - +0.400
   * - shift, typical
     - +2.517
     - +0.106
     - +35.42
     - +0.335
     - +38.24
     - +0.207
   * - shift, fast
     - +3.066
     - +0.041
     - +37.02
     - +0.164
     - +38.81
     - +0.121

::

   setup/func/slow_1p08V_125C_aged 0.65665 ns (at least 0), u_cordic/out_channel[1]$_DFF_PN0_/Q to u_tracker/calibrated_phase[21]$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C 0.040521 ns (at least 0), u_mixers/sample_pipe[0]$_DFF_PN0_/Q to u_tx_fifo/g_word[25].word_q[29]$_DFF_P_/SCD
   setup/shift/slow_1p08V_125C_aged 1.263 ns (at least 0), u_tx_fifo/g_word[29].word_q[26]$_DFF_P_/Q to u_tx_fifo/rd_data[26]$_DFFE_PN0P_/D

Clocks passed with a latency of 2.12 ns, a skew of 0.50 ns and a port-register skew of 0.30 ns at the aged slow corner.
Power on the ``workload`` run at 8.51 ns is 58.1 mW (clock 25.1 mW, sequential 22.8 mW), and the static drop is 2.1 mV (0.18%) with the supplies fed at their TopMetal2 pins.
The flow's own drop analysis, fed differently, read 1.46% on VDD and 1.42% on VSS.
The slack, clock, power and drop figures of this section come from ``signoff run --only slack,clocks,placement,ir,power`` on the same database, run beside the whole run so that they were at hand before its DRC deck ended.

Causes
------

- DRC and LVS have one cause. ``cut_rows`` left four cell rows whole across the three north SRAMs (``ROW_385`` to ``ROW_391``), and the power grid drew their Metal1 rails over the SRAMs' own Metal1. ``flow/cut_macro_rows.tcl`` now splits every row around every macro after ``cut_rows``, and ``scripts/check_floorplan.py`` fails on a row that crosses a macro. On a trial floorplan the script split 12 rows and left none across a macro, and CI places the design with it. The layout has not been rebuilt with the fix yet.
- Slew and capacitance are described in ``eco_second.rst``.
- The own trunk report fails on wires that the detailed router laid on Metal2 and Metal3 outside the trunks' Metal4 and Metal5 guides (``signoff/pending``).
