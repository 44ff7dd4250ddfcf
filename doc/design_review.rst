Design review
=============

The plan was reviewed before design work by engineers who had no part in it, working from the requirements and the plan alone.
Each finding below was shown with a failing case.
Serious findings are each covered by a testbench run or a flow run, named in the last column.
Testbench runs are named by their ``+test`` argument in ``design.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - An advance after the dump cycle makes a 64-cycle point take 65 cycles, 1.808 M points/s against 1.84 M.
     - serious
     - The advance is the first settle cycle, and the next advance is cycle ``settle + dwell``.
     - Run ``workload``: every strobe interval exactly 64 and ``FIGURE point_cycles`` 64, held by the goal ``bench_point_cycles``.
   * - R2
     - Pipeline latency shifts the integration window, so the first L + 2 products of a point pair the new phase with old samples.
     - serious
     - Clear, integrate and dump strobes are delayed by L + 3 in one shared pipeline.
     - Runs ``workload`` and ``tables``: a different tone in every point, every record equal to the reference model's.
   * - R3
     - Minimum delays of 0 at our root ignore the synthesizer's clock at root + 2.0 ns, and a true hold check there cannot close.
     - serious
     - Virtual clock ``clk_lo`` with 2.0 ns source latency; the output hold is taken at our root edge because the words are stable from one cycle before ``lo_strobe`` to the next advance.
     - Bench assertion of word stability around every strobe; sign-off port budgets and hold at both corners (next stage of work).
   * - R4
     - The LO budget read as 5.53 ns from our own clock.
     - none
     - Not a fault: the budget is referenced to the synthesizer's clock, and 7.53 and 3.53 ns at our root restate it.
     - Sign-off port budget on ``lo_*``.
   * - R5
     - A reset of one domain in mid-packet lets the parser take a payload word as a header, and records can be cut.
     - serious
     - Headers carry sync, length and a CRC-8; the parser hunts for a valid header; records are written whole; a reset notice is the first record after either reset.
     - Runs ``resets`` and ``packets``.
   * - R6
     - An asynchronous reset 0.3 ns before ``A_CLK`` clears ``A_MEN`` inside its setup window and can corrupt a word.
     - serious
     - The clk_smp domain's reset is asserted and released synchronously, so no SRAM input changes near its clock edge.
     - Run ``resets``: a clk_smp reset during table writes, then every table read back through records.
   * - R7
     - A full-scale vector normalized to the full 26 bits overflows in the rotation.
     - serious
     - Normalization leaves two guard bits.
     - Run ``cordic``: full-scale and on-axis vectors in every octant against the model.
   * - R8
     - The history holds power-up or another plan's phases after reset, a plan load or an aborted sweep.
     - serious
     - History-valid state, with ``NO_DRIFT`` on every record while it is clear.
     - Run ``history``.
   * - R9
     - A correction write during a point's dwell is seen by that point's read, against the claim that it is not.
     - minor
     - Outcome by arrival order at the SRAM; the read cycle of each table is specified.
     - Run ``collisions``.
   * - R10
     - A Gray-pointer bound of 8.51 ns lets two pointer changes arrive out of order with launch skew.
     - minor
     - Crossings bounded at 4.0 ns.
     - Sign-off ``constrained`` and ``crossings``.
   * - R11
     - Drift extrapolated across a held advance overshoots.
     - minor
     - ``HELD`` on the first point after a hold, and no extrapolation across it.
     - Run ``backpressure``.
   * - R12
     - Path limits stated without a corner, and a one-stage multiply too slow at the aged slow corner.
     - minor
     - Every judgement at the aged slow corner; both multipliers in two stages.
     - First synthesis and placement timing at the aged slow corner in ``runs/``.
   * - R13
     - The CORDIC size range was misstated.
     - minor
     - Corrected; the chosen count's resolution is given in ``plan.rst``.
     - Cell count of the first synthesis in ``runs/``.
   * - R14
     - LO registers in the north-east corner are the farthest sinks from a west root.
     - minor
     - LO registers on the balanced tree at or before the mean; the clock pin moves to the south edge if insertion exceeds 2.5 ns.
     - First clock-tree run (next stage of work).
   * - R15
     - The record size was unstated, yet two records must fit the 32-word FIFO.
     - minor
     - Records are 11 words.
     - Run ``workload``: no ``HELD`` with ``host_tx_ready`` high.

Second review
-------------

