Daruma-MRX receiver core
========================

``mrx_core`` is the mixer-measurement receiver of a two-port vector network analyzer.
Four 14-bit ADC channels are mixed to DC by a rational-locked NCO pair and integrated over each sweep point.
One shared CORDIC converts the eight sums to magnitude and phase, and a phase tracker applies calibration, unwraps phase across points and removes LO drift.
A sweep sequencer steps a 512-point plan, drives the LO synthesizer and parses the configuration packets that load the plan, the tables and the registers.
The block is one flat hardened level on IHP SG13G2, closed at 117.5 MHz under a long-life set-up.
Ports, packets, registers and records are specified in ``interface.rst``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Contents
   * - NCO pair
     - ``nco_pair``, ``sincos_table``
     - two 32-bit accumulators, modulo-M residue, four sin/cos generators
   * - Channel mixers
     - ``mixer_bank``, ``channel_mixer`` (x4)
     - sample delay, complex multiply, 40-bit I and Q integrate-and-dump, shared strobe delay
   * - CORDIC
     - ``cordic_vector``
     - block normalizer, ``ITERATIONS`` vectoring stages, gain correction
   * - Phase tracker
     - ``phase_tracker``
     - calibration, unwrap, drift removal, conversion phase, history access
   * - Sequencer and packet interface
     - ``sweep_sequencer``, ``packet_parser``, ``result_packer``, ``async_fifo`` (x2), ``tx_framer``
     - plan prefetch, ratio divider, point timing, LO port, packet decode, registers, records
   * - Wrappers
     - ``sram_512x64``, ``sram_512x32``, ``clock_gate``, ``sync_cell``, ``reset_sync``
     - every SRAM macro, clock gate and synchronizer

Channels are fixed by role.
Channel 0 (``a1``) and channel 1 (``b1``) mix against the input NCO, and channel 2 (``b2``) and channel 3 (``rm``) against the output NCO.

Point timing
------------

A point lasts exactly ``settle + dwell`` cycles of ``clk_smp``.
Cycle 0 of a point is its advance, cycles 0 to ``settle - 1`` are settle cycles and cycles ``settle`` to ``settle + dwell - 1`` are dwell cycles.
The next point's advance is cycle ``settle + dwell``, so a plan with ``settle`` = 0 and ``dwell`` = 64 advances every 64 cycles (1.84 M points/s).
The sequencer never stalls inside a point.

We number clock edges so that cycle n of a point begins at edge A + n, where A is the edge that begins the advance cycle.

- ``lo_tune_in``, ``lo_tune_lo``, ``lo_ratio_n`` and ``lo_ratio_m`` change at edge A + 1 and hold until the next advance.
- ``lo_strobe`` rises at edge A + 2 and falls at edge A + 6. The words are therefore stable from one cycle before the strobe rises until the next advance, and the strobe reaches the north port within three cycles of the advance (the requirement is five).
- The ADC sample for dwell sample t (t = 0 to ``dwell - 1``) is the word that is on the ADC ports in cycle ``settle + t``, so it is captured at edge A + ``settle`` + t + 1. Seen from the ports, with S the edge at which ``lo_strobe`` rises, dwell sample t is captured at edge S + ``settle`` + t - 1.
- ``lo_lock`` is sampled at the same edges as the dwell samples.

The counts word gives ``settle`` (0 to 2047) and ``dwell``.
A ``dwell`` below 64 is taken as 64, and an N or M of 0 is taken as 1.

A sweep runs from point 0 to ``LAST_POINT``.
The plan and counts entries of point k + 1 are read in cycle 1 of point k, and a sequential divider then forms the output NCO's step ``Q = floor(F * N / M) mod 2^32`` and remainder ``R = (F * N) mod M`` within 40 cycles, before the shortest point ends.
When a sweep starts, entry 0 is read and divided first, and point 0 advances once the words are ready.

Step and lock status
~~~~~~~~~~~~~~~~~~~~

The sequencer counts strobes less acknowledges.
A point's strobe counts from its advance, and each rising edge of ``lo_step_ack`` removes one (an acknowledge with no strobe outstanding is ignored).
``STEP_LATE`` is set when the count, including acknowledges sampled up to and including edge A + ``settle``, is not zero in the point's first dwell cycle.
At ``settle`` = 0 every record therefore carries ``STEP_LATE``.
Because the count is kept across points, an acknowledge that is late for point k cannot be taken for point k + 1.
The count is cleared only by reset.
``LOCK_LOST`` is set when ``lo_lock`` is sampled low for any dwell sample of the point.
The sequencer does not wait for either input.

Over-range bits
~~~~~~~~~~~~~~~

From release 1.3 each record says, for each channel, whether any of the point's dwell samples was a full-scale code (``0x1FFF`` or ``0x2000``), since such a point's magnitude and phase are wrong.
The window is set by capture edges, as for ``LOCK_LOST``: a channel's bit covers the samples captured at edges A + ``settle`` + 1 to A + ``settle`` + ``dwell``, which are exactly the samples that its sums integrate.
A counter of dwell cycles in sequencer time would be one sample off that set, since the last dwell sample is captured at the edge that ends the last dwell cycle.

The compare is made on the captured samples, the first register of the mixers' sample delay, so it sees each sample one cycle after its edge, as the lock monitor sees ``lo_lock``.
The four compares leave the mixer bank as ``full_scale[3:0]`` and the sticky bits stand beside the lock monitor and follow it step for step:

- In the first dwell cycle the sticky bits are cleared. The captured sample then is the last settle sample, which does not count.
- In every later dwell cycle each sticky bit takes its channel's compare.
- In the last dwell cycle the closing bits take the sticky bits with that cycle's compare.
- In the cycle after, which holds the last dwell sample, the ended flags take the closing bits with that cycle's compare, beside ``LOCK_LOST``.

The point's flags then travel with its index from the sequencer through the tracker to the packer, 12 bits wide from this release.
Bits 11:8 carry the channels, bit 6 ``OVERRANGE`` is their OR, formed in the packer as record word 1 is assembled, and bits 7 and 15:12 of the word stay 0.

.. list-table::
   :header-rows: 1

   * - Registers
     - Module
     - Clock
     - Loaded
   * - ``overrange_seen[3:0]``
     - ``sweep_sequencer``
     - ``clk_smp``, free-running, with the lock monitor's enables
     - cleared in the first dwell cycle, set in later dwell cycles
   * - ``closing_overrange[3:0]``
     - ``sweep_sequencer``
     - ``clk_smp``, free-running
     - in the last dwell cycle
   * - ``ended_flags[11:8]``
     - ``sweep_sequencer``
     - ``clk_smp``, free-running
     - in the cycle after the last dwell cycle, with the other ended flags
   * - ``current_flags[11:8]``
     - ``phase_tracker``
     - ``u_point_gate``, as ``current_flags[7:0]``
     - when a point enters the tracker
   * - ``rec_flags[11:8]``
     - ``phase_tracker``
     - ``u_record_gate``, as ``rec_flags[7:0]``
     - when the record is loaded

The 20 registers reset with their siblings from ``smp_rst_n``.
A reset of the clk_smp domain clears them with the rest of the pipeline, and a reset of the clk_host domain alone does not touch them.
``IDENT`` gains the revision field in bits 15:8, 1 from this release, so that host software can tell whether records carry the bits.
No port, table, packet or point timing changes, and the point rate stays one point every 64 cycles.

