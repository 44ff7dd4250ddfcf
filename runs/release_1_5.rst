Release 1.5
===========

Release 1.5 changes the register reply hold of release 1.4 as one functional ECO on the release 1.4 layout, by the procedure of ``doc/plan.rst``.
In release 1.4 every reply that lacked room in the record FIFO held the next advance, so the second of two reads sent back to back held a point even when the host took every word.
A waiting reply now lets two advances pass and holds the next one until it starts to be written (``doc/plan.rst``, "Hold"; ``doc/interface.rst``, "Register reads").

The frozen RTL, testbench, model, cases and flow scripts are unchanged, and so are the patches and scripts of releases 1.3 and 1.4, so ``make`` rebuilds the release 1.2, 1.3 and 1.4 databases first, and the ECO stage (``eco/replies/stage.mk``) starts from the release 1.4 final database.
The change is held in the patches of ``eco/replies``, which ``make`` applies to a copy in ``build/replies/src`` on top of those of releases 1.3 and 1.4.

The case
--------

``reads_back_to_back`` (end of run ``backpressure``) loads entries 0 to 15 at settle 0 and dwell 64, starts a continuous sweep, and sends two or three register reads (``IDENT``, ``HELD``, ``IDENT``) in one burst at points 0 and 8 of each sweep, at offsets 0 to 63 ``clk_smp`` cycles after the strobe.
It runs with ``host_tx_ready`` high throughout, in 2 of 3 and in 3 of 5 cycles, every offset for pairs at the full rate and every fourth or eighth otherwise, and expects no ``HELD``, every strobe interval 64 and ``HELD`` reading 0.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - release 1.3
     - no advance held (the case alone, outside the bench's runs)
   * - release 1.4
     - ``point 0.9 strobe interval 75, planned 64`` and ``record 0.9 carries HELD where no hold can occur``: the pair at offset 0 held the next point
   * - release 1.5 with one pass (a trial)
     - ``point 52.10 strobe interval 70, planned 64``: a pair at 3 of 5
   * - release 1.5 (two passes)
     - pass, 1,024 points without a hold

Outside the bench, the two-pass RTL was also run with every offset for three reads at 3 of 5 with the ready pattern started at six phases, and for pairs at 5 of 9 and three reads at 2 of 3 and 5 of 9: no hold. Pairs at 1 of 2 (25 M words/s, one pair every eight points) hold advances with two passes and with three, because that load is above the host's rate.

``replies_to_slow_host`` gains host rates of 1 of 20 and 1 of 2, and its bound follows the new rule with four point lengths, 76 words and 48 cycles, two words and two cycles inside the interface's bound, which also counts the FIFO's and the framer's output registers:

.. list-table::
   :header-rows: 1

   * - Host rate
     - Release 1.4 (its bound)
     - Release 1.5 (bound)
   * - 5 of 13
     - 324 (440)
     - 461 (770)
   * - 1 of 3
     - 357 (480)
     - 512 (840)
   * - 3 of 8
     - 341 (447)
     - 479 (782)
   * - 1 of 20
     - 2,259
     - 3,292 (3,877)
   * - 1 of 2
     - 148
     - 148 (662)

Bench 16 of 16, coverage (98.8% of lines, 97.4% of branches) and mutants (28 of 30, 2 proved equivalent; control 20 of 20) pass on release 1.5, with the same two survivors as release 1.4.

Netlist patch
-------------

The netlist patch of release 1.4 (``eco/mends/netlist_patch.py``) runs unchanged:

::

   netlist patch: 13911 register inputs equal on every input value, 1887 equal on 8192 random values
   netlist patch: 1 new registers, 1 changed register pins, 6 cells copied, 4 nets taken from the start, 0 nets driven anew
     changed u_packer/reply_waiting$_DFF_PN0_/D
     new u_packer/reply_passed$_DFF_PN0_

The seven gates and two wire buffers of release 1.4 at the hold register's input drive nothing afterwards and are removed.

Hand builds that did not give the release
-----------------------------------------

Each was a build on the release 1.4 database of the release run's clone.

.. list-table::
   :header-rows: 1

   * - Build
     - What stopped it
     - Fix
   * - 1
     - ``netlist patch: 2 registers of the start are not in the patched netlist``: the patched synthesis named the sequencer's advance register after the new output that it drove (``point_advance``), and kept ``gain_phase_late[23]`` of an equal group where the start keeps bit 22.
     - The advance register is the sequencer's port, so it keeps its name. With that RTL the synthesis kept bit 22 again.
   * - 2
     - ``start cells moved or resized: u_packer/_0574_ u_mixers/place19004``: the repair resized two start cells that drive touched nets.
     - A start cell that only drives touched nets is held in the repair.
   * - 3
     - ``start cells moved or resized: u_packer/_0574_``: this gate drives the net that the new gates read, and one of its inputs had lost a load of the dead cone, so it was still free.
     - Only a start cell with an input on a touched net that gained a pin stays free.

Placement and repair
--------------------

::

   Release 1.5 ECO clock: u_packer/reply_passed$_DFF_PN0_ on ctree_final_335_clk, 11.8 um from its final, 8 loads
   Release 1.5 ECO reset: eco_replies_reset_0 (sg13g2_buf_8) for 1 registers on rtree_cluster_74_rst, 614.3 um from its driver, 7 loads, 7 buffers from u_smp_reset/_7_
   Release 1.5 ECO scan: u_packer/reply_passed$_DFF_PN0_ in chain 2 after u_mixers/sample_pipe\[94\]$_DFF_PN0_, 371.8 um away
   Release 1.5 ECO: new cells legalized, largest move 125.6 um
   Release 1.5 ECO: 10 repair cells
   Release 1.5 ECO timing round: 0 repair cells

Every leaf of the clk_smp reset tree within 100 um of the packer carries eight pins, so the new register takes a leaf buffer of its own, fed from the nearest cluster net with room, 614 um away; the reset pin stays seven buffers from the launcher.
The new register joins chain 2 at a flop 372 um away, and the advance register's output runs from the sequencer to the packer, so the repair buffered those wires (10 buffers). The timing round found nothing to repair.

Before and after
----------------

Sign-off's figures, each on its own layout: release 1.4 from its release run, release 1.5 from the run below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (``mrx_core_mends``)
     - Release 1.5 (``mrx_core_replies``)
   * - cells added, removed, resized, moved (``frozen``)
     - 35, 74, 0, 0 (against release 1.3)
     - 18, 9, 0, 0 (against release 1.4)
   * - nets rerouted
     - 185
     - 57
   * - setup, func: aged slow, typical, fast (ns)
     - +0.585, +1.269, +1.127
     - +0.667, +1.269, +1.127
   * - setup, shift: aged slow, typical, fast (ns)
     - +1.330, +2.546, +3.083
     - +1.330, +2.546, +3.083
   * - hold, func: aged slow, typical, fast (ns)
     - +0.272, +0.147, +0.076
     - +0.272, +0.147, +0.076
   * - hold, shift: aged slow, typical, fast (ns)
     - +0.260, +0.135, +0.064
     - +0.260, +0.135, +0.064
   * - sign-off ``clocks``: latency, skew, port-register skew (ns)
     - 1.547, 0.462, 0.27
     - 1.547, 0.463, 0.27
   * - DRC, LVS, router violations
     - clean, clean, 0
     - clean, clean, 0
   * - worst data transition (ns)
     - 0.840
     - 0.840
   * - placed cells, cell area (um2), wire (m)
     - 68,047, 1,086,085, 3.23
     - 68,056, 1,086,301, 3.23
   * - power at the workload, clock part (mW)
     - 42.71, 9.11
     - 42.72, 9.11
   * - static IR drop, VDD
     - 0.10%
     - 0.10%

The worst setup path is the one of release 1.4, ``u_tx_fifo/wr_binary[2]`` into the sequencer's next-point enables (``u_sequencer/point_remainder[1]``), at +0.667 ns: the hold register still reaches those enables in one gate, and its input no longer takes the room compare.

How the run was made
--------------------

The hand builds and their sign-off runs used the clone that had made the release 1.4 run, with its build folder, brought forward commit by commit: the stages through release 1.4 were left as built there, since their inputs did not change.
The release run is one ``make signoff`` in a new clone of aab9ceb with an empty build folder under ``/var/cache``, the locked limits beside it and a clean environment (``env -i``, an empty ``HOME``), on eight threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - fourth hand build (``make flow-replies`` at 755e430)
     - 03:28 to 03:45
     - release 1.5 synthesis and both ECO rounds, 0 router violations
   * - ``make signoff`` in that clone at 10c82d0
     - 03:45 to 04:36
     - every check passed but ``record``, which had no row for ``mrx_core_replies`` yet; every own check passed
   * - ``signoff run --record`` on the same layout (``--out`` of its own)
     - 03:53 to 04:34
     - ``SIGNOFF PASS`` (``record`` not applicable); the figures went into ``runs/signoff.csv``
   * - ``make replies-views``, ``make replies-views-check``, ``make replies-views-check-bad-input`` in that clone
     - 04:36 to 04:45
     - pass
   * - release run: ``make signoff`` in a new clone of aab9ceb
     - 04:37 to 07:41
     - the whole chain, releases 1.2 to 1.5; ``SIGNOFF PASS mrx_core_replies`` (31 checks) and every own check; status 0
   * - ``make replies-views``, ``make replies-views-check``, ``make replies-views-check-bad-input`` in the release run's build
     - 07:41 to 07:56
     - pass, with the same figures as in the hand build's clone

Sign-off
--------

::

   PASS  electrical   19 of 19 items passed, 99 s
   PASS  slack        42 of 42 items passed, 103 s
   PASS  frozen       7 of 7 items passed, 257 s
   PASS  lvs          11 of 11 items passed, 745 s
   PASS  drc          3 of 3 items passed, 2248 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mrx_core_replies: 31 passed; not applicable: rebuilt, levels, faults

All 31 checks passed, ``lock``, ``frozen`` (ports, pins, pin order, outline, placement and clock tree, with ``reply_passed`` and the nine dead cells excepted), ``goals`` (18 cells added, 9 removed, none moved or resized), ``record`` (against the rows of the fourth hand build), ``equiv``, ``rtl``, ``crossings``, ``grid`` and ``ir`` included.
Every figure of the release run equals that of the fourth hand build, and the own checks' reports are the same file for file apart from paths.

Own checks
----------

Every own check passed on the release 1.5 layout, with each bad-input case failing as it must: the clock report 1.691 ns of insertion and 0.446 ns of skew with every clk_smp sink but the LO registers at eight stages, the reset report 7 buffers to each of 6,096 pins of ``smp_rst_n`` and 3 to the 86 pins of the clk_smp FIFO halves with recovery at least +4.796 ns and removal at least +0.157 ns, the trunk report 498 nets with no failure, the floorplan check chains of 1,028 to 1,032 flops, the scan shift all eight chains without a mismatch, and four-state and the macro reset check on the patched RTL and synthesis.
The views read back within 1.2 ps of sign-off's worst setup and hold in both modes at all three corners.

Not checked or not met:

- The hold's release while the record path is in reset has no case: a hand mutant that keeps the hold through that reset passes every run of the testbench. A waiting reply through a clk_host reset is not in the bench.
- Three reads back to back at 3 of 5 pass with little margin (design review J2); the bench and the phase sweep outside it saw no hold, and the review's model of the written rules saw a few.
- The bound was checked with one read per host rate, sent 3,000 cycles after the sweep started, not at its worst moment against the advances.
- Mutant 9 (the packer's write enable ignoring its stop) and mutant 6 (the plan SRAM capture register) survive, as in release 1.4.

Picture
-------

``runs/replies_cells.png`` marks the ECO's 18 new cells in red over the release 1.4 cells in grey (``make picture``).
The new register, its gates and its reset leaf sit beside the packer near the top of the centre line; the repair buffers follow the advance register's wire from the sequencer and the new scan connection.

.. image:: replies_cells.png
