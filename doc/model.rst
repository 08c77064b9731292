Zigzag-TEQ reference model
==========================

The reference model is a bit-accurate Python description of Zigzag-TEQ,
written from the Zigzag-TEQ plan and the Zigzag-TEQ interface document. It
computes every value that the ports and the partition's stores expose, and it
writes the testbench's cases and the unit vectors of the trellis engine and the
inner decoder. It needs Python 3 and numpy.

Contents
--------

======================= ========================================================
File                    Contents
======================= ========================================================
``model/teq.py``        Prefilter, trellis engine (both passes), error reports,
                        inner decoder, soft word and decision word packing, and
                        one block through pass one, the decoder and pass two
``model/link.py``       Frame parsing, configuration writes and status reads,
                        dealing, aborts, the order of the decision link, and the
                        timing bounds below
``model/adapt.py``      Sign-sign LMS adapter applied block by block
``model/channel.py``    Extended Hamming(128,120) encoder, Gray mapping, the ISI
                        channel with its ADC, and the fit of taps and target
``model/gen_unit.py``   Unit vectors of the engine and the decoder
``model/gen_bench.py``  Bench cases
``model/gen_cases.py``  Entry point that writes everything in tests/cases
``model/check.py``      Self-checks
``model/ber.py``        Bit error rate report
======================= ========================================================

Arithmetic is in Python integers throughout, so every floor division, shift
and saturation is written as the plan gives it. Path metrics are kept
unbounded, which gives the same comparisons as any modulus of at least 2^11.

Running
-------

``python3 model/gen_cases.py --out tests/cases`` regenerates every case and
vector, bit for bit, in about 85 seconds. The noise seed is fixed in the
script. ``--only unit`` or ``--only bench`` limits the run, and ``--case
NAME`` picks one bench case. ``python3 model/check.py`` runs the self-checks,
and ``python3 model/ber.py`` the bit error rate report (about 3 minutes on two
cores).

The self-checks confirm that the encoder makes codewords, that every decoder
candidate is a codeword, that ``SYNDROME_FAILS`` follows the check of the hard
bits, that a single wrong bit is corrected by the first candidate, that each
test pattern gives the codeword one bit away from it when there is one (found
by trying every single flip) and a codeword two bits away otherwise, that soft
words pack and unpack, and that the trellis makes no error on a noiseless
channel at every block length, with the sign of every LLR matching its bit.

Readings of the plan
--------------------

Where the plan leaves a detail open, the model takes the reading below, and
the RTL must follow it.

* The bits of a symbol in the prior cost and in the reliability update are the
  bits of its Gray label ``{b1, b0}``.
* With pass two disabled, pass one writes only the ``2C + 1`` decision words
  (addresses 48 onward) and no extrinsic words.
* Engine 0 sends its ``2C`` error reports in pass one whether or not pass two
  is enabled.
* An LLR with reliability 0 is 0 whatever the decided bit.
* Only a block that has received at least one beat can be aborted. Blocks of a
  cut frame that never began do not exist: they take no turn in the dealing,
  are not counted and do not appear on the decision link.
* An aborted block is erased for each of its net beats (frame beats
  ``4Cj + 1`` to ``4Cj + 4C``) that arrived. One that received only its first
  beat is not on the link at all but keeps its block number.
* An uncertain block that is then aborted leaves ``BLK_ABORTED`` unpredicted,
  because a dropped block that a frame start cuts may or may not count as
  aborted.
* ``PASS2_STALLS`` counts a cycle once per partition however many of its
  engines wait, and its value is left to timing.
* The adapter's pending flags (a flag per tap, the current value broadcast,
  the flag cleared by a configuration write) are not modelled. The model
  applies reports to the accumulators block by block and no case writes a
  tap while LMS is enabled, so the flags change nothing that it computes.
* A write stores only the register's field, and a read returns the field with
  zeros above it, so a ``TAPk`` of -13 reads as 0x00F3.
* ``BLK_FINISHED`` is given the value of ``BLK_DELIVERED`` wherever that one
  is given, and ``PORT_ERRORS`` is always 0. ``SAMPLE_WAITS`` is given as a
  range: at least one count for each partition with a block surely in pass
  one, and at most one a cycle for each partition from its first block's last
  beat.
* Writes to 0x30 to 0x3D and to unmapped addresses count in ``CFG_ERRORS``.
  Unmapped addresses are 0x03 to 0x0F, 0x1F, 0x27 to 0x2F, 0x3E and 0x3F.
