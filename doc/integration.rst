Integration notes
=================

``mrx_core`` is delivered as a hardened block of 2246.40 by 1504.44 um with its GDS, LEF, Liberty models, netlists, SPEF and SDC.
These notes list what the chip around it must provide and what it can rely on.

The block is release 1.6 (``runs/release_1_6.rst``), a physical ECO on the release 1.5 layout that adds antenna diodes at the SRAMs. Release 1.5 changed when a waiting register reply holds the sweep, release 1.4 mended the drift removal, the register reply under a slow host and the reset of the FIFO halves, and release 1.3 added the over-range bits to the point records. Every figure below comes from the release 1.6 layout and from the views that ``make diodes-views`` wrote from it and ``make diodes-views-check`` read back, unless it names another run.

Views
-----

``make diodes-views`` writes every view into ``build/backend/handoff_diodes``.
Corners are named as in sign-off: ``slow_1p08V_125C_aged`` (the aged slow corner, maximum RC), ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` (minimum RC).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mrx_core.gds``
     - the layout that sign-off reads, with the SRAM cells merged and filler cells in the rows, without metal fill
   * - ``mrx_core.lef``
     - outline, signal pins on their edges, ``VDD`` and ``VSS`` on every TopMetal1 and TopMetal2 stripe, obstruction on Metal1 to Metal5 over the whole block
   * - ``mrx_core_<corner>.lib``
     - timing model of the functional mode, one for each corner, each written in an OpenROAD session of its own with only that corner loaded
   * - ``mrx_core_<corner>_clock.rpt``
     - clock arrival at the registers, counted from the block's clock pins
   * - ``mrx_core.v``
     - final gate netlist without fill cells
   * - ``mrx_core_pg.v``
     - the same netlist with the supply connections of every cell, for chip LVS
   * - ``mrx_core_<corner>.spef``
     - parasitics of the final layout, one for each corner
   * - ``mrx_core_func.sdc``, ``mrx_core_shift.sdc``
     - the constraints of each mode as read on the final layout, written out flat
   * - ``kit/``
     - the scripts that build the long-life set-up's aged slow corner, and the Liberty files that they build for the standard cells and both SRAM masters

The flow extracts with the kit's nominal rules.
As in sign-off, the slow and fast SPEFs are that extraction with its capacitance scaled by 1.12 and 0.88 through their ``*C_UNIT`` line.
The written SDCs name the register that each port budget counts from (``-reference_pin``), so they hold for this netlist only.
The committed constraints in ``constraints/`` carry the reasons for every exception.
The long-life set-up's tighter transition and fanout limits are in both SDCs.

Pins
----

Each signal pin is a 0.20 by 0.72 um rectangle at the edge, on Metal3 at the west and east edges and on Metal2 at the north and south edges.
The two clock pins are 0.80 by 0.40 um rectangles on Metal5, the layer of the clock trunks, which reach them without a via.
Positions are the pin centres along the edge, measured from the south-west corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position (um)
   * - west
     - Metal3
     - ``adc_a1``, ``adc_b1``, ``adc_b2``, ``adc_rm`` (the placer interleaves the buses)
     - y 602.70 to 901.74
   * - west
     - Metal5
     - ``clk_smp``
     - y 753.90
   * - north
     - Metal2
     - ``lo_tune_in``, ``lo_tune_lo``, ``lo_ratio_n``, ``lo_ratio_m``, ``lo_strobe``, ``lo_lock``, ``lo_step_ack``
     - x 1770.72 to 2225.76
   * - east
     - Metal3
     - ``host_rx_data``, ``host_rx_valid``, ``host_rx_ready``
     - y 502.74 to 635.46
   * - east
     - Metal5
     - ``clk_host``
     - y 567.42
   * - east
     - Metal3
     - ``rst_host_n``
     - y 722.82
   * - east
     - Metal3
     - ``host_tx_data``, ``host_tx_valid``, ``host_tx_ready``
     - y 737.10 to 1001.70
   * - south
     - Metal2
     - ``scan_en``
     - x 12.96
   * - south
     - Metal2
     - ``rst_smp_n``, ``scan_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - x 274.08 to 288.48
   * - south
     - Metal2
     - ``scan_in[7]``, ``scan_out[7]``
     - x 1957.92 to 1958.88

``VDD`` and ``VSS`` are pins on every stripe of the block's grid: 2.2 um TopMetal1 stripes running north and south, and 2.2 um TopMetal2 straps running east and west, both at a 75.6 um pitch for each net, with ``VDD`` and ``VSS`` alternating 37.8 um apart.
Every stripe reaches the block's edges.
Metal1 to Metal5 are obstructed over the whole block.
TopMetal1 and TopMetal2 are free between the stripes, so the chip may route across the block there.

Clocks
------

- ``clk_smp`` (117.5 MHz) enters on the west edge beside the ADC bus, and ``clk_host`` (50 MHz) on the east edge. The two are asynchronous.
- The ADC and host budgets count from the mean clock arrival at the block's registers. The chip's registers on these interfaces must therefore be clocked as if the block's clock pin were a sink with that insertion delay. The models carry the range as ``min_clock_tree_path`` and ``max_clock_tree_path``, and the ``_clock.rpt`` files give the mean.
- The LO budget counts from the ``clk_smp`` edge at the block's pin. The synthesizer's clock must reach the synthesizer 2.0 ns after that edge.

Arrival at the registers, counted from the block's clock pins, without OCV (``mrx_core_<corner>_clock.rpt``, rising edges):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_smp`` mean (ns)
     - ``clk_smp`` range (ns)
     - ``clk_host`` mean (ns)
     - ``clk_host`` range (ns)
   * - slow_1p08V_125C_aged
     - 1.523
     - 1.254 to 1.716
     - 0.816
     - 0.658 to 0.865
   * - typ_1p20V_25C
     - 0.920
     - 0.754 to 1.047
     - 0.482
     - 0.390 to 0.517
   * - fast_1p32V_m40C
     - 0.634
     - 0.525 to 0.726
     - 0.328
     - 0.271 to 0.355

Sign-off counts from the port instead, through the ``sg13g2_buf_4`` that the SDC puts in front of it, and reads a mean latency of 1.547 ns and 0.463 ns of skew for ``clk_smp`` at the aged slow corner (the limits are 2.7 ns and 0.6 ns). The project's clock report reads 1.691 ns of insertion to the latest sink and 0.446 ns of skew.
The clock pins take 0.018 to 0.020 pF (``clk_smp``) and 0.017 to 0.020 pF (``clk_host``), slow to fast corner, since each drives only its port buffer.

Resets
------

Each domain has its own reset, and either may be applied alone at any time.
The effects on the streams are given in ``interface.rst``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - Chip must provide
   * - ``rst_smp_n``
     - synchronous, the clk_smp domain enters reset at the eighth ``clk_smp`` edge after the pin falls
     - at the eighth ``clk_smp`` edge after the pin rises
     - ``clk_smp`` running whenever ``rst_smp_n`` is low, and a low pulse of at least three ``clk_host`` cycles (60 ns)
   * - ``rst_host_n``
     - asynchronous, needs no running clock
     - through a two-stage synchronizer on ``clk_host``
     - a low pulse of at least three ``clk_host`` cycles (60 ns)

- A reset of either domain also resets both halves of each FIFO, through synchronizers in the other clock. After ``rst_smp_n`` the clk_smp halves enter reset at the third ``clk_smp`` edge, ahead of the domain, so that no half acts on a pointer that its peer's reset has cleared.
- ``host_rx_ready`` and ``host_tx_valid`` stay low while either domain is in reset, and for at most five ``clk_host`` cycles plus eight ``clk_smp`` cycles after both have left it. No word moves in that time.
- A reset of clk_smp stops the sweep and clears the pipeline and registers. The SRAM tables keep their contents.
- A reset of clk_host leaves the sweep running. Point records made meanwhile are dropped and counted in ``DROPPED``.
- In test mode (``scan_mode`` high) both resets bypass their synchronizers and reach the flops directly.
- Inside the block each reset reaches its flops through a designed buffer tree of fixed depth (``doc/plan.rst``, "Reset distribution"). At the aged slow corner the clk_smp domain's last flop clears or releases 2.35 ns after the synchronizer's edge, and in shift the latest clk_smp flop follows ``rst_smp_n`` by 2.75 ns. The latest clk_host flop in shift is 3.37 ns behind ``rst_smp_n``, the longest reset path into that domain.
- Sign-off times the reset ports in shift with an input delay of 0 ns, and the slack of their removal at the fast corner is +0.124 ns (``rst_host_n``). A chip that drives them later than its clock edge has that much margin. No minimum input delay is given for them.

The latency of each reset, from the pin to the last flop of each part, follows from the synchronizers and the trees.
Edges are rising edges of the named clock, counted from the first that sees the pin's new level, and the tree delays are those of the reset report at the aged slow corner.

.. list-table::
   :header-rows: 1

   * - Reset
     - Part
     - Enters reset
     - Leaves reset
   * - ``rst_smp_n``
     - clk_smp domain, 6,095 pins of ``smp_rst_n``
     - eighth ``clk_smp`` edge, last flop 2.35 ns later
     - eighth ``clk_smp`` edge, last flop 2.35 ns later
   * - ``rst_smp_n``
     - clk_host halves of the FIFOs, receive port and framer
     - second ``clk_host`` edge, last flop 1.94 ns later
     - second ``clk_host`` edge after the clk_smp half has left reset, as seen through a two-stage synchronizer
   * - ``rst_host_n``
     - clk_host domain
     - at once, without a clock, through the synchronizer's clear and the local tree (under 3.5 ns at the aged slow corner)
     - second ``clk_host`` edge, last flop 1.94 ns later
   * - ``rst_smp_n``
     - clk_smp halves of the FIFOs
     - third ``clk_smp`` edge
     - eighth ``clk_smp`` edge, with the domain
   * - ``rst_host_n``
     - clk_smp halves of the FIFOs
     - second ``clk_smp`` edge
     - second ``clk_smp`` edge

A low pulse of three ``clk_host`` cycles (60 ns) spans at least two edges of each clock, so every synchronizer takes the reset even when its first stage resolves late on the first edge. The worst case from ``rst_smp_n`` falling to the last clk_smp flop in reset is 8 x 8.51 + 2.35 = 70.4 ns.

LO synthesizer
--------------

- The tuning words and the ratio change only at a point's advance, one cycle before ``lo_strobe`` rises, and hold until the next advance.
- ``lo_strobe`` is high for four ``clk_smp`` cycles. The synthesizer must pass it through a two-flop synchronizer and act once on its rising edge. A strobe whose edge falls on the synthesizer's sampling edge is then taken one cycle late, never lost, and the words are still stable at that time.
- The synthesizer returns exactly one rising edge of ``lo_step_ack`` for each strobe. An acknowledge that arrives after a point's first dwell cycle marks that point ``STEP_LATE``. It is still counted, so later points are judged correctly.
- ``lo_lock`` and ``lo_step_ack`` are timed as synchronous inputs against the synthesizer's clock, which reaches the synthesizer 2.0 ns after the ``clk_smp`` edge at our pin (input delay 5.53 ns, output delay 5.53 ns against that clock).
- The block does not wait for either status input. Flags in the records tell the host which points to repeat.

Host stream
-----------

- Each stream moves at most one 32-bit word per ``clk_host`` cycle, 50 M words/s.
- A sustained sweep at 64-cycle points produces one 11-word record every 545 ns, 20.2 M words/s or 40% of the record stream. The host must take them at that rate to avoid held advances, and each register reply adds 11 words. A longer dwell lowers the rate in proportion.
- The packet stream toward the core has no minimum rate. A register read holds the parser until its reply has room in the record FIFO. A reply that has waited through two advances holds the next one until it is written, so the reply follows at any host rate, within the bound of ``interface.rst`` ("Register reads").
- During a sweep of 64-cycle points, a host that takes a word in at least 3 of every 5 ``clk_host`` cycles can send two or three reads back to back every eight points without holding an advance. A held advance costs drift correction on two points, so a host that reads registers during a measurement should keep to that rate.
- A packet sent behind a read waits until the reply starts to be written, so an abort sent after a read can take effect a few points later.
- After any reset notice, the host resends its configuration and restarts the sweep.
- A packet cut short by a reset of either domain is lost and the next packet is taken whole, so the host resends the cut packet.
- From release 1.3, word 1 of each point record also carries the over-range bits of the four channels. The revision field of ``IDENT`` tells host software whether the block sets them. Both are defined in ``interface.rst`` ("Records toward the host" and "Registers").

Power
-----

The block takes its supplies only at its TopMetal2 straps (``flow/pdn.tcl``).
``signoff/mrx_core_diodes.toml`` has no ``[power]`` table naming feed points, so sign-off fed each supply over all of its TopMetal2 pin shapes (57 for ``VDD``, 60 for ``VSS``), and these cover every strap over its whole length.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power on the ``workload`` run at 8.51 ns, typical corner
     - 42.73 mW (clock 9.11 mW)
   * - Static drop, ``VSS``
     - 1.12 mV (0.09%)
   * - Static drop, ``VDD``
     - 1.25 mV (0.10%)
   * - Limit
     - 3% per rail

The figures hold only while the chip holds every TopMetal2 strap at the supply along its length.
A chip that feeds the straps at their ends alone adds the drop along 2.2 mm of strap, which no run has measured.
The drops of the two levels add, so the chip's own grid up to the straps has 3% less the block's figure.

Test
----

Full scan uses eight chains, traced through the final database: chains 0 to 6 on ``clk_smp`` and chain 7 on ``clk_host``, none crossing a domain, each non-inverting from ``scan_in[k]`` to ``scan_out[k]``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 and 1
     - ``clk_smp``
     - 1,028 each
   * - 2
     - ``clk_smp``
     - 1,030
   * - 3 to 6
     - ``clk_smp``
     - 1,032 each
   * - 7
     - ``clk_host``
     - 643

- In shift mode both clocks run at 20 MHz (50 ns) with ``scan_en`` and ``scan_mode`` high. The scan ports are budgeted at 10 ns in and out of that period.
- ``scan_en`` selects the scan input of every flop and opens every clock gate.
- ``scan_mode`` bypasses the reset synchronizers, so ``rst_smp_n`` and ``rst_host_n`` reach the flops directly as test inputs, and it holds the SRAMs disabled.
- Both pins are held low in functional mode.

The SRAMs are not covered by scan, and their BIST inputs are tied off inside the block, so the chip cannot run the macros' own test.
The host packets write every table, but no packet reads one back: a register read returns registers only.
No direct read-back path therefore exists.
What remains is indirect.
A plan entry appears on ``lo_tune_in`` and ``lo_tune_lo``, and the N and M of a counts entry on ``lo_ratio_n`` and ``lo_ratio_m``, when their point runs.
Settle and dwell show in the spacing of the strobes.
The correction tables and the history appear only through the magnitudes and phases of the point records, for a known signal on the ADC inputs.

Port timing
-----------

Worst slack at each group of ports in the functional mode, with the SDC's 5% OCV and uncertainty, over the three corners.
The figures are OpenSTA's on the delivered netlist, SPEF and SDC, which reproduce the sign-off run's worst setup and hold slack at every mode and corner within 1.2 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Setup slack (ns)
     - Hold slack (ns)
   * - ADC inputs
     - 3.83 ns in, from the mean arrival
     - 2.162 (slow)
     - 0.123 (fast)
   * - ``lo_lock``, ``lo_step_ack``
     - valid 7.53 ns after the pin edge at the latest, changing no earlier than 2.0 ns after it
     - 1.127 (fast)
     - 0.814 (slow)
   * - LO outputs
     - at the port 4.98 ns after the pin edge, less 0.25 ns of uncertainty
     - 2.538 (slow)
     - 0.692 (fast)
   * - Host inputs
     - 8.0 ns in, from the mean arrival
     - 6.555 (slow)
     - 0.075 (fast)
   * - Host outputs
     - 8.0 ns out, from the mean arrival
     - 10.531 (slow)
     - 0.129 (fast)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - 1.702 ns in and out, from the ``clk_smp`` mean arrival
     - 3.573 (slow)
     - 0.189 (fast)
   * - ``scan_in[7]``, ``scan_out[7]``
     - 4.0 ns in and out, from the ``clk_host`` mean arrival
     - 14.983 (slow)
     - 0.079 (fast)

The hold slack of the ADC, host and clk_host scan inputs is small at the fast corner, so data at those pins must not change before the mean clock arrival.

The LO outputs change 0.74 to 2.19 ns after the pin edge, around the synthesizer's clock edge. Their hold is checked at the pin edge, so the synthesizer may take the words one edge early, which is harmless since they are stable from one cycle before ``lo_strobe`` rises, and it takes ``lo_strobe`` through its two-flop synchronizer.

Timing models
-------------

Each model holds the functional mode at one corner, written by OpenSTA's ``write_timing_model`` from the final netlist and SPEF. It carries these arcs and pins:

- Setup and hold arcs from every synchronous input to its clock, as single values.
- Clock-to-output arcs from each clock to every output, as tables over the output load.
- Setup arcs from ``rst_smp_n`` and ``rst_host_n`` to both clocks, and no hold arcs, as the SDC takes no hold check on them.
- ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk_smp`` and ``clk_host``.
- ``VDD`` and ``VSS`` as ``pg_pin`` groups at the corner's voltage, and the outline as the cell area.

Every output is driven from a register, so no arc runs from an input to an output.
``scan_en`` and ``scan_mode`` carry no arcs, because the functional SDC holds them at 0.

Three properties of the models matter at the chip:

- The arcs count from the block's pins. The models were written without the SDC's driving cells, because ``write_timing_model`` adds a driver's delay into every arc, the clock port's into every clock-to-output and check arc. They were written at the pin slews that those drivers give instead.
- The arcs are nominal. ``write_timing_model`` sets the derates aside while it works, and it gives the late clock-to-output delay for hold as well. Against the flat timing with OCV the models are up to 0.30 ns optimistic at the ports (host input setup at the aged slow corner). Chip timing through the models must therefore keep the margins of the table above, or time the block flat from ``mrx_core.v``, the SPEF and the SDC.
- The wire of each clock root net counts twice at the chip, once in the chip driver's delay into the model's lumped pin capacitance and once inside the model. This moves the LO ports, which count from the pin edge, by 0.05 ns at the aged slow corner.

Placed in a test top with the block's budgets restated at its pins, the models meet every budget at every corner.
Their port slack agrees with the flat netlist's nominal slack within 0.003 ns for the LO, host and scan ports and 0.056 ns for the ADC ports (setup at the aged slow corner).

Kit set-up
----------

The long-life set-up is built from the installed kit at build time (``make kit``, into ``build/kit``), and ``make diodes-views`` delivers its scripts and results in ``kit/``.
It tightens the kit's views and never loosens them.

.. list-table::
   :header-rows: 1

   * - Rule
     - What changes
     - Where
   * - Aging derate of 8%
     - every ``cell_rise`` and ``cell_fall`` table of the slow 1.08 V 125 C Liberty is multiplied by 1.08: 511 tables in the 84 standard cells and two in each SRAM master; transition, constraint and power tables stay as they are, and the library is renamed to ``*_slow_1p08V_125C_aged``
     - ``kit/age_liberty.py``, checked by ``kit/check_aged.py`` against the stock view
   * - Transition and fanout limits
     - 0.9 ns on data and 0.45 ns on clock nets, against the kit's 2.507 ns default (standard cells) and 1.0 ns (SRAMs), and fanout 16, in both SDCs; no kit file changes
     - ``constraints/mrx_core_func.sdc``, ``constraints/mrx_core_shift.sdc``
   * - Clock trunk rule
     - a non-default rule of 0.40 um width and 0.42 um spacing on Metal4 and Metal5, assigned to every clock net above the final buffer level, with those two layers as the global router's clock layers; the trunks are routed first and alone on those layers and held, with the rule's spacing kept by obstructions, through every later route; no kit file changes
     - ``flow/clock_ndr.tcl``, ``flow/global_route_setup.tcl``, ``flow/route_trunks.tcl``, ``flow/trunk_hold.py``

A new kit release is taken up by ``make kit``, which rebuilds the aged views from the stock ones, and then by ``make signoff``.
The fast and typical corners use the kit's views unchanged.

Clock-trunk report
------------------

``make clock-trunks`` writes the per-net report of the final layout, and ``make diodes-checks`` runs it on the release 1.6 layout into ``build/backend/reports/ihp-sg13g2/mrx_core/diodes/6_clock_trunks.rpt``. The report lists every trunk net with its rule, its wire length on each layer, its narrowest width on each layer and its pin-access pieces, and one line for each piece of Metal2 or Metal3 wire that lies more than 2 um from a pin of the net.
On the release 1.6 layout the report reads 498 trunk nets and no failure, as on releases 1.2 to 1.5, since no ECO changed a trunk net:

::

   Clock trunk nets of build/backend/results/ihp-sg13g2/mrx_core/diodes/6_final.odb
   498 trunk nets and 1521 leaf nets below clock ports clk_smp clk_host
   ...
   498 clock trunk nets, 0 failures

Every trunk net lies on Metal4 and Metal5 at 0.40 um beyond its pin access. Release 1.0's tree missed the rule on 376 of 656 nets.

Metal density
-------------

``make metal-density`` measures Metal1 to Metal5 on the final GDS over the die and over the kit's 800 um windows (``scripts/metal_density.py``). On release 1.6, without metal fill:

.. list-table::
   :header-rows: 1

   * - Layer
     - Die (%)
     - Window min to max (%)
     - Kit rule
   * - Metal1
     - 27.92
     - 24.34 to 31.09
     - M1.j at least 35, M1.k at most 60 over the die; M1Fil.h at least 25, M1Fil.k at most 75 per window
   * - Metal2
     - 15.87
     - 10.73 to 21.75
     - M2.j/M2.k 35 to 60; M2Fil.h/M2Fil.k 25 to 75
   * - Metal3
     - 19.57
     - 14.45 to 25.86
     - M3.j/M3.k 35 to 60; M3Fil.h/M3Fil.k 25 to 75
   * - Metal4
     - 15.96
     - 7.48 to 24.05
     - M4.j/M4.k 35 to 60; M4Fil.h/M4Fil.k 25 to 75
   * - Metal5
     - 9.49
     - 5.05 to 14.44
     - M5.j/M5.k 35 to 60; M5Fil.h/M5Fil.k 25 to 75

Every layer is below the die minimum, and most windows below the window minimum, so the chip's fill must cover the block.

Antennas
--------

Every net that joins an SRAM pin carries a diode near that pin's gate: one beside each driven SRAM input and one beside each gate that an SRAM output drives (827 ``sg13g2_antennanp``, ``doc/plan.rst``, "Release 1.6 ECO"); each tied SRAM input has a tie cell of its own within 55 um of the pin.
Sign-off's ``antenna`` check (``check_antennas`` on the routed wires) and the own strict check on the GDS, which reads the SRAMs' own metal and gates and counts a diode or drain only from the layer that joins it, both find no violation on release 1.6 (``runs/release_1_6.rst``).
The chip's wires into the block's pins are the chip's to protect. ``mrx_core.lef`` carries no antenna areas on its pins, so the chip router's antenna check sees neither the gates behind the block's inputs nor the drivers behind its outputs: a diode beside each of the block's inputs and beside each chip gate that the block drives does for the chip what the diodes above do for the SRAMs, and the strict deck on the chip's GDS, with the block's GDS merged, shows what remains.

Known limits
------------

- The block carries no metal fill; its densities are in the table above. The platform's fill rules reach only 22.8% to 31.1% on Metal1 to Metal5 (measured on an earlier layout).
- The models carry no OCV and no slew dependence of their checks, as described above.
- The LEF obstructs Metal1 to Metal5 over the whole block, so the chip cannot route those layers across it.
- The IR figure assumes every TopMetal2 strap held at the supply along its length.
- No path reads the SRAM tables back, and their BIST is not reachable from the chip.
