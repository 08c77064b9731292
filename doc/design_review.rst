Zigzag-TEQ design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show. The table keeps each fault, its fix and the test
or run that covers it. Rows R1 to R9 come from the review of the first plan,
rows C1 to C5 from a second reading of the same plan, and rows N1 onward from
the review of the revised plan.

================ ============================================= ======== ================================================ ==========================================
Row              Failing case                                  Severity Fix, or reason for none                          Test or run
================ ============================================= ======== ================================================ ==========================================
R1 decision      288 decisions left as 18 beats of 32 bits     serious  ``dcs_data`` is 64 bits (9 beats a block), a    Workload run over more than three
readout          sharing the extrinsics SRAM with codeword              finished block is copied into a readout buffer   rotations of all 32 engines, with the
bandwidth        bursts. At the 14.0 feed a block ends every            in free port cycles before ``dcs_ready`` rises,  RTL assertion that no decision word is
                 18.3 cycles, so the pull path was 98% busy,            bursts keep the SRAM, and the collector asks     overwritten before it is read, and the
                 and a 6-cycle take round trip made a block             for block b + 1 while block b streams.           throughput figure.
                 cost 24 cycles (10.7 symbols a cycle).
R2 decoder grant A grant reaches the lane as data after about   serious  The arbiter grants a lane's next codeword at     Workload run printing decoder idle and
loop             six register stages. Granting only free lanes          least six cycles before its burst ends, and a    pass-two stall cycles, with the RTL
                 gives 3 / 17 = 0.18 codewords a cycle against          burst holds the extrinsics SRAM for 12 cycles.   assertion that a lane with a request
                 0.215 needed, so pass two stalls and slots                                                              pending never idles more than one cycle.
                 overrun.
R3 short blocks  With 32 overlap symbols kept, one-codeword     serious  Capacity by length is stated, one-codeword       Lengths run: each length fed above its
                 blocks give 10.7 symbols a cycle against              blocks need pass two disabled, and a block that  capacity, erased blocks counted against
                 12.6. Three slots overran after about 13               finds no free slot is dropped whole, counted     ``BLK_DROPPED``, every delivered block
                 blocks and beat writes overwrote a slot in             and erased on the decision link in order.        bit exact, RTL assertion that no slot
                 use.                                                                                                    is written while in use.
R4 interleave    The lead-in of a block came from the previous  serious  Frames of ``4CN + 2`` beats carry their own      Seams run: frames of 1, 2, 3 and 8
seams            beat on the link, which at a seam belonged to          lead-in and trailing beats. An early frame       blocks, a frame start in the middle of a
                 the other subsystem of the lane, and a frame           start aborts every incomplete block.             block, stray beats.
                 start left block 0 without a lead-in.
R5 overlap split A causal 15-tap prefilter leaves positions 0  moderate The prefilter's main cursor is tap 7, which      Model report of bit error rate by
                 to 13 without output, so the tail of net               leaves 9 positions of warm-up and 9 of           codeword position in the block.
                 symbol 16 rested on decisions without input.           termination.
R6 reset behind  A slot-full flag clocked only on beat writes   serious  ``teq_clock_gate`` is held open while reset is   Four-state simulation with no unknown
clock gates      keeps its value through a mid-traffic reset,           asserted, and the minimum reset of 8 cycles     control output after reset, and the reset
                 so an engine later runs a block that was               covers the gate latch.                           run at the minimum length in mid-traffic.
                 never dealt.
R7 top scan      The chains named only the top's end           moderate Every top register is stitched by location onto  Scan shift simulation through every
chains           registers, so about 10,000 spine, decoder and          a top chain, with lockup latches where a chain   chain, and a count of flops on chains at
                 adapter flops were on no chain.                        changes clock leaf.                              both levels.
R8 cell ceiling  The size check allows 1.5 times ``cells``, so  moderate No change. ``cells`` is a ceiling at twice the   Cell counts at first synthesis, with the
                 a ceiling at twice the estimate allows 114,000         estimate because synthesis settings alone move   sizing parameter's setting and reason.
                 cells in a partition, above what sign-off fits.        the count by half, and ``ENGINES`` is set
                                                                        nearest the planned 38,000.
R9 top aspect    636 x 232 um is 2.7:1, not 3:1.                moderate No change. End regions would add 9% of die area  Global-route congestion of the first top
                                                                        for nothing, and the spine height comes from     placement.
                                                                        the tracks that its buses need.
C1 double grant  Two codewords of one partition ready together serious  ``ext_req`` is one pulse per ready codeword,     Lengths run at a beat every cycle (two
                 with a level ``ext_req``: a second lane is             counted by the arbiter, grants pair with         codewords ready together), the RTL
                 granted during the first burst, and the                requests in order, and grants to one partition   assertion on grant spacing, and the
                 partition has one port, so it either ignores           are at least 12 cycles apart.                    partition's protocol-error event.
                 the grant (the lane waits forever) or the
                 bursts overlap.
C2 length change A new block length or pass enable reached the  serious  Length and pass enable act at the next frame    Config run: length and pass enable
on queued        partitions within a few cycles and also hit            start, travel with each block (``blk_cwords``,   changed between frames and written in
blocks           blocks already waiting, which then returned            ``blk_pass2``) and stay with it in the slot and  flight, every block checked at its own
                 the wrong number of decision beats.                    in the collector's order queue.                  length.
