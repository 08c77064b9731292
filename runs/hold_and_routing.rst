Hold buffers and spine overflow (H1, G1)
========================================

Run R2 placed 5,476 hold buffers in the partition and 10,616 at the top,
where they were a sixth of the placed cells, and the top's global route
ended over the adjusted capacity in the spine's centre. Both levels were
built again from global placement at the commits below, with four threads.

Hold endpoints by class
-----------------------

The clock stage of R2 was repeated on its detailed placements up to the
point of hold repair, and every endpoint under the hold margin (10 ps in the
partition, 5 ps at the top) was sorted by class. The deficit is the sum of
the margin less the slack.

.. list-table::
   :header-rows: 1

   * - Class
     - Partition endpoints
     - Partition deficit (ps)
     - Top endpoints
     - Top deficit (ps)
   * - shift path (SI pin)
     - 2,264
     - 13,094
     - 1,835
     - 14,212
   * - input port (``-min 0``)
     - 221
     - 8,550
     - 111
     - 8,486
   * - SRAM write pins
     - 168
     - 1,151
     -
     -
   * - functional data
     - 263
     - 654
     - 401
     - 2,645
   * - partition pins at the top
     -
     -
     - 128
     - 371

Every shift link was then sorted by the clock of its two flops. Links
between flops on one clock leaf never missed the margin. Links between two
clock gates or column taps made nearly all of the shift deficit.

================================ ================= =================
Shift links under the margin     teq_partition     zigzag_teq
================================ ================= =================
same leaf                        0 of 3,631        0 of 2,876
same gate or tap, other leaf     47 of 1,268       103 of 3,066
another gate or tap              2,198 of 4,079    1,719 of 6,546
================================ ================= =================

A typical case at FF, where ``u_config.tap[9]`` launches through its own
gate and ``tap_hold`` captures behind the hold gate two levels deeper::

  372.8 ^ u_config.tap[9].value[3]$_SDFF_PP0_/CLK
  403.1 v engine[0].u_engine.tap_hold[76]$_DFF_P_/SI
  402.6 ^ engine[0].u_engine.tap_hold[76]$_DFF_P_/CLK
  -10.7   slack (VIOLATED)

The chains had been stitched by location alone, in x bands at the partition
and, at the top, by dealing every eighth flop in x to a chain, so half of
the links joined two branches of the tree. A shift path is a bare
clock-to-Q of about 30 ps, which a skew of 30 to 60 ps between gated
branches or column taps outruns.

Fixes
-----

The chains are now stitched in clock order. Flops of one clock net (a clock
gate's output, the partition's ``clk`` or a column tap) stay together, the
groups follow their centres along x, and each group keeps its serpentine
order. The partition cuts that order into eight equal chains, and the top
cuts each of its eight segments into eight equal runs. The partition has 509
clock groups against 4,079 links that crossed groups before. After
the change the repeated clock stage found 584 endpoints under the margin in
the partition (shift deficit 591 ps) and 651 at the top (1,218 ps).

Re-ordering moved each chain's last flop, and the partition's lockup latch
stood on it. The latch launches on the falling edge, so its way to
``scan_out`` has half a period, and it became the partition's worst setup
path (+0.0 ps). The latch is now placed at its ``scan_out`` pin, which gave
+14.2 ps.

Spine overflow
--------------

Every overflowing gcell edge of the top was horizontal (6,722 of 6,734
tracks in R2), between x = 275 and 330 um across the full height of the
spine. Only M2, M4 and M6 run along x there. M7 runs along y, so it cannot
take the spine's buses, and it was 2.7% used. On the global route of commit
87be644 a cut at x = 300 um is crossed by 3,274 nets: 672 from the four
right-hand partitions, 344 of the inner decoder, 1,131 buffered by setup
repair, and the rest local. The hold buffers themselves drove only 1.2% of
the overflowing edges' nets. Shorter shift links and fewer hold buffers took
the first route's overflow from 6,136 to 1,858 tracks. The remaining
overflow was against the quarter of every layer that global routing holds
back. In the spine M4 and M6 carry no cell pins and their straps are counted
as blockages, and detailed routing had already closed these edges clean at
117% of the adjusted capacity. M4 and M6 now hold back a tenth.