Hold
~~~~

The record FIFO toward the host holds 32 words, two records.
A point is in flight from its advance until its record has been written into the FIFO or dropped.
Counting the first cycle after a point's last dwell cycle as cycle 0, the record reaches the packer in cycle 32 and, with the FIFO free, its 11 words are written in cycles 35 to 45, so the point leaves flight in cycle 46. In a sweep of 64-cycle points, two points are therefore in flight in cycles 0 to 45 of every point.
The next advance is taken only when the FIFO's free space, as seen by its write side, is at least 11 words for every point in flight, and it is held otherwise.
A register reply needs 11 words for itself and 11 for every point in flight.
A reply that waits lets two advances pass, and from the cycle after the second one the next advance is held until the reply starts to be written.
Without the hold, an advance would take the room each time the host freed enough for it, and a host below the record rate would never see the reply.
Two advances are let pass because a reply sent right behind another waits while the first one's words leave the FIFO, and at most offsets of the pair an advance falls within that wait. With one pass, a host that takes a word in 3 of 5 ``clk_host`` cycles would still see held points, and with none, so would a host that takes every word.
The packer keeps two registers for this. ``reply_passed`` is set by an advance while a reply waits, and ``reply_waiting``, the hold, by an advance while ``reply_passed`` is set. Both clear in the cycle after the reply starts to be written, so the next advance can be taken from then on.
The hold is registered because it reaches every enable of the next-point words.
While the record path is in reset (``fifo_in_reset`` of the packer) the hold is kept clear, because the records produced then are dropped and take no room. An advance in that time still sets ``reply_passed``, so the first advance after the reset sets the hold again and the one after it is held.
A held advance waits between points only, so the points are not shortened.
The first point after a hold carries ``HELD``.

NCO pair
--------

At the first dwell cycle both accumulators and the residue are cleared and the point's words take effect, so every point starts from phase zero.
The input NCO's phase for dwell sample t is ``t * F mod 2^32``.
The output NCO adds Q each cycle, plus one when the residue wraps, where the residue adds R each cycle modulo M.
Its phase for dwell sample t is exactly ``floor(t * F * N / M) mod 2^32``.
Both candidate sums are formed in parallel and chosen by the residue compare, so that the one-cycle loop holds one 32-bit add and a multiplexer.

Each NCO drives a sin/cos generator, a quarter-wave table of 65 entries with linear interpolation.
For a phase p of 32 bits:

- The quadrant is ``q = p[31:30]`` and the offset ``x = p[29:0]``. When ``q`` is odd, x is replaced by its bitwise complement in 30 bits.
- The index is ``i = x[29:24]`` and the fraction ``f = x[23:14]``.
- ``v = T[i] + (((T[i+1] - T[i]) * f) >> 10)``, where ``T[k] = round(32767 * sin(pi * k / 128))`` for k = 0 to 64 (round half up).
- ``sin16(p)`` is v, negated when ``q >= 2``. ``cos16(p) = sin16(p + 2^30)``.

The outputs are 16-bit signed values of magnitude at most 32767. The truncated interpolation keeps every value within 4 LSB of ``32767 * sin``, and the complement makes the peak 32766.

Channel mixers
--------------

Each mixer integrates, over the dwell samples x(t) of its channel and the phase phi(t) of its NCO:

- ``I = sum of x(t) * cos16(phi(t))``
- ``Q = - sum of x(t) * sin16(phi(t))``

Products are exact 30-bit values and the sums are 40-bit two's complement, which holds 2047 full-scale products.
The sin/cos generator's latency L and the two multiplier stages delay each product by L + 3 cycles, so the ADC samples are delayed by L and the clear, integrate and dump strobes by L + 3 in one shared pipeline.
The dump loads the eight sums into holding registers and starts the CORDIC.

CORDIC
------

After the dump the channels enter the CORDIC on four consecutive cycles, ``a1``, ``b1``, ``b2`` and ``rm``.
For each channel's I and Q:

1. The shift s is the smaller of the two values' counts of redundant sign bits in 40 bits (the bits below bit 39 that equal bit 39, counted downward until the first that differs; 39 for 0 and -1).
2. Both values are sign-extended to 42 bits, shifted left by s, and bits 41:16 are kept as the 26-bit x0 and y0. The two guard bits hold the growth of the rotation (up to 1.647 times the square root of 2) without overflow.
3. If x0 < 0, then x = -x0, y = -y0 and z = 2^23 (half a turn); otherwise x = x0, y = y0 and z = 0. The angle z is kept modulo 2^24.
4. For i = 0 to ``ITERATIONS - 1``: if y >= 0, then x = x + (y >>> i), y = y - (x >>> i) and z = z + a(i); otherwise x = x - (y >>> i), y = y + (x >>> i) and z = z - a(i). Both updates use the values from before the step. ``a(i) = round(2^24 * atan(2^-i) / (2 * pi))``, rounded half up.
5. The mantissa is ``(x * 39797) >> 16``, 24 bits. 39797 is 2^16 times the rotation's gain correction (0.607253) for every count from 12 to 18.

The magnitude is then about ``mantissa * 2^(16 - s)`` and the phase is z, a signed fraction of a turn in 24 bits.
``ITERATIONS`` is 12 in this design, chosen at the first synthesis as the count nearest the planned size. It resolves phase to a(11) = 1304, about 7.8e-5 turn (0.028 degree).

Phase tracker
-------------

One point is in the tracker at a time.
For channel c with mantissa m, shift s and phase z, and the point's correction word (phase offset ``off`` in bits 31:0, magnitude gain ``g`` in bits 63:32, unsigned with 2^30 as 1.0):

1. The calibrated mantissa is ``(m * g) >> 30``, 26 bits, reported with s.
2. The calibrated phase is ``p = sext32(z) + off`` modulo 2^32.
3. The unwrapped phase is ``u = sext24(p[23:0])`` at the first point of a sweep, and ``u = u_prev + sext24((p - u_prev)[23:0])`` otherwise, where ``u_prev`` is the channel's unwrapped phase at the previous point and sext24 sign-extends 24 bits to 32.

The history memory holds, for every point of the last complete sweep, the ``rm`` channel's unwrapped phase.
The drift at point k is ``d = sext24((u_rm - h[k])[23:0])``, the LO drift within half a turn.
It is wrapped because each sweep's unwrap starts again at point 0, so when point 0's phase crosses half a turn between sweeps, the unwrapped phases of the new sweep lie a whole turn from the history's.
The tracker keeps the drifts of the two previous points and a count of them (0 to 2).
The count is cleared before the first point of a sweep and before a point that carries ``HELD``.
When the history is valid and the count is 2, the predicted drift is ``pred = 2 * d1 - d2``, where d1 is the latest.
Otherwise ``pred`` is 0 and the record carries ``NO_DRIFT``.
Every channel's reported phase is ``u - pred``, and the conversion phase is the ``b2`` phase less the ``rm`` phase.
The tracker then writes ``u_rm`` to ``h[k]``, shifts d into its drifts and raises the count.

History valid
~~~~~~~~~~~~~