C3 silent drop   A dropped block left no mark on the decision   serious  Every block appears as exactly 4C beats,        Lengths and seams runs, which check each
                 link, so the outer decoder took the next block         delivered (type 0) or erased (type 2).           block's beat count and type in order.
                 in its place and every later symbol moved.
C4 codeword      The frame start comes from the front end,      moderate The decoder counts codewords that fail the      Status run: a frame shifted by one symbol
alignment        which does not know the codeword boundary. A           check in ``SYNDROME_FAILS``, and the front end   makes the count jump, an aligned frame
                 frame that starts 5 symbols into a codeword            slips its frame start one symbol at a time until keeps it at the model's value.
                 makes every decoder input mix two codewords.           the count falls, as the interface document
                                                                        states.
C5 early frame   A frame start after 40 beats left block 2      serious  An early frame start aborts every incomplete    Seams run with a frame start in the
start            half received in its partition. The collector          block with ``blk_abort``, the partition frees    middle of a block and the blocks after it.
                 waited for it in block order while the other           the slot, and the distributor reports the block
                 partitions filled and dropped their blocks.            to the collector as erased, in order.
N1 extrinsics    Four engines in pass one at once need 1.5     serious  An engine begins pass one of a two-pass block   RTL assertion that at most two engines of
SRAM port        accesses a cycle of the single-ported                  only while at most one other engine of its       a partition are in pass one of two-pass
                 extrinsics SRAM (writes plus burst reads).             partition is in pass one.                        blocks, in every run, and the workload
                 Mixed block lengths can bring them into step,                                                           throughput figure.
                 and a block then takes about 656 cycles.
N2 abort scope   "Every block of the frame that has not        serious  Only started, incomplete blocks are aborted, at Seams run with frame starts in mid-block,
and cost         received all its beats" also named the blocks          most two. An undelivered block is one erased     after one beat and after two beats, each
                 not begun, and repeated frame starts made              beat for each net beat that arrived, so erasures checked for its beat count.
                 16 erased beats for every sample beat.                 never outnumber sample beats.
N3 decision area A later short block of engine 1 finished       moderate An engine must not write decision words until  RTL assertion that no decision word is
reuse            before an earlier long block of engine 0 and           the previous block's words are copied, and       overwritten before it is read, in every
                 its next block rewrote word 48 before the              stalls meanwhile.                                run, and the lengths run with mixed
                 first was copied.                                                                                       lengths.
N4 stall count   ``PASS2_STALLS`` summed over engines, while    moderate The register counts cycles in which some engine Workload run prints the count.
                 ``sts_event[1]`` carries one pulse a cycle.            of a partition waited, summed over partitions.
N5 alignment     ``SYNDROME_FAILS`` stays 0 with pass two off,  moderate Alignment needs pass two enabled, as the        Status run with a misaligned frame.
with one pass    so a misaligned link looks aligned.                    interface document states.
N6 alignment     Half the codewords fail on an aligned link at  moderate The bound is seven eighths, with hysteresis.    None in the design: the rule is the
bound            a bit error rate of 5e-3, so the front end                                                              front end's.
                 would slip an aligned link.
N7 stale tap     An adapter broadcast queued before a           moderate The adapter keeps a pending flag a tap and      Config run writes taps with LMS enabled
broadcast        configuration write of the same tap followed           sends the current value, and a write clears the  and reads them back.
                 it on the bus and left the partitions on the           flag.
                 old value.
N8 spine tracks  About 1,164 wires cross the spine centre       moderate No change yet. The spine's height is set from  Global-route congestion of the first top
                 with a bus per partition, 80% of the M4 and            the first top placement's global-route           placement.
                 M6 tracks of a 40 um spine.                            congestion, as in R9.
N9 LMS checks    Which reports the adapter applies and when the moderate The interface document declares the taps free   LMS run checks the decisions' error rate
                 taps arrive depend on timing, so decisions             with LMS enabled.                                against the transmitted symbols.
                 with LMS on cannot be predicted.
N10 collector at A 4-beat block costs a take round trip of 7    minor    No change. One-codeword blocks cannot meet the  Lengths run at one codeword.
one codeword     to 9 cycles, so the collector gives about 9            half-lane need anyway. The capacity table says
                 symbols a cycle against the table's 10.7.              so.
N11 prefetch     A one-word sample lookahead stalls about 16    minor    Each engine keeps two sample words and two       Workload run: throughput figure and
depth            cycles a pass behind an 18-beat burst.                 groups of prior words ahead.                     sample stall events.
N12 modulo claim The stated spread was wrong, though 2^11 holds. minor   The plan now gives 496 and 744.                  Engine unit vectors, bit exact.
N13 meeting      A read right after a counted event, and a      minor    The order is free in both cases, as the         None needed: both outcomes are legal.
requests         first beat as a slot is freed, had no outcome.         interface document's table states.
N14 cut block    A reset while a block is sent cuts its beats,  minor    The interface document states the exception.    Reset run.
                 against the rule of 4C beats.
N15 first beat   The plan's 2 + 3 reset stages give cycle 5,    minor    No change. The distributor's input register adds Reset run with a beat in cycle 6 and one
after reset      the interface cycle 6.                                 one cycle, so cycle 6 is the first accepted.     in cycle 5.
================ ============================================= ======== ================================================ ==========================================