* The adapter's accumulators start at 64 times the reset taps.
* Every error report is applied. Engine 0 sends its reports 32 steps apart,
  and the adapter serves the partitions round robin, one report a cycle, so a
  report has been taken long before the same engine's next one arises. ``LMS_UPDATES`` is therefore
  ``2C`` for each block that engine 0 of a partition has run, and it is given
  once every block since reset has surely been delivered, where LMS was
  enabled before the first of them.
* A ``CTRL`` or ``FRAME_BLOCKS`` write acts at the next frame start even when
  that start is in the very next cycle.

Timing bounds
-------------

Whether a block finds a free slot depends on the design's timing, which the
model does not know. The model marks a block ``D`` only when it finds a slot
even if the design is as slow as the bounds below, and ``A`` otherwise. A
partition with an ``A`` block stays uncertain until every block dealt to it
would have finished under the same bounds.

============================================= =====================
Bound                                         Cycles
============================================= =====================
pass one begins after the block's last beat   at most 32
a pass (``64C + 18`` steps)                   at most ``64C + 82``
pass two waiting for priors                   at most 100
block delivered after its last pass           at most 64
collector time a block                        ``4C + 8``
counter settled after its last event          16
tap or target write reaches the partitions    16 (interface)
============================================= =====================

With ``ENGINES`` at 2, blocks of a partition go to engines 0 and 1 in turn
and each engine runs its blocks one after the other, so a block starts no
later than its ready time or the bound on the end of the engine's previous
block. An engine writes its decision words only once the readout buffer has
taken those of its previous block, so the bound on a block's end is also at
least the bound on the previous block's delivery plus one more pass. A block
of 4 codewords with both passes is bounded at 776 cycles of engine time
against 594 cycles between the blocks of one engine at the workload feed.

The prior wait follows from the decoder. Sixteen engines in pass one make at
most one codeword each 64 cycles each, 0.25 codewords a cycle, which the
three lanes take exactly. A codeword therefore waits at most about 64 cycles
for a lane, and its priors are written within about 100 cycles of its last
extrinsic. Pass two reaches codeword ``k`` about ``64C - 56`` cycles after
pass one finished it, so only 2-codeword blocks can wait, and by less than
50 cycles.

An uncertain block (``A``) may go to either engine or be dropped. Its
partition is bounded as if it ran after every block dealt to it before. Once
that bound has passed the model no longer knows which engine takes the next
block, but every engine is idle. Decision words of the earlier blocks may
still be waiting for the readout buffer, so their delivery bound is carried
over.
A counter is given a value only when it is settled. ``BLK_DELIVERED``,
``BLK_DROPPED`` and ``SYNDROME_FAILS`` are given one only when no earlier
block is ``A`` and every finished block has surely been delivered.
``DECODER_IDLE`` and ``PASS2_STALLS`` are never predicted, and
``SAMPLE_WAITS`` only within the range above. ``TURNAROUND_MAX`` is given
only where no codeword can meet contention on its way back, as 0 before the
first codeword since reset and 18 after it (plan, section Turnaround).
``LMS_UPDATES`` is given only as in the reading above. A block that began within 16 cycles of a tap or target
write, or that may still wait for its engine when the write arrives, is
computed with every set it may use, and the generator fails unless all of
them give the same decisions.

Test cases
----------

The unit vectors in tests/cases/unit cover the engine with 31 vectors (blocks
of 1 to 4 codewords, pass one and pass two with priors from the model's
decoder, fitted and random taps and targets, full-range taps on random
samples, and constant inputs that tie every metric) and the decoder with 285
codewords (clean, one, two, three and five errors, ties in reliability, zero
LLRs, random LLRs).

The table below was made by ``python3 model/gen_cases.py --out tests/cases``
(cycles are those of the stimulus, without the wait after ``E``).

======== ====== ======================== =======================================
Case     Cycles Blocks                   Content
======== ====== ======================== =======================================
workload 3609   56 D                     7.0 samples a cycle (7 beats in 16
                                         cycles, 6.9 net symbols against a
                                         capacity of 7.1), frames of 8 blocks
                                         of 4 codewords, final counters
lengths  3786   160 D, 24 A              1 codeword without pass two, then 2, 3
                                         and 4 codewords, each back to back
seams    2362   30 D, 11 E (50 erased    frames of 1, 2, 3 and 8 blocks, early
                beats, 4 blocks with     frame starts after 0, 1 and several
                none)                    net beats, stray and type-3 beats
reset    2775   46 D                     two resets of 8 cycles in traffic,
                                         beats in and just after the ignored
                                         window
