Interface of mrx_core
=====================

This note specifies what is seen at the ports and in the registers of ``mrx_core``, closely enough to build a testbench from it.
The function behind it is described in ``plan.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk_smp``
     - in
     - 1
     - 
     - west
     - ADC sample clock, 117.5 MHz
   * - ``rst_smp_n``
     - in
     - 1
     - async
     - south
     - reset of the clk_smp domain, active low
   * - ``adc_a1``, ``adc_b1``, ``adc_b2``, ``adc_rm``
     - in
     - 14 each
     - clk_smp
     - west
     - two's complement samples of channels 0 to 3, one per cycle
   * - ``lo_tune_in``
     - out
     - 32
     - clk_smp
     - north
     - input tuning word F of the current point
   * - ``lo_tune_lo``
     - out
     - 32
     - clk_smp
     - north
     - LO tuning word of the current point
   * - ``lo_ratio_n``, ``lo_ratio_m``
     - out
     - 5 each
     - clk_smp
     - north
     - effective ratio N and M of the current point (1 to 31)
   * - ``lo_strobe``
     - out
     - 1
     - clk_smp
     - north
     - high for four cycles after each new set of words
   * - ``lo_step_ack``
     - in
     - 1
     - clk_smp
     - north
     - one rising edge for each strobe, once the synthesizer has stepped
   * - ``lo_lock``
     - in
     - 1
     - clk_smp
     - north
     - synthesizer lock status
   * - ``clk_host``
     - in
     - 1
     - 
     - east
     - host stream clock, 50 MHz, asynchronous to clk_smp
   * - ``rst_host_n``
     - in
     - 1
     - async
     - east
     - reset of the clk_host domain, active low
   * - ``host_rx_data``, ``host_rx_valid``, ``host_rx_ready``
     - in, in, out
     - 32, 1, 1
     - clk_host
     - east
     - packet stream toward the core; a word moves in each cycle with valid and ready high
   * - ``host_tx_data``, ``host_tx_valid``, ``host_tx_ready``
     - out, out, in
     - 32, 1, 1
     - clk_host
     - east
     - record stream toward the host; a word moves in each cycle with valid and ready high
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - scan shift enable and clock-gate test enable; 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - 
     - south
     - test mode: bypasses the reset synchronizers and disables the SRAMs; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - 
     - south
     - scan chains 0 to 6 on clk_smp, chain 7 on clk_host

The ADC inputs and ``lo_lock``/``lo_step_ack`` are sampled at every rising edge of ``clk_smp``.
All outputs are driven from registers.

Host stream words
-----------------

Both streams follow a valid/ready handshake on ``clk_host``.
``host_rx_ready`` and ``host_tx_valid`` are low while either clock domain is in reset, and for a few ``clk_host`` cycles after both have left it (at most five, plus eight ``clk_smp`` cycles).
Once ``host_tx_valid`` is high, ``host_tx_data`` holds until the word is taken.

Packets toward the core
-----------------------

A packet is one header word followed by zero to two payload words.
The header has the fields below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:24
     - sync
     - ``0xA7``
   * - 23:20
     - opcode
     - see the next table
   * - 19:18
     - length
     - payload words; must equal the opcode's
   * - 17:9
     - address
     - table entry or register number
   * - 8
     - reserved
     - 0
   * - 7:0
     - check
     - CRC-8 of bits 31:8

The check is CRC-8 with polynomial x^8 + x^2 + x + 1 (``0x07``), initial value 0, no reflection and no final inversion, taken over bits 31:24, 23:16 and 15:8 in that order, most significant bit first.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Length
     - Action
   * - ``0x1``
     - 2
     - plan write: entry = address, payload word 0 is bits 31:0 (F), word 1 is bits 63:32 (LO tuning word)
   * - ``0x2``
     - 1
     - counts write: entry = address, payload word 0 is the counts word
   * - ``0x4`` to ``0x7``
     - 2
     - correction write for channel opcode - 4: word 0 is bits 31:0 (phase offset), word 1 is bits 63:32 (magnitude gain)
   * - ``0x8``
     - 1
     - register write: register = address[2:0]; a write whose address[8:3] is not zero is ignored
   * - ``0x9``
     - 0
     - register read: a reply record follows on the record stream

