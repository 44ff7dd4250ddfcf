Release 1.6
===========

Release 1.6 adds antenna diodes at the seven SRAMs as a physical ECO on the release 1.5 layout, by the procedure of ``doc/plan.rst`` ("Release 1.6 ECO").
Its RTL, netlist logic and reference synthesis are those of release 1.5; no logic cell is added, moved, resized or removed.

The frozen RTL, testbench, model, cases and flow scripts are unchanged, and so are the patches and scripts of releases 1.3 to 1.5, so ``make`` rebuilds the release 1.2 to 1.5 databases first, and the ECO stage (``eco/diodes/stage.mk``) starts from the release 1.5 final database.

The strict antenna check
------------------------

``make antenna-gds`` runs the kit's antenna deck, copied at run time with a diode or drain counted only on the layers at and above the one that joins it to the gate, on the final GDS with the SRAMs' own metal and gates (``mk/checks.mk``, ``scripts/antenna_report.py``).
Each violating net shows as two gates of the SRAM's input stage.

.. list-table::
   :header-rows: 1

   * - Layout
     - Strict check
     - Gates over the limit of 200 (the first layer over it)
   * - release 1.5 final GDS (``replies/6_final.gds``, built in this build from 901c130)
     - ANTENNA FAIL, 8 gates, 11 min 35 s on 4 threads
     - ``u_plan_ram`` two gates at 224.4 (Metal4) and two at 211.7 (Metal3), ``u_corr_ram_0`` two at 208.3 (Metal3), ``u_corr_ram_3`` two at 200.4 (Metal3)
   * - release 1.6 final GDS (``diodes/6_final.gds``)
     - ANTENNA PASS, no item in 31 categories
     - none
   * - trial: the ECO script on the release 1.2 flow's final database before its ECO (``backend/6_final.odb``), routed as a variant of its own
     - before: ANTENNA FAIL, the same 8 gates (224.8, 211.7, 208.3, 200.4); after: ANTENNA PASS
     - none after

Sign-off's ``antenna`` check (``check_antennas``) passes on all of these layouts.
The bad-input cases (``make antenna-gds-bad-input``) passed: the diode joined on Metal1 passes, and the diode joined only by Metal2 and the gate without a diode fail with ``Ant.b_Metal1 ratio 1538.5 against 200``. The kit's own deck passes the diode joined only by Metal2.

The ECO
-------

::

   Release 1.6 ECO: 475 driven SRAM inputs, 352 gates on SRAM outputs, 1257 SRAM inputs held by tie cells
   Release 1.6 ECO: 0 of the target nets carry a diode of the router's repair already
   Release 1.6 ECO: 827 diodes
   Release 1.6 ECO: 115655 filler cells taken out
   Release 1.6 ECO: diodes legalized, largest move 24.9 um, mean 4.7 um, 67 farther than 10 um
   Release 1.6 ECO: nets to route: 827

The 475 driven SRAM inputs are 468 signal pins and the seven clock pins. Each of the 1,257 tied SRAM inputs has a tie cell of its own, 33 um from the pin on average and 55 um at most, so none of them takes a diode.
The diodes at SRAM inputs stand 5.3 um from their targets on average (24.9 um at most, 59 farther than 10 um), where the address and control pins crowd the middle of each SRAM's edge; those beside gates on SRAM outputs stand 4.0 um from them on average (21.5 um at most, 8 farther than 10 um) (``6_0_diodes_diodes.rpt`` of the variant's reports).
The detailed route of the 827 nets ended with 0 violations, and the router's antenna repair found no violation, so it added no diode; the layout holds 961 diodes, 134 of them from the frozen flow's repair.
The flow's own final report reads setup +0.970 ns and hold +0.074 ns.

Before and after
----------------

Sign-off's figures, each on its own layout: release 1.5 from its release run (``runs/release_1_5.rst``), release 1.6 from the runs below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (``mrx_core_replies``)
     - Release 1.6 (``mrx_core_diodes``)
   * - cells added, removed, resized, moved (``frozen``)
     - 18, 9, 0, 0 (against release 1.4)
     - 0, 0, 0, 0 (against release 1.5; sign-off counts no antenna or filler cell)
   * - nets rerouted
     - 57
     - 855
   * - setup, func: aged slow, typical, fast (ns)
     - +0.667, +1.269, +1.127
     - +0.667, +1.269, +1.127
   * - setup, shift: aged slow, typical, fast (ns)
     - +1.330, +2.546, +3.083
     - +1.330, +2.546, +3.083
   * - hold, func: aged slow, typical, fast (ns)
     - +0.272, +0.147, +0.076
     - +0.272, +0.124, +0.067
   * - hold, shift: aged slow, typical, fast (ns)
     - +0.260, +0.135, +0.064
     - +0.260, +0.135, +0.064
   * - sign-off ``clocks``: latency, skew, port-register skew (ns)
     - 1.547, 0.463, 0.27
     - 1.547, 0.462, 0.27
   * - DRC, LVS, router violations
     - clean, clean, 0
     - clean, clean, 0
   * - placed cells, cell area (um2), wire (m)
     - 68,056, 1,086,301, 3.23
     - 68,883, 1,090,803, 3.24
   * - power at the workload, clock part (mW)
     - 42.72, 9.11
     - 42.73, 9.11
   * - static IR drop, VDD
     - 0.10%
     - 0.10%