A second reading of the plan found six more cases.
Each held for the plan as first written, and each was settled in the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A plan write at point 300 clears history validity, yet the sweep then completes and sets it, although entry 10 was measured with the old words. A correction-3 write between sweeps does the same without clearing it.
     - serious
     - Correction-3 writes clear the state too, and a sweep sets it only if no plan, counts, correction-3 or ``LAST_POINT`` write came after its first table read. Overlapping sweeps in continuous mode are each tracked.
     - Run ``history``: plan write mid-sweep, correction-3 and correction-0 writes, continuous sweeps.
   * - S2
     - A clk_smp reset after the host has taken 4 words of a record leaves it misaligned, so the reset notice is read as the old record's fifth word.
     - serious
     - The clk_host side counts record words under its own reset only, and completes a cut record with zero words before the notice.
     - Run ``resets``: clk_smp reset in mid-record, then the notice at a record boundary.
   * - S3
     - A one-cycle ``lo_strobe`` that changes on the synthesizer's sampling edge can be missed, and the LO keeps the old frequency.
     - serious
     - ``lo_strobe`` is high for four cycles, and the integration notes require a two-flop synchronizer and edge detection in the synthesizer.
     - Bench check that the strobe is high for exactly four cycles and the words are stable around it.
   * - S4
     - A reset asserted asynchronously 0.2 ns before the SRAM clock clears the parser's address and data registers while the enable is still high.
     - serious
     - The whole clk_smp domain enters reset synchronously, at the eighth edge after ``rst_smp_n`` falls, so every SRAM input changes only after a clock edge.
     - Run ``resets``: clk_smp reset during table writes, then a sweep over the tables.
   * - S5
     - A clk_host reset clears the result FIFO's clk_smp pointer in mid-cycle under the running sequencer.
     - serious
     - Each FIFO half takes the other domain's reset through a synchronizer on both edges, and the clk_host half stays in reset until the clk_smp half is out.
     - Run ``resets``: clk_host reset in mid-record while the sweep runs, records checked against the model.
   * - S6
     - An acknowledge 87 cycles after its strobe, at settle 20 and dwell 64, lands in the next point's settle and is taken as that point's, so no later record is flagged.
     - serious
     - Strobes less acknowledges are counted across points, and a point is acknowledged only when the count is zero in its first dwell cycle.
     - Run ``lo_status``: every acknowledge 87 cycles late, every record flagged ``STEP_LATE``.

Clock structure review
----------------------

From release 1.1 the clock trees are built by script, which changes the clock architecture, so the new structure was reviewed in the same way.
A first reading of the plan's structure found four cases, C1 to C4, which were settled in the plan before the script was written.
A second reading of the rewritten section, from the requirements and the plan alone, found the cases K1 onward.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - About 100 trunk nets reach at most 800 load pins at the fanout limit of 8, so about 700 final cells and 5,600 of the 7,837 registers. The tree builder would add the missing cluster level with default-rule nets outside the first route, as in release 1.0.
     - serious
     - The script builds every level above the final buffers, gates and their buffers included, all with the trunk rule and in the first route. The tree builder is not used.
     - Clock structure report and trunk report of the release layout (``runs/release_1_1.rst``): every net above the finals carries the rule and lies on Metal4 and Metal5, with the net count against the plan.
   * - C2
     - Rib drivers in series every 180 um put the farthest cluster five or six stages deeper than the first, 0.70 to 0.87 ns of skew before OCV, and gates fed from a rib add 0.31 ns.
     - serious
     - One rib net from each rib driver carries all its cluster drivers. Gates sit at the depth that keeps their registers level with the free ones. The LO registers have their own shorter branch.
     - Clock report at global route (``runs/clock_structure.rst``) and on the release layout: skew, insertion delay, LO registers against the mean.
   * - C3
     - No rib reaches the correction channel (y 203 to 325 um), which holds the four correction clock pins and 256 capture registers. Nearest-driver assignment feeds the CORR2 clock pin across its macro, a 1,130 um default-rule route with about 0.6 ns of transition.
     - serious
     - A channel branch runs from the root down the gap between the correction columns on Metal4 and along the channel on Metal5, at tap depth. Sinks go to ribs by routable distance.
     - Clock report: worst clock transition and the arrival of every SRAM clock pin. Trunk report on the channel branch.
   * - C4
     - The fallback's lengths are wrong for the new structure (about 3,120 um to the farthest sink from the west, 2,750 um from the south), and moving the port saves about 8 ps, since insertion follows the stage count.
     - minor
     - The port stays on the west edge, and the insertion delay is derived from the stages.
     - Clock report at the first tree of the new structure (``runs/clock_structure.rst``).
   * - K1
     - Splitting by halves with a 150 um limit can give finals with fewer than eight registers, so a rib of 300 registers and an SRAM final, or the 385-register gate, can need 9 to 14 clusters on one net.
     - serious
     - Registers are split with the first part rounded up to whole groups of eight, and only a group wider than 150 um is split again. The script stops with an error if any rib, channel rib or gate buffer would need more than eight clusters, and checks that no net of the structure drives more than eight pins.
     - Clock structure report of every build (``4_clock_structure.rpt``, largest fanout 8), and sign-off's fanout check on the release layout (``runs/release_1_1.rst``).
   * - K2
     - The finals have their inputs on trunk nets, but only the cells above them were fixed. A later legalization that moves a final by one site leaves the held via stack off its pin, an open trunk or a reroute.
     - serious
     - Every cell of the structure, finals and gates included, is fixed once it is legalized. The ECO also marks every cell on a trunk net as untouchable and stops if a trunk net's pins change.
     - Sign-off's routing and LVS checks on the release layout, and the ECO's stop on a changed trunk net (``flow/eco.tcl``).
   * - K3
     - The kit's gate ``sg13g2_slgcp_1`` is a latch with a setup check, so a trunk test that asks OpenSTA for registers would count its clock pin as a sink, and the nets that feed gates would lose the rule without warning.
     - serious
     - ``flow/clock_ndr.tcl`` and the trunk report class sinks by master (flops and macros), never by a register query, so the gates' input nets are trunks.
     - The rule's net count in the clock step's log equals the trunk report's count of trunk nets on the release layout (``runs/release_1_1.rst``).
   * - K4
     - Gate loads that join a level-3 net on the centre line stretch it by up to 1,300 um and delay both of its taps, the LO cluster among them, by about 0.13 ns, for 0.66 ns of skew with OCV.
     - minor
     - A gate load joins a centre-line net only within 600 um, and otherwise goes on a level-3 gate buffer of its own. Every gate load on gate buffers, as the case asks, was run and gave more skew (0.498 against 0.457 ns at global route), because the lighter centre-line nets then hurried the short south ribs, so it was not kept.
     - Clock report at global route (``runs/clock_structure.rst``, third and fourth versions) and on the release layout.
   * - K5
     - A larger gate is clocked at about 0.67 ns and its enable's launching registers at 1.50 ns, so an enable built to the full 6.5 ns stage budget misses by about 0.1 ns.
     - minor
     - The plan states the early gate clock. Timing repair after the tree and sign-off's setup check both time every gate's enable pin, so no separate budget is set.
     - Setup at the aged slow corner in sign-off's ``slack`` check on the release layout.
   * - K6
     - The plan gave only the setup multicycle of the two-cycle SRAM read, which would leave an 8.51 ns hold requirement on the capture registers.
     - minor
     - The SDC already holds both (``set_multicycle_path -setup 2`` and ``-hold 1`` from the SRAM clocks), and the plan now says so.
     - Hold at the fast corner in sign-off's ``slack`` check.