A word is a valid header when its sync, opcode, length, reserved bit and check are all as above.
The parser looks for a header after every packet, after any reset and after any word that is not a valid header.
Every word that arrives where a header is expected and is not a valid header is discarded and counted in ``DISCARDED``.
A random payload word passes as a valid header with a probability of 2^-8 (sync) x 1/2 (opcode) x 1/4 (length) x 1/2 (reserved) x 2^-8 (check) = 2^-20, about 9.5e-7.

A payload word is never checked, so a packet that is cut short by a reset of either domain is lost and the parser starts again at the next valid header.
A write takes effect only when its last payload word has arrived.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ``CONTROL``
     - read/write
     - 0
     - [0] ``RUN``, [1] ``CONTINUOUS``
   * - 1
     - ``LAST_POINT``
     - read/write
     - 511
     - [8:0] index of the last point of a sweep
   * - 2
     - ``STATUS``
     - read only
     - 0
     - [0] sweep running, [1] history valid, [24:16] index of the current point, or of the last point started while no sweep runs (0 after reset)
   * - 3
     - ``DISCARDED``
     - read only
     - 0
     - [15:0] discarded words, saturating at 0xFFFF
   * - 4
     - ``DROPPED``
     - read only
     - 0
     - [15:0] point records dropped while the record path was in reset, saturating
   * - 5
     - ``HELD``
     - read only
     - 0
     - [15:0] held advances, one that an abort then cancels included, saturating
   * - 6
     - ``IDENT``
     - read only
     - ``0x4D52_0100 + ITERATIONS``
     - [31:16] block identity ``0x4D52``, [15:8] revision, [7:0] CORDIC iteration count

All registers return to their reset values on a reset of the clk_smp domain.
The ``IDENT`` revision is 0 up to release 1.2 and 1 from release 1.3, the first release whose records carry the over-range bits, so host software can tell a record without them from one whose channels were all in range.
A write to a read-only or unused register number is ignored, and a read of an unused number returns 0.
Bits not listed read as 0.

Writing ``CONTROL`` with ``RUN`` = 1 while no sweep runs starts a sweep at point 0.
Writing it with ``RUN`` = 1 during a sweep only updates ``CONTINUOUS``.
Writing ``RUN`` = 0 during a sweep aborts it: the point being measured completes and its record is sent, and no further point is started.
An abort that arrives while entry 0 is still being read and divided, before point 0, takes effect when that read and divide end (at most 45 cycles later). Until then ``RUN`` reads 1 and a new start is ignored.
``CONTROL.RUN`` reads 1 while a sweep runs.
A sweep without ``CONTINUOUS`` ends after ``LAST_POINT``, and ``RUN`` then reads 0.
With ``CONTINUOUS`` set, point 0 of the next sweep follows the last point with no gap.
``LAST_POINT`` is read when a sweep starts, so a write during a sweep takes effect at the next sweep.
Whether a sweep continues, and the ``LAST_POINT`` of the sweep that follows, are taken at the advance of its last point, so a write after that advance takes effect one sweep later.

Records toward the host
-----------------------

Every record is 11 words long.
Word 0 is the header.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:24
     - sync
     - ``0x5A``
   * - 23:20
     - type
     - 0 point record, 1 reset notice, 2 register reply
   * - 19:11
     - index
     - point index, or register number in a reply, 0 in a notice
   * - 10:8
     - reserved
     - 0
   * - 7:0
     - check
     - CRC-8 of bits 31:8, as for packet headers

