Zigzag-TEQ design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show. The table keeps each fault, its fix and the test
or run that covers it. Rows R1 to R9 come from the review of the first plan,
rows C1 to C5 from a second reading of the same plan, rows N1 to N15 from
the review of the revised plan, row S1 from a review of the design after
RTL freeze, row S2 from a review of the interface as changed for S1, and
rows T1 to T7 from a review of release 1.1 (run R4), rows U1 to U3 from a
review of release 1.2 (run R5), rows E1 to E3 from the review of the
read and clear command that release 1.3 adds as an ECO, rows K1 to K5 from
the review of release 1.4's plan before it was filed, and rows V1 to V11
from an independent review of its clock plan, read before the release's
tree was chosen. Rows L1 to L4 come from the review of release 1.5's plan
before it was filed, and rows P1 to P12 from a review of release 1.5's
rebuilt pin tree, the routed repair on the sign-off command's extraction
and the scripted hold ECO. That review read the change after its first
trials (T29 to T45) and before the trials that chose the release's cells
(T46 to T54). Rows W1 and W2 are two faults of release 1.5's partition,
shown by cases at its ports and, for W1, at the top's. Row W3 is a fault of
the same kind in the top's collector, found by a search of the RTL for
flags that hold a request but are set a cycle or more after its grant.