The history-valid state is cleared by reset, by an aborted sweep, and by a write to the plan, the counts, correction table 3 or ``LAST_POINT``.
An abort clears it at once, so the records of the point that completes after it, and of the point before, may carry ``NO_DRIFT``.
When the tracker finishes the last point of a sweep, it sets the state only if no such write has occurred since that sweep's first table read (the read of entry 0).
The state is otherwise left clear.
So the history is valid only when every entry was measured with the current plan and channel 3 calibration.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Table
     - Macro
     - Word
     - Writer
     - Datapath read starts
   * - Plan
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - [31:0] F, [63:32] LO tuning word
     - parser
     - cycle 1 of point k, for entry k + 1
   * - Counts
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - [4:0] N, [9:5] M, [20:10] settle, [31:21] dwell
     - parser
     - cycle 1 of point k, for entry k + 1
   * - Correction 0 to 3
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (x4)
     - [31:0] phase offset, [63:32] magnitude gain
     - parser
     - the dump of point k, for entry k
   * - History
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - unwrapped ``rm`` phase
     - tracker
     - the dump of point k, for entry k

The macros' slow-corner access time (6.4 to 6.7 ns before aging) does not fit one 8.51 ns cycle, so every access takes two cycles.
The wrapper drives the macro from registers, enables it in the first cycle, keeps it idle in the second, and loads its capture register at the end of the second.
The read is constrained as a two-cycle multicycle path from the macro's clock to that register, and an assertion in the wrapper shows that the macro is never enabled in two consecutive cycles.
A packet write that meets a datapath read on the same macro waits for the read.
The macro's enable, write enable, address and data registers are cleared only by the synchronously asserted reset of the clk_smp domain, so a reset near a clock edge cannot cut an access short.
``A_BM`` is tied high, the BIST port is tied off, and ``A_DLY`` is tied to 1.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional period
     - Shift period
   * - clk_smp
     - ``clk_smp``
     - 8.51 ns
     - 50 ns
   * - clk_host
     - ``clk_host``
     - 20 ns
     - 50 ns

The two clocks are asynchronous.
Host data crosses in two FIFOs with Gray-coded pointers, 16 words toward the core and 32 toward the host.
Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 4.0 ns, under half the clk_smp period, so successive pointer changes cannot arrive out of order.

``rst_smp_n`` is synchronized on both edges.
The clk_smp domain enters reset at the eighth ``clk_smp`` edge after ``rst_smp_n`` falls and leaves it at the eighth edge after it rises, so every register of the domain, and every SRAM input, changes only just after a clock edge.
The eight stages (at least 59.6 ns) outlast the two ``clk_host`` stages (at most 40 ns) through which the host side sees the same reset, so the host stream has stopped before the core starts to clear.
This needs ``clk_smp`` running during reset, which the ADC clock is.
``rst_host_n`` is asserted asynchronously and released through a synchronizer.

Each FIFO half is reset by its own domain's reset and by the other domain's reset, synchronized into its own clock on both edges.
No half therefore changes state asynchronously under the logic that reads it.
A half acts on its peer's pointer three of its own edges after the pointer changes (two synchronizer stages and the registered copy), so each half must enter reset before that after its peer has cleared its pointer.
The clk_host halves enter reset at the second ``clk_host`` edge after ``rst_smp_n`` falls (20 to 40 ns, or to 60 ns when the first stage resolves late), so the clk_smp halves enter reset at the third stage of ``u_smp_reset`` (17.0 to 25.5 ns, or to 34.0 ns) rather than at the eighth, and leave it with the domain at the eighth.
Each half is then in reset before it could act on a pointer that its peer's reset has cleared.
The packer stops writing at the second stage, one edge earlier, so that no word is stored while a clk_smp half is in reset and no such word can reach a clk_host half that still runs.
After ``rst_host_n`` the clk_host halves are reset at once and the clk_smp halves at the second ``clk_smp`` edge, which is also in time.
The packer stops at that same edge, so one word may still be stored under the clk_smp half in reset. The clk_host half is in reset then and stays there until the clk_smp half has left it, and the word's slot is written again before it is read.
The clk_host half also stays in reset until it has seen, through a synchronizer, that the clk_smp half is out of reset.
``host_rx_ready`` and ``host_tx_valid`` are registers of the clk_host half, so they are low while either half is in reset and change only at ``clk_host`` edges.
The host-side framer counts the words of each record it sends, and only ``rst_host_n`` resets that count, so a record cut short by a clk_smp reset is completed with zero words.

The modes are ``func`` and ``shift``.
Full scan uses eight chains, seven on clk_smp and one on clk_host, with no chain crossing a domain.
``scan_en`` is the shift enable and the clock gates' test enable.
``scan_mode`` bypasses the reset synchronizers and holds the SRAMs disabled.
Clock gates (``sg13g2_slgcp_1`` behind ``clock_gate``) are placed on the CORDIC and tracker stages, the dump registers, the FIFO words and the configuration registers.

Floorplan
---------

The outline is a 3:2 rectangle whose core gives 52% utilization at the floorplan, counting synthesized standard cells (buffers that ABC inserts left out) and the seven macros over the core.
With ``ITERATIONS`` = 12 the first synthesis gives 0.808 mm2 of cells and the macros take 0.910 mm2 (five 784.48 x 191.34 um and two 416.64 x 191.34 um), so the core is (0.808 + 0.910) / 0.52 = 3.30 mm2.
At 3:2 that is 2226.24 x 1481.76 um on the site and row grid, and the die adds 10.08 um (21 sites) and 11.34 um (3 rows) on each side, 2246.40 x 1504.44 um.
``flow/floorplan.py`` derives these figures from the synthesis report, and ``FLOORPLAN_ARGS = --core W H`` fixes them at RTL freeze.

::

                  north: lo_*
     +--------------------------------------------------------------+
     | PLAN R0        | COUNTS R0 | HISTORY R0 | LO registers        |
     |  pins down     |           |            | sequencer           |
     | adc_*   mixers          CORDIC        tracker     FIFOs        | host_*
     | clk_smp                                           parser       | clk_host
     |          +--------------------+--------------------+          |
     |          | CORR2 R0           | CORR3 R0           | FIFOs    |
     |          |===== capture registers, 120 um =========|          |
     |          | CORR1 MX           | CORR0 MX           |          |
     +--------------------------------------------------------------+
                  south: scan_*, rst_smp_n

- Data flows west to east. The ADC bus and ``clk_smp`` enter on the west edge, the mixers and NCOs sit behind them, the CORDIC is in the centre, and the tracker, packet interface and FIFOs lie toward the east edge where the host stream leaves.
- The plan, counts and history SRAMs form the north row, in R0 with their pins facing south, 60 um apart.
- The LO registers are placed and fixed in the north-east corner, beyond the north row, close to the ``lo_*`` pins.
- The four correction SRAMs form two facing rows in the south, centred, with a 120 um channel between their pin edges for the capture registers. The upper row is R0 and the lower row MX.
- Every macro keeps a 20 um halo. Pinless channels between macros (60 um) get soft placement blockages.
- No cell row crosses a macro. Rows are split 2 um from each macro's edge, so that no Metal1 rail runs over an SRAM.
- Signals route on Metal1 to Metal5. The macros block Metal1 to Metal4, so only Metal5 crosses them.

Clock structure
---------------