config   1180   28 D                     pass enable, length, taps and target
                                         between frames and inside a frame
status   3180   28 D                     status replies, unmapped and
                                         read-only addresses, invalid opcodes,
                                         eight reads back to back, a frame
                                         misaligned by 5 symbols, partition
                                         event counters before any block
lms      2518   112 T                    adaptation from pass-through taps
survivor 612    3 D                      1+D target with samples on its
                                         levels, one block of 1 codeword with
                                         both passes a frame, on engine 0 of
                                         partitions 0 to 2
queue    6890   176 D (176 frames cut    11 rounds of two blocks of 4
                after their start beat,  codewords on each partition, the
                none on the link)        second 71 cycles behind the first
======== ====== ======================== =======================================

Every section of the lengths case is fed back to back, above its capacity,
and is preceded by the least idle time with which the bounds give the first
three blocks of every engine a slot. In the last section the fifth block of
every engine finds three slots in use even at the least processing time of
two passes, so the design must drop some of the blocks marked ``A``.

In the status case the aligned frames make ``SYNDROME_FAILS`` 26 (of 96
codewords), and the frame whose codewords lag its net symbols by 5 symbols
adds 16, every one of its codewords.
A burst of nine reads is in no case. Replies may leave as soon as no block is
being sent, so how many reads wait when the ninth arrives is not set by the
stimulus.

The lms case uses a channel whose ADC gain is 20.5 instead of 17, so the
pass-through taps are 21% too strong, with noise sigma 0.33, step 2, pass two
off and 12 samples a cycle (3 beats in 4 cycles). With 2 engines a partition
half the blocks report. The model applies each report block by block,
reaching the taps 2, 5, 8, 12 or 20 blocks after the block that made it. The
last 32 blocks allow 19 symbol errors, 4 more than the worst of those runs. An
adapter that never updates puts 20 of the 32 blocks over the allowance, and
one with the sign reversed puts all 32 over. One at half the step stays
within it, so the case does not check the step size.

The survivor case sets the target to G1 = 16 and G2 to G7 = 0 with the taps
at reset, and puts every sample on a level of that 1+D response, moved by
half a level step (16) with probability 0.4. Two survivors whose symbols
differ by one level step in alternating directions then give the same
samples between the ends of their difference, so they stay apart for many
steps and often meet at equal metrics. The generator draws blocks until
three change their decisions of pass two when the ``b1`` reliability of
entry 8 of state 0 is taken over without the step's minimum (the ``kept``
argument of the model's trellis, the fault of the Surviving mutants
section). In each of the three, an LLR of pass one that must be 0 becomes
-16, and two of the block's four beats change.

The queue case is aimed at the extrinsics queue count of the soft store. An
engine queues a codeword every 64 cycles in pass one, and without contention
the burst of a queued codeword starts 7 cycles later, when its grant reaches
the partition. A block that starts 71 cycles after the other engine's block
of the same partition therefore queues its codewords 0 to 2 in the cycles in
which the bursts of the other block's codewords 1 to 3 start. Each round
gives every partition three such cycles, and 11 rounds give 33, one more
than the 32 at which the 5-bit count wraps. Frames carry one block each, and
frames cut after their start beat move the dealer on to the partition that
is due. Partitions 0 to 2, 3 to 5, and 6 and 7 start a third of a round
apart so that a decoder lane is free for each of these grants. Rounds are
630 cycles apart, the least in steps of 10 at which the timing bounds give
every block a slot (at 620, 16 blocks are ``A``). A copy of the RTL that
counted these cycles in Verilator reached 33 in every partition.

The sign-off command takes at most twelve runs of the bench and all twelve
hold a case, while the bench runs one case a run, so the queue case does
not run in the sign-off command's bench or mutant runs. ``make queue-case``
runs it in the simulator, and ``make queue-case-fault`` runs it on a copy of
the RTL with the extrinsics queue count mutant, which fails it.

Surviving mutants
-----------------

