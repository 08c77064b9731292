Zigzag-TEQ plan
===============

Zigzag-TEQ is the receive DSP of a quarter of one lane of an 8-lane,
28.333 GBd PAM4 extended-reach optical module. It takes baud-rate samples from
the front end, shortens the channel with an adaptive 15-tap prefilter, detects
symbols with reduced-state soft trellis engines, runs one turbo iteration
through a soft-in soft-out decoder of the extended Hamming(128,120) inner
code, and sends hard PAM4 decisions to the outer RS decoder. Each lane holds
four subsystems on interleaved runs of its samples, 32 per chip. With the
planned four engines a partition, two subsystems would have served a lane
(section Sizing).

The design is built on ASAP7 for 1.125 GHz (888 ps) at the SS corner (0.63 V,
100 C). The top level ``zigzag_teq`` holds the distributor, configuration and
status, inner decoder, LMS adapter, collector and spine, and eight copies
``u_part0`` to ``u_part7`` of the hardened partition ``teq_partition``. Each
partition holds ``ENGINES`` trellis engines (4 planned, 2 to 4 accepted), its
prefilter lanes, its stores and three SRAMs. The planned size is about 38,000
cells a partition and 25,000 in the top's own logic, 329,000 in all, with 24
SRAM macros. Release 1.1 (run R4) synthesizes to 40,305 cells a partition and
42,814 in the top's own logic.

Ports, frames, registers and the outcome of requests that meet are in the
Zigzag-TEQ interface document.

Block processing and throughput
-------------------------------

A block holds 256 net symbols (four codewords) and 16 symbols of overlap at
each end, so every pass of an engine processes 288 symbol positions. The
prefilter's main cursor sits at tap 7, so its output exists for block
positions 7 to 280. The trellis then has positions 7 to 15 to warm up, which
covers the six-symbol tail, and positions 272 to 280 to terminate, which
equal its decision delay of 9.

============================== ============================= =================
Quantity                       Derivation                    Value
============================== ============================= =================
engines                        8 partitions x ``ENGINES``    32
                               (4 planned)
engine rate                    one symbol a cycle a pass     32 symbols a cycle
trellis steps a pass           positions 7 to 280            274
cycles a block and engine      2 passes x 288                576
net capacity                   32 x 256 / 576                14.2 symbols a
                                                             cycle
half-lane need                 28.333 GBd / 2 / 1.125 GHz    12.6 symbols a
                                                             cycle
workload feed                  7 of 8 beats, frames of 8     14.0 samples,
                               blocks                        13.8 net symbols
block interval an engine       256 / 13.8 x 32               594 cycles
decoder need at the workload   13.8 x 2 / 128                0.215 codewords a
                                                             cycle
decoder capacity               3 lanes / 12 cycles           0.25 codewords a
                                                             cycle
============================== ============================= =================

An engine runs pass one of a block, then pass two of the same block, then pass
one of its next block. Each pass is 274 trellis steps, so an engine may spend
up to 23 cycles a pass on filling its pipeline and still meet the 594-cycle
interval of the workload feed.

The extrinsics SRAM limits how many engines may be in pass one at once. In
pass one of a two-pass block an engine writes 3 words every 16 cycles and its
codeword bursts read as many, 0.375 accesses a cycle. Two engines take 0.75,
and with the decision writes and the readout copy the port stays below 0.9.
Four engines in step would need 1.5, and a block would then take about 656
cycles. So an engine begins pass one of a two-pass block only while at most
one other engine of its partition is in pass one of a two-pass block. At the
workload feed the engines of a partition start 146 cycles apart, so pairs
alternate between the passes and the rule seldom waits.

An engine writes its 9 decision words at word 48 of its quarter. It must not
write them again until the soft store has copied the previous block's words
into the readout buffer, and that happens in block order. The engine stalls
meanwhile. At the workload feed the previous words have been copied long
before. The hold starts at the grant of the previous block's last word, not
at its write a cycle later, because the next block's first word can already
wait behind it. With blocks of one or two codewords the engine's output
buffer and the store's write buffer hold all of a block's words and the next
block's first.

The sample prefetch must cover an 18-cycle burst of beat writes and the other
engines' reads, about 24 cycles, so each engine keeps at least two words
ahead. The prior prefetch must cover a 12-beat prior burst, so each engine
keeps at least two groups of three words ahead.

Shorter blocks keep the 32 overlap symbols, so capacity falls with the block
length (``C`` codewords, ``64C + 32`` positions, ``64C + 18`` steps a pass).

============ ==================================================================
Block length Capacity with both passes
============ ==================================================================
4 codewords  14.2 symbols a cycle
3 codewords  13.7
2 codewords  12.8
1 codeword   10.7 for the engines with both passes, and pass two must be
             disabled (it would wait for priors). The collector then limits
             the block to about 9 symbols a cycle, because each 4-beat block
             costs one take round trip of 7 to 9 cycles.
============ ==================================================================

A block that finds no free sample slot in its partition is dropped whole and
erased on the decision link, because the link has no backpressure.

Sizing
------

``ENGINES`` is set at first synthesis to come nearest the planned 38,000
cells a partition. One engine took about 21,000 cells (trellis core 11,600,
prefilter lane 3,500, the rest prefetch, packing and control), because the
one-cycle recursion needs 64 candidate branch metrics and every register
keeps its polarity behind the library's inverting flip-flops.