Both clock trees are built by ``flow/clock_tree.tcl`` in place of the tree builder.
The script finds the core, the centre line, the SRAM rows and the channel by query, places every cell of the tree, assigns every sink, and then fixes every cell of the structure, the finals included, since each has a pin on a trunk net.
All sinks of a clock sit at the same depth, except the LO registers, which are one level early by design, and every net above the final buffers is a trunk net.
A net is named below by the level of the cell that drives it.
The Liberty's fanout limit of 8 binds every clock net, so no net of the structure drives more than eight pins.
The targets are an insertion delay of at most 2.7 ns and a skew of at most 0.6 ns at the aged slow corner, with the SRAM clock pins counted as sinks, and the LO registers at or up to 0.5 ns before the mean arrival.

clk_smp levels
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Place
     - Drives
   * - 0
     - port buffer (buf_16)
     - at the west port, on the centre line (y 752.2 um)
     - the feeder, 1,113 um on Metal5 to the midpoint
   * - 1
     - root (buf_16)
     - midpoint of the centre line (x 1,123.2 um)
     - the two level-1 buffers 556 um either side, and the channel branch
   * - 2
     - level-1 buffers, channel level-1 buffer
     - quarter points of the centre line; beside the root
     - the level-2 buffers 278 um either side; the Metal4 run down the gap between the correction columns
   * - 3
     - level-2 buffers, channel level-2 buffer
     - eighth points of the centre line; foot of the gap, in the channel
     - two taps each, and up to six gate loads; the two channel taps along the channel on Metal5
   * - 4
     - taps (8 + 2)
     - middles of eight equal strips of the core, on the centre line; middles of the channel's halves
     - the tap's two rib drivers (one for a channel tap), and the LO clusters
   * - 5
     - rib drivers
     - beside their tap
     - one rib net each, with up to eight cluster drivers on it
   * - 6
     - cluster drivers
     - on the rib, at the centre of their finals
     - up to eight finals
   * - 7
     - final buffers
     - centre of their registers
     - up to eight registers, or one SRAM clock pin

A north rib runs from the centre line to the nearest macro keep-out above its tap (y 1,280 um under the north SRAMs, 528 um) or to the core's edge, and a south rib likewise down to the correction SRAMs (y 536 um) or the core's edge (741 um, the longest). The stage table takes a rib of middle length. The channel ribs are about 800 um long.
Ribs therefore run only over cells, and none crosses a macro.
The channel between the correction rows (y 203 to 325 um) holds the four correction clock pins and their capture registers, and no rib from the centre line reaches it without crossing a macro.
A channel branch leaves the root and runs down the 60 um gap between the correction columns on Metal4 (level 2), then along the channel on Metal5 (level 3) to a tap at the middle of each half (level 4).
Each channel tap drives one rib along its half of the channel.

Each free register goes to the rib that it reaches by the shortest route at right angles to the rib, or past the rib's end along it, where no leg crosses a macro keep-out.
So no sink is fed across a macro.
A rib carries at most eight clusters of eight finals.
The script balances the ribs at 512 registers each, an SRAM final counting as eight, by moving the loads that lose least to their next rib, and it stops with an error if a rib, a channel rib or a gate's buffer would still need more than eight clusters, since the 150 um limit below can leave finals with fewer than eight registers.
On each rib the registers are split at the median of their longer extent, with the first part rounded up to whole groups of eight, so that n registers give ceil(n/8) groups. A group that spans more than 150 um of half perimeter is split again. Each group gets a final buffer at its centre.
The finals are split the same way into clusters of at most eight, whose driver stands on the rib at the cluster's centre.
Each SRAM clock pin has a final buffer of its own just outside the halo in front of the pin.

Clock gates
~~~~~~~~~~~

The 67 clk_smp gates gate 9 to 385 registers each, spread over up to 790 by 340 um, so a gate cannot drive its registers or their finals itself.
``sg13g2_slgcp_1`` is the kit's only gate with a test enable, and its output takes about 6.5 ns per pF at the aged slow corner.
A gate stays where placement put it, among its registers and near its enable logic, and drives one buffer beside it (level +1).
Its registers get finals of their own as above.
A gate with up to eight finals feeds them from that buffer, and the gate sits at level 5, on a gate tap (level 4) that gathers up to eight such gates.
A larger gate feeds its finals through clusters (level 6), and the gate sits at level 4.
A gate's registers are grouped into finals, and its finals into clusters, by the rib that they reach, as the free registers are, so no cluster of a gate whose registers lie on both sides of an SRAM, such as the tracker's capture gate, is fed across it.
Where that grouping would give a gate's buffer more than eight clusters, the groups of neighbouring ribs along the centre line are merged, first where a merge saves a cluster, since such ribs meet on the centre line without crossing a macro.
The grouping changes which registers share a final, never the depth, and a cell whose centre falls inside a macro keep-out moves to the nearest edge of the keep-out.
Gate taps gather small gates by rib in the same way.
Gate taps and larger gates join the nearest level-3 net with room within 600 um (the output of a level-2 buffer, which already carries two taps).
The rest are grouped by eights behind level-3 gate buffers at their centres, which join the nearest level-2 net (the output of a level-1 buffer or of the channel's level-1 buffer) with room.
The gates are clocked about 0.8 ns before their registers, which takes that much from the enable paths. Timing repair after the tree sees it, and sign-off's setup check covers every gate's enable pin.
A gated register is thus eight levels from the port, as a free one is.

LO registers
~~~~~~~~~~~~

The 77 registers at the LO ports are fixed in the north-east corner at floorplan.
Their finals are one level early (level 6), under cluster drivers at level 5 that hang on the tap nearest them.
The saved stage, the rib driver's 0.24 ns, keeps them before the mean arrival, which sets the LO port budget.
The two registers that capture ``lo_lock`` and ``lo_step_ack`` stand with them and share their level.
Every other clk_smp register, the reset launchers included, is eight levels from the port.

clk_host
~~~~~~~~

clk_host clocks the host halves of both FIFOs, the receive port and the transmit framer at the east edge, 131 free registers and 16 gates of 32 registers.
Its port buffer (level 0) sits at the east port and drives host taps (level 1) at the centres of up to eight loads.
The taps feed the 16 gates and one host rib driver (level 2).
The host rib feeds clusters (level 3) and finals (level 4), and each gate feeds its buffer (level 3) and its finals (level 4).
The host FIFO words are spread over the whole FIFO, so their finals may span up to 400 um.
Every clk_host register is five levels from the port.

Stage delays
~~~~~~~~~~~~

Delays below are read from the aged slow Liberty's tables (rise, input slew from the stage before) at the loads given.
Wire capacitance is the platform's per-micron figure times the 1.12 of maximum RC, 0.096 fF/um on Metal5 and 0.186 fF/um on Metal4 for trunk nets and 0.19 fF/um for leaf nets.
The trunk rule's double width halves the resistance to about 0.33 ohm/um on Metal4 and Metal5, so the wire's own delay is under 30 ps on the longest net, the feeder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Wire
     - Load
     - Delay
     - Transition
     - Arrival
   * - port buffer
     - buf_16
     - 1,113 um
     - 123 fF
     - 0.18 ns
     - 0.07 ns
     - 0.18 ns
   * - root
     - buf_16
     - 1,113 um
     - 155 fF
     - 0.20 ns
     - 0.08 ns
     - 0.38 ns
   * - level 1
     - buf_16
     - 556 um
     - 85 fF
     - 0.16 ns
     - 0.06 ns
     - 0.54 ns
   * - level 2
     - buf_16
     - 578 um
     - 149 fF
     - 0.17 ns
     - 0.08 ns
     - 0.71 ns
   * - tap
     - buf_16
     - 40 um
     - 47 fF
     - 0.14 ns
     - 0.04 ns
     - 0.86 ns
   * - rib driver
     - buf_8
     - 678 um
     - 190 fF
     - 0.24 ns
     - 0.16 ns
     - 1.10 ns
   * - cluster driver
     - buf_8
     - 400 um
     - 102 fF
     - 0.24 ns
     - 0.10 ns
     - 1.34 ns
   * - final
     - buf_4
     - 80 um
     - 37 fF
     - 0.22 ns
     - 0.09 ns
     - 1.56 ns

A larger gate's branch leaves a level-3 gate buffer at about 0.71 ns and passes the gate (0.24 ns into its buffer's 17 fF), the gate's buffer (buf_16, 900 um and six clusters, 215 fF, 0.25 ns), a cluster driver and a final, which gives about 1.63 to 1.66 ns. The largest gate, 385 registers, needs at least seven clusters.
The rib driver is a buf_8 for that reason: a buf_16 there would put the free registers 0.06 ns earlier and the gated ones 0.13 ns after them.