The second reading also worked through, without finding a fault, the stage chain against the aged slow Liberty (about 1.5 ns, every transition under 0.17 ns), the loads and wire RC of each stage, the fanout of every level, the ribs' reach and the centre line against the floorplan, the channel branch, the depth of free and gated registers, the LO registers' window (0.23 to 0.30 ns before the mean), the clk_host tree, the trunk rule and the obstructions' margin against the LEF, the insertion delay, scan shift and the switched clock capacitance.
It did not check fast-corner arrivals or hold, the SRAM clock pins' capacitance, or the register count of each rib, since those need files beyond the requirements, the plan and the standard-cell Liberty.

Reset distribution review
-------------------------

From release 1.2 each domain's reset is carried by a designed tree and the launchers are clocked at the common level, which changes the reset architecture, so the change was reviewed in the same way.
A first reading of the plan's new section found D1 to D3, which were settled in the plan before the tree was built.
A second reading of the written section, from the requirements and the plan alone, found the cases E1 onward.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - A fallback that copies the synchronizer's last stage onto the strips samples a stage that can be metastable. When ``rst_smp_n`` rises inside the first stage's recovery window, near copies can see the settled level at one edge and far copies, two buffer levels away, at the next, or two copies can read one metastable level differently, so the domain leaves reset over two cycles. Simulation and equivalence cannot show it.
     - serious (fallback only)
     - If the fallback is taken, the synchronizer stays whole and the copies are one plain stage after its settled output, each with its own scan bypass, all released one cycle later, and the specification states the new release cycle.
     - The fallback was not taken: the designed tree gives +4.86 ns of recovery at global route with the launchers at the common level (``runs/reset_tree.rst``). The crossing check on both reset ports stays in sign-off's ``crossings``.
   * - D2
     - Read as adding a level, grouping gated registers like free ones puts a gated register ten stages from the port against eight for a free one, about 0.45 ns later, and skew near 0.9 ns.
     - serious
     - Grouping changes which registers share a final, never the depth. Every register keeps its release 1.1 stage count, and a gate branch needs no level that a free branch lacks.
     - Clock report at the clock tree and on the release layout: the stage count from the port to every sink by class (every clk_smp sink eight, the LO registers seven, every clk_host sink five), and the arrival of gated against free registers (``runs/reset_tree.rst``, ``runs/release_1_2.rst``).
   * - D3
     - The skew saving compared 0.455 ns at global route with 0.580 ns at sign-off. The gap mixes the early launchers with extraction, so skew may not fall as far as planned and leaves no margin for D2.
     - minor
     - The release 1.1 layout's skew with the two launchers left out is the baseline, and release 1.2's margin is taken from it.
     - Clock report on the release 1.1 layout with and without the launchers (0.561 and 0.446 ns, ``runs/reset_tree.rst``), and on release 1.2.
   * - E1
     - The removal budget left out the skew and the hold uncertainty, and the shortest reset paths are the local trees behind a cross-domain synchronizer (about 0.35 ns at the fast corner). Since the trees are do-not-touch, a removal miss found later has no repair.
     - serious
     - The plan gives removal per path with the uncertainty and the skew share. The reset report times recovery and removal of both domains at both corners at the clock tree, at global route and on the release layout, and fails on a negative slack.
     - Reset report at global route (removal +0.640 ns clk_smp, +0.348 ns clk_host at the fast corner, ``runs/reset_tree.rst``) and on the release layout in both modes; sign-off's ``slack`` at the fast corner (``runs/release_1_2.rst``).
   * - E2
     - Read as taking the host side's copy of the clk_smp reset from the tree's root, the host stream would stop only after the core has started to clear.
     - none
     - Not a fault: each cross-domain synchronizer takes its reset port directly, so the host side sees ``rst_smp_n`` through two ``clk_host`` stages from the port, ahead of the core's eight. Only the FIFO half's out-of-reset flag is taken from a tree. The plan now says so.
     - Run ``resets`` (each reset alone in mid-traffic, with an access in the first cycle after it).
   * - E3
     - A FIFO half's pointers can jump while the other half still runs. With ``rst_host_n`` alone, the host half clears its write pointer asynchronously, and the clk_smp half may read a multi-bit change of the Gray pointer through its synchronizer before its own reset arrives two ``clk_smp`` edges later.
     - serious
     - No change needed for this case: the FIFO registers the synchronized write pointer once more, so the read half can act on a cleared pointer no earlier than the fourth ``clk_smp`` edge, while its reset arrives at the second. The case of ``rst_smp_n`` alone, below, is mended in release 1.4, where the clk_smp halves enter reset at the third stage of the synchronizer.
     - A port-level simulation sweep outside the bench, since its twelve runs are at their limit: ``rst_host_n`` alone with the receive FIFO empty at pointers 5, 11 and 21 and in mid-traffic, a 20 ns ``rst_host_n`` pulse, and ``rst_smp_n`` alone with the transmit FIFO holding words, each at 580 reset phases against both clocks, with and without a model of late synchronizer capture. No port showed a stale word. The sweep did find that on ``rst_smp_n`` alone one or two stale receive-FIFO words reach the parser in the last cycles before the clk_smp domain enters reset, with no effect at a port. Release 1.4 mends it (case ``resets_in_record_write`` of run ``resets``).
   * - E4
     - Read as bypassing only the two domain synchronizers in shift, a value shifted through a cross-domain synchronizer could drive a FIFO half's reset and clear the chain through it.
     - none
     - Not a fault: all four reset synchronizers have the bypass, and the clk_host FIFO half's reset leaves out the synchronized flag in shift. The plan now says so.
     - Own check ``scan-shift`` on the release layout (every chain flushed), and sign-off's ``crossings``.
   * - E5
     - The assertion edge is not timed, because the timing graph has no arcs through a register's clear, so the claim that SRAM inputs change only just after an edge rests on the tree's delays.
     - minor
     - The plan states the assertion budget: registers clear 0.7 to 2.9 ns after the launcher edge plus about 0.5 ns, far inside the SRAM paths' cycle and outside the fast tree's 0.66 ns.
     - Not timed by a tool; the budget rests on the reset report's tree delays at both corners.
   * - E6
     - The root's net also carries the logic loads, so its load and transition are not those budgeted, and a do-not-touch net cannot be repaired.
     - minor
     - The step stops if any tree cell drives more than eight pins. This design has one logic load on the root's net.
     - Reset report's transition at every reset pin; sign-off's ``electrical`` on every net of the release layout.
   * - E7
     - The rule takes the buffers out of every net with more than eight reset pins, but only three nets had a builder named.
     - minor
     - Every qualifying net other than the domain net gets a local tree, and the plan says so.
     - Reset report: depth of every reset net, which fails on a net whose pins lie at differing depths, seen on the placed database.
   * - E8
     - An ECO that adds reset registers has no rule for their reset pins.
     - minor
     - The ECO adds only buffers and resizes. A change that adds registers goes back through the clock-tree step.
     - None needed for this release.
   * - E9
     - The shift constraints give no minimum input delay on the reset ports, and the integration notes give no minimum reset pulse width or reset latency.
     - minor
     - Shift removal from the ports is timed by sign-off with an input delay of 0 ns, the most pessimistic. From release 1.3 the integration notes give the minimum pulse width and each domain's reset latency, with the tree delays of the reset report.
     - Sign-off's ``slack`` in shift at the fast corner; the reset report on the release layout.
   * - E10
     - Merging the groups of neighbouring ribs near the correction block's corner can put a cluster driver at the edge of its keep-out, with a net that detours or crosses the macro.
     - minor
     - Accepted. A merge only happens where a gate's buffer would need more than eight clusters, and the legalization move of every clock cell is reported.
     - Clock structure report (largest legalization move) and the trunk report on the release layout.
   * - E11
     - The tracker's capture gate keeps one buffer net that drives clusters on both sides of an SRAM.
     - minor
     - Accepted for this release. The buffer net is a trunk, routed first on Metal4 and Metal5 with the rule.
     - Clock report (latest sink and gated against free registers) and the trunk report on the release layout.