============ ============================ =====================================
``ENGINES``  Partition cells at first     Capacity of the subsystem
             synthesis
============ ============================ =====================================
4            82,284 (run S1)              14.2 net symbols a cycle
3            63,551 (run S1)              10.7
2            40,553 (run P1)              7.1
============ ============================ =====================================

``ENGINES`` is 2, the setting nearest 38,000, and release 1.1 (run R4)
synthesizes to 40,305 cells a partition. The chip then places four
subsystems on each lane instead of two, each taking a quarter of the lane's
samples, so a subsystem must sustain 28.333 GBd / 4 / 1.125 GHz = 6.3 net
symbols a cycle, and the workload feed becomes 7.0 samples a cycle (valid in
7 of 16 cycles, 6.9 net symbols a cycle). The engine interval at that feed
stays 594 cycles, the decoder need falls to 0.108 codewords a cycle against
the three lanes' 0.25, and the admission rule for the extrinsics SRAM is met
by construction, because a partition has only two engines.

Symbol mapping
--------------

A symbol has index ``s`` from 0 to 3, level ``L(s) = 2s - 3`` and Gray label
``{b1, b0}``:

===== ====== ==== ====
``s`` Level  b1   b0
===== ====== ==== ====
0     -3     0    0
1     -1     0    1
2     +1     1    1
3     +3     1    0
===== ====== ==== ====

So ``b1 = s[1]`` and ``b0 = s[1] ^ s[0]``. A log-likelihood ratio (LLR) is
positive when its bit is more likely 0.

Codeword ``k`` of a block is net symbols ``64k`` to ``64k + 63``, block
positions ``16 + 64k`` onward. Bit ``i`` of the 128-bit codeword is bit ``b0``
of codeword symbol ``i >> 1`` when ``i`` is even and ``b1`` when it is odd.

Soft word packing
-----------------

A symbol's soft value is 12 bits: bits 5:0 are the LLR of ``b0`` and bits 11:6
that of ``b1``, each two's complement from -31 to +31. Sixteen symbols fill
three 64-bit words. Net symbol ``j`` of a block lies in group ``g = j >> 4``,
words ``3g`` to ``3g + 2``, at bits ``12q + 11 : 12q`` (``q = j & 15``) of
the 192-bit value ``{word 3g+2, word 3g+1, word 3g}``. A codeword is 12
words, words ``12k`` to ``12k + 11`` of the block, and word ``w`` of a
codeword burst is block word ``12k + w``. Extrinsics and priors use the same
packing.

Prefilter
---------

Samples ``x_p`` are the block's raw samples, position ``p`` from 0 to 287
(``16 x beat + sample``). For positions ``n`` from 7 to ``64C + 24``:

``y_n = sat10( floor( (c_0 x_(n+7) + c_1 x_(n+6) + ... + c_14 x_(n-7)) / 32 ) )``

where ``c_k`` are the block's 8-bit taps and ``sat10`` clips to -512..511. A
tap of 32 is a gain of one, so the reset taps pass samples through.

Trellis engine
--------------

The detector is a four-state max-log soft-output Viterbi detector on a
target response with one symbol of memory and a six-symbol tail that is
cancelled per survivor. The state at step ``n`` is the symbol ``a_n``. The
target is ``G_0 = 16`` and the block's ``G_1`` (6 bits) and ``G_2`` to ``G_7``
(5 bits). All values below are integers.

Branch metric from state ``p`` to state ``s`` at step ``n``:

``e = G_0 L(s) + G_1 L(p) + sum over k = 2..7 with n - k >= 7 of G_k L(a_(n-k))``

where ``a_(n-k)`` is the symbol at step ``n - k`` on the survivor of ``p`` at
step ``n - 1``. With ``z = y_n - e``, ``BM = floor( min(|z|, 63)^2 / 16 )``,
from 0 to 248.

Prior cost, in pass two only and only at net symbols (0 elsewhere), with
``pi_b`` the prior of bit ``b`` of symbol ``n``:

``cost(s) = 4 x sum over b of ( bit_b(s) = 1 ? max(pi_b, 0) : max(-pi_b, 0) )``

Add, compare, select. For each ``s`` the four candidates are
``M(p) = PM_(n-1)(p) + BM(p, s) + cost(s)``. ``PM_n(s)`` is the least of them.
The winner ``p1`` is the lowest ``p`` that reaches it, the runner-up ``p2`` the
lowest ``p`` other than ``p1`` with the least remaining ``M``, and
``D = min( floor( (M(p2) - M(p1)) / 4 ), 31 )``.

Survivors hold ten symbols and their reliabilities. Entry ``j`` of state
``s`` at step ``n`` is the symbol of step ``n - j``:

* ``sym_n(s)[0] = s`` and ``rel_n(s)[0][b] = 31``
* for ``j`` from 1 to 9: ``sym_n(s)[j] = sym_(n-1)(p1)[j-1]``, and
  ``rel_n(s)[j][b]`` is ``min(rel_(n-1)(p1)[j-1][b], D)`` where bit ``b`` of
  ``sym_(n-1)(p1)[j-1]`` and of ``sym_(n-1)(p2)[j-1]`` differ, else
  ``rel_(n-1)(p1)[j-1][b]``.