The insertion delay is set by the eight stages, about 1.6 ns at the aged slow corner against 2.7 ns, so the port stays on the west edge.
The farthest sink lies about 3,100 um of clock wire from the port, which adds only wire delay.
Every clock pin sees well under 0.45 ns of transition, and a final that spans more than 80 um gets a buf_8 and a cluster over 400 um a buf_16, which keeps that true on the widest groups.
The spread of arrivals comes mostly from the lengths and loads of final and cluster nets and from the LO registers' early stage.

Trunk nets and routing
~~~~~~~~~~~~~~~~~~~~~~

Every clock net above the final level carries the rule ``clock_trunk``, double width (0.40 um) and double spacing (0.42 um) on Metal4 and Metal5, and leaf nets use the default rule.
``flow/clock_ndr.tcl`` assigns it to each clock net that reaches no register or SRAM clock pin, which includes the two port nets and each gate's net to its buffer.
Both clock ports sit on Metal5, so that the trunk route reaches them within its layers.
The trunk nets are detailed-routed first and alone on Metal4 and Metal5, and reach their Metal1 pins through via stacks at the pin.
A net whose pins are a few microns apart, such as a gate and its buffer, rises to Metal4 all the same.
They are then held as fixed metal through the signal route and through every route of the ECO, with routing obstructions on Metal4 and Metal5 that extend each trunk shape by 0.21 um, the spacing that the rule adds to the default.
After each route they are released as ordinary routed nets with their rule, so that extraction and sign-off see them.
The ECO never resizes, buffers or reroutes a trunk net, and its hold repair stays on data pins.

Scan shift uses the same trees from the same ports, and the clock gates' test enable is ``scan_en``, so the structure is the same in both modes.

Reset distribution
------------------

Each domain's reset leaves the last stage of its ``reset_sync`` (the launcher) and is carried to the reset pins by a designed tree, built by ``flow/reset_tree.tcl`` in the clock-tree step.
The launchers are clocked at the common level with every other register.
Placement's repair buffers a reset net of several thousand pins as chains of small buffers, about 7 ns at the aged slow corner, so the step first takes those buffers out of every net that reaches more than eight ``RESET_B`` pins through buffers alone.
Three nets qualify in this design.

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Reset pins
     - Tree
   * - ``smp_rst_n``
     - bypass mux of ``u_smp_reset``
     - 6,074
     - domain tree from the midpoint, seven buffers to every pin
   * - ``host_fifo_rst_n``
     - reset gate of the clk_host FIFO halves
     - 120
     - local tree, two buffers
   * - ``smp_fifo_rst_n``
     - reset gate of the clk_smp FIFO halves
     - 86
     - local tree, two buffers, behind a root buffer from release 1.4

Launchers and their place
~~~~~~~~~~~~~~~~~~~~~~~~~

The launcher of ``smp_rst_n`` is found by tracing the net back through logic to a register (``u_smp_reset/sync_chain[7]``).
Every cell of its synchronizer (the eight stages, their tie cells and the bypass mux) is placed at the midpoint of the centre line, 12 um north of it and 30 um west of the clock root, where the tree starts, and fixed there.
The wire from ``rst_smp_n`` on the south edge to the first stage is asynchronous and needs no balance.
The clk_host synchronizer and the two cross-domain synchronizers stay where placement puts them, among the host-side logic at the east edge, which is the middle of the clk_host registers.
Each cross-domain synchronizer takes its reset port directly, so the host side still sees ``rst_smp_n`` through its own two ``clk_host`` stages from the port, ahead of the core's eight.
The only reset signal taken from a tree is the clk_smp FIFO half's reset, which crosses into clk_host through ``u_smp_fifo_state_sync`` to hold the host half until the core side is out of reset.
The gates that combine both domains' resets for the FIFO halves are loads of the nets that feed them, and their outputs get local trees.
The clk_smp halves' gate also takes the third stage of ``u_smp_reset`` (``sync_chain[2]``) through a bypass mux of its own, and the packer's stop takes the second stage (``sync_chain[1]``) through another, so in ``scan_mode`` both follow ``rst_smp_n`` as the other resets do.
``u_smp_fifo_state_sync`` takes the gate's two domain resets alone, since the third stage never leaves reset after the eighth.

Domain tree
~~~~~~~~~~~

The tree of ``smp_rst_n`` follows the clock's skeleton, 12 um beside the clock's cells: a root buffer (level 0) at the midpoint, buffers along the centre line to the eight taps and down the gap to the two channel taps (levels 1 to 3), one driver per rib beside its tap (level 4), clusters on the rib (level 5) and finals among the pins (level 6).
Every reset pin goes to the rib that it reaches by the shortest route with no leg across a macro keep-out, as the clock's registers do, and the ribs are balanced at 512 pins each.
Finals group eight pins by position with no spread limit, since the 0.9 ns data transition limit leaves room for long finals and a spread limit gave a rib more than eight clusters.
Each pin is thus seven buffers from the mux, and each net drives at most eight pins.
Logic inputs on a reset net, such as the gate of a FIFO half's reset, hang on the root's net, because their path still has a local tree and, for the crossing into clk_host, a 4.0 ns delay limit to go.
Every other net that reaches more than eight reset pins gets a local tree, built from its gate as placed: finals among its pins (grouped by rib), then clusters above them until the gate drives eight loads or fewer.
The step stops with an error if any cell of a tree, the root included, drives more than eight pins.
Root, centre-line buffers and taps are buf_16, rib drivers and clusters buf_8 (buf_16 over 400 um), finals buf_4 (buf_8 over 80 um).
The tree's nets are signal nets on the default rule, routed with the signal nets on Metal2 to Metal5, and never on a trunk's track, since the trunks are held with their spacing during that route.
After legalization every cell of the trees and the synchronizer is fixed, and the nets and cells are set do-not-touch, so that timing repair after the tree, at global route and in the ECO leaves them as built.
``scripts/reset_report.tcl`` lists each reset net's depth, the worst transition at a reset pin and each domain's recovery and removal slack, and fails when a net with more than eight pins reaches them through differing numbers of buffers.

Budgets
~~~~~~~

