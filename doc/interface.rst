Zigzag-TEQ interface
====================

Zigzag-TEQ receives baud-rate PAM4 samples of one half lane on the sample
link and returns hard PAM4 decisions, block by block and in block order, on
the decision link. Configuration packets and status reads travel in band on
the same two links. This document gives what can be seen at the ports and
registers of the top level ``zigzag_teq`` and of the hardened partition
``teq_partition``, as of release 1.6. The arithmetic of every unit is
defined in the plan (Zigzag-TEQ plan, sections "Prefilter", "Trellis engine"
and "Inner decoder").

All ports are synchronous to the rising edge of ``clk``. "Cycle t" means the
clock period that ends with rising edge t, and a signal "in cycle t" is the
value sampled at edge t.

Top level
---------

Ports
~~~~~

============= ===== ===== =====================================================
Port          Dir   Width Use
============= ===== ===== =====================================================
``clk``       in    1     1.125 GHz clock from the lane PLL
``rst_n``     in    1     asynchronous, active low, synchronised inside
``smp_data``  in    128   16 samples of 8 bits, sample 0 in bits 7:0
``smp_type``  in    2     beat type (table below)
``smp_valid`` in    1     beat present, no backpressure
``dec_data``  out   32    16 decisions of 2 bits, or a status reply
``dec_type``  out   2     beat type (table below)
``dec_valid`` out   1     beat present
``scan_en``   in    1     scan shift enable
``scan_in``   in    8     scan chain inputs
``scan_out``  out   8     scan chain outputs
============= ===== ===== =====================================================

Sample link beat types
~~~~~~~~~~~~~~~~~~~~~~