The second reading also recomputed, without finding a fault, the stage tables' sums (2.05 ns slow, 0.66 ns fast), recovery at the aged slow corner (over 4 ns of slack on the domain tree), the fanout of the trees and the ribs' capacity (9,216 places for 6,074 pins), the transition limit, the synchronizers' common release edge, the depth of gated registers under the new grouping, the crossing into clk_host against its 4.0 ns limit and the shift-mode path.
It did not check coupling between the reset nets and the clock trunks, or the fast corner's insertion delay and skew, which the plan does not give.

Over-range ECO review
---------------------

From release 1.3 the over-range bits change the function, so the change was reviewed in the same way.
A first reading of the plan's new sections found F1 to F7, which were settled in the plan before any patch was written.
A second reading of the written plan, from the requirements and the plan alone, found the cases G1 onward.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - A window cleared in the first dwell cycle of sequencer time is one sample off the integrated set. At ``settle`` = 10 a full-scale ``a1`` sample only in cycle ``settle + dwell`` of point k is in k's sums but flagged in no record, and one only in cycle ``settle`` is flagged though not integrated.
     - serious
     - The window is set by capture edges, A + ``settle`` + 1 to A + ``settle`` + ``dwell``, where the dwell samples and ``lo_lock`` are taken, and the interface states it by edges at the ports.
     - Run ``lo_status``: an 11-point sweep with one full-scale sample at each edge of the window (last settle sample, first and last dwell sample, first sample after the point) at ``settle`` 4, 1 and 0, ``settle`` 20 with full scale only in settle, ``dwell`` 2047 at ``settle`` 0, and points without full-scale samples after flagged ones. The testbench recomputes every record's bits from the edges in the interface, apart from the model, and checks both the RTL's and the model's records. Runs ``tables`` (each channel alone at 0x1FFF and at 0x2000, all four, then a point with none) and ``resets``. Model tests in ``tests/test_model.py`` fail if the window is shifted by one sample.
   * - F2
     - The tracker's flag registers are gated. A new bit on a free-running final loads every cycle while the RTL loads it once a point, so ``equiv`` fails on the clocks or passes a netlist that differs from the RTL.
     - serious
     - The patched RTL keeps each new register on its siblings' clock (``current_flags[11:8]`` on ``u_point_gate``, ``rec_flags[11:8]`` on ``u_record_gate``, the sequencer's 12 free-running with the lock monitor's enables), and the ECO script connects each to a final of that gate's branch or of the free tree.
     - ``equiv`` and ``rtl`` of ``mrx_core_overrange``, and the clock report's stage count on the ECO layout (``runs/release_1_3.rst``).
   * - F3
     - At a fanout of 8 the finals are nearly full (7,837 registers on about 980 finals), so 20 new sinks may find no final with room, and a new final would change a trunk net.
     - serious
     - ``scripts/eco_clock_inventory.tcl`` lists the load count of every final and cluster net near the new registers' siblings from the release 1.2 database. All 20 fit on existing finals eight cells from the port. The sequencer siblings' own finals are full but their neighbours have room, and the point gate and the record gate each have four free pins on a final 22 um and 47 um away respectively. No final is added and no trunk changes.
     - The inventory (``runs/release_1_3.rst``), and the clock report, trunk report and ``frozen`` (clock tree) on the ECO layout.
   * - F4
     - The start database is filled, so the first new cell has no free site, and taking out a filler breaks the goals of no cell moved and only dead gates removed.
     - serious
     - Filler cells are taken out only in windows round each new cell and repair buffer, and the frozen flow's finish step fills the windows again, so a filler that returns to its old site keeps its name. Sign-off's ``frozen`` leaves filler cells out of the comparison and of the counts, so they need no exception.
     - ``frozen`` and the ECO's goals, ``drc`` and ``lvs`` on the ECO layout.
   * - F5
     - A new reset pin on a held leaf net cannot be routed while the reset tree is held, so it stays open.
     - minor
     - The net that takes a new pin is released for the connection, held again and routed again.
     - Reset report on the ECO layout (depth, transition, recovery, removal), ``grid`` and ``lvs`` (``runs/release_1_3.rst``).
   * - F6
     - Read as the merged database's netlist, ``files.synth`` would let ``equiv`` pass a changed cone that was left out of the copy.
     - minor
     - ``files.synth`` of ``mrx_core_overrange`` is the clean synthesis of the patched RTL (``1_2_yosys.v`` of the patched build).
     - ``equiv``.
   * - F7
     - Host software cannot tell a record without the bits from one whose channels were all in range.
     - minor
     - ``IDENT`` gains a revision in bits 15:8, 0 up to release 1.2 and 1 from release 1.3.
     - Every ``IDENT`` reply in runs ``tables``, ``resets`` and ``scan_mode`` is checked for identity 0x4D52 and revision 1. Model tests.
   * - G1
     - A rib balanced at 512 registers has 64 full finals, eight full clusters and a full driver, so a new sequencer register there has no place at eight stages and a new final has no cluster net to hang on. The nearest finals with room are the LO finals, one level early (about 0.24 ns), and the north-row SRAM finals, both allowed by the rule as worded. A gate with up to eight finals has no cluster net at all, and a new final would reroute a trunk net, which the plan says the ECO never does.
     - serious
     - The ECO script takes only finals that drive register clock pins eight cells from the port, under the siblings' gate for a gated register, and never an LO or SRAM final. It stops with an error if none has room, and the plan no longer adds finals.
     - As F3.
   * - G2
     - ``smp_rst_n`` has 6,074 pins in finals of eight, so the tree is sure of only 6 free leaf pins against the 20 needed, and a rib balanced at 512 pins is full at every level. With the sequencer on such a rib a leaf with room may be far away or absent, and the plan gave no rule.
     - serious
     - The case held: no leaf within 160 um and no cluster net within 380 um had a free pin. A new register takes a leaf with room within 100 um, and otherwise the registers get new leaf buffers of eight loads at most, fed from the nearest net of the same tree one level up with room, so every pin stays seven buffers from the launcher. The ECO added three such leaves for the 20 registers. The script stops if no net has room or a new leaf's supply pin stays open.
     - As F5, with the ECO's log of each leaf (``runs/release_1_3.rst``).
   * - G3
     - The goal of 300 added cells counted something other than what the procedure adds. The packer's FIFO word register has a changed cone at bits 6 and 8 to 11, so its whole word and reply multiplexer for those bits is copied, about 100 gates of unchanged function. A structural compare of two ABC runs would also copy cones whose shared nodes gained fanout.
     - minor
     - Changed registers are found by function, not structure, in ``eco/overrange/netlist_patch.py``, and a copied net reuses any start net that computes its function. The trial found 20 new registers and 7 changed register inputs (``fifo_wr_data`` bits 6 to 11 in the packer, and ``reply_value`` bit 8 in the parser for ``IDENT``) and copies 176 gates, inside the goal with the repair buffers (246 cells added).
     - Counts of added and removed cells against the goals (``runs/release_1_3.rst``).
   * - G4
     - ``[frozen]`` named only the new registers, new finals, dead gates and window fillers, while the ECO also adds the new gates, the copied cones and repair buffers and changes clock finals, reset leaves and scan stitching. The check then fails on the first new gate, or does not check what the plan claims.
     - minor
     - ``[frozen]`` keeps placement and the clock tree, in which only removed, moved or resized start cells and new clock sinks count as changes. Its exceptions are the 20 new registers and the 24 dead cells by name, with the reason; the new gates and repair buffers are bounded by the goal on cells added, and the changed connections are proved by ``equiv``.
     - ``frozen`` and ``goals`` of ``mrx_core_overrange``.
   * - G5
     - The ECO's targets gave a skew of 0.5 ns against the specification's 0.6 ns, and the LO registers may sit up to 0.5 ns before the mean, which gives 0.56 to 0.59 ns. That meets one figure and fails the other.
     - minor
     - The specification's limit stays 0.6 ns. Release 1.3 keeps its own target of 0.5 ns in the clock report and in sign-off's ``clocks``, with the LO registers counted.
     - Clock report and sign-off's ``clocks`` on the ECO layout (``runs/release_1_3.rst``).
   * - G6
     - At ``settle`` = 0 the interface called the sample at edge S - 2 the last settle sample, but there is none. With points back to back it is point k-1's last dwell sample and sets k-1's bit through the ended flags in cycle 0 of k, so a testbench written from the text labels it wrongly.
     - minor
     - The interface names it the sample before the first dwell sample and says which point it counts for at ``settle`` = 0.
     - As F1 (``settle`` 0 points of ``lo_status``).
   * - G7
     - The clk_smp reset outcome gave no record only for a point cut short. A reset at edge A + 10 of point k+1, while k's record is in the CORDIC or tracker or waits in the FIFO under backpressure, loses k's record as well, although k was complete.
     - minor
     - The interface says that no record follows for any point whose record the host had not taken whole, that a partly taken record is completed with zero words, and that the reset notice then follows.
     - Run ``resets``.