The fix of S1 is the one change to the RTL after freeze, and S1 is its
reason. It touches only the top's status unit and its wiring, so the
partition's outline, RTL, layout and views stay as they were.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Decision readout bandwidth. 288 decisions left as 18 beats of 32 bits and shared the extrinsics SRAM with codeword bursts. At the 14.0 feed a block ends every 18.3 cycles, so the pull path was 98% busy, and a 6-cycle take round trip made a block cost 24 cycles (10.7 symbols a cycle).
     - serious
     - ``dcs_data`` is 64 bits (9 beats a block). A finished block is copied into a readout buffer in free port cycles before ``dcs_ready`` rises, bursts keep the SRAM, and the collector asks for block b + 1 while block b streams.
     - Workload run over more than three rotations of all 32 engines, with the RTL assertion that no decision word is overwritten before it is read, and the throughput figure.
   * - R2
     - Decoder grant loop. A grant reaches the lane as data after about six register stages. Granting only free lanes gives 3 / 17 = 0.18 codewords a cycle against 0.215 needed, so pass two stalls and slots overrun.
     - serious
     - The arbiter grants a lane's next codeword at least six cycles before its burst ends, and a burst holds the extrinsics SRAM for 12 cycles.
     - Workload run printing decoder idle and pass-two stall cycles, with the RTL assertion that a lane with a request pending never idles more than one cycle.
   * - R3
     - Short blocks. With 32 overlap symbols kept, one-codeword blocks give 10.7 symbols a cycle against 12.6. Three slots overran after about 13 blocks, and beat writes overwrote a slot in use.
     - serious
     - Capacity by length is stated, one-codeword blocks need pass two disabled, and a block that finds no free slot is dropped whole, counted and erased on the decision link in order.
     - Lengths run: each length fed above its capacity, erased blocks counted against ``BLK_DROPPED``, every delivered block bit exact, and the RTL assertion that no slot is written while in use.
   * - R4
     - Interleave seams. The lead-in of a block came from the previous beat on the link, which at a seam belonged to the lane's other subsystem, and a frame start left block 0 without a lead-in.
     - serious
     - Frames of ``4CN + 2`` beats carry their own lead-in and trailing beats. An early frame start aborts the incomplete blocks.
     - Seams run: frames of 1, 2, 3 and 8 blocks, a frame start in the middle of a block, stray beats.
   * - R5
     - Overlap split. A causal 15-tap prefilter leaves positions 0 to 13 without output, so the tail of net symbol 16 rested on decisions without input.
     - moderate
     - The prefilter's main cursor is tap 7, which leaves 9 positions of warm-up and 9 of termination.
     - Model report of bit error rate by codeword position in the block.
   * - R6
     - Reset behind clock gates. A slot-full flag clocked only on beat writes keeps its value through a mid-traffic reset, so an engine later runs a block that was never dealt.
     - serious
     - ``teq_clock_gate`` is held open while reset is asserted, and the minimum reset of 8 cycles covers the gate latch.
     - Four-state simulation with no unknown control output after reset, and the reset run at the minimum length in mid-traffic.
   * - R7
     - Top scan chains. The chains named only the top's end registers, so about 10,000 spine, decoder and adapter flops were on no chain.
     - moderate
     - Every top register is stitched onto a top chain, in clock order (the registers of one clock net together, by location within it), with a lockup latch at each partition's scan output.
     - Scan shift simulation through every chain, and a count of flops on chains at both levels.
   * - R8
     - Cell ceiling. The size check allows 1.5 times ``cells``, so a ceiling at twice the estimate allows 114,000 cells in a partition, above what sign-off fits.
     - moderate
     - No change. ``cells`` is a ceiling at twice the estimate because synthesis settings alone move the count by half, and ``ENGINES`` is set nearest the planned 38,000.
     - Cell counts at first synthesis, with the sizing parameter's setting and reason.
   * - R9
     - Top aspect. 636 x 232 um is 2.7:1, not 3:1.
     - moderate
     - No change. End regions would add 9% of die area for nothing, and the spine height comes from the tracks that its buses need.
     - Global-route congestion of the first top placement.
   * - C1
     - Double grant. Two codewords of one partition ready together with a level ``ext_req``: a second lane is granted during the first burst, and the partition has one port, so it either ignores the grant (the lane waits forever) or the bursts overlap.
     - serious
     - ``ext_req`` is one pulse per ready codeword, counted by the arbiter. Grants pair with requests in order, and grants to one partition are at least 12 cycles apart.
     - Lengths run at a beat every cycle (codewords ready together), and the top's RTL assertion that no partition reports a port protocol error, which an early or unmatched grant raises.
   * - C2
     - Length change on queued blocks. A new block length or pass enable reached the partitions within a few cycles and also hit blocks already waiting, which then returned the wrong number of decision beats.
     - serious
     - Length and pass enable act at the next frame start, travel with each block (``blk_cwords``, ``blk_pass2``) and stay with it in the slot and in the collector's order queue.
     - Config run: length and pass enable changed between frames and written in flight, every block checked at its own length.
   * - C3
     - Silent drop. A dropped block left no mark on the decision link, so the outer decoder took the next block in its place and every later symbol moved.
     - serious
     - A dropped block appears as erased beats (type 2), one for each net beat, in order.
     - Lengths and seams runs, which check each block's beat count and type in order.
   * - C4
     - Codeword alignment. The frame start comes from the front end, which does not know the codeword boundary. A frame that starts 5 symbols into a codeword makes every decoder input mix two codewords.
     - moderate
     - The decoder counts codewords that fail the check in ``SYNDROME_FAILS``, and the front end slips its frame start one symbol at a time until the count falls, as the interface document states.
     - Status run: a misaligned frame makes the count jump, an aligned one keeps it at the model's value.
   * - C5
     - Early frame start. A frame start after 40 beats left block 2 half received in its partition. The collector waited for it in block order while the other partitions filled and dropped their blocks.
     - serious
     - An early frame start aborts the incomplete blocks with ``blk_abort``, the partition frees the slot, and the distributor reports the block to the collector, in order.
     - Seams run with a frame start in the middle of a block and the blocks after it.
   * - N1
     - Extrinsics SRAM port. Four engines in pass one at once need 1.5 accesses a cycle of the single-ported extrinsics SRAM (writes plus burst reads). Mixed block lengths can bring them into step, and a block then takes about 656 cycles.
     - serious
     - An engine begins pass one of a two-pass block only while at most one other engine of its partition is in pass one of a two-pass block.
     - With ``ENGINES`` at 2 the rule holds by construction (see the plan's section Sizing), so no admission logic or assertion is built. It must be added before ``ENGINES`` is raised. Workload throughput figure.
   * - N2
     - Abort scope and cost. The rule also named the blocks of the frame that had not begun, and repeated frame starts made 16 erased beats for every sample beat.
     - serious
     - Only started, incomplete blocks are aborted, at most two. An undelivered block is one erased beat for each net beat that arrived, so erasures never outnumber sample beats.
     - Seams run with frame starts in mid-block, each aborted block checked for its beat count.
   * - N3
     - Decision area reuse. A later short block of engine 1 finished before an earlier long block of engine 0, and its next block rewrote word 48 before the first was copied.
     - moderate
     - An engine must not write decision words until the previous block's words are copied, and stalls meanwhile.
     - Partition unit test ``hold`` at 2, 3 and 4 engines: finished blocks wait for a held readout while their engines run on, and every decision word is checked; the RTL assertion that no decision word is overwritten before it is read fires in it too. With the hold of W1 taken back it fails at every engine count (``make unit-fault``).
   * - N4
     - Stall count. ``PASS2_STALLS`` was summed over engines, while ``sts_event[1]`` carries one pulse a cycle.
     - moderate
     - The register counts cycles in which some engine of a partition waited, summed over partitions.
     - Workload run prints the count.
   * - N5
     - Alignment with one pass. ``SYNDROME_FAILS`` stays 0 with pass two off, so a misaligned link looks aligned.
     - moderate
     - Alignment needs pass two enabled, as the interface document states.
     - Status run with a misaligned frame.
   * - N6
     - Alignment bound. Half the codewords fail on an aligned link at a bit error rate of 5e-3, so the front end would slip an aligned link.
     - moderate
     - The bound is seven eighths, with hysteresis.
     - None in the design: the rule is the front end's.
   * - N7
     - Stale tap broadcast. An adapter broadcast queued before a configuration write of the same tap followed it on the bus and left the partitions on the old value.
     - moderate
     - The adapter keeps a pending flag a tap and sends the current value, and a configuration write clears the flag.
     - Config run writes taps with LMS enabled and reads them back.
   * - N8
     - Spine tracks. About 1,164 wires cross the spine centre with a bus per partition, 80% of the M4 and M6 tracks of a 40 um spine.
     - moderate
     - No change yet. The spine's height is set from the first top placement's global-route congestion, as in R9.
     - Global-route congestion of the first top placement.
   * - N9
     - LMS checks. Which reports the adapter applies, and when the taps arrive, depend on timing, so decisions with LMS on cannot be predicted.
     - moderate
     - The interface document declares the taps free with LMS enabled.
     - LMS run checks the decisions' error rate against the transmitted symbols.
   * - N10
     - Collector at one codeword. A 4-beat block costs a take round trip of 7 to 9 cycles, so the collector gives about 9 symbols a cycle against the table's 10.7.
     - minor
     - No change. One-codeword blocks cannot meet the half-lane need anyway, and the capacity table says so.
     - Lengths run at one codeword.
   * - N11
     - Prefetch depth. A one-word sample lookahead stalls about 16 cycles a pass behind an 18-beat burst.
     - minor
     - Each engine keeps two sample words and two groups of prior words ahead.
     - Workload run: throughput figure and stall events.
   * - N12
     - Modulo claim. The stated spread was wrong, though 2^11 holds.
     - minor
     - The plan now gives 496 and 744.
     - Engine unit vectors, bit exact.
   * - N13
     - Requests that meet. A read right after a counted event, and a first beat as a slot is freed, had no stated outcome.
     - minor
     - The interface document's table states both: a read includes an event two or more cycles before it and none after it, with the order free one cycle before, and a first beat as a slot is freed is accepted or dropped.
     - None needed: both outcomes are legal.
   * - N14
     - Cut block. A reset while a block is sent cuts its beats, against the beat-count rule.
     - minor
     - The interface document states the exception.
     - Reset run.
   * - N15
     - First beat after reset. The plan's 2 + 3 reset stages give cycle 5, the interface cycle 6.
     - minor
     - No change. The distributor's input register adds one cycle, so cycle 6 is the first accepted.
     - Reset run with beats in cycles 5 and 6.
   * - S1
     - Status events unseen. Of the partition's ``sts_event``, bits 0 and 2 reached no register or port at the top, and bit 3 (a protocol error at a partition port) was seen only by a simulation assertion. An integrator could not read any of them on the status link, and their port registers on the spine drove nothing.
     - moderate
     - Three read-only counters at the top, summed over partitions like ``PASS2_STALLS``: ``BLK_FINISHED`` (0x3B), ``SAMPLE_WAITS`` (0x3C) and ``PORT_ERRORS`` (0x3D), with their counting rules in the interface document. No partition port changes.
     - Workload, lengths, seams, reset and status runs read the counters: ``BLK_FINISHED`` against the blocks on the link, ``SAMPLE_WAITS`` 0 before any block and within its bounds after, ``PORT_ERRORS`` 0. The status run reads 0x3E as the first unmapped address.
   * - S2
     - Counter rules read two ways. The lower bound on ``SAMPLE_WAITS`` named a delivered block's first beat without its link, and on the sample link it fails (a read in cycle 7 after a frame start in cycle 6 gets 0). A partition whose first block is aborted never receives that block's last beat, so the rule that it adds nothing before then had no end.
     - minor
     - The bound names the decision link, the start rule names the first block that the partition receives whole, and both bounds hold until the count can first have wrapped.
     - Status and reset runs, which check the bound at the decision link's first beat.
   * - T1
     - Partition set not kept. The re-closed top of R4 reached the ``clk`` pins at 320.4 to 381.5 ps at SS against the bracket's 305 to 360 ps, six input least delays fell up to 19.9 ps under their budgets and the ``sts_`` share was 47.2% against 47%, and no check failed on it.
     - serious
     - The port budget check holds every share, least delay and bracket against the set. The top is closed against budget views of the partition, and the ``clk`` pins hang on a tree of their own (Budget record, section Run R5).
     - Port budget check on R4 (fails on ten items) and on R5; fault case with a set that no copy keeps.
   * - T2
     - Spine overflow. R4's global route ended 214 tracks over at the first route and 297 after repair, six times run H1's.
     - moderate
     - The status counters of S1 moved the placement across the spine's centre, where the columns of paired M5 straps had lost an M4 track at both rails. The VDD and VSS straps now stand 2.7 um apart.
     - Run G1 (26 and 25 tracks on R4's flow) and R5.
   * - T3
     - Mutants on their bars. The top caught 26 of 30 and 14 of 20, and the partition's count moved between runs of one design.
     - moderate
     - Bench cases for the turnaround maximum, the tap reset, queued slot lengths, exact adapter updates and aborted runs behind a slow block. Survivors that no specified output shows are argued in the model document, which also gives the cause of the moving count (a proof that ends inside or outside the sign-off command's time).
     - Sign-off mutants of both levels in R5.
   * - T4
     - Stale plan. The clock section gave 250 ps at each pin and 180 ps inside the partition against 320 to 381 ps measured, and the port shares paragraph ended in ",.".
     - minor
     - Clock section and figures brought to R5, with the run named at each figure.
     - Reading against the R5 record.
   * - T5
     - Placed picture. The spine was drawn as one block, so the units' places along it could not be seen.
     - minor
     - The placed top is drawn with each spine unit's cells in a colour of its own.
     - ``make pictures`` on R5.
   * - T6
     - Plain hand-off SDC. Read back on the routed partition it gave output hold -27.4 ps at FF against +27.6 ps under the own set, and the read-back passed.
     - serious
     - The writer reads the own set at each corner in the sign-off command's timer and shifts each port delay on its own side; the read-back compares every port's slack with the own set's and fails beyond 1 ps.
     - ``make handoff-check`` on R5; fault case without the early source latency.
   * - T7
     - Antenna unstated. Both sign-off reports print antenna as not applicable, and the README did not say why.
     - minor
     - The README states that the kit has no antenna rules.
     - README, section Release 1.2.
   * - U1
     - Release state unstated. ``make signoff`` ends with an error because the port budget check fails on four items, and the README's release section did not say plainly that the design is not signed off.
     - serious
     - The README's release section says so in its first paragraph and names the rows of ``signoff/pending``.
     - README, section Release 1.3.
   * - U2
     - Release bars out of memory. ``make release`` as committed ran the top's sign-off out of the machine's memory (over 40 GB in parallel steps), and the top's run was finished by hand with ``-j 6``.
     - serious
     - The Makefile fixes the sign-off command's job count for each level (8 at the partition, 6 at the top), and the release is recorded from ``make release`` as written.
     - ``make release`` of release 1.3 (run R6); Tools, section Settings.
   * - U3
     - Top padding. The input least delays are kept 19 to 27 ps over the set, the top's hold buffers rose from 5,274 (R4) to 12,616 (R5), and the nominal skew through the hierarchy from 71.0 to 102.9 ps at SS.
     - minor
     - Not fixed in release 1.3, which must not worsen it. The record of where the buffers sit and which sinks give the skew starts the next job.
     - ``runs/release.rst``, section Hold buffers and skew of release 1.2; hold buffers and skew of the ECO'd top in run R6.
   * - E1
     - Read, then clear. A read followed by a separate clear loses the events of the read's cycle and of every beat between the two commands, and a read refused with eight waiting followed by its clear loses the whole interval.
     - serious
     - One command, read and clear (opcode 3), answered as a read, restarting the counter at the edge that takes the reply's value from that cycle's own events, and clearing nothing when the read is refused.
     - Bench case ``clear``: every clearable counter cleared in mid-traffic with events at the clear's edge, reads just ahead and behind, a clear refused behind eight waiting reads, and the sums checked against the model's uncleared counts.
   * - E2
     - Broken equalities. A clear of ``BLK_DELIVERED`` or ``BLK_FINISHED`` while a finished block waits for the link leaves them unequal for good, and a clear of ``SAMPLE_WAITS`` between a block's last wait and its first decision beat breaks its bound.
     - serious
     - The interface states the equality and the bounds for the sums of read and clear values and present counts.
     - Bench cases ``status`` and ``reset`` with read and clears whose sums are checked, and case ``clear``.
   * - E3
     - Alignment upset. The front end takes differences of ``SYNDROME_FAILS`` once a frame, so a host clear between two of its reads gives a difference of about 60,000 and sends it off an aligned frame start.
     - serious
     - ``SYNDROME_FAILS`` is not clearable, nor are ``TURNAROUND_MAX`` and ``PORT_ERRORS``, the fault indicator. Opcode 3 to them is answered as a read, clears nothing and counts in ``CFG_ERRORS``.
     - Bench case ``clear``: opcode 3 to 0x34, 0x36, 0x3D and a tap register, each answered, the counter not cleared, and ``CFG_ERRORS`` counted.
   * - K1
     - One arrival target for a column cannot serve both port directions at FF: a ``dcs_data`` bit without its buffers held about -35 ps in the top's timing, and its launch register's inputs keep their least delays only if it comes no more than about 13 ps earlier.
     - serious
     - The top's registers are grouped by query into capture, launch, gated and other registers, each with its own bounds and an optional latency (Zigzag-TEQ plan, section Clock, reset, scan and modes).
     - ``make clock-groups`` on the trial and release runs, and ``make hold-buffers`` by class (Zigzag-TEQ run record, section Release 1.4 clock plan).
   * - K2
     - The partitions' mean and the column clock grow differently from FF to SS, so a window met at SS alone misses at FF.
     - moderate
     - Bounds at SS, TT and FF; the tree is judged flat at each corner; the least input delay is derived over the three corners.
     - ``make clock-groups``, ``make port-budget`` and ``make flat-timing`` at SS, TT and FF.
   * - K3
     - A larger tree can eat the power saving of the removed hold buffers.
     - moderate
     - Own power and clock power are goals of the top's configuration; latencies on purpose are left at 0, because in a trial they cost 2.1 mW of clock power for 0.06 mW of saved hold buffer power.
     - The sign-off command's ``goals``, with the removed buffers' own power from release 1.3's workload run (0.79 mW) beside it.
   * - K4
     - The clk bracket could not fail, since the budget comparison only reports items already missed.
     - moderate
     - ``checks/clock_bounds.py`` holds the pins' early and late edges and the ``scan_out`` least delay to fixed bounds.
     - ``make clock-bounds`` and its fault case ``make clock-bounds-fault`` in the landing checks and in ``make signoff``.
   * - K5
     - Folding release 1.3's change alone turns the landing checks red.
     - serious
     - One landing folds the patches, drops the ECO stage, and points the landing checks at the top rebuilt from the folded sources.
     - Landing checks on the folded head.
   * - V1
     - Capture bound sign. The plan's first bound added the least output delay and took off the hold uncertainty, which gives -8.5 ps for ``lms_*`` only; the hold uncertainty cancels and the least delay counts against the register, so ``blk_room`` binds at -22.5 ps.
     - serious
     - Bound per interface, ``w - d - h`` (Zigzag-TEQ plan, section Clock, reset, scan and modes).
     - ``make clock-groups`` reports capture registers against -8.5 ps; hold buffers on partition outputs by class.
   * - V2
     - Windows met group by group still allow more than 80 ps of skew, and the early to late gap at one pin is up to 27.6 ps, not 15.
     - serious
     - The skew is judged over the union of every sink by the clock tree check; the plan gives the span with the measured gap of 15 to 28 ps.
     - ``make clock-tree`` at SS.
   * - V3
     - Hold between the top's own groups is not a stated requirement: a capture register 20 ps early feeds an ``INVx1`` into a later register (-89.2 ps on global routes).
     - moderate
     - With every group built at 0 the groups lie within a few ps of each other on average; the remaining top-to-top padding is counted as its own class.
     - ``make hold-buffers`` class top registers to D.
   * - V4
     - The -15 ps least input delay is not held by anything: windows met in full allow a spine mean 37 ps after the partitions'.
     - moderate
     - The plan ties -15 ps to the spine's measured mean, which lies before the partitions' at every corner in release 1.4.
     - ``make clock-groups`` means; flat hold on ``smp_*`` and ``scan_in`` in ``make flat-timing``.
   * - V5
     - Scan links between groups are not planned: a run of capture registers ends on a partition's ``scan_in``, and ``scan_in[0]`` to ``u_column0.blk_data[4]/SI`` missed hold by 127.8 ps on global routes.
     - moderate
     - Open. The segments run from the latest group to the earliest, so only run ends meet an earlier clock; the first and last flop of a run are not chosen by group.
     - Port budget ``scan_in`` and ``scan_out`` items in both modes; hold buffers class top registers to SI.
   * - V6
     - Hold is repaired before routing although the plan says it is not: the setup repair padded 136 and 121 ends on estimates.
     - moderate
     - The plan says so: the tool's setup repair pads ends that miss hold by far (95 and 91 buffers in run T28, mostly behind chip ``scan_in``). No option to stop it was found.
     - RSZ-0032 lines in the tree and global route logs.
   * - V7
     - The launch bound of -2 ps pairs figures of different paths; ``rst_n`` needs about +5 ps and ``cfg_*`` about +10 ps.
     - moderate
     - Bound per interface, ``d - q - w``; the port budget check measures each least delay and judges.
     - ``make port-budget`` least delays at FF.
   * - V8
     - Setup on partition outputs is not a bound: a capture register moved early by the window's low edge can use up ``lms_*`` headroom of 8.1%.
     - moderate
     - With every group at 0 the capture registers are not moved early on purpose; the shares are measured.
     - ``make port-budget`` setup shares.
   * - V9
     - The windows do not carry the sign-off command's port register limit of 44.4 ps from the top's mean.
     - moderate
     - Met with every group at 0; the sign-off command judges it.
     - Sign-off ``clocks`` group.
   * - V10
     - The ``both`` group has no possible window, and the partitions' group is not checked.
     - minor
     - The plan says a register in both would be padded on its capture side; none exists, and the check prints the group's count.
     - ``make clock-groups`` prints ``both`` with its count.
   * - V11
     - The plan cites a record section that did not exist.
     - minor
     - Written (Zigzag-TEQ run record, section Release 1.4 clock plan).
     - Read.
   * - L1
     - The trial parasitics read the ``clk`` pins about 10 ps earlier than sign-off, so they cannot serve as the correlated extraction untraced.
     - major
     - Traced on R7's top: the sign-off command sets the cut layers' via resistances before it extracts, and the technology LEF leaves them at zero. ``flow/extract_rc.tcl`` sets them, the trial and the top's routed stages use it, and its SPEF equals sign-off's but for the date.
     - ``make correlation`` on R7, rows (i) to (iv) (``runs/excerpts/correlation_r7_*.txt``).
   * - L2
     - Flow and sign-off time the partition ports on different views by design, and sign-off reports no pin arrival.
     - moderate
     - The pins are compared flat through the port budget check on both sides, and the paths only between the top's registers and the chip ports; partition port ends stay with ``make port-budget``.
     - ``make correlation`` (pins and paths), ``make port-budget``.
   * - L3
     - A bound of R7 plus 1% on hold buffers conflicts with a correlated margin and with pins moving earlier.
     - moderate
     - Release 1.4's targets stay as ceilings, the margin comes from the correlation table (3 ps), and the buffers by class are set beside R7's.
     - ``make hold-buffers`` on the release 1.5 run.
   * - L4
     - The ``scan_out`` miss was placed at two instances where the check names one, and matching the pins lowers the lower-row copies' least delay.
     - moderate
     - Measured per instance after the tree: the register after each partition is clocked up to 40 ps after the partitions' mean, so each partition-to-run link gets a hold buffer at stitching (``HB3xp67``); the last partition's outputs to the chip keep theirs.
     - ``make port-budget`` ``scan_out`` shares per instance, both modes, SS, TT and FF.
   * - P1
     - The rebuilt tree still misses the bracket and the spread: an M7 VSS strap covers column 2's pin x, and the halves route on different layers.
     - major
     - M7 straps at a 16th of the partition pitch with every column's pins midway between pairs; the branches stand 55% of the way towards their inner taps and the scan outputs' hold buffers are placed at stitching; the nets' layers were held in trials T43 to T45 and that was dropped, since it lengthened the root net. The spread stays pending with its best figure.
     - ``make port-budget`` pin edges in trials T46 to T54 and the release run.
   * - P2
     - No record shows the committed state working; three trials are byte-identical.
     - major
     - Every trial is recorded with its figures, the identical ones as such (routing priority and length holds changed nothing).
     - Run record, section Release 1.5 pin tree.
   * - P3
     - Feeding the pin tree's root from the trunk loses the middle buffer's common-path credit, about 6 ps at SS and 4 ps at FF on partition-to-spine paths.
     - moderate
     - None: feeding it from the middle buffer's output adds a stage of about 40 ps to the pins and breaks the bracket. Every least delay of the set is measured flat with the credit that remains.
     - ``make port-budget`` least delays.
   * - P4
     - The trunk's last net, now shared by both trees, is held before the tree is built and so has no non-default rule.
     - moderate
     - None in release 1.5: giving it the rule moves both trees and was not tried before the release's cells were chosen.
     - ``make clock-tree`` insertion and skew against R7.
   * - P5
     - The H-tree's middle net keeps the pin tree's rule, and its comment was stale.
     - minor
     - Kept, as in release 1.4, at the wider spacing; the comment says so.
     - Read.
   * - P6
     - The pin tree's placement checks no overlap.
     - moderate
     - None in the script: its row holds only tap cells, 8 um or more away, and every later stage's placement check fails an overlap.
     - ``check_placement`` in the tree and route stage logs.
   * - P7
     - The ECO's list printed every slack as 0.0, in seconds.
     - moderate
     - Printed in ps.
     - The ECO's list in the release run.
   * - P8
     - The ECO stops silently at 1,000 ends and nothing times the result.
     - moderate
     - It fails at 1,000 ends and prints the worst hold at each corner after its reroute.
     - The ECO stage log.
   * - P9
     - The ECO takes partition input pins, timed on budget views, with one fixed buffer.
     - moderate
     - Kept: the budget views stand for the set in the flow, and one hold buffer (10 to 17 ps) covers the 1 ps that the ECO looks for; ``make port-budget`` judges the set.
     - The ECO's list, ``make port-budget``.
   * - P10
     - The 3 ps margin is derived from functional hold at FF between the top's registers and the ports only.
     - moderate
     - The plan says so; shift, TT and SS hold are judged by the sign-off command at every corner.
     - Sign-off ``timing`` group, both modes, three corners.
   * - P11
     - The setup repair rounds still extract with the router's own engine.
     - moderate
     - Kept: the rounds are the router's own and close setup with margin; the sign-off command judges setup.
     - Sign-off setup slack, ``make correlation`` setup row.
   * - P12
     - The plan lacks the pins' window, and the plan and integration notes describe the old tree.
     - minor
     - Written: window by corner in the plan's section Clock, reset, scan and modes; the tree described anew in both.
     - Read.
   * - W1
     - Decision words of an engine's next block were granted in the cycle after the grant of the previous block's last word, because the hold was set from the staged word, and the first overwrote word 48 of the block that waited for its copy (blocks of one codeword, readout held).
     - serious
     - The soft store holds an engine's decision words from the grant of its block's last word until that block is copied (plan, section Block processing and throughput).
     - Partition unit test ``hold`` at 2, 3 and 4 engines; ``make unit-fault`` takes the mend back and sees it fail.
   * - W2
     - While a block was received, ``blk_room`` showed the receiving engine's next slot, not that of the engine taking the next block, so a block started in the cycle after the last beat could meet a full engine and be ignored.
     - moderate
     - ``blk_room`` is for the engine after the receiving one from the start beat on, and follows every start, abort and last beat within 2 cycles (interface, section Samples in).
     - Partition unit test ``eager`` at 2, 3 and 4 engines, which starts each block in the first cycle with ``blk_room`` high and checks it low with the next engine full; ``make unit-fault`` takes the mend back and sees it fail.
   * - W3
     - The collector reads each partition's ``dcs_ready`` through the spine's registers and did not discount it after a take, so it could take the same partition again 5 cycles later while its copy was still high. With a one-codeword block right behind the partition's previous one in the order queue (seven frame starts with no net beats between them), the second take met ``dcs_ready`` low, the partition counted a protocol error and the decision link stalled.
     - serious
     - The collector does not read the ready copy of the partition it last took from for 6 cycles after the take; takes are at least 5 cycles apart, so only the last take matters (plan, section Units).
     - Top unit test (``top_smoke``) with seven empty frame starts between one-codeword blocks of one partition; ``make unit-fault`` takes the mend back and sees it fail.