The sign-off command runs the testbench on mutants of the RTL, drawn at each
level. A partition mutant acts in all eight instances, a top mutant in the one
instance named. The mutants below survive every case in the draw of R4,
which the runs of R5, R6 and R7 repeat at the partition and at the top;
R6's top draw comes from release 1.3's patched RTL and R7's and R8's from
the folded sources, and all give the same eight survivors, none of them in
the read and clear logic (R8: 26 of 30 and 16 of 20 at the top, 28 of 30
and 17 of 20 in the partition). In R7's partition draw the five partition
survivors below survive again, and the survivor case catches the trellis
survivor (mutant 25 of the draw). The one in the
trellis survivor and the one in the extrinsics queue count change outputs
that the interface document specifies. The survivor case, written after
R6, catches the first in the sign-off command's draw. The queue case,
written after R7, catches the second in the simulator, but it is not among
the sign-off command's runs, so the draw still counts that mutant as
surviving. The others change no specified output, for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Mutant
     - Reason
   * - Turnaround counter of one codeword tag other than codeword 0: count
       bit 3 stuck at 0, ``stop_here`` inverted or ``armed`` stuck at 1 (tag
       5, partition), and the start match without ``start_valid`` (tag 1 of
       ``u_part6``, top)
     - ``TURNAROUND_MAX`` is the worst over every tag of every partition.
       Codeword ``k`` of a block always follows codeword 0 of the same block
       over the same path, and without contention both take 18 cycles, so a
       fault that only lowers the count of codeword ``k`` leaves the worst
       unchanged. Which codeword meets contention is left to timing. A stuck
       ``armed`` changes nothing while every prior burst follows an
       extrinsic burst of its tag. The coefficients case reads the worst
       after one codeword alone (codeword 0 of engine 1 in partition 0).
   * - Arbiter pointer reset to 1 (sample SRAM, partition) and
       ``index == LAST`` stuck at 1, a fixed priority (priors SRAM of
       ``u_part5``, top)
     - Only the order of engine reads changes, which the interface leaves
       free. An engine that loses waits at most until the other's pass ends,
       and ``SAMPLE_WAITS`` and ``PASS2_STALLS`` depend on timing.
   * - ``!is_start`` stuck at 1 in the distributor's ``keep_old``
     - Equivalent. A frame start always opens block 0 of the new frame
       (``FRAME_BLOCKS`` 0 is taken as 1), and ``keep_old`` is used only
       where no block opens.
   * - ``ext_valid`` ignored in a decoder lane's input valid
     - The lane listens for the 12 cycles that follow its grant by the
       fixed delay, which is where the partition's burst falls (``ext_gnt``
       in cycle t, beats in t + 4 to t + 15). Beats outside the window would
       be a fault of the partition.
   * - Write enable of the extrinsics SRAM stuck at 1 (``u_part6``, top)
     - The SRAM returns the old word, so the extra write stores stale data
       in a word in the cycle in which it is read. Each extrinsic word is
       read once by its burst and each decision word once by the readout
       copy before the engine writes it again.
   * - ``slot_release`` reset to 1 (engine samples, top)
     - It is high only in the first cycle after reset, when every slot is
       free and a release finds no busy slot.
   * - ``!burst_start`` stuck at 1 in the extrinsics queue count
       (``u_part3``, top)
     - Caught by the queue case, which the sign-off command does not run.
       The count gains one whenever a codeword is
       queued in the cycle in which a burst starts. Grants pair with
       requests, so a high count changes nothing until it wraps at 32 with
       a codeword waiting. The grant then finds the queue empty and the
       codeword is never read, so its engine waits for priors that never
       come and the decision link stops. No other case queues a codeword in
       the cycle of a burst start more than twice in one partition. With
       the fault in any one of the eight partitions, the queue case fails
       in Verilator on the partition protocol assertion, and with the
       assertions left out on the bench's watchdog 3,000 cycles after the
       stimulus.
   * - ``send_count == send_last`` inverted in ``send_busy`` (partition),
       ``send_busy`` ignored in ``dcs_ready`` (top)
     - Both let ``dcs_ready`` rise while the previous block is still being
       sent, once the next block is in the buffer, and let the copy use
       words already sent. The copy runs at least one word behind the send,
       and the collector spaces its takes by the burst length plus two, so
       the next take reaches the partition after the last beat. A 4-codeword
       block followed by a 1-codeword block on the other engine of
       partition 0, with no block between them on the link, showed no
       difference.
   * - ``delta < r1`` stuck at 0 in one entry (entry 8, bit ``b1``) of the
       survivor of state 0 (engine 0, partition)
     - Caught by the survivor case. The entry (``gen_entry[8]``, which
       writes bits 79 to 75 of ``rel_next``) keeps a ``b1`` reliability that
       is too high for one step. The next step lowers it again wherever its
       two best predecessors differ in that bit, and only what remains
       becomes an LLR of pass one. That reaches the link only through a
       decoder result that changes a pass-two decision. Each block of the
       survivor case runs on engine 0 and was drawn so that the fault
       changes its decisions of pass two. The same fault on every entry of
       that survivor, in every engine, is caught by the noisy case.