Results
-------

Flow figures are from the final reports (SS and FF, functional mode with
``scan_en`` free for repair) and the global route logs.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - H1
   * - partition hold buffers
     - 5,476
     - 3,139
   * - partition placed cells
     - 48,534
     - 46,421
   * - partition setup / hold
     - +4.0 / +11.7 ps
     - +14.2 / +12.9 ps
   * - partition router violations
     - 0
     - 0
   * - top hold buffers
     - 10,616
     - 6,384
   * - top placed cells
     - 66,408
     - 61,310
   * - top setup / hold
     - +11.4 / +9.7 ps
     - +2.5 / +10.1 ps
   * - top overflow, first global route
     - 6,136 tracks
     - 35 tracks
   * - top overflow after repair at global route
     - 6,734 tracks
     - 61 tracks
   * - top router violations
     - 0
     - 0

H1 is the flow of commit 77dd7ba. The same flow at commit 87be644 (clock
order alone) gave 2,770 and 4,520 hold buffers, and at 624ab33 2,771 and
4,775. The top's count moves by about 2,000 from run to run because repair
after global route, where the tree is evened out, pads between 2,200 and
3,700 buffers at the 5 ps margin although only a few ends miss hold.

Two further attempts on the overflow were judged at global route on the
H1 placement and not kept. Halving the spine's M6 straps (pitch 10.8 um in
place of 5.4 um) freed M6 tracks along x, and the first route fell to 15
tracks, but repair after global route brought it back to 61, all in the
decoder lanes at the spine's centre, where setup repair resized 11,700 cells
and inserted 2,700 buffers. A lower placement density at the top (0.45 in
place of 0.60) spread the decoder and left 68 and 94 tracks, and with the
thinner straps 33 and 54. The overflow follows the decoder lanes' own wiring
and their repair, not the straps or the crowding of cells.

.. list-table::
   :header-rows: 1

   * - Attempt at the top
     - First route
     - After repair
   * - H1 (M4 and M6 hold back a tenth)
     - 35 tracks
     - 61 tracks
   * - M6 straps at 10.8 um
     - 15 tracks
     - 61 tracks
   * - placement density 0.45
     - 68 tracks
     - 94 tracks
   * - both
     - 33 tracks
     - 54 tracks