A point record holds the following words.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 1
     - [31:16] sweep number (sweeps whose point 0 has started since reset, modulo 2^16, the first is 0), [11:8] over-range bits of channels ``a1``, ``b1``, ``b2``, ``rm`` (bit 8 ``a1``), [7:0] flags; bits 15:12 are 0
   * - 2 to 5
     - magnitude of channels ``a1``, ``b1``, ``b2``, ``rm``: [31:26] shift s, [25:0] calibrated mantissa
   * - 6 to 9
     - phase of channels ``a1``, ``b1``, ``b2``, ``rm``, signed, 2^24 per turn
   * - 10
     - conversion phase, phase of ``b2`` less phase of ``rm``, signed, 2^24 per turn

.. list-table::
   :header-rows: 1

   * - Flag bit
     - Name
     - Set when
   * - 0
     - ``STEP_LATE``
     - a strobe of this sweep or an earlier one was still unacknowledged in the point's first dwell cycle
   * - 1
     - ``LOCK_LOST``
     - ``lo_lock`` was sampled low in any dwell cycle of the point
   * - 2
     - ``HELD``
     - the point's advance was held for room in the record FIFO, or for a waiting register reply that two advances had passed
   * - 3
     - ``NO_DRIFT``
     - no drift correction was applied to the point
   * - 4
     - ``FIRST``
     - the point is the first of its sweep
   * - 5
     - ``LAST``
     - the point is the last of its sweep (not set on an aborted sweep)
   * - 6
     - ``OVERRANGE``
     - any of the four over-range bits of word 1 is set

Flag bit 7 is 0.
Bit 6 and bits 11:8 of word 1 were added in release 1.3 and read 0 in earlier releases.

Over-range bits
   A channel's bit in word 1 is set when any of the point's dwell samples of that channel is a full-scale code, ``0x1FFF`` (8191) or ``0x2000`` (-8192).
   The dwell samples are exactly the samples that the channel's sums integrate.
   Dwell sample t (t = 0 to ``dwell - 1``) is the word on the ADC port in the point's cycle ``settle + t``, taken at the rising edge that ends that cycle.
   Seen from the ports, with S the edge at which the point's ``lo_strobe`` rises, the dwell samples are taken at edges S + ``settle`` - 1 to S + ``settle`` + ``dwell`` - 2, which are also the edges at which ``lo_lock`` counts toward ``LOCK_LOST``.
   A full-scale sample just outside these edges does not set the point's bit.
   The sample before the first dwell sample, at edge S + ``settle`` - 2, is the last settle sample.
   At ``settle`` = 0 it is instead the previous point's last dwell sample, which counts for that point. After a held advance, or before the first point of a sweep started by ``RUN``, it belongs to no point.
   The sample after the last dwell sample, at edge S + ``settle`` + ``dwell`` - 1, is the first sample of the next point, or the first after the point when the sweep ends.
   The bits of each point cover that point alone, so a point without full-scale samples carries zeros after one with them.

A reset notice has word 1 = [0] the clk_smp domain was reset, [1] the record path was reset from the clk_host domain while the clk_smp domain was running, and words 2 to 10 zero.
When both resets overlap, the notice may carry bit 0 alone.
A notice that a reset of the clk_host domain empties from the record FIFO is not sent again, and the next notice carries bit 1 alone.
A register reply has word 1 = the register's value and words 2 to 10 zero.

When a reset of the clk_smp domain cuts a record short after some of its words have been taken by the host, the host side completes it with zero words to 11 words before any later word.
A zero word never passes as a header.

Outcomes where requests meet
----------------------------

Table writes and datapath reads
   Each table is one single-port SRAM.
   The datapath reads each table once per point at the cycles given in ``plan.rst``.
   A packet write that meets a datapath read on the same SRAM waits until the read has started, and the read then returns the old word.
   A write that reaches the SRAM before a read starts is returned by that read.
   The host cannot place a write on an exact cycle, so it must treat a write to the entry of the point being measured, or of the point after it, as taking effect at either point.

Register writes during a sweep
   ``LAST_POINT`` is taken at the next sweep start, or one sweep later when it is written after the advance of a sweep's last point.
   ``CONTROL`` acts as described above.
   A write to the plan, counts, correction 3 or ``LAST_POINT`` clears the history-valid state, and it stays clear until a sweep that has seen no such write since its first table read completes.