The trellis starts at step 7 from ``PM_6(p) = 0``, ``sym_6(p) = [p, 0, ...,
0]`` and every ``rel_6`` at 31. It ends at step ``64C + 24``.

Output. At each step ``n`` from ``25`` to ``64C + 24``, the best state ``b``
is the lowest ``s`` with the least ``PM_n(s)``. The decision for symbol
``n - 9`` is ``sym_n(b)[9]``, and the LLR of its bit ``b`` is ``+rel`` if the
bit is 0 and ``-rel`` if it is 1, with ``rel = rel_n(b)[9][b]``.

Path metrics may be held modulo any power of two of at least 2^11. Every
state can be reached from the best state of the previous step in one step, so
the path metrics of one step spread by at most 248 + 248 = 496, and the
candidates of one step by at most 496 + 248 = 744, below 1,024.

Passes. Pass one writes the LLRs of the net symbols as extrinsics, since its
priors are zero. Pass two uses the priors and writes the decisions. With pass
two disabled, pass one writes the decisions and no extrinsics are sent.

Inner decoder
-------------

One soft-in soft-out decode of the extended Hamming(128,120) code per
codeword, a Chase decode with the two least reliable bits.

1. Input LLRs ``l_i`` (``i`` from 0 to 127), hard bits ``h_i = (l_i < 0)`` and
   reliabilities ``r_i = |l_i|``.
2. Syndrome ``S`` is the XOR of the indices ``i`` from 1 to 127 with
   ``h_i = 1`` (7 bits). Parity ``P`` is the XOR of all ``h_i``. A codeword
   with ``S`` or ``P`` not 0 counts in ``SYNDROME_FAILS``.
3. ``u1`` and ``u2`` are the first two positions in the order of increasing
   ``(r_i, i)``.
4. Test patterns ``t = 0..3`` flip nothing, ``u1``, ``u2``, and both. For each,
   flip the pattern's bits in ``h``, recompute the syndrome, flip the bit at
   the syndrome's index if it is not 0, then flip bit 0 if the overall parity
   is odd. This is candidate ``c_t``, with metric ``M_t``, the sum of ``r_i``
   over the bits in which ``c_t`` differs from ``h``.
5. The decision ``d`` is the candidate with the least metric, the lowest
   ``t`` on ties.
6. For each bit ``i`` with some candidate that differs from ``d`` in bit
   ``i``: ``rho_i = min( min of M_t over those candidates - M_d, 31 )``, the
   soft output is ``o_i = +rho_i`` if ``d_i = 0`` and ``-rho_i`` if
   ``d_i = 1``, and the extrinsic value is ``w_i = o_i - l_i``. For a bit in
   which every candidate agrees with ``d``, ``w_i = +16`` if ``d_i = 0`` and
   ``-16`` if ``d_i = 1``, without subtracting the input.
7. The prior is ``clip( floor( w_i / 2 ), -31, 31 )``.

The fixed extrinsic of step 6 follows the usual Chase-Pyndiah rule. With
``rho_i = 16`` and the input subtracted, a confident bit (``l_i`` of 31) got
a prior of the opposite sign, and pass two then had about twice the bit error
rate of pass one. With the rule above pass two halves it (reference model,
17.2 dB, 2,000 blocks: 3.7e-3 after pass one, 1.6e-3 after pass two).

A lane receives a codeword as 12 beats, decodes it in the two cycles after the
last beat, and sends 12 prior beats.

Error reporter and LMS adapter
------------------------------

In each partition, engine 0 reports in pass one at positions
``n = 24 + 32m`` (``m`` from 0 to ``2C - 1``). With decisions ``d`` of pass
one, the error is ``err = y_n - sum over k = 0..7 of G_k L(d_(n-k))``. The
report has bit 15 set when ``err < 0`` and bit ``k`` set when
``x_(n+7-k) < 0``, for ``k`` from 0 to 14. A report that arises while one
waits for ``lms_ack`` is discarded.

The adapter holds a 14-bit accumulator ``A_k`` for each tap, and tap
``c_k`` is ``A_k`` shifted right by 6 (its upper 8 bits). A write of ``TAPk``
sets ``A_k = c_k x 64``. It takes one waiting report a cycle, round robin over
the partitions. With LMS enabled it applies

``A_k = sat14( A_k - mu x s_e x s_k )``

where ``s_e`` and ``s_k`` are +1 for a clear bit and -1 for a set bit of the
report, and ``mu`` is ``LMS_STEP``. Every tap whose 8-bit value changed is
then sent on the configuration bus, one a cycle, after any configuration
writes waiting. With LMS disabled reports are taken and dropped.

Units
-----

================== ========= ==================================================
Unit               Level     Function
================== ========= ==================================================
distributor        top       Parses the sample link, counts frames and blocks,
                             deals blocks round robin, sends each beat with a
                             valid for each partition that needs it, drops
                             blocks without room and aborts incomplete blocks
                             at an early frame start. Tells the collector the
                             fate of every block in order.
config, status     top       Holds the registers, sends writes to the
                             partitions on the configuration bus, counts the
                             top's events and all four status events of the
                             partitions, and answers status reads and, from
                             release 1.3, read and clears.
inner decoder      top       Three lanes and an arbiter. A ready codeword is
                             counted by partition. The arbiter grants a lane's
                             next codeword at least six cycles before its
                             current burst ends, and keeps grants to one
                             partition at least 12 cycles apart.