The functional hold at the typical and fast corners fell by 0.023 and 0.009 ns. Its worst path there is now an SRAM data input, ``u_corr_ram_3/din_q[63]`` to ``u_corr_ram_3/u_macro/A_DIN[63]`` (+0.067 ns at the fast corner), one of the nets routed again with its diode. Setup is unchanged; its worst path is still ``u_tx_fifo/wr_binary[2]`` into ``u_sequencer/point_remainder[1]``.

How the run was made
--------------------

Every run below but the release run was made in one checkout of 901c130 and its later commits, with the build folder empty at the start, the locked limits beside it and eight threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make flow-replies`` from an empty build folder
     - 06:05 to 07:49
     - the chain, releases 1.2 to 1.5, as at 901c130
   * - strict check on the release 1.2 flow's final GDS, the trial ECO on it, and the strict check on the trial
     - 06:41 to 07:09
     - 8 gates over the limit before, none after
   * - ``make flow-diodes`` (the stage of f28972b)
     - 07:51 to 08:05
     - 827 diodes, 0 router violations
   * - strict check on the release 1.5 GDS
     - 07:53 to 08:05
     - 8 gates over the limit
   * - ``signoff run --record`` (``--out`` of its own)
     - 08:05 to 08:38
     - ``SIGNOFF PASS`` (30 checks, ``record`` not applicable); the figures went into ``runs/signoff.csv``
   * - ``make diodes-checks``
     - 08:06 to 08:25
     - every own check passed, the strict antenna check with no item
   * - ``make diodes-views``
     - 08:25 to 08:39
     - views in ``build/backend/handoff_diodes``
   * - ``make signoff`` at 692e4a5 (the layout up to date, so not rebuilt)
     - 08:38 to 09:37
     - ``SIGNOFF PASS mrx_core_diodes`` (31 checks, ``record`` included) and every own check, the strict antenna check with no item; status 0
   * - release run: ``make signoff`` in a new clone of 692e4a5
     - 08:41 to 12:00
     - the whole chain, releases 1.2 to 1.6; ``SIGNOFF PASS mrx_core_diodes`` (31 checks) and every own check; status 0
   * - ``make diodes-views-check``, ``make diodes-views-check-bad-input``
     - 09:47 to 09:50
     - pass: OpenSTA on the views within 1.2 ps of sign-off's worst setup and hold in both modes at all three corners, the models within 0.056 ns (ADC setup, aged slow) and 0.003 ns elsewhere of the flat netlist, 223 signal pins on their edges

The release run is one ``make signoff`` in a new clone of 692e4a5 with an empty build folder under ``/var/cache``, the locked limits beside it and a clean environment (``env -i``, an empty ``HOME``), on eight threads, 08:41 to 12:00: the whole chain, releases 1.2 to 1.6, ``SIGNOFF PASS mrx_core_diodes`` (31 checks, ``record`` included) and every own check, the strict antenna check with no item; status 0. Its sign-off figures equal those of the build above.

Sign-off
--------

From ``make signoff`` at 692e4a5:

::

   PASS  antenna      1 of 1 items passed, 89 s
   PASS  slack        42 of 42 items passed, 117 s
   PASS  frozen       6 of 6 items passed, 276 s
   PASS  equiv        6 of 6 items passed, 481 s
   PASS  lvs          11 of 11 items passed, 743 s
   PASS  drc          3 of 3 items passed, 2205 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mrx_core_diodes: 31 passed; not applicable: rebuilt, levels, faults

All 31 checks passed, ``lock``, ``frozen`` (ports, pins, pin order, outline, placement and clock tree, with no exception), ``goals`` (no cell added, removed, moved or resized; 855 nets rerouted against 1,000), ``record`` (against the rows of the ``--record`` run), ``equiv``, ``rtl``, ``crossings``, ``grid`` and ``ir`` included.
Its figures equal those of the ``--record`` run, all but the RTL simulation time.

Own checks
----------

Every own check passed on the release 1.6 layout, with each bad-input case failing as it must: the strict antenna check with no item, the clock report 1.690 ns of insertion and 0.444 ns of skew with every clk_smp sink but the LO registers at eight stages, the reset report recovery at least +4.796 ns and removal at least +0.157 ns with the worst reset-pin transition 0.415 ns, the trunk report 498 nets with no failure, the floorplan check, the scan shift of all eight chains without a mismatch, and four-state and the macro reset check on the release 1.5 RTL and synthesis.
Metal density: 27.92%, 15.87%, 19.57%, 15.96% and 9.49% of the die on Metal1 to Metal5, below the kit's 35% minimum (no fill).

Not checked or not met:

- The strict check's limit is the kit's 200 on every layer, with no allowance. The diodes cover every SRAM net; nets between standard cells rest on the router's own antenna repair and the strict check, which found none over the limit.
- The tied SRAM inputs rest on their tie cells' drains; the strict check found none of them over the limit on releases 1.5 and 1.6.
- The block's LEF carries no antenna areas on its pins (``doc/integration.rst``, "Antennas").
- What release 1.5 left open stays open (README, "Status").

Picture
-------

``runs/diodes_cells.png`` marks the ECO's 827 diodes in red over the release 1.5 cells in grey (``make picture``).
They line the pin edges of the SRAMs, just outside the halos, and follow the gates that read the SRAM outputs there.

.. image:: diodes_cells.png