A fourth attempt, judged at global route on the flow of commit 782a4a4
(run R4's constraints), opened M8, the next layer along x, to the top's
signals (signal layers M2 to M8, M8 holding back a tenth like M4 and M6).
The first route fell from 214 tracks to 3 and the route after repair from
297 to 12, with M8 8.3% used and detailed routing clean. That
confirms the cause: the spine's buses run along x, and the layers that run
that way below M8 are full at the spine's centre. The trial is not kept,
since the specification gives the top M1 to M7 for signals and M8 and M9
for the supply (the locked ``top_layer`` of M7).

Overflow after the status counters (G1)
---------------------------------------

Run R4 ended the top's global route 214 tracks over at the first route and
297 after repair, against 35 and 61 in H1, although no change between the
two commits was made for routing. Both tops were built again from synthesis
with four threads and gave the same figures as before (R4 is also the same
at eight threads). Single changes on the R4 flow then placed the cause.

.. list-table::
   :header-rows: 1

   * - Top built
     - First route
     - After repair
     - Clock buffers
   * - H1 (commit 77dd7ba)
     - 35 tracks
     - 61 tracks
     - 722
   * - R4 (commit 782a4a4)
     - 214 tracks
     - 297 tracks
     - 1,155
   * - R4 with the status unit and top module of 77dd7ba
     - 9 tracks
     - 30 tracks
     - 717
   * - R4 with the partition views of H1
     - 115 tracks
     - 210 tracks
     - 818

The status counters of review row S1 make most of the difference, the re-
closed partition's timing views the rest, and the new least input delays
none that shows. The counters add 24 registers to the columns and 72 to the
status unit, and only the events of partitions 4 to 7 (12 bits) must cross
the spine's centre on their way to it. Their larger effect is on global
placement. The cells that select each decoder lane's source among the eight
extrinsic buses moved about 10 um west (lower quartile x = 297 um against
307 um), so 68 extrinsic bits of columns 2 and 3 now cross x = 302 um where
none did, and the shared ``blk_data`` registers of those columns followed
(59 crossing nets against 34). In all, the routed guides on M2, M4 and M6
cross x = 302 um 2,421 times in R4 against 2,290 without the counters and
2,305 in H1, about 5% more. The clock tree grew as well, but its nets cross
there 34 times against 28, so it does not explain the overflow.

Every overflowing edge of R4 is horizontal and lies in a gcell column that
holds a pair of M5 straps (x = 297.3, 302.7, 308.1, 313.5 and 318.9 um),
across the full height of the spine. Of the 227 edges in the report, 161
are one track over, 62 two and 4 three. The rails join each strap through a
V2 to V4 stack whose M4 pad takes the M4 track at the rail, and with the VDD
and VSS straps 0.19 um apart both rails of a gcell lose their track in the
same column. Those columns are therefore the narrowest horizontal cuts of
the spine, and a centre that H1 had just over capacity went further over
with a 5% rise in the traffic across it.

The fix keeps the straps, their width, pitch and vias, and sets the VSS
strap 2.7 um from the VDD strap, halfway along the pitch, so each strap
column loses one track per rail pair instead of two. The total M4 capacity
reported by the router falls by 0.9%, but no column is short by two tracks.
On the placement of R4 (its clock tree database, the grid rebuilt in place)
the change alone took the overflow from 214 and 297 to 72 and 175, and the
whole flow, in which global placement sees the new blockages, to 26 and 25.

.. list-table::
   :header-rows: 1

   * - Top
     - First route
     - After repair
   * - R4, paired straps
     - 214 tracks
     - 297 tracks
   * - R4 placement, straps interleaved at global route only
     - 72 tracks
     - 175 tracks
   * - R4, straps interleaved (G1)
     - 26 tracks
     - 25 tracks
   * - H1, paired straps
     - 35 tracks
     - 61 tracks
   * - H1, straps interleaved
     - 3 tracks
     - 10 tracks

The G1 top was routed to the end on R4's partition. Detailed routing ended
with no violation, the flow's final report gives setup +1.5 ps and hold
+7.4 ps (R4: +0.7 and +7.5 ps), and the floorplan, scan and SLVT checks
pass. The sign-off command's grid, routing, IR, slack and electrical groups
pass on it (setup +18.9 ps, hold +7.0 ps). Its IR group alone, without the
workload's power, gives 0.63% on VDD and 0.55% on VSS, against 0.59% and
0.50% for the R4 top in the same run. A whole sign-off run of G1, with the
power group, the flat timing and the port budget, was not made. The R4
release measured 1.53% at the top with that power, so the top should stay
near 1.6%, under its 2.0%.

Open
----

- The sign-off command's slack, clocks, electrical and routing groups passed
  on the H1 partition (setup +19.9 ps, hold +12.8 ps). No sign-off group was
  run on the H1 top.
- Global route still ends over the adjusted capacity at the spine's centre,
  26 tracks at the first route and 25 after repair in G1.
- The input ports are the largest class left (partition 8,000 ps of 10,709,
  top 8,530 of 11,243). Their ``-min 0`` delay counts from the mean arrival
  of a reference register, whose early clock path gets no reconvergence
  credit against the capturing register's late one. That lies with the
  budgets and is unchanged here.
- The top's tree was not changed. Its registers are clocked from 362 to
  594 ps at FF (depth 8 to 17 below the taps), because the tree below each
  tap is balanced to the partitions' own insertion.
- The plan's lockup latch at every change of clock leaf is not built.
- Setup slack at the top fell from +11.4 to +2.5 ps.