LMS adapter        top       Sign-sign LMS on the 15 taps and their broadcast.
collector          top       Takes decision bursts in block order, asking for
                             block ``b + 1`` while block ``b`` streams, trims
                             the overlap, inserts erased blocks and status
                             replies, drives the decision link. It reads a
                             partition's ``dcs_ready`` again only 7 cycles
                             after taking from it, once the take's effect
                             has come back through the spine.
spine column       top       Port registers for two partitions, at their pins,
                             and the repeater stages of the spine buses.
sample store       partition The 256x128 sample SRAM, beat writes (never
                             stalled), per-engine prefetch and read
                             arbitration.
prefilter          partition One 15-tap lane for each engine.
trellis engine     partition The detector above and its pass sequencing,
                             ``ENGINES`` copies.
soft store         partition Priors and extrinsics SRAMs, codeword sender,
                             prior writer (never stalled), decision readout
                             buffer.
error reporter     partition Decimated error signs for the adapter.
================== ========= ==================================================

SRAMs, the clock gate and the reset synchroniser stand behind the wrappers
``teq_sram_256x128``, ``teq_sram_256x64``, ``teq_clock_gate`` and
``teq_reset_sync``.

Memories
--------

Each partition holds three macros and the top none. Engine ``e`` owns words
``64e`` to ``64e + 63`` of every SRAM.

================================ ========================== ===================
Macro                            Use                        Engine's quarter
================================ ========================== ===================
``fakeram_256x128`` (16.72 x 84) raw samples, one beat a    three slots of 18
                                 word                       words, slot ``k``
                                                            at ``18k``
``fakeram_256x64`` (16.72 x 42)  priors                     48 words of one
                                                            block
``fakeram_256x64`` (16.72 x 42)  pass-one extrinsics and    48 words, then 9
                                 decisions                  decision words at
                                                            48
================================ ========================== ===================

The macros are single ported. Beat writes and prior writes are never stalled,
so engine reads are prefetched around them. Their timing views are typical
only, so figures that rest on them are estimates.

Turnaround
----------

Turnaround runs from the cycle of the last extrinsic beat on the partition's
``ext_valid`` to the write of the codeword's last prior word. The
requirement is at most 20 cycles without contention. The table counts 19
edges from the edge that launches the last beat, which is 18 cycles when
counted, as the interface document does, from the cycle in which that beat
is on the partition's port. Run R4 measured 18 on the bench workload.

====== ========================================================================
Edge   Event
====== ========================================================================
0      last extrinsic beat leaves the partition's output register
1      spine port register at the partition
2      decoder lane input register, one spine hop of at most 330 um
3, 4   decode
5      first prior beat launched
16     last prior beat launched
17     spine port register at the partition
18     partition input register
19     write into the priors SRAM
====== ========================================================================

Pass two reads a codeword's priors only after all 12 words are written, and
stalls until then. The last codeword's priors are written about 200 cycles
before pass two reaches it, so one block of priors per engine is enough.

Partition internals
-------------------

The engine ``teq_engine`` (prefilter lane and detector) connects to the
partition's stores through the ports below. Every request is a valid and
ready pair that completes in the cycle in which both are high. Read data
returns exactly 2 cycles after its request completes, in order.

================= ===== ===== =================================================
Port              Dir   Width Use
================= ===== ===== =================================================
``job_valid``     in    1     a filled slot waits for this engine
``job_slot``      in    2     its slot, 0 to 2
``job_cwords``    in    2     its codewords minus one
``job_pass2``     in    1     its pass two enable
``job_take``      out   1     pulse: the engine starts pass one of the job
``taps``          in    120   tap ``k`` in bits ``8k+7:8k``
``target``        in    36    ``G_1`` in bits 5:0, ``G_(m+2)`` in bits
                              ``5m+10:5m+6``
``smp_req``       out   1     sample word read request
``smp_addr``      out   6     word in the engine's quarter, ``18 slot + beat``
``smp_gnt``       in    1     request taken
``smp_rdata``     in    128   read data, 2 cycles after the grant
``pri_ready``     in    4     codeword ``k``'s priors are all written
``pri_req``       out   1     prior word read request
``pri_addr``      out   6     word 0 to 47
``pri_gnt``       in    1     request taken
``pri_rdata``     in    64    read data, 2 cycles after the grant
``out_valid``     out   1     word to write into the extrinsics SRAM
``out_addr``      out   6     word 0 to 56 of the engine's quarter
``out_data``      out   64    data
``out_cw_last``   out   1     with ``out_valid``: it completes codeword
                              ``out_addr / 12``
``out_blk_last``  out   1     with ``out_valid``: last decision word of the
                              block
``out_ready``     in    1     the store takes the word in this cycle
``slot_release``  out   1     pulse: the slot's samples are no longer needed
``err_valid``     out   1     error report, engine 0 only
``err_data``      out   16    report
``stall_pri``     out   1     the engine waits for priors in pass two
``stall_smp``     out   1     the engine waits for samples
================= ===== ===== =================================================

The soft store clears an engine's ``pri_ready`` bits at its ``job_take``.

Clock, reset, scan and modes
----------------------------

