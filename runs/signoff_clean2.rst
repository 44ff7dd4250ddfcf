Second make signoff from a clean checkout, two ECO rounds
=========================================================

``make signoff`` ran on a fresh clone of 753d196 with an empty build folder on a new machine, eight threads, from 11:15 to 14:03.
It is the first whole run with both ECO rounds of ``flow/backend_targets.mk``.
Two hand experiments shared the machine during its ECO and sign-off steps (``eco_fourth.rst``, ``clock_trunks_attempt3.rst``).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 6 minutes
     - floorplan and scan check: 0 failures, 52.1% at the start and 58.1% after placement
   * - clock tree and global route
     - 7 minutes
     - no overflow (Metal2 48.7%, Metal3 49.1%, Metal4 12.4%, Metal5 15.4%)
   * - detailed route
     - 29 minutes
     - 0 violations, two antenna rounds
   * - ECO, first round
     - 47 minutes on a loaded machine
     - 34 buffers and 41 resized cells, 646 hold buffers, 312 SRAM output buffers, 159 buffers and 115 resized cells in pass 2
   * - ECO, second round
     - 17 minutes
     - route clean
   * - whole sign-off run and own checks
     - 59 minutes
     - below

The stages up to the first ECO round gave the same databases as the build of ``signoff_clean.rst`` (same congestion, same ECO counts), as the flow repeats exactly at a fixed thread count.

Sign-off
--------

::

   OPEN  electrical   17 of 19 items passed, 286 s
           fail slew/func/slow_1p08V_125C_aged: 11 pins over; worst u_corr_ram_3/_730_/A 1.061 ns (at most 0.9)
   PASS  slack        42 of 42 items passed, 304 s
   PASS  lvs          11 of 11 items passed, 1057 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN mrx_core (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults

Every check passed but ``electrical``, whose 11 slew pins stood under their ``signoff/pending`` row.
``lock`` reported that it had no locked copy to compare within that clone, and is not applicable there.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - func, aged slow
     - +0.551 (recovery, ``u_smp_reset/sync_chain[7]`` to ``u_count_ram/din_q[24]``)
     - +0.274
   * - func, typical
     - +1.220
     - +0.130
   * - func, fast
     - +1.093
     - +0.085 (``host_rx_data[2]`` to ``u_rx_fifo/g_word[11].word_q[2]``)
   * - shift, aged slow
     - +1.316
     - +0.297
   * - shift, typical
     - +2.528
     - +0.158
   * - shift, fast
     - +3.084
     - +0.085

DRC ran the kit's 862 rules with no marker, LVS compared 179,392 instances, 69,183 nets and 225 ports with no fault, power was 58.08 mW on the workload run at the typical corner and the static drop 0.17% on VSS and 0.13% on VDD.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report
     - pass: insertion 2.316 ns, skew 0.549 ns, LO registers 0.035 to 0.057 ns before the mean, 52.09% at the floorplan
   * - clock trunks
     - fail: 377 of 656 trunk nets have Metal2 or Metal3 beyond pin access (875 pieces, 3,484 um, longest 33.1 um on ``clkfanout_net_19``), 5 show no wire beyond the pin reach
   * - four-state
     - pass
   * - scan shift
     - pass, all eight chains
   * - SRAM reset check
     - pass
   * - bad-input cases
     - pass, each check failed on its planted fault

What followed
-------------

The 11 slew pins lie on three nets that the ECO's own extraction read over the limit and that the resizer left alone (``eco_fourth.rst``).
The hand-off views were not built from this layout.