The second reading also worked through, without finding a fault, the window at ``settle`` 0 and 10 with ``dwell`` 64 and 2047, back-to-back points at ``settle`` 0, a held advance, the last point of a sweep, continuous sweeps, an abort, each domain's reset in mid-point with an access in the first cycle after, record word 1 and ``IDENT``, the compare path (about 3.1 ns with OCV against 8.26 ns) and the reference netlist for ``equiv``.
It recomputed the register count, the 12-bit flag path, the port edges of the window, the point rate, the sums' headroom at ``dwell`` 2047, the clock and reset depths and the cost of the new function (100 to 130 gates).
It did not check the mixers' capture register and strobe delay against the window, the register counts under the two gates, the balance of the scan chains after stitching, whether the frozen synthesis output is taken before scan insertion, whether a detailed route of the new nets alone reaches every new pin under the release 1.2 metal, or whether ``make`` rebuilds the release 1.2 database exactly, since those need files beyond the requirements and the plan.

Release 1.4 review
------------------

Release 1.4 changes the drift rule, the hold rule and the reset of the clk_smp FIFO halves, so the changed plan and interface were read again from the requirements, the plan and the interface alone.
The reading found H1 to H9 and some unclear sentences, which were settled in the documents.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - The wrapped drift takes each point's drift within half a turn on its own. When the drift between sweeps ramps through half a turn inside a sweep (T/2 - 300, T/2 - 100, then T/2 + 100 wrapped to -T/2 + 100), the prediction is two turns out at the next point and one turn out after it.
     - moderate
     - Accepted. A drift of half a turn between sweeps cannot be told from one of the same size in the other direction, so the tracker's range is a drift under half a turn between sweeps, which the plan now states. Within that range the wrapped drift is exact whatever branch each sweep's unwrap took.
     - Case ``drift_across_turn`` of run ``history`` (0.49, 0.51 and 0.49 turn in three sweeps) and the model test of the wrapped drift.
   * - H2
     - A reply and an advance can take the same room in one cycle: with no point in flight and 11 words free, the reply's check and the advance pass together, and the new point's record may find no room.
     - minor
     - No fix. A record that finds no room waits in the packer until the host frees 11 words, and the next advance waits for that room too, so no record is lost. Release 1.3 had the same race between a reply and an advance.
     - Case ``replies_to_slow_host`` of run ``backpressure`` (every record of a slow host arrives) and the packer's assertion that no result arrives while one waits.
   * - H3
     - A reply that waits during a reset of the clk_host domain would hold the sweep for the whole reset.
     - minor
     - No change. While the record path is in reset the clk_smp FIFO half reads 32 free words, so a waiting reply lacks room only while two points are in flight, and then holds one advance until the older point's record comes out of the pipeline and is dropped. The interface states it. A gate of the hold by the record path's reset was tried and dropped, because it put the reset synchronizer's stage tap at the midpoint in front of the sequencer's enables and missed setup by 0.257 ns at sign-off.
     - Case ``reset_while_record_waits`` of run ``backpressure`` and the ``rst_host_n`` resets of case ``resets_in_record_write`` in run ``resets``.
   * - H4
     - The plan said that the clk_smp FIFO halves take ``rst_smp_n`` from the third stage rather than the eighth, which reads as an earlier release too, so ``host_rx_ready`` could rise while the core is in reset.
     - moderate
     - The halves enter reset at the third stage and leave it with the domain at the eighth, since their reset is the AND of both. The plan now says so, and ``u_smp_fifo_state_sync`` takes the two domain resets alone.
     - Case ``resets_in_record_write`` of run ``resets`` (``rst_smp_n`` falling 30 to 40 cycles after a strobe), the testbench's check of ``host_rx_ready`` and ``host_tx_valid`` during reset, and the reset report.
   * - H5
     - The new taps of the synchronizer would reach reset pins from synchronizer flops in ``scan_mode``, and the reset distribution did not name the new launcher.
     - moderate
     - Each tap has its own bypass mux, so in ``scan_mode`` it follows ``rst_smp_n``. The plan names ``sync_chain[2]`` as a launcher of the clk_smp FIFO halves' tree, and the reset report times its recovery and removal.
     - Scan shift check and reset report on the release 1.4 layout, run ``scan_mode``.
   * - H6
     - Register reads sent back to back while the host takes records below the record rate hold the sweep for as long as they come.
     - minor
     - Accepted and stated in the interface. A host that needs points while it reads must read slower than it takes records.
     - None.
   * - H7
     - The interface said that a reply follows once the points in flight are recorded, but with room for all it is written at once, ahead of the record of the point in flight.
     - minor
     - The interface gives the bound (at the latest once the points in flight are recorded and 11 words are free).
     - Case ``replies_to_slow_host`` of run ``backpressure``, with the bound of the interface.
   * - H8
     - ``LAST_POINT`` is taken at the advance of a sweep's last point and the next sweep's first table read is one cycle later, so a write between the two leaves the history valid for the old value.
     - minor
     - Accepted for this release. The window is one ``clk_smp`` cycle, the plan's rule for the history-valid state is unchanged, and a host that changes ``LAST_POINT`` during a continuous sweep must expect one sweep with the old value.
     - None.
   * - H9
     - The interface does not say when a reply takes its register's value, so a read of ``HELD`` that holds an advance itself may or may not count it.
     - minor
     - Accepted for this release. The parser takes the value when it decodes the read, before the reply waits, so a hold that the reply causes is not in its value. The interface now says so.
     - None.