There is one clock, ``clk``, and no asynchronous domain. It enters at the
lower-left corner, climbs on M7 over ``u_part0`` to the spine, runs along the
spine to its centre, and is spread by a balanced H-tree to four column taps.
Each tap feeds its column's spine registers. The partitions' ``clk`` pins
hang on a tree of their own, a root that the trunk feeds beside the
H-tree's middle buffer, two branch buffers and a tap at each column, so
that the eight pins arrive together. Its buffers stand on the row above
the H-tree's and are placed from the pins' coordinates: each tap's output
over its column's pins, each branch's output 55% of the way from its outer
tap's input towards its inner one, whose wire crosses the spine's busier
middle, and the root's output midway between the branches' inputs, with
the left half mirrored, so that the two halves are mirror images to a
site.
The M7 straps repeat 16 times a partition pitch (10.314 um) with every
column's pins midway between two pairs, so that each tap's wire finds the
same neighbours. The tree's nets are held and routed at twice the width
and four times the spacing. The tree builder never buffers it, but it takes
each pin's arrival through it, with the partition's mean register insertion
from its view, as the point that the top's registers are balanced to. Clock
gates are placed at the centre of their registers, and gates with 16
registers or more are sized up, before the tree is built.

The partition set brackets the arrival at the pins (section Clock latency).
The early and late edges of one pin differ by the derates of the timing
checks (0.95 and 1.05 on cells and wires) and by the early and late slews,
which together put the early edge at 0.878 of the late one at every corner
on this tree (runs R7 and R8, trials T29 to T60). A pin therefore keeps
the bracket when its late edge lies in the window below, and the spread of the eight
pins must fit inside it. The window is narrowest at FF, where the tree is
aimed.

======= ================= ================= ===================
Corner  Bracket           Late edge window  Width
======= ================= ================= ===================
SS      305 to 360 ps     347.4 to 360 ps   12.6 ps
TT      240 to 285 ps     273.3 to 285 ps   11.7 ps
FF      205 to 240 ps     233.5 to 240 ps   6.5 ps
======= ================= ================= ===================

The top's registers fall into groups by what they meet, found by query in
the netlist (``flow/clock_groups.tcl``). Capture registers take partition
outputs or chip data inputs, launch registers drive partition inputs or
chip data outputs, gated registers sit behind a clock gate, and the rest are
other registers. No register is both capture and launch in this netlist; a
register that were both could meet neither bound below and would be padded
on its capture side. The tree builder balances every group to the
partitions' mean register arrival, since the partitions' budget views give
the mean insertion as their clock tree path. Each group may also get a
latency against that mean (``CLOCK_GROUP_LATENCY``), which the builder
builds as skew. Release 1.4 builds every group at 0: in its trials, latencies
that put the capture registers 25 ps early saved about 930 hold buffers but
cost 300 to 600 more tree buffers, 2.1 mW more clock power in the workload
run, against 0.06 mW that the saved buffers drew (Zigzag-TEQ run record,
section Release 1.4 clock plan).

Each group has bounds from the requirement that binds it. Figures are late
arrivals in ps against the partitions' mean register arrival. The partitions'
registers lie within -22 to +18 ps of their mean at SS and -12 to +13 ps at
FF (release 1.3, flat and nominal).

The partition set counts an output's least delay ``d`` from the mean late
register arrival, and the budget view launches it from the clk pin's early
edge with the pin spread added back, so in the top's own timing a capture
register holds without padding if it is clocked no later than ``w - d -
h`` after the partitions' mean, where ``w`` is the wire from pin to register
(about 2 ps) and ``h`` its hold time (6.5 ps at FF). The hold uncertainty
stands on both sides and cancels. Common-path credit, up to 14 ps where the
register shares the H-tree with the pin tree, comes on top and is left as
margin.

================= ======== ==================
Output            ``d``    Capture register
================= ======== ==================
``blk_room``      18 ps    at most -22.5 ps
``sts_*``         10 ps    at most -14.5 ps
``dcs_*``         8 ps     at most -12.5 ps
``ext_*``         5 ps     at most -9.5 ps
``lms_*``         4 ps     at most -8.5 ps
================= ======== ==================

An input's least delay ``d`` counts from the same mean to the earliest
arrival at the leaf behind the pin, so a launch register holds it if it is
clocked at least ``d - q - w`` after the mean, where ``q`` is its clock to
output (about 28 ps at FF) and ``w`` the wires and gates on to the leaf.
In release 1.2 at FF these were 6.1 ps (``blk_abort``) to 20.1 ps
(``rst_n``), which puts the launch registers of those paths at -14 to +3 ps
or later; ``cfg_*`` (44 ps) binds most. The port budget check measures every
least delay directly and is the judge of these bounds.

The skew through the hierarchy at SS is held to 80 ps. It counts the
latest late arrival against the earliest early arrival, and one pin's early
and late nominal arrivals lie 15 to 28 ps apart, so every sink's late
arrival must fall within a span of 52 to 65 ps, the partitions' 40 ps
included. The union of the groups, not each group alone, must meet it, and
``make clock-tree`` judges it. The capture bound pulls that span down and
the launch bound up, so with every group built at 0 the capture and launch
bounds are met by padding where the tree leaves a register outside them.