Register reads
   A reply is written to the record FIFO between whole records, and only while the FIFO has room for it and for every point record still in flight. A point record that waits is written before a waiting reply, so a reply can wait behind point records.
   A point is in flight from its advance until its record is written or dropped. In a sweep of 64-cycle points, two points are in flight in cycles 0 to 45 of every point (``plan.rst``, "Hold"), and a reply then needs 33 words, more than the FIFO holds, so it can start only in cycles 46 to 63 or while the next advance waits.
   A waiting reply lets two advances pass, and from the cycle after the second the sequencer holds every further advance until the reply starts to be written, so at most two point records are added ahead of it.
   The reply then reaches the host within four times the longest point length (``settle`` + ``dwell`` cycles) in the sweep, plus the time that the host takes to take 78 words, plus 50 ``clk_smp`` cycles for the crossings, counted from the read's arrival at the port, at any host rate.
   The 78 words are the record FIFO's 32, its output register and the framer's, the record of a point in flight when the read is decoded that the FIFO has no room for yet (every advance leaves room only for the records already in flight), the two added records and the reply.
   A read sent behind another waits in the receive FIFO until the reply ahead starts to be written, and its own bound counts from then.
   The bound does not cover a reset: a reply that waits through a reset of the clk_host domain follows the reset notice.
   With points of 64 cycles and ``host_tx_ready`` high in at least 3 of every 5 consecutive ``clk_host`` cycles, two or three reads sent back to back hold no advance, as long as each group follows the last by eight point lengths or more. A host that sends reads more often than its spare rate allows can still see held advances.
   While the record path is in reset, a waiting reply holds no advance, because the records produced then are dropped, and the hold is set again by the first advance after the reset.
   Reads sent back to back while the host takes records below the record rate hold the sweep for as long as they come.
   An advance taken even one cycle late counts as held. It puts ``HELD`` on its point, and ``NO_DRIFT`` on that point and the next, since the drift count starts again (``plan.rst``, "Phase tracker").
   The reply carries the register's value when the read is decoded, so an advance that the waiting reply holds is not counted in a ``HELD`` value that it carries.
   The parser takes no further packet while a reply waits, so a packet sent behind a read, an abort for example, takes effect only once the reply starts to be written.

Backpressure
   While ``host_tx_ready`` is low the record FIFO fills.
   The sequencer then holds the next advance, between points only, until the FIFO has room for every point record in flight, and while a waiting register reply that two advances have passed is not yet written.
   No point record is dropped for lack of room, and a host slower than the record rate causes held advances only.

Reset of the clk_smp domain alone
   The sweep stops, the pipeline and registers are cleared, and the tables keep their contents.
   Both FIFOs are emptied.
   ``host_rx_ready`` falls within two ``clk_host`` cycles of ``rst_smp_n`` falling, before the core starts to clear, so no word is taken while the core is in reset.
   Words taken before it and not yet decoded are lost, so the host must resend the packet in progress.
   No record follows for any point whose record the host had not taken whole, whether the point was cut short, its record was still in the pipeline or it waited in a FIFO.
   A record that the host had partly taken is completed with zero words, and the next record is a reset notice with bit 0 set.
   The over-range state is cleared with the pipeline, so the first point after the reset flags only its own dwell samples.

Reset of the clk_host domain alone
   The sweep runs on.
   Both FIFOs are emptied.
   Point records produced while the record path is in reset are dropped whole and counted in ``DROPPED``, and so is a record that waits in the core for room when the reset comes.
   Records already whole in the record FIFO are lost with it and are not counted.
   A register reply already whole in the FIFO is lost too, and one not yet written, or cut by the reset, is written whole after the notice. The host repeats a read whose reply it has not received, so it can get two replies to one read and must match them by register number.
   The first record afterwards is a reset notice with bit 1 set.
   The over-range bits are formed in the clk_smp domain, so the records that follow the notice carry the bits of their own points, including a point whose dwell overlapped the reset.