Stage delays of the domain tree, read on the clock-tree step's database (placement estimates, aged slow corner; the worst path on the fast corner at global route):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Slow
     - Fast
   * - launcher clock to output
     - sdfrbpq_1
     - 0.42 ns
     - 0.15 ns
   * - bypass mux (two nand2)
     - nand2_2
     - 0.22 ns
     - 0.08 ns
   * - root
     - buf_16
     - 0.21 ns
     - 0.07 ns
   * - level 1
     - buf_16
     - 0.28 ns
     - 0.08 ns
   * - level 2
     - buf_16
     - 0.18 ns
     - 0.06 ns
   * - tap
     - buf_16
     - 0.13 ns
     - 0.05 ns
   * - rib driver
     - buf_8
     - 0.16 ns
     - 0.05 ns
   * - cluster
     - buf_8
     - 0.19 ns
     - 0.05 ns
   * - final
     - buf_4
     - 0.26 ns
     - 0.07 ns
   * - total from the launcher's clock pin
     -
     - 2.05 ns
     - 0.66 ns

Recovery at the aged slow corner allows 8.51 ns less 0.25 ns of uncertainty, about 0.23 ns of recovery time and the skew between launcher and capture (within 0.6 ns), about 7.4 ns, so a tree of about 2 ns leaves over 4 ns of slack and recovery no longer binds.
The FIFO halves' pins take the domain tree's root, the combining gate and a local tree, about 2.5 ns after the launcher's output.
Removal at the fast corner needs about 0.07 ns of removal time, 0.05 ns of hold uncertainty and the skew between the launcher and the pin.
The domain tree's shortest path from the launcher's clock pin is about 0.66 ns, and the launcher now sits at the common level, so the skew between it and a pin is a share of the clock's whole skew at the fast corner, about 0.25 ns, which leaves about 0.3 ns.
The shortest reset paths are the local trees behind a cross-domain synchronizer (launcher, gate and two buffers, about 0.35 ns), which leave about 0.2 ns less the skew between that synchronizer and its pins.
The trees are do-not-touch, so a removal miss has no repair after the clock-tree step, and the reset report times removal at the fast corner at the clock tree, at global route and on the release layout, and fails on any negative slack.
The clk_host reset reaches its 120 pins through its gate and a two-level local tree, about 2.2 ns after the launcher's output, against a 20 ns period.

Scan shift
~~~~~~~~~~

In shift ``scan_mode`` selects ``rst_smp_n`` and ``rst_host_n`` through the bypass muxes of all four reset synchronizers, and the clk_host FIFO half's reset leaves out the synchronized flag of the clk_smp half, so the trees are driven from the ports and timed as input paths, and no value shifted through a synchronizer stage reaches a reset pin.
From ``rst_smp_n`` on the south edge the path runs about 750 um to the mux at the midpoint and then the seven buffers, about 3 ns at the aged slow corner against the 50 ns shift period and the 10 ns input budget of the shift mode.

Assertion is not a timed path, since the timing graph has no arcs through a register's clear.
In the clk_smp domain the reset falls at a launcher edge and clears the registers 0.7 to 2.9 ns later, plus about 0.5 ns of clear to output, so an SRAM input register changes at most about 3.4 ns after an edge, against the SRAM paths' 8.51 ns less their setup, and never within the 0.66 ns that the tree takes at the fast corner.

Power grid
----------

The grid is Metal1 rails joined to TopMetal1 and TopMetal2 straps.
Over each SRAM, Metal5 stripes cross its Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and are joined to TopMetal1.
The block is fed from its TopMetal2 straps, and the static drop is held to 3% per rail at the workload's power.

Long-life set-up
----------------

``kit/age_liberty.py`` builds the aged slow views at build time from the installed kit and only tightens them.