``make clock-groups`` measures each group's arrivals flat at SS, TT and FF
against the bounds on a sign-off run (capture at most -8.5 ps, launch at
least -14 ps, every top group within -47 to +43 ps at SS and scaled by the
partitions' mean insertion at TT and FF, 0.79 and 0.63 of SS), and the
record keeps them.

Insertion is the latest clock arrival at any flop or SRAM clock pin of the
top and all eight partitions, and skew is that arrival less the earliest,
both nominal at one corner. On-chip variation is left to the 5% derates of
the timing checks, which credit the tree's common part, and is not counted
into the skew a second time.

Hold is repaired once, on extracted wires after detailed routing, and pads
only the ends that miss the margin of 3 ps. The routed stages read the
sign-off command's extraction (OpenROAD's extractor with the platform's via
resistances) and time each gate input alone, as the sign-off timer does. On
release 1.4's top this timing agrees with sign-off within 0.1 ps on the
worst hold ends at FF, and the reroute after a repair moved the worst hold
end by 1.7 ps (Zigzag-TEQ run record, section Correlation with sign-off).
The margin is the first rounded up to 1 ps plus the second rounded up to 2
ps. The rounds of repair that follow close setup alone, and a last pass
takes the few ends that rerouting moved. The setup repair after the tree
and on global routes pads, on its own, ends that miss hold by far on
estimates, chiefly the first flop behind each chip ``scan_in``. An ECO on
the routed top gives one hold buffer to each end that the run's own
extraction still times below 1 ps, at SS or FF, and lists them
(``flow/hold_eco.tcl``). The chip ports' delays count from the register
nearest the mean clock arrival, and a session with both corners loaded
picks the register nearest at both together, where sign-off, one corner a
session, picks the nearest at each. The ECO therefore also times the
routed top once for each corner and mode alone, on the same extraction,
and pads the ends that those sessions find below 1 ps.

Each partition's ``scan_out`` reaches the first register of the next run of
the chain through a hold buffer (``HB3xp67``, about 25 ps at FF). The set
promises the top only -7 ps of least delay there, counted from the
partitions' mean late register arrival, while the register that follows in
the chain is clocked with the top's latest groups, up to 40 ps after that
mean. The last partition's outputs go to the chip's ports, whose own output
delays hold them.

``rst_n`` passes a two-flop synchroniser at the lower-left corner and a
pipeline of three stages, the same depth to every partition, and reaches the
logic as a synchronous reset, because ASAP7 scan flops have no asynchronous
reset. Control registers are reset. Data registers are always written before
they are read and carry no reset. ``teq_clock_gate`` holds its gate open
while reset is asserted, so a gated register sees its reset. No port accepts
a transfer while the logic behind it is in reset. The minimum reset of 8
cycles covers the synchroniser (2), the pipeline (3), the gate latch (1) and
two cycles for the reset to act.