The partition's count moves between runs of the same design because of one
mutant of its draw, the lost reset of ``reading`` in the engine's prior
reader. Its changes reach only reads that no output uses, and it is set aside
only when the solver proves that within the time that the sign-off command
gives it. Where the proof finished (after 28.25 s and 20.67 s by the solver's
own clock in the two runs of R4, and after 20.76 s in one run of the present
cases) the mutant was set aside and the partition caught 27 of 30. Where the
solver stopped after 7 to 9 s without a result (two earlier runs, and the
other run of the present cases) the mutant counted as a survivor and the
partition caught 26 of 30. On release 1.6's RTL (R9) the top's draw left
the same eight survivors (26 of 30, 16 of 20), and the partition's the same
five and the lost reset of ``reading``, which counted as a survivor there
(27 of 30, 17 of 20, one other mutant set aside).

Bit error rate
--------------

The channel is the response after the front end's FFE, in units of the PAM4
level, with one precursor, a memory-one main response and a weak tail:

========= ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Delay     -1    0     1     2     3     4     5     6     7     8
Response  0.08  1.00  0.55  0.16  0.09  -0.06 0.05  0.03  -0.02 0.01
========= ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

Gaussian noise is added, and the ADC multiplies by 17, rounds and clips to
8 bits. Signal-to-noise ratio is the power of the noiseless received signal
over the noise power, per sample. Every block carries four random codewords,
Gray mapped, and random symbols in its overlap.

The taps and target come from a least-squares fit on 40,000 random symbols at
the same noise. The 15 taps (cursor at tap 7) and ``G1`` to ``G7`` are solved
together, in floating point, to make the prefilter output equal
``16 L(a_n) + G1 L(a_(n-1)) + ... + G7 L(a_(n-7))``. The taps are multiplied by
32, rounded and clipped to 8 bits. The target is then refitted to the output
of the rounded taps and rounded to 6 and 5 bits.

Table generated by ``python3 model/ber.py --blocks 2000 --sigma 0.32 0.36
0.40 --jobs 2`` (2000 blocks of 4 codewords a point, 256,000 bits a codeword
position). The taps were ``[0, 0, 0, 0, 0, 0, -2, 30, 3, 0, 0, 0, 0, 0, 0]``
at 18.2 dB and the same with ``c_8 = 2`` at the two lower ratios, and the
target was ``[10, 3, 2, -1, 1, 1, 0]`` at all three.

======= ==== ========= ========= ========= ========= ========= ==========
SNR dB  Pass First     Second    Third     Last      All       Codewords
                                                               failing the
                                                               check
======= ==== ========= ========= ========= ========= ========= ==========
18.2    one  1.25e-03  1.30e-03  1.18e-03  1.30e-03  1.26e-03  0.103
18.2    two  3.28e-04  2.70e-04  3.67e-04  3.87e-04  3.38e-04
17.2    one  3.84e-03  3.66e-03  3.58e-03  3.71e-03  3.70e-03  0.262
17.2    two  1.59e-03  1.69e-03  1.43e-03  1.64e-03  1.59e-03
16.3    one  8.42e-03  7.63e-03  8.22e-03  8.54e-03  8.21e-03  0.477
16.3    two  5.46e-03  5.20e-03  5.24e-03  5.24e-03  5.29e-03
======= ==== ========= ========= ========= ========= ========= ==========

The operating point of the bench cases is 17.2 dB (sigma 0.36), where pass
one gives 3.7e-3.

The script also gives the standard error of each codeword figure from 16
batches: 7 to 10% at 18.2 dB and 3 to 6% at the two lower ratios, because
errors come in short bursts. A longer run at the operating point,
``python3 model/ber.py --blocks 6000 --sigma 0.36 --batches 24``, gave
3.60e-3, 3.74e-3, 3.66e-3 and 3.87e-3 for pass one by position, each with a
standard error of about 3%. The first and last codewords are within 8% of the
middle two at every point and within 5% in the longer run, which is inside
the spread of the difference and without a consistent sign, so
the 16 symbols of overlap at each end cover the prefilter span, the tail
warm-up and the decision delay.

Pass two improves on pass one at every point, by a factor of 3.7 at 18.2 dB,
2.3 at 17.2 dB and 1.6 at 16.3 dB. The longer run at the operating point gave
1.63e-3, 1.67e-3, 1.66e-3 and 1.78e-3 after pass two by position (3.72e-3
and 1.68e-3 over all), with standard errors of 5 to 6%.