Release 1.5 review
------------------

Release 1.5 changes the reply hold, so the changed plan, interface and integration notes were read again from the requirements and those documents alone.
The reading checked the cases with a behavioural model of the written rules, in which the record latency was swept because the plan did not give it.
It found J1 to J9 and some unclear sentences, which were settled in the documents.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - J1
     - A read sent behind another read at 1 of 20 has at least 87 words ahead of it, so its reply misses the bound counted from its arrival.
     - medium
     - The interface now says that a read behind another waits until the reply ahead starts to be written, and that its bound counts from then.
     - Run ``backpressure`` (``replies_to_slow_host``, single reads at five host rates).
   * - J2
     - Three reads back to back at 3 of 5: the third reply needs 33 words taken in 128 cycles, 30.3 M words/s against the host's 30.0, so in the model an advance is held by one cycle at a few clock phases and record latencies.
     - medium
     - Checked on the RTL, whose record latency is fixed: three reads at 3 of 5 at every offset 0 to 63 after a strobe, with the host's ready pattern started at six different phases, held no advance. The margin is thin, and the interface gives the rate as at least 3 of every 5 consecutive cycles.
     - Run ``backpressure`` (``reads_back_to_back``); the phase sweep was run once outside the bench.
   * - J3
     - The record latency was not written, and every statement about holds depends on it: with the last word 64 cycles or more after a point's end, every read would hold an advance.
     - medium
     - The plan now gives it (record at the packer in cycle 32, words in cycles 35 to 45, out of flight in cycle 46), as measured in a simulation of run ``workload`` with the packer's signals printed.
     - No run checks the cycles themselves; ``reads_back_to_back`` in run ``backpressure`` fails if the records come late enough to hold an advance.
   * - J4
     - The integration notes said that a host that keeps up with records and replies sees no held advance. At 9 of 20 with a pair of reads every 100 us, a second reply waits through about nine points, so the third advance is held.
     - medium
     - The sentence now gives the rate and spacing at which reads hold no advance.
     - None beyond J2's runs.
   * - J5
     - A new group sent as soon as the previous group's replies are taken loads a 3 of 5 host to 30.2 M words/s, above its rate, so a later advance is held.
     - medium
     - The interface now asks for groups eight point lengths apart, which the testbench uses.
     - Run ``backpressure`` (``reads_back_to_back``).
   * - J6
     - A reply that waits through a long clk_host reset misses the bound, and the plan and the interface read differently on which advance the hold returns to after the reset.
     - medium
     - The bound now excludes resets, and both documents say that the hold register is kept clear during the record path's reset, that ``reply_passed`` still counts, and that the first advance after the reset sets the hold.
     - None; the reset runs cover the record path's reset without a waiting reply.
   * - J7
     - The reading took the release 1.4 ECO's single new register as the count of new clock sinks, while "Hold" names two registers.
     - low
     - No change. ``reply_waiting`` is the register of release 1.4, and ``reply_passed`` is the one new register of release 1.5, named in the plan's "Release 1.5 ECO" and in the ``[frozen]`` table.
     - Sign-off ``frozen``.
   * - J8
     - The interface did not say that a held advance costs ``NO_DRIFT`` on two points.
     - medium
     - "Register reads" now says so.
     - Run ``backpressure`` (records of held points carry the flags the model gives).
   * - J9
     - "3 of 5" read as an average: bursty patterns of the same average (6 of 10 in one burst) hold advances in the model.
     - low
     - The interface now says at least 3 of every 5 consecutive cycles.
     - None.

The unclear sentences settled with them: the 50 crossing cycles are ``clk_smp`` cycles; the point length is the longest in the sweep; the hold ends when the reply starts to be written; a reply is written between whole records, after a waiting point record; a reply cut by a clk_host reset is written whole after the notice, and the host matches replies by register number since a repeated read can be answered twice; a packet behind a waiting read waits with it; an advance one cycle late counts as held; a point whose record is dropped leaves flight.