- Every ``cell_rise`` and ``cell_fall`` table of the slow 1.08 V 125 C Liberty is scaled by 1.08, for the standard cells and for both SRAMs, and timed as the corner ``slow_1p08V_125C_aged`` with maximum RC. A 5% OCV derate applies on top, early and late, on cells and nets.
- Transitions are limited to 0.9 ns on data and 0.45 ns on clock nets, and fanout to 16 (the library's 8 binds first).
- ``flow/clock_ndr.tcl`` defines the clock-trunk rule above and assigns it to every trunk net.

Timing budget
-------------

A clk_smp cycle of 8.51 ns at the aged slow corner leaves about 7.4 ns for logic after 0.25 ns of uncertainty, flop setup and clock-to-output, and the 5% derate.
Every stage is designed for about 6.0 ns at the stock slow Liberty, which is 6.5 ns after aging.
The two-cycle SRAM read has 17.0 ns for an access of 6.4 to 6.7 ns before aging. Its hold check stays on the launch edge (a multicycle of 2 for setup and 1 for hold).
The LO port is judged at the register's clock pin. An input settles at most 7.53 ns after our root edge and an output is due 4.98 ns after it, because the synthesizer's clock reaches it 2.0 ns after our root and the budget is 5.53 ns each way against that clock.
The SDC writes these as delays against ``clk_smp`` (7.53 ns in, 3.53 ns out), which times exactly the paths that a virtual clock with 2.0 ns of source latency would for setup. The outputs' hold is checked at our root edge, because the words are stable from one cycle before ``lo_strobe`` rises until the next advance and the synthesizer acts once on that rising edge, as the SDC says.
Crossings between the clocks are bounded at 4.0 ns without clock latency, under half the clk_smp period.

Size
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at first synthesis
   * - Channel mixers
     - 17,772
   * - NCO pair
     - 5,864
   * - CORDIC at 12 iterations
     - 11,003
   * - Phase tracker
     - 7,156
   * - Sequencer, parser, packer, framer and FIFOs
     - 11,062
   * - SRAM wrappers, resets and top level
     - 3,719
   * - Total, macros included
     - 56,576

The planned size is corrected to this figure. Every unit came out larger than its first estimate, mostly because of the exact 30-bit mixer products, the 40-bit accumulators and the tracker's multiplier.

Over-range ECO
--------------

Release 1.3 adds the over-range bits as a functional ECO on the release 1.2 layout.
The frozen design keeps its RTL, testbench, model, cases and flow scripts, so ``make`` still rebuilds the release 1.2 database with its figures, and that database's final stage is the ECO's start.
The change is held in ``eco/overrange/``: patches for the RTL, the model, the case generator, the cases and the testbench, which ``make`` applies to a copy in the build folder, and the ECO script, which works on the start database.

The ECO adds 20 registers and about 130 gates (the four compares, the sticky logic, the wider flag path, the packer's word-1 bits and the ``IDENT`` constant).
The figures below are the plan, and ``runs/release_1_3.rst`` gives the counts of the run.

Netlist patch
~~~~~~~~~~~~~

No tool computes the functional patch.
The patched RTL is synthesized on its own with the frozen synthesis script and settings, and that netlist is the ECO's reference (sign-off's ``files.synth``), never the merged database, so that ``equiv`` catches a cone left out of the copy.
``eco/overrange/netlist_patch.py`` compares the start database with the patched netlist register by register, matched by name, since gate and net names differ between the two.
A register of the patched netlist that the database lacks is new.
A register is changed when its next-state function differs, not its structure, so a cone that two synthesis runs only map differently is left alone.
The functions are compared exhaustively where the two cones together have at most 20 inputs, and on 8,192 random values shared by both netlists otherwise.
The fan-in cone of every new and changed register and output, back to registers, ports, macro outputs and constants, is copied into the database, and a copied net is taken from the start database wherever a start net computes its function.
The gates that then drive nothing are removed, repeatedly, and listed by name.

Placement and fill
~~~~~~~~~~~~~~~~~~

The start database is filled.
Each new cell is first placed at the mean of the pins that it connects, repeated so that a chain of new gates spreads between its ends.
Filler cells are then taken out only in a window round each new cell and repair buffer, two cell widths and 10 um to either side and three rows up and down, since the free sites between the placed cells are short, and the new cells are legalized with every start cell locked.
The frozen flow's finish step fills the windows again, and a filler that returns to its old site keeps its name.
No logic cell of the start database moves.
The new registers are scan flops. Each is stitched into a clk_smp chain right after the nearest scan flop of the start, among the chains that stay within four flops of the shortest, so the chains stay within the floorplan check's bound of seven flops of each other.

Clock
~~~~~

Each new register takes the clock of its siblings: the sequencer's 12 the free-running ``clk_smp``, the tracker's ``current_flags[11:8]`` the gate ``u_point_gate`` and ``rec_flags[11:8]`` the gate ``u_record_gate``.
The RTL states these clocks and ``equiv`` proves them.
The ECO script connects each register to the nearest final with free fanout that drives register clock pins eight cells from the port, in the branch of the siblings' gate for a gated register and in the free tree otherwise.
It never takes an LO final, which is one level early, or an SRAM final.
The script stops with an error if no such final has room, so no clock cell is added and no trunk net changes.
Before the script was written ``scripts/eco_clock_inventory.tcl`` listed from the release 1.2 database the load count of every final and cluster net within 150 um of the new registers' siblings (``runs/release_1_3.rst``), and every new register has a final with room.

Reset
~~~~~

The new registers reset like their siblings from ``smp_rst_n``.
Each takes its reset from the nearest leaf net with free fanout among its siblings' leaves within 100 um.
The tree is packed at the fanout limit round the sequencer and the tracker, so where no such leaf has room the registers get new leaf buffers of eight loads at most, at their centre, each fed from the nearest net of the same tree one level up with room.
Every reset pin therefore stays seven buffers from the launcher.
A new leaf gets its supplies before it is held, since ``global_connect`` passes over do-not-touch cells, and the script stops if a supply pin stays open or no net has room.
The nets that gain a pin are released from do-not-touch for the connection, held again and routed again, and the reset report rechecks their recovery, removal, depth and transition.

Routing and repair
~~~~~~~~~~~~~~~~~~

Routing is incremental: the global router starts from the start's guides before the first edit and routes again every net that the ECO makes or changes, and the detailed route then routes those nets, with the trunks held as in the frozen flow.
Repair is limited to the new and changed nets: every other net, and every start cell without a pin on them, is held while the resizer runs.
The first round repairs slew, capacitance and fanout on placement estimates and is routed and extracted. The second round repairs setup and hold on that extraction with 0.1 ns of hold margin, and is routed again.
Each round writes its database as a variant of its own (``overrange_first``, ``overrange``), from which the stock final report and GDS are made.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

``signoff/mrx_core_overrange.toml`` (name ``mrx_core_overrange``) includes the same locked limits.
Its ``[frozen]`` table starts from the release 1.2 final database and keeps the ports, pins, pin order, outline, placement and the clock tree's cells and places.
Its exceptions are the new registers, which are the only new sinks of the clock tree, and the dead cells by name, the only start cells removed, with the reason. Sign-off leaves filler cells out of the comparison and of the counts, and the new logic and repair cells are counted by the goals.
Its own goals bound the cells added to 300, twice the estimate, repair buffers included, the cells moved and resized to none and the cells removed to the 24 dead cells.
``equiv`` compares the final netlist with the clean synthesis of the patched RTL, ``rtl`` with the patched RTL, and the bench, coverage and mutants run on the patched RTL and testbench.
The targets are those of release 1.2: setup and hold at or above zero in both modes at every corner, recovery at least +1.0 ns with removal met, no trunk failure, DRC and LVS clean, and no pin over a transition, capacitance or fanout limit.
The specification's skew limit is 0.6 ns, and the ECO keeps release 1.2's own target of 0.5 ns in the clock report and in sign-off's ``clocks``, with the LO registers counted.

Release 1.4 ECO
---------------

Release 1.4 mends the drift rule, the reply hold and the reset of the clk_smp FIFO halves as one functional ECO on the release 1.3 final database.
The patches in ``eco/mends/`` apply on top of the over-range patches, and the ECO stage (``eco/mends/stage.mk``) runs the over-range ECO's two rounds with scripts of its own.

Netlist patch
~~~~~~~~~~~~~

``eco/mends/netlist_patch.py`` compares reset pins as well as data pins.
The patched synthesis keeps one register for each group of equal sign bits (``drift_latest[31:23]``, ``drift_earlier[31:23]``, ``prediction[31:25]``), while the start keeps every bit, so ``eco/mends/merged.json`` names each start register with the register that stands for it, and each keeps its place with that register's data.
Before any cone is copied, the script looks for single nets whose new function mends groups of register inputs, since one changed enable reaches every register that it loads: first nets that both netlists name alike, then start nets matched to the patched net of the same module nearest in value.
A point is accepted where it mends register inputs and breaks none on the shared random values, and it is driven anew where it is, with its loads, buffers and wires kept.
A reset tree whose reset pins all change is driven anew at its root, and a pin on it that keeps the old function moves to the old driver.
The remaining changed inputs take copied cones as in release 1.3, and ``equiv`` proves the result.

Placement and repair
~~~~~~~~~~~~~~~~~~~~

New cells are placed as in release 1.3, except that a gate that drives a held net takes the old driver's place and one that reads a held net sits beside that net's driver, since held nets are not buffered by the repair.
The held root of the clk_smp FIFO halves' reset tree is driven by a ``buf_8`` at the old driver's place, fed by the new gate, so its pins are three buffers from the gate.
The new register, the reply hold, takes a clock final and a reset leaf with room near its siblings and joins a clk_smp chain as in release 1.3.
The timing round keeps the test pins at 0, because the new data paths from the synchronizer's taps pass bypass muxes that take ``rst_smp_n`` in ``scan_mode``, and those paths exist only in shift at its 50 ns period.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

``signoff/mrx_core_mends.toml`` (name ``mrx_core_mends``) includes the same locked limits.
Its ``[frozen]`` table starts from the release 1.3 final database and keeps the ports, pins, pin order, outline, placement and clock tree, with the reply hold register as the only new sink and the 74 dead cells by name as exceptions.
Its own goals bound the cells added to 100, the cells moved and resized to none and the cells removed to the 74 dead cells.
``equiv`` compares the final netlist with the clean synthesis of the patched RTL, and ``rtl`` with the patched RTL.

Release 1.5 ECO
---------------

Release 1.5 changes the reply hold (section "Hold") as one functional ECO on the release 1.4 final database.
The patches in ``eco/replies/`` apply on top of those of release 1.4, and the ECO stage (``eco/replies/stage.mk``) runs the same two rounds as release 1.4, with the netlist patch of release 1.4 (``eco/mends/netlist_patch.py``).
The sequencer's advance register is a port of the sequencer, so that the patched synthesis keeps its name and the netlist patch finds it in the start.

The patch adds ``reply_passed`` and six gates, and the hold register ``reply_waiting`` takes the new gates at its input.
The new register takes a clock final with room near its siblings and joins a clk_smp chain.
Every leaf of the clk_smp reset tree within reach of the packer carries eight pins, so the register gets a leaf buffer of its own at its place, fed from the nearest cluster net with room.
A start cell is held in the repair unless one of its inputs is on a touched net that gained a pin, so that a start cell that drives a touched net is never resized.

``signoff/mrx_core_replies.toml`` (name ``mrx_core_replies``) includes the same locked limits.
Its ``[frozen]`` table starts from the release 1.4 final database and keeps the ports, pins, pin order, outline, placement and clock tree, with ``reply_passed`` as the only new sink and the nine dead cells of the old hold input by name as exceptions.
Its own goals bound the cells added to 30, the cells moved and resized to none and the cells removed to those nine.
``equiv`` compares the final netlist with the clean synthesis of the release 1.5 RTL, and ``rtl`` with that RTL.

Release 1.6 ECO
---------------

Release 1.6 adds antenna diodes at the seven SRAMs as a physical ECO on the release 1.5 final database; the RTL, the netlist's logic and the reference synthesis are those of release 1.5.
The router's antenna check judges the routed wires against the LEFs' pin areas and reads no layout inside an SRAM: neither the wire from a pin to its gate, which by the LEF alone reaches 69 of the limit's 200 at an address pin (``A_ADDR[5]``), nor where the SRAM's own drivers join their output pins.
A diode, or a driver's drain, protects a gate only once the etch of some layer joins it to the gate, so a net whose route climbs above the layer of its end pins can leave the SRAM's side unprotected on the lower layers wherever the route goes.

Rule
~~~~

Every net that joins an SRAM pin has a diode (``sg13g2_antennanp``) of its own near that pin's gate:

- each SRAM input driven by logic, the clock pins included, gets a diode in the pin's column just outside the halo, on the pin's side of the SRAM;
- each gate that an SRAM output drives gets a diode beside it;
- an SRAM input held by a tie cell gets none: each such pin has a tie cell of its own, placed by the flow within 55 um of the pin, and the tie cell's drain (0.30 um2 in ``sg13g2_tielo``, 0.39 um2 in ``sg13g2_tiehi``, against the 0.16 um2 from which the deck counts a diode) protects the pin as a diode there would. The script gives a diode to a tied pin whose tie cell drives other pins too or stands farther than 60 um from it; no pin is such.

The ECO script (``eco/diodes/eco.tcl``) places each diode at its target, takes out every filler cell, and legalizes the diodes with every start cell locked, so that no start cell moves or changes size.
The nets that gained a diode are routed again, with the clock trunks held as in the frozen flow; the router's own antenna repair then runs as in every ECO route, and the finish fills the rows again.

Check
~~~~~

Sign-off's ``antenna`` check is ``check_antennas`` on the routed wires, and the kit's antenna deck counts any diode or drain on a net as protection on every layer.
The own check ``make antenna-gds`` runs a strict copy of the kit's deck, written into the build folder at run time, on the final GDS with the SRAMs' own metal and gates: a diode or drain counts only on the layers at and above the one whose etch first joins it to the gate (``mk/checks.mk``).
Every item that it reports is a failure.
Its bad input (``make antenna-gds-bad-input``, in CI) is a gate under a Metal1 plate of 1,500 times its area: it must pass with a diode that the plate joins on Metal1 and fail on Metal1 with one that only Metal2 joins, which the kit's deck passes, and with none.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

``signoff/mrx_core_diodes.toml`` (name ``mrx_core_diodes``) includes the same locked limits and the release 1.5 design.
Its ``[frozen]`` table starts from the release 1.5 final database and keeps the ports, pins, pin order, outline, placement and clock tree, with no exception.
Sign-off counts no antenna or filler cell among the cells added, so its goals bound the cells added, moved, resized and removed to none, and the nets routed again to 1,000: the rule gives 827 nets that gain a diode (475 driven SRAM inputs, the seven clock pins among them, and 352 gates on SRAM outputs), and the detailed router may move some neighbours.
``equiv`` compares the final netlist with the clean synthesis of the release 1.5 RTL, and ``rtl`` with that RTL.

Mutants that the ports cannot show
----------------------------------

Each SRAM wrapper's capture register (``rd_data``) is cleared by the clk_smp reset, as the macro's input registers are.
No port shows that value, so the mutant that removes the clear in ``u_plan_ram`` passes every run of the testbench.
The mutant analysis cannot prove it equivalent within its time limit, and it is left as a survivor (number 6 of the draw over all modules).

The cleared value never reaches a port, for these reasons:

- The sequencer is the only reader of ``u_plan_ram.rd_data``. It loads the word into its next-point words only in a cycle in which it is waiting for a plan read and ``rd_valid`` is high.
- ``rd_valid`` is loaded from ``capture_due`` at the same edge at which ``capture_due`` loads the capture register, so it is high for exactly the one cycle after each capture. In that cycle the register holds the word just captured, with or without the clear.
- ``read_launched``, ``capture_due``, ``rd_valid`` and the sequencer's wait flags are cleared by the same ``smp_rst_n`` as the capture register. A read cut by the reset is therefore never taken, and after the release ``rd_valid`` stays low until a new read has been captured. The word held from before the reset is overwritten at that capture.
- The next-point words are the only path from a plan word to the LO port (``lo_tune_in``, ``lo_tune_lo``) and to the NCOs, and so to the records. No register reply carries a plan word, and the packet interface has no table read.
- ``scan_mode`` bypasses the reset synchronizer and disables the macro. The wrapper and the sequencer still share one reset, and ``scan_out`` is not driven from the capture register in the RTL.

The correction and history wrappers are read only by the tracker, which uses their words only after the reads of its point have returned them. An assertion in ``phase_tracker`` checks this.

The ``resets`` run holds the nearest case that the specification defines.
A clk_smp reset falls between the macro access and the capture of the plan and counts read of entry 4, in cycle 3 of point 3, and ``CONTROL.RUN`` is written in the first ``clk_host`` cycle after the release.
The tables keep their contents through the reset, so the sweep that follows must start at point 0 with entry 0's words, and the testbench checks those words at the LO port and the records of points 0 and 1 against the model.
With the clear removed, the capture register keeps entry 3's word through this reset, and entry 0's word replaces it before ``rd_valid`` rises, so the mutant passes this case as well.
A wrapper whose ``read_launched`` keeps its value through the reset fails the case, at the wrapper's access check.

The clear itself is checked in the four-state simulation.
Late in each clk_smp reset, ``tests/four_state_tb.sv`` reads every capture register by hierarchical reference and fails unless it is zero.
Without the clear, ``u_plan_ram.rd_data`` is unknown at the power-up reset and keeps an earlier word through the later ones.

The packer's stop has a survivor of the same kind in the mutant draw of release 1.4 (number 9): the write enable that ignores ``fifo_in_reset`` and so writes one word more after the stop.
That word goes into the slot under the write pointer at the edge after the clk_smp half has entered reset, so the pointer does not move and the slot is written again before it is read.
After ``rst_smp_n`` that edge is 25.5 to 34.0 ns after the pin falls, and the clk_host half's last load that counts is at its first edge, at most 20 ns after it, so the host never takes the word.
After ``rst_host_n`` of the minimum width both halves are in reset at that edge.
The word would only reach the host after a pulse of ``rst_host_n`` shorter than the minimum, which the testbench does not drive.
