Fourth ECO: weak drivers on long routes
=======================================

The clean-checkout layout of 753d196 came out of its two ECO rounds with 11 pins over the 0.9 ns slew limit in both modes at the aged slow corner (``signoff_clean2.rst``), the same 11 pins as the hand-run second round of ``eco_third.rst``.
Every other electrical item passed.

Cause
-----

The 11 pins lie on three nets.
The worst is ``corr_wr_data[16]``, which a scan flop drives to a buffer beside it and to two inverters at the pins of ``u_corr_ram_0`` and ``u_corr_ram_3``, 270 um away:

::

   Net corr_wr_data[16]
    Wire capacitance: 0.139-0.139
    Total capacitance: 0.146-0.147
   Driver pins
    u_parser/count_wr_data[16]$_DFF_PN0_/Q output (sg13g2_sdfrbpq_1) (1238, 547)
   Pin                                    Limit    Slew   Slack
   u_corr_ram_3/_730_/A                    0.90    0.95   -0.05 (VIOLATED)

This is the ECO's own extraction of the second round, so the repair saw the miss (0.95 ns against its target of 0.72 ns) and still left the net alone.
The net's wire holds 139 fF for a half-perimeter of 368 um, about twice what a direct route would hold, because the route detours round the SRAMs.
The resizer plans its buffers on placement estimates, which take the direct route and see no miss.
On the long nets of this layout the estimate reads the wire capacitance high, not low (the extraction is 0.49 to 1.49 times the estimate, median 0.73, over the 40 longest nets), so the fault lies in the route length that the estimate assumes, not in its capacitance per micron.

First change: a wire length bound
---------------------------------

Both electrical repairs were given ``-max_wire_length 400`` (um), so that every long net gets repeaters whatever its estimate reads.
The first round ran by hand on the route stage's database of the same build, four threads, and ``signoff run --only electrical`` read its result:

::

   [INFO RSZ-0037] Found 809 long wires.
   [INFO RSZ-0038] Inserted 921 buffers in 856 nets.
   fail slew/func/slow_1p08V_125C_aged: 128 pins over; worst place17241/A 2.659 ns (at most 0.9)
   fail capacitance/func/slow_1p08V_125C_aged: 8 pins over; worst wire22996/X 403.5 fF (at most 300)

The stock first round has 22 slew pins and no capacitance miss at this point.
The 921 repeaters were placed on estimates, and those with extracted loads far above their estimates broke both limits.
The change was dropped, and its second round was stopped before it ended.

Second change: a buffer beside each weak driver
-----------------------------------------------

After the electrical repair on the extraction, ``flow/eco.tcl`` now lowers the slew limit to 0.72 ns for one query, lists every pin over it, and puts a buf_8 beside the driver of each such net, unless the driver is an SRAM or already a buf_8 or buf_16.
The buffer drives the whole route, and the register sees only the buffer's input.
The limit is set back to 0.9 ns at once.

The second round ran by hand with this script on the first round's database of the clean build, four threads:

::

   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0039] Resized 4 instances.
   ECO weak drivers buffered: 3

The incremental route went from 3,356 violations to none, and the final report and GDS followed. ``signoff run --only electrical,slack`` on that database:

::

   FAIL  electrical   19 of 20 items passed, 183 s
           fail pending/slew/*: nothing fails under the pending row mrx_core:electrical:slew/*: remove the row
   PASS  slack        42 of 42 items passed, 184 s
   figures: period_ns=8.51 setup_slack_ns=0.55022 hold_slack_ns=0.085246

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Two rounds, 753d196
     - Second round with this change
   * - Pins over the slew limit, aged slow, both modes
     - 11 (worst 1.061 ns, ``u_corr_ram_3/_730_/A``)
     - 0
   * - Pins over the capacitance limit
     - 0
     - 0
   * - Setup, worst
     - +0.548 ns
     - +0.550 ns
   * - Hold, worst
     - +0.085 ns
     - +0.085 ns

The only failing item is the pending row, which the change makes stale, so the row was removed.
The hand run used four threads and started from the first round of the old script, so ``make signoff`` from a clean checkout, in which both rounds run the new script on eight threads, gives a layout of its own (``release_1_0.rst``).