Scan is full, with clock gates (ICG, test enable on ``scan_en``) throughout.
Each partition has eight chains. Top chain ``k`` runs from ``scan_in[k]``
through the top's own registers, in segments between the partitions, and
chain ``k`` of ``u_part0`` to ``u_part7`` in spine order, to ``scan_out[k]``.
Chains are stitched after placement in clock order: the registers of one
clock net (a clock gate's output, a column tap or ``clk``) stay together,
each group in serpentine order by location, because a shift path is a bare
clock-to-output and a link between two clock branches carries their skew.
The few links where a chain passes to another clock net get hold buffers
from the flow's hold repair. A lockup latch sits at each partition's scan
output, next to its ``scan_out`` pin, since the partition's chains meet the
top's on a different branch of the tree.

====== ======== ====================
Mode   Period   Case analysis
====== ======== ====================
func   0.888 ns ``scan_en`` = 0
shift  10 ns    ``scan_en`` = 1
====== ======== ====================

Floorplan
---------

The partition is about 153 x 96 um (1.6:1) with its ports on the north edge.
The sample SRAM stands flush with the west edge, mirrored (MY) so that its
pins face east. The priors and extrinsics SRAMs stand stacked flush with the
east edge (R0), pins facing west. The prefilter lanes sit next to the sample
SRAM, the engines in the middle and the soft store next to the east SRAMs.
Pins run west to east as samples, clock and configuration near the middle,
then extrinsics, priors and decisions, so each bus enters next to the unit
that uses it.

The top is about 636 x 232 um (2.7:1). The lower row of four partitions is
placed R0 and the upper row MX, so every port faces a horizontal spine about
40 um tall, whose height is set by the horizontal tracks its buses need. The
channels between partitions are about 8 um (at most 12). Each partition's
port registers are held in a strip beside its pins, and the placer places
the rest of the spine: in run R5 the distributor sits at the left end, the inner decoder at the centre with the adapter and the
status and configuration unit beside it, the collector in two groups either
side of them, and the column registers along both edges of the spine.
Partitions route on M1 to M6, the top on M1 to M7, and M8 and M9 carry power
only. The partition grid uses M1 and M2 rails and M5 and M6 straps, with its
supply pins on M6. The top adds M8 and M9 straps over the die and joins the
partitions through M7. The static drop allowed is 1.0% in a partition and
2.0% at the top, 3% in sum. The top is fed from the chip's bump array over
it (Integration notes, section Supply). For IR analysis each 256x128 takes 6
mW and each 256x64 3.5 mW.

The outline is fixed at RTL freeze from the measured cell area, so that the
partition's utilization (cells with taps, plus macros, over the core) is 63%.

The first placement measured the outlines below. The partition's core is sized
from its synthesized cell area for 63% at 1.6:1. The top's own logic came to
about 42,000 cells instead of 25,000, mostly in the decoder lanes at the
spine's centre, and a 40 um spine left 5 to 7% of the die over routing
capacity there. The floorplan therefore keeps 40 um as the least spine height
and grows it until the top's cells fill a quarter of the spine.

===================== ================== ================ ================
Figure                Planned            First placement  Release 1.1
                                         (run P1)         (run R4)
===================== ================== ================ ================
partition outline     about 153 x 96 um  156.8 x 98.3 um  156.8 x 98.3 um
partition utilization 63%                63.9%            64.3%
spine height          about 40 um        47.5 um          48.6 um
channels              about 8 um         8.2 um           8.2 um
top die               about 636 x 232 um 651.9 x 244.1 um 651.9 x 245.2 um
===================== ================== ================ ================


Constraints
-----------

Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes, with 5%
OCV. The sample link has an input delay of 320 ps and the decision link an
output delay of 445 ps, both from the mean clock arrival at the registers.
The top's least input delay is -15 ps on the sample link and the scan
inputs, tighter than the specified 0. The top's own timing takes the mean
clock arrival over the spine's registers, flat timing over every register,
the partitions' too. Flat hold on an input is harder than the top's own only
where the spine's mean lies after the mean over every register, and by that
difference, which is 0.85 times the spine's offset from the partitions'
mean (71,912 of the 84,496 registers are the partitions'). The groups'
latencies put the spine's mean before the partitions' at every corner
(Zigzag-TEQ run record, section Release 1.4 clock plan), so no input
needs a least delay under 0 for flat timing. The least delay of -15 ps is
kept as a margin: it covers a spine mean of up to 17.6 ps after the
partitions'. In run R3, with a least
delay of 0 and the spine clocked late, the two means lay 12.2 ps apart at
SS and hold on the sample link failed flat by 7.5 ps. Until release 1.3 the
least delay was -40 ps, from a tree that held the two register groups within
40 ps of each other.

One partition constraint set serves all eight instances. It was first
written from the registered boundary, with 60% of the period outside every
interface (30% after the scan lockup latch), no least delay outside, and a
clock source latency of 250 ps. It was revised once from flat timing of the
routed run R2 with extracted parasitics across both levels, in both modes,
at SS, TT and FF. Each instance's worst port slack is recorded before and
after the revision (Zigzag-TEQ budget record).

Port shares
~~~~~~~~~~~

A budget counts from the mean clock arrival at the partition's rising-edge
registers, SRAMs left out. In flat timing that reference is taken for each
instance on its own, as the timer computes it with the 5% derates. The
timer launches an input from the reference pin with its late arrival for
setup and its early arrival for hold, and captures an output with its early
arrival for setup and its late arrival for hold, so the same sides are used
below. A port is read at the leaf pin next to it inside the instance (the
port buffer), so the short wire between buffer and port counts outside.

Each pin of an interface gives the figures below, where ``T`` is the
period, ``us`` = 27 ps and ``uh`` = 8 ps are the setup and hold
uncertainties, ``R_late`` and ``R_early`` are the mean register arrivals,
``A`` is an arrival and ``Q`` a required time at the pin.

.. list-table::
   :header-rows: 1

   * - Direction
     - Setup share (the largest pin counts)
     - Least delay outside (the smallest pin counts)
   * - input
     - ``(A_late - R_late) / T``
     - ``A_early - R_early``
   * - output
     - ``(T + R_early - us - Q_setup) / T``
     - ``R_late + uh - Q_hold``

The uncertainty terms appear because the partition's own output check
subtracts the uncertainty at the port while the top subtracts it at its
capturing register. With these definitions a partition path timed against
a budget equal to the share has the slack that flat timing gives it. Every
rise and fall arrival counts. A pin held constant by case analysis
(``scan_en`` in both modes) and an input that nothing reads inside
(``cfg_data[15:8]``) give no figure. The measurement fails when an
interface has no figure for another reason. The register that the
constraints take as reference pin lies within 0.4 ps of the mean, at SS and
at FF, in the R2 partition.

Margins
~~~~~~~

The setup margin is 3% of the period (26.6 ps). It covers a further 5% on
the longest outside time measured (448.2 ps on ``blk`` into ``u_part7``,
22.4 ps), the largest loss of an instance's worst port setup slack between
runs R1 and R2 (2.3 ps at ``u_part1``), and the distance of the reference
register from the mean (0.4 ps), 25.1 ps in all.

The hold margin is 10 ps. It covers the 6 ps by which hold inside a block
reads worse in flat timing than in the block's own timing, the largest loss
of an instance's worst port hold slack between R1 and R2 at FF, which binds
hold at every instance in both runs (1.2 ps at ``u_part4``), and a further
5% on the largest least delay measured (54.1 ps on ``cfg``, 2.7 ps), 9.9 ps
in all. At SS the port hold slack moved by up to 34 ps between the runs
(``u_part4``), but never became the binding figure.

The shares count from the partition's mean register arrival, so a
partition whose tree gets shorter moves every input's share up and every
output's least delay down by the same amount. The partition closed with the
revised set arrives 11 to 16 ps earlier than the R2 one (run B1), so
inputs take a further 2% of the period (17.8 ps) on their setup budget.
The top is closed against the budgets themselves: every repair after the
tree reads budget views of the partition, whose port arcs are moved to the
shares and least delays of the set, counted from the partition's mean
register insertion, an early view for hold and a late one for setup
(Budget record, section Run R5).

Revised budgets
~~~~~~~~~~~~~~~

Each budget is the worst of the eight instances over both modes and all
three corners, plus the setup margin and less the hold margin, with the
inputs' allowance for the partition's insertion above. Every setup
share is largest in functional mode at SS. Setup budgets are shares of the
period in each mode, and least delays are in ps in both modes.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup: worst instance
     - Share
     - Budget before / after
     - Hold: worst instance
     - Least delay
     - Budget before / after
   * - ``rst_n`` in
     - ``u_part6``
     - 20.3%
     - 60% / 25.5%
     - ``u_part5``, FF
     - 47.1 ps
     - 0 / 37 ps
   * - ``blk_`` in
     - ``u_part7``
     - 50.5%
     - 60% / 55.5%
     - ``u_part2``, FF
     - 47.2 ps
     - 0 / 37 ps
   * - ``blk_room`` out
     - ``u_part7``
     - 39.8%
     - 60% / 43%
     - ``u_part3``, FF
     - 28.1 ps
     - 0 / 18 ps
   * - ``cfg_`` in
     - ``u_part7``
     - 46.8%
     - 60% / 52%
     - ``u_part3``, FF
     - 54.1 ps
     - 0 / 44 ps
   * - ``ext_gnt`` in
     - ``u_part4``
     - 23.0%
     - 60% / 28%
     - ``u_part2``, FF
     - 48.7 ps
     - 0 / 38 ps
   * - ``ext_`` out
     - ``u_part6``
     - 36.4%
     - 60% / 39.5%
     - ``u_part6``, SS
     - 15.5 ps
     - 0 / 5 ps
   * - ``pri_`` in
     - ``u_part6``
     - 31.6%
     - 60% / 37%
     - ``u_part1``, FF
     - 36.4 ps
     - 0 / 26 ps
   * - ``dcs_take`` in
     - ``u_part5``
     - 25.5%
     - 60% / 30.5%
     - ``u_part1``, FF
     - 43.0 ps
     - 0 / 33 ps
   * - ``dcs_`` out
     - ``u_part6``
     - 45.9%
     - 60% / 49%
     - ``u_part7``, SS
     - 18.4 ps
     - 0 / 8 ps
   * - ``lms_ack`` in
     - ``u_part4``
     - 20.9%
     - 60% / 26%
     - ``u_part2``, FF
     - 46.7 ps
     - 0 / 36 ps
   * - ``lms_`` out
     - ``u_part7``
     - 35.0%
     - 60% / 38%
     - ``u_part7``, SS
     - 14.4 ps
     - 0 / 4 ps
   * - ``sts_`` out
     - ``u_part6``
     - 43.9%
     - 60% / 47%
     - ``u_part2``, FF
     - 20.3 ps
     - 0 / 10 ps
   * - ``scan_in`` in
     - ``u_part3``
     - 26.4%
     - 60% / 31.5%
     - ``u_part7``, FF
     - 48.2 ps
     - 0 / 38 ps
   * - ``scan_out`` out
     - ``u_part1``
     - 20.4%
     - 30% / 23.5%
     - ``u_part2``, SS
     - 3.9 ps
     - 0 / -7 ps

``scan_en`` is held by case analysis in both modes and keeps the budgets of
``scan_in``. Shares are rounded up to the next half percent and least delays
down to the next ps.

The last register of each partition chain launches through a lockup latch
that opens on the falling edge, so a ``scan_out`` path starts half a period
late. The top's largest share is 20.4% at ``u_part1``, whose chain goes on
into the spine registers of the next column. With the margin, 23.5% is left
to the top and 26.5% of the period (235 ps) to the latch and its port
buffer after the falling edge, against about 115 ps that they take at SS.
The least delay is below zero because the lower row's chain goes on into a
register right beside its pin.

Clock latency
~~~~~~~~~~~~~

The source latency is a bracket that covers the arrival at the ``clk`` pin
of all eight instances at each corner, rounded outward to 5 ps. Sign-off
reads the corner from ``SIGNOFF_CORNER``. The layout flow loads SS and FF in
one session and takes the SS bracket, which is the widest.

======= ============================ ==========================
Corner  ``clk`` pin in run R2        Source latency, early / late
======= ============================ ==========================
SS      308.9 to 357.1 ps            305 / 360 ps
TT      243.2 to 282.0 ps            240 / 285 ps
FF      206.1 to 239.3 ps            205 / 240 ps
======= ============================ ==========================

The bracket was set from run R2, whose column taps brought the eight pins
within 6.2 ps of each other at SS. The derates alone spread one pin's early
and late arrival by 29 ps of the 35 ps at FF, so the eight pins must agree
within a few picoseconds at every corner. The pin tree brings them within
4.7 ps at FF in run R5 (Budget record, section Run R5). The bracket's width
costs port paths in the partition's own timing, because a port delay counted
from a reference pin gets no common-path credit for it. In sign-off the
credit is zero on input and output paths alike, and the layout tool gives
none on inputs. Paths inside the partition keep the credit.