============ ==================================================================
``smp_type`` Meaning
============ ==================================================================
0            samples that continue the current frame
1            samples that start a frame (the frame's lead-in beat)
2            configuration packet
3            reserved, ignored and counted as a stray beat
============ ==================================================================

Samples are two's complement. Sample ``i`` of a beat is ``smp_data[8i+7:8i]``
and is earlier on the line than sample ``i+1``.

Frames and blocks
~~~~~~~~~~~~~~~~~

A block holds ``C`` inner codewords (``C`` from 1 to 4, 64 PAM4 symbols
each) and 16 symbols of overlap at each end, so it spans ``4C + 2`` beats.
A frame of ``N`` blocks is ``4CN + 2`` sample beats long: a lead-in beat of
type 1 followed by ``4CN + 1`` beats of type 0. Block ``j`` of the frame
(``j`` from 0) covers frame beats ``4Cj`` to ``4Cj + 4C + 1``, so the last
two beats of block ``j`` are the first two of block ``j + 1``. Its net
symbols are those of beats ``4Cj + 1`` to ``4Cj + 4C``.

``C`` (register ``CTRL``), pass two enable (``CTRL``) and ``N``
(``FRAME_BLOCKS``) are taken into use at each frame start, and every block
keeps the values of its own frame to the end of its processing.

Configuration beats may appear anywhere, inside frames too. They are not
frame beats and do not break a block.

Sample beats of type 0 outside a frame (before the first frame start, or after
the last beat of a complete frame) are ignored and counted in
``STRAY_BEATS``, as are beats of type 3.

A frame start that arrives before the current frame's last beat ends that
frame. Every block that has received its first beat but not its last is
aborted: its partition frees the slot and its decisions are never sent. At
most two blocks are open at once. Blocks of the old frame that had not begun
do not exist and use no turn. Aborted blocks count in ``BLK_ABORTED``. The
frame start beat itself is the lead-in of block 0 of the new frame.

Codeword alignment
~~~~~~~~~~~~~~~~~~

The design takes a frame's lead-in beat as the start of the overlap ahead of
the first codeword, so the net symbols of every block must start on an inner
codeword boundary. Nothing inside the design can find that boundary, because
the front end sets the frame start. The decoder counts every codeword whose
hard decisions fail the extended Hamming check in ``SYNDROME_FAILS``. On a
misaligned link nearly every codeword fails, and on an aligned link only those
with errors fail. To align, the front end reads ``SYNDROME_FAILS`` over a few
frames, moves its frame start by one symbol at a time while the count per
frame stays above seven eighths of the frame's codewords, and keeps that
alignment until the count has stayed above that bound for several frames. An
aligned link at a bit error rate of 1e-2 fails about 72% of its codewords,
below the bound. The count needs pass two enabled, because only then are
codewords sent to the decoder.

Dealing of blocks
~~~~~~~~~~~~~~~~~

Blocks are dealt round robin to partitions 0 to 7 in link order, counting
across frames, from partition 0 after reset. A dropped or aborted block uses
its turn. A block is dropped when its partition shows no free slot for it
(``blk_room`` low) at the block's first beat. A dropped block is counted in
``BLK_DROPPED`` and appears on the decision link as an erased block. No
sample slot is ever written while it is in use.

Decision link
~~~~~~~~~~~~~

============ ==================================================================
``dec_type`` Meaning
============ ==================================================================
0            decisions of a delivered block
1            status reply
2            erased block (dropped or aborted), ``dec_data`` is 0
3            not used
============ ==================================================================

Every block appears on the decision link in link order. A delivered block
is exactly ``4C`` beats of type 0, where ``C`` is the block's own length. A
block that is not delivered (dropped or aborted) is one beat of type 2 for
each of its net beats that arrived on the link, so a dropped block that ends
normally is ``4C`` erased beats, and an aborted block that received none of its
net beats does not appear at all. The erased beats therefore never outnumber
the sample beats, and the decision link keeps up with any sequence of frame
starts. Beat ``i`` of a delivered block holds net symbols ``16i`` to
``16i + 15`` of the block. Symbol ``k`` of the beat is in bits ``2k+1:2k`` as
its Gray label ``{b1, b0}`` (plan, "Symbol mapping"). The beats of one block
may be separated by idle cycles. A status reply is never placed inside the
beats of a block: a reply that becomes ready while a block is being sent waits
for that block's last beat, and goes out before the next block's first beat.
A reply becomes ready 7 cycles after the configuration beat of its read.
Replies leave in the order of their reads.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration beat carries one command.

============== ================================================================
Bits           Field
============== ================================================================
3:0            opcode: 1 register write, 2 status read, 3 read and clear, others invalid
13:8           register address
31:16          write data
7:4            ignored
15:14          ignored
127:32         ignored
============== ================================================================

An invalid opcode, or a write to a read-only or unmapped address, changes
nothing and counts in ``CFG_ERRORS``. A read of an unmapped address is answered
with value 0 and counts in ``CFG_ERRORS``.

A status reply is one beat with ``dec_type`` 1 and ``dec_data`` equal to
``{10'b0, address[5:0], value[15:0]}``. Up to eight reads may be waiting for
their replies. A read in cycle t finds waiting every earlier answered read
whose reply is not on the decision link by cycle t + 1. A read that finds
eight waiting is not answered and counts in ``CFG_ERRORS``. A packet counts
once in ``CFG_ERRORS``, however many of these rules it breaks.

Read and clear
~~~~~~~~~~~~~~

A read and clear (opcode 3) of a clearable counter is answered exactly as a
status read of the same address: one reply beat, in the order of the reads,
and it waits among the eight. The counter restarts at the edge at which the
reply's value is taken. For a configuration beat sampled at edge t that is
edge t + 3, the edge at which a plain read of that beat would take its value.
The count after that edge is the number of events that the counter adds at
edge t + 3 itself, so no event is lost or counted twice: at any time, the
values returned by the read and clears of a counter since reset plus its
present count equal, modulo 2^16, the count that it would hold with no clears.

The clearable counters are 0x30 to 0x33, 0x35 and 0x37 to 0x3C.
``SYNDROME_FAILS`` (0x34) is not, because the front end aligns by the
differences of its reads (section "Codeword alignment"), nor are
``TURNAROUND_MAX`` (0x36), which holds the partitions' worst turnaround, and
``PORT_ERRORS`` (0x3D), the chip's fault indicator. A read and clear of one of
these, of a configuration register or of an unmapped address is answered as a
status read, clears nothing and counts in ``CFG_ERRORS``. A read and clear
that finds eight reads waiting is not answered, clears nothing and counts in
``CFG_ERRORS``, as a read does.

A read and clear of ``CFG_ERRORS`` returns the count of the errors before it
and restarts the count from 0, because an answered read and clear is itself no
error. The summed counters (0x38, 0x3B and 0x3C) restart from the number of
partition pulses that they add at edge t + 3, which is 0 to 8.

Register map
~~~~~~~~~~~~

All registers are 16 bits. Fields that are not listed read as 0. Counters wrap
at 2^16. Reset clears every counter, and a read and clear clears the counters
marked "yes" in the column "Clear" (section "Read and clear").

.. list-table::
   :header-rows: 1
   :widths: 11 20 9 8 52

   * - Address
     - Name
     - Reset
     - Clear
     - Fields
   * - 0x00
     - ``CTRL``
     - 0x000D
     - no
     - bit 0 pass two enable, bit 1 LMS enable, bits 3:2 codewords per block minus one
   * - 0x01
     - ``FRAME_BLOCKS``
     - 8
     - no
     - bits 7:0 blocks per frame ``N``, 0 is taken as 1
   * - 0x02
     - ``LMS_STEP``
     - 1
     - no
     - bits 3:0 adapter step ``mu``
   * - 0x10 + k
     - ``TAPk``
     - see below
     - no
     - bits 7:0 prefilter tap ``c_k``, k = 0 to 14
   * - 0x20
     - ``TARGET1``
     - 8
     - no
     - bits 5:0 target coefficient ``G1``
   * - 0x21 + m
     - ``TARGETm+2``
     - 0
     - no
     - bits 4:0 tail coefficient ``G(m+2)``, m = 0 to 5
   * - 0x30
     - ``BLK_DELIVERED``
     - 0
     - yes
     - blocks sent with decisions; a read includes each block whose first beat is on the decision link by the cycle after the read
   * - 0x31
     - ``BLK_DROPPED``
     - 0
     - yes
     - blocks that found no free slot
   * - 0x32
     - ``BLK_ABORTED``
     - 0
     - yes
     - blocks cut by an early frame start
   * - 0x33
     - ``FRAMES``
     - 0
     - yes
     - frame starts
   * - 0x34
     - ``SYNDROME_FAILS``
     - 0
     - no
     - codewords whose decoder input failed the extended Hamming check
   * - 0x35
     - ``STRAY_BEATS``
     - 0
     - yes
     - sample beats outside a frame, and beats of type 3
   * - 0x36
     - ``TURNAROUND_MAX``
     - 0
     - no
     - bits 4:0 worst turnaround in cycles
   * - 0x37
     - ``DECODER_IDLE``
     - 0
     - yes
     - lane cycles idle while a request waited
   * - 0x38
     - ``PASS2_STALLS``
     - 0
     - yes
     - cycles in which an engine of a partition waited in pass two for priors, summed over partitions
   * - 0x39
     - ``LMS_UPDATES``
     - 0
     - yes
     - error reports applied by the adapter
   * - 0x3A
     - ``CFG_ERRORS``
     - 0
     - yes
     - invalid configuration packets, unanswered reads and read and clears of registers that are not clearable
   * - 0x3B
     - ``BLK_FINISHED``
     - 0
     - yes
     - blocks whose decisions entered a partition's readout buffer, summed over partitions
   * - 0x3C
     - ``SAMPLE_WAITS``
     - 0
     - yes
     - cycles in which an engine of a partition waited for samples in a pass, summed over partitions
   * - 0x3D
     - ``PORT_ERRORS``
     - 0
     - no
     - protocol errors at partition ports, summed over partitions

Taps reset to 32 at ``TAP7`` and 0 elsewhere, a pass-through prefilter.
Registers 0x00 to 0x26 are read and written. A read of ``TAPk`` returns the
tap in use by the adapter (plan, "LMS adapter"). Registers from 0x30 are read
only. Coefficients are two's complement.

Partition event counters
~~~~~~~~~~~~~~~~~~~~~~~~

``BLK_FINISHED``, ``PASS2_STALLS``, ``SAMPLE_WAITS`` and ``PORT_ERRORS``
count the pulses of ``sts_event`` bits 0, 1, 2 and 3 of the eight partitions
(section "Status events" below). In every cycle each of them adds the number
of partitions whose bit pulses, from 0 to 8, so one count is one cycle of one
partition however many of its engines caused the pulse.

Every delivered block counts once in ``BLK_FINISHED``, before its first beat
is on the decision link, and a dropped or aborted block never counts. A read
whose configuration beat arrives after that first beat includes the block.
Once every block received since reset has left on the decision link,
``BLK_FINISHED`` and ``BLK_DELIVERED`` read the same value.

Where a counter has been cleared by a read and clear, this equality and the
bounds on ``SAMPLE_WAITS`` below hold for its sum, the values returned by its
read and clears since reset plus a later read, and not for the present count.
A clear of ``BLK_DELIVERED`` or ``BLK_FINISHED`` while a finished block waits
for the decision link leaves the two present counts unequal for good, and a
clear of ``SAMPLE_WAITS`` between a block's last wait and its first decision
beat takes that block's count out of the present value.

An engine waits for samples for at least one cycle at the start of pass one
of every block, because it reads the first sample word of the block only once
it has taken the block. Beyond that, how many cycles an engine waits depends
on timing and is free. A partition adds nothing to ``SAMPLE_WAITS`` before
the last beat of the first block since reset that it receives whole has
arrived on the sample link. A read whose configuration beat arrives after
the first beat of a delivered block on the decision link includes at least
one count of that block's partition. These bounds hold until the summed
count can first have wrapped at 2^16.

The top never sends a partition a transfer that its ports call a protocol
error, so ``PORT_ERRORS`` reads 0 in operation. A value above 0 shows a fault
of the chip.

Timing of configuration
~~~~~~~~~~~~~~~~~~~~~~~

``CTRL`` bits 0 and 3:2 and ``FRAME_BLOCKS`` act at the next frame start, as
above. ``CTRL`` bit 1 and ``LMS_STEP`` act on the next error report that the
adapter applies.

Tap and target writes reach every partition within 16 cycles of the
configuration beat. Each engine copies the taps and the target when it begins
pass one of a block, and holds them to the end of that block's pass two, so a
block is never processed with a mix of two sets. A block whose first beat
arrives later than 16 cycles after a write uses the new value if it is still
waiting when the write arrives; otherwise the order is free: a block already
in its partition may run with the old or the new set.

A configuration write of ``TAPk`` and an adapter update of the same tap in
the same cycle: the configuration write wins, and the update of that tap is
lost. The adapter then continues from the written value. The adapter keeps a
pending flag for each tap and broadcasts the tap's current value when its turn
comes, and a configuration write clears the flag, so a stale adapter value
never follows a configuration write on the configuration bus.

With LMS enabled, which reports are applied and when the new taps reach each
partition depend on timing, so the taps that a block uses are free. Only the
error rate of the decisions and the direction of adaptation can be checked.

Reset
~~~~~

``rst_n`` must be held low for at least 8 rising edges of ``clk``. It may
fall at any time, also in the middle of a frame, a decoder burst or a
decision block. Reset clears every control register, counter, queue, slot and
configuration register to the values above, so every block in flight is lost
without a trace on the decision link. A block whose beats are being sent when
reset acts is cut short, the one case in which a block has fewer beats on the
link than the rule above gives. ``dec_valid`` is low from the eighth
edge at which ``rst_n`` is sampled low until the first decision or reply after
reset.

Let edge 0 be the first rising edge at which ``rst_n`` is sampled high after
a reset. Beats of the sample link in cycles 0 to 5 are ignored, because the
logic behind the port is still in reset. The beat in cycle 6 is the first that
is accepted.

Scan
~~~~

With ``scan_en`` high, every register of both levels shifts on one of eight
chains from ``scan_in[k]`` to ``scan_out[k]``. Chain ``k`` passes the top's
own registers and chain ``k`` of ``u_part0`` to ``u_part7``. The chains are
inserted by the flow. In the RTL the scan ports are present and
``scan_out`` is driven low. In functional mode ``scan_en`` is low.

Partition ``teq_partition``
---------------------------

All ports lie on the edge that faces the spine, and every port is registered
on both sides of the boundary. Timings below are at the partition's own
ports.

================== ===== ===== ====================================================
Port               Dir   Width Use
================== ===== ===== ====================================================
``clk``            in    1     clock
``rst_n``          in    1     synchronous reset, active low, from the top
``scan_en``        in    1     scan shift enable
``scan_in``        in    8     scan chain inputs
``scan_out``       out   8     scan chain outputs
``blk_data``       in    128   sample beat, broadcast to every partition
``blk_valid``      in    1     the beat belongs to a block of this partition
``blk_start``      in    1     with ``blk_valid``: first beat of a block
``blk_cwords``     in    2     with ``blk_start``: codewords per block minus one
``blk_pass2``      in    1     with ``blk_start``: pass two enabled
``blk_abort``      in    1     the block being received is cancelled
``blk_room``       out   1     the engine for the next block has a free slot
``cfg_write``      in    1     write strobe
``cfg_addr``       in    6     register address (map above)
``cfg_data``       in    16    write data
``ext_req``        out   1     one-cycle pulse for each codeword ready to send
``ext_gnt``        in    1     one-cycle pulse, send the oldest ready codeword
``ext_data``       out   64    extrinsic word
``ext_valid``      out   1     extrinsic beat present
``ext_tag``        out   4     engine in bits 3:2, codeword in bits 1:0
``pri_data``       in    64    prior word
``pri_valid``      in    1     prior beat present
``pri_tag``        in    4     tag of the codeword, as sent in ``ext_tag``
``dcs_ready``      out   1     a finished block waits in the readout buffer
``dcs_take``       in    1     one-cycle pulse, send the readout buffer
``dcs_data``       out   64    decision word
``dcs_valid``      out   1     decision beat present
``lms_valid``      out   1     an error report is offered
``lms_data``       out   16    error report (plan, "Error reporter")
``lms_ack``        in    1     one-cycle pulse, the report is taken
``sts_event``      out   4     event pulses, one cycle each (table below)
``sts_turnaround`` out   5     worst turnaround seen by this partition
================== ===== ===== ====================================================

After reset the partition takes a configuration write in cycle 0, the cycle of
the first edge that samples ``rst_n`` high, and ``blk_room`` rises in cycle 1.

Samples in
~~~~~~~~~~

A block arrives as ``4C + 2`` beats with ``blk_valid`` high, the first with
``blk_start`` high, possibly with idle cycles between them. ``blk_room`` is
high when the engine that will take the partition's next block has a free
slot, and it falls within 2 cycles of the ``blk_start`` that fills the last
free slot of that engine. While a block is received, ``blk_room`` is for the
engine that takes the block after it, and it follows each ``blk_start``,
``blk_abort`` and last beat within 2 cycles, so a block may start in the
cycle after the previous block's last beat. Blocks are given to engines 0
to ``ENGINES - 1`` in turn. ``blk_abort`` high in a cycle after a
``blk_start`` and before the block's last beat frees the slot of that block,
and the block is forgotten: the next block goes to the same engine.
``blk_abort`` in a cycle with no block being received is ignored.
``blk_abort`` is never high in a cycle with ``blk_valid``. A ``blk_start``
when the engine has no free slot is a protocol error: the block is ignored,
takes no engine turn, and ``sts_event[3]`` pulses.

Configuration in
~~~~~~~~~~~~~~~~

``cfg_write`` high writes ``cfg_data`` to the partition's copy of register
``cfg_addr``. The partition keeps copies of ``TAP0`` to ``TAP14`` and
``TARGET1`` to ``TARGET7`` and ignores other addresses. A write acts in the
second cycle after ``cfg_write``.

Extrinsics out and priors in
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When all 12 words of a codeword's extrinsics are in the extrinsics SRAM, the
partition queues the codeword and pulses ``ext_req`` once. The requests and
grants pair up in order: a ``ext_gnt`` in cycle t starts the burst of the
oldest queued codeword in cycle t + 4, as 12 beats in consecutive cycles with
``ext_valid`` high and one ``ext_tag``. Grants to one partition must be at
least 12 cycles apart. A grant with no codeword queued is a protocol error and
is ignored.

Priors come back as 12 beats in consecutive cycles with ``pri_valid`` high
and the codeword's tag. Word ``w`` of the burst is the prior word ``w`` of
the codeword (packing in the plan, "Soft word packing"). Prior bursts to one
partition do not overlap. The partition writes each prior beat into the
priors SRAM at most 2 cycles after it arrives, whatever else is happening.

Turnaround is counted from the cycle of the last extrinsic beat of a
codeword on ``ext_valid`` to the cycle in which the last prior word of that
codeword is written into the priors SRAM. ``sts_turnaround`` holds the worst
turnaround of the partition since reset, saturating at 31.

Decisions out
~~~~~~~~~~~~~

A finished block's ``2C + 1`` decision words are copied into the readout
buffer, and then ``dcs_ready`` rises. Blocks are offered in the order in which
they arrived. A ``dcs_take`` in cycle t sends the buffer as ``2C + 1`` beats
with ``dcs_valid`` high in cycles t + 4 onward, one a cycle. ``dcs_ready``
is low from cycle t + 1 until the next block is in the buffer. A
``dcs_take`` while ``dcs_ready`` is low is a protocol error and is ignored.

Decision word ``w`` holds block positions ``32w`` to ``32w + 31``, position
``32w + k`` in bits ``2k+1:2k`` as ``{b1, b0}``. Positions that are not net
symbols of the block are 0.

Error reports
~~~~~~~~~~~~~

``lms_valid`` rises with a report in ``lms_data`` and both stay unchanged
until ``lms_ack`` is seen. ``lms_valid`` falls in the second cycle after
``lms_ack`` and is then low for at least one cycle.
Reports that arise while one is waiting are discarded.

Status events
~~~~~~~~~~~~~

=============== ===============================================================
``sts_event``   Pulse
=============== ===============================================================
bit 0           a block's decisions entered the readout buffer, no later than
                the cycle in which ``dcs_ready`` rises for the block
bit 1           an engine spent the cycle in pass two waiting for priors
                (one pulse a cycle however many engines wait)
bit 2           an engine spent the cycle waiting for samples in a pass
                (one pulse a cycle however many engines wait)
bit 3           protocol error at a partition port (one pulse a cycle
                however many ports see one)
=============== ===============================================================

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - configuration write and adapter update of the same tap in one cycle
     - the configuration write wins
   * - status reply and decisions on the decision link
     - the reply goes out after the current block's last beat
   * - codeword burst and engine writes on the extrinsics SRAM
     - the burst holds the SRAM for its 12 reads, engine writes wait in buffers
   * - codeword burst and decision readout copy on the extrinsics SRAM
     - the burst first, the copy uses free cycles
   * - prior writes and pass-two reads on the priors SRAM
     - prior writes first, engine reads wait
   * - beat writes and engine reads on the sample SRAM
     - beat writes first, engine reads are prefetched around them
   * - a frame start in the middle of a block
     - every incomplete block is aborted and erased
   * - a block that finds no free slot
     - dropped whole, counted, erased
   * - two engines with a codeword ready in one cycle
     - the lower engine's codeword is queued first
   * - two partitions requesting the decoder at once
     - round robin among partitions
   * - a status read and an event of the sample link that it counts
     - the read includes an event two or more cycles before it and none after it; one cycle before, the order is free
   * - a write and a later read of the same register
     - the read returns the written value, or for ``TAPk`` a later adapter update
   * - a read and clear and an event of its counter that is added at the edge of the clear
     - the event counts after the clear, in the next reply
   * - a read and clear and an event of its counter in the cycles around the clear
     - the event counts in this reply or in the next one, and in exactly one of them
   * - a read and clear that finds eight reads waiting
     - not answered, nothing cleared, counts in ``CFG_ERRORS``
   * - a read and clear of ``CFG_ERRORS``
     - returns the errors before it, the count restarts from 0
   * - a read and clear of ``SYNDROME_FAILS``, ``TURNAROUND_MAX``, ``PORT_ERRORS``, a configuration register or an unmapped address
     - answered as a read, nothing cleared, counts in ``CFG_ERRORS``
   * - a plain read just before or just after a read and clear of the same counter
     - each takes the count at its own edge, so the read before includes what the clear returns and the read after counts from the restart
   * - a read of ``BLK_FINISHED`` or ``SAMPLE_WAITS`` while blocks are in the partitions
     - the value lies within the bounds of section "Partition event counters"
   * - a block's first beat in the cycle in which its engine frees a slot
     - the order is free: accepted or dropped
