Budget record
=============

One partition constraint set serves all eight instances of
``teq_partition``. Its first version gave the top 60% of the period outside
each interface (30% after the scan lockup latch), no least delay outside,
and 250 ps of clock source latency at the partition's ``clk`` pin. It was
revised once from flat timing of both levels with extracted parasitics in
both modes (Zigzag-TEQ plan, section Constraints). This record keeps each
instance's worst slack on paths through its ports, before and after that
revision.

Before the revision
-------------------

Flat timing of the routed top with the routed partition netlist in all eight
places, each copy with its own parasitics, in slack in picoseconds. The
routed databases are those of the whole sign-off runs R2, timed by the
project's flat timing script on the sign-off command's extracted parasitics
at the SS and FF corners. They replace the figures of run R1, whose
partition abstract let the top route through the partitions.

.. list-table::
   :header-rows: 1

   * - Instance
     - func SS setup / hold
     - func FF setup / hold
     - shift SS setup / hold
     - shift FF setup / hold
   * - ``u_part0``
     - 239.1 / 40.3
     - 294.9 / 22.3
     - 4795.1 / 40.3
     - 4850.9 / 22.3
   * - ``u_part1``
     - 45.5 / 48.9
     - 208.1 / 26.7
     - 4601.5 / 48.9
     - 4764.1 / 26.7
   * - ``u_part2``
     - 226.8 / 67.9
     - 293.7 / 26.6
     - 4782.8 / 67.9
     - 4849.7 / 26.6
   * - ``u_part3``
     - 41.5 / 69.9
     - 196.8 / 29.2
     - 4597.5 / 69.9
     - 4752.8 / 29.2
   * - ``u_part4``
     - 191.9 / 47.6
     - 276.1 / 21.4
     - 4747.9 / 47.6
     - 4832.1 / 21.4
   * - ``u_part5``
     - 99.3 / 49.8
     - 200.3 / 23.6
     - 4655.3 / 49.8
     - 4756.3 / 23.6
   * - ``u_part6``
     - 212.9 / 40.1
     - 288.5 / 25.1
     - 4769.5 / 40.1
     - 4844.5 / 25.1
   * - ``u_part7``
     - 78.0 / 34.9
     - 173.2 / 22.9
     - 3722.8 / 34.9
     - 3818.0 / 22.9

The worst overall flat slack was +15.9 ps setup and +20.6 ps hold in
functional mode at SS, and +9.3 ps hold at FF. Every instance's ports have
positive slack in both modes at both corners. The least setup slack through
a partition's ports is 41.5 ps at ``u_part3`` (functional, SS) and the least
hold slack 21.4 ps at ``u_part4`` (FF).

Rows and columns
~~~~~~~~~~~~~~~~

In functional mode at SS the worst port path of every instance is a scan
path. The partition's last chain register launches through a lockup latch
on the falling edge, and the top's next chain register captures at the next
rising edge, so the path has half a period. The SI input of a scan flop is
timed in functional mode as well. The top's chains run through the
partitions in spine order, so a lower-row partition hands its chain to a
register in the spine right above it, and an upper-row partition hands it
on into the next column:

.. list-table::
   :header-rows: 1

   * - Instance
     - Next register of the chain
     - Wire after ``scan_out``
     - Slack (ps)
   * - ``u_part2``
     - ``u_collector.order_read[6]``, beside the pin
     - 11.9 ps
     - 226.8
   * - ``u_part3``
     - ``u_column2.dcs_data[45]``, 160 um along the spine
     - six inverters, 184 ps
     - 41.5
   * - ``u_part1``
     - ``u_decoder`` lane register at x = 325 um, two columns on
     -
     - 45.5
   * - ``u_part5``
     - ``u_column3.dcs_data[48]``
     -
     - 99.3
   * - ``u_part7``
     - the chip's ``scan_out[6]``, output delay 10% of the period
     -
     - 78.0

Without the scan paths the instances keep 209.8 to 427.7 ps.

The clock does not set the right-hand pair apart. At SS the eight ``clk``
pins are reached within 6.2 ps of each other (308.9 to 315.0 ps early,
350.3 to 357.1 ps late), the middle pair ``u_part4`` and ``u_part5`` last.
What ``u_part6`` and ``u_part7`` add is the spine run. Their worst
functional paths (212.9 and 209.8 ps) are one sample bit that both share,
launched by ``u_column3.blk_data[57]``. The placer put that register near
the distributor, about 240 um short of its column, and the bit crosses the
rest on four buffers in about 300 ps. The pair sets the largest share of
every interface but ``scan_in`` and the inputs ``ext_gnt``, ``dcs_take``
and ``lms_ack``, ``blk`` with 50.5% of the period.

After the revision
------------------

The revised set gives each interface the worst share of the eight
instances plus 3% of the period (and a further 2% on inputs for a shorter
partition tree), and a least delay 10 ps under the smallest measured one.
Its clock source latency is a bracket for each corner (SS 305 to 360 ps,
TT 240 to 285 ps, FF 205 to 240 ps). Both levels were closed again with it
from a clean checkout in run R3: the partition from synthesis to its views,
and the top on those views. The partition's whole sign-off run passed with
+37.4 ps of setup slack (functional, SS) and +12.7 ps of hold slack (FF).

Flat timing of the R3 top with the R3 partition in all eight places, in
slack in picoseconds (``make flat-timing`` on the sign-off runs' netlists
and parasitics):

.. list-table::
   :header-rows: 1

   * - Instance
     - func SS setup / hold
     - func FF setup / hold
     - shift SS setup / hold
     - shift FF setup / hold
   * - ``u_part0``
     - 155.6 / 48.5
     - 252.7 / 25.9
     - 4711.6 / 48.5
     - 4808.7 / 25.9
   * - ``u_part1``
     - 114.6 / 46.0
     - 224.0 / 24.0
     - 4670.6 / 46.0
     - 4780.0 / 24.0
   * - ``u_part2``
     - 202.8 / 28.8
     - 276.8 / 9.2
     - 4758.8 / 28.8
     - 4832.8 / 9.2
   * - ``u_part3``
     - 75.3 / 57.4
     - 183.9 / 24.8
     - 4631.3 / 57.4
     - 4739.9 / 24.8
   * - ``u_part4``
     - 150.2 / 42.0
     - 251.3 / 22.9
     - 4706.2 / 42.0
     - 4807.3 / 22.9
   * - ``u_part5``
     - 120.7 / 41.6
     - 219.2 / 23.1
     - 4676.7 / 41.6
     - 4775.2 / 23.1
   * - ``u_part6``
     - 111.0 / 44.1
     - 282.4 / 32.4
     - 4771.9 / 44.1
     - 4838.4 / 32.4
   * - ``u_part7``
     - 68.9 / 41.6
     - 170.7 / 30.1
     - 3713.7 / 41.6
     - 3815.5 / 30.1

Every instance's port paths have positive slack in both modes at SS and
FF. The least port setup slack is 68.9 ps at ``u_part7`` (functional, SS),
against 41.5 ps at ``u_part3`` before the revision, and the least port hold
slack 9.2 ps at ``u_part2`` (FF), against 21.4 ps at ``u_part4``.

The flat run as a whole is not clean. Its worst hold path is the sample
link into the distributor, -7.5 ps at SS and -3.7 ps at FF
(``smp_data[23]`` to ``u_distributor.link_data[23]``). The top's input
budget counts from the mean clock arrival at the registers. In flat timing
that mean is taken over all 84,000 registers, the partitions' among them
(490 ps at SS), while the distributor's registers clock at 567 ps. The
top's own sign-off, whose mean is taken over the top's registers, passes.
Run R4 (below) mends it.

The port budget measurement (``make port-budget``) on the R3 layouts shows
what the re-closed top uses against the revised set. Every setup share lies
within its budget. Four least delays lie under their hold budgets, and the
late edge of the clock bracket is exceeded, because the top's tree, balanced
to the partition's shorter insertion, now reaches the ``clk`` pins later:

.. list-table::
   :header-rows: 1

   * - Budget
     - Revised set
     - Measured on R3
   * - ``dcs_`` out, least delay
     - 8 ps
     - 4.6 ps (``u_part2``, FF)
   * - ``ext_gnt`` in, least delay
     - 38 ps
     - 36.3 ps (``u_part7``, FF)
   * - ``rst_n`` in, least delay
     - 37 ps
     - 26.3 ps (``u_part1``, FF)
   * - ``scan_in`` in, least delay
     - 38 ps
     - 23.2 ps (``u_part7``, FF)
   * - ``clk`` arrival, SS
     - 305 to 360 ps
     - 321.6 to 373.7 ps
   * - ``clk`` arrival, TT
     - 240 to 285 ps
     - 252.3 to 293.1 ps
   * - ``clk`` arrival, FF
     - 205 to 240 ps
     - 213.2 to 247.3 ps

The partition's hold closure counted on these least delays, and flat
timing, which needs no budget, still finds every instance's port hold
positive. The set is not revised a second time.

Run R4: the top's input hold against both references
----------------------------------------------------

The flat miss of R3 on the sample link came from the top's least input
delay of 0, counted from the mean clock arrival over the registers that the
top's own timing sees. Flat timing takes the mean over every register, the
partitions' included, and that reference came 12.2 ps earlier at SS (4.0
ps at FF). The top's least input delay on the sample link and the scan
inputs is now -40 ps, the skew that the layout's tree allows between the
spine's registers and the partitions' (Zigzag-TEQ plan, section
Constraints). The partition and its set are unchanged. Run R4 is ``make
signoff`` from a clean checkout of commit 782a4a4.

Flat timing of the R4 top with the R4 partition in all eight places, in
slack in picoseconds (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - Instance
     - func SS setup / hold
     - func FF setup / hold
     - shift SS setup / hold
     - shift FF setup / hold
   * - ``u_part0``
     - 157.4 / 50.9
     - 251.5 / 30.0
     - 4713.4 / 50.9
     - 4807.5 / 30.0
   * - ``u_part1``
     - 76.8 / 45.8
     - 210.8 / 26.5
     - 4632.8 / 45.8
     - 4766.8 / 26.5
   * - ``u_part2``
     - 194.2 / 67.6
     - 267.3 / 31.1
     - 4750.2 / 67.6
     - 4823.3 / 31.1
   * - ``u_part3``
     - 81.6 / 64.4
     - 199.6 / 30.9
     - 4637.6 / 64.4
     - 4755.6 / 30.9
   * - ``u_part4``
     - 140.4 / 43.2
     - 253.1 / 22.1
     - 4696.4 / 43.2
     - 4809.1 / 22.1
   * - ``u_part5``
     - 106.4 / 51.9
     - 224.7 / 23.9
     - 4662.4 / 51.9
     - 4780.7 / 23.9
   * - ``u_part6``
     - 135.2 / 50.9
     - 290.4 / 34.6
     - 4765.5 / 50.9
     - 4846.4 / 34.6
   * - ``u_part7``
     - 67.8 / 46.2
     - 181.7 / 35.3
     - 3712.6 / 46.2
     - 3826.5 / 35.3
   * - whole run
     - 11.3 / 20.2
     - 181.7 / 7.2
     - 733.5 / 20.2
     - 806.4 / 7.2

Every figure is positive: the whole flat run, all eight instances and the
top, in both modes at SS and FF. The least port setup slack is 67.8 ps at
``u_part7`` (functional, SS) and the least port hold slack 22.1 ps at
``u_part4`` (FF). The sample link's hold, -7.5 ps in R3, is no longer the
worst hold path; the whole run's worst hold is 20.2 ps at SS and 7.2 ps at
FF.

The budgets are still not all kept. ``checks/budget_compare.py`` sets the
port budget measurement of R4 (``make port-budget``) against the revised
set; its output is ``runs/excerpts/port_budget_r4.txt``, and on the R3 logs
it gives the R3 table above. In R4 the top's tree reached the ``clk`` pins
later again:

.. list-table::
   :header-rows: 1

   * - Budget
     - Revised set
     - Measured on R4
   * - ``rst_n`` in, least delay
     - 37 ps
     - 33.9 ps (``u_part4``, FF)
   * - ``blk_`` in, least delay
     - 37 ps
     - 33.7 ps (``u_part3``, FF)
   * - ``ext_gnt`` in, least delay
     - 38 ps
     - 32.7 ps (``u_part7``, FF)
   * - ``pri_`` in, least delay
     - 26 ps
     - 25.5 ps (``u_part1``, FF)
   * - ``dcs_take`` in, least delay
     - 33 ps
     - 27.5 ps (``u_part1``, FF)
   * - ``scan_in`` in, least delay
     - 38 ps
     - 18.1 ps (``u_part7``, FF)
   * - ``sts_`` out, setup share
     - 47%
     - 47.2% (``u_part7``, SS)
   * - ``clk`` arrival, SS
     - 305 to 360 ps
     - 320.4 to 381.5 ps
   * - ``clk`` arrival, TT
     - 240 to 285 ps
     - 254.4 to 300.4 ps
   * - ``clk`` arrival, FF
     - 205 to 240 ps
     - 217.4 to 253.9 ps

``dcs_`` out, short in R3, keeps its budget in R4 (22.5 ps against 8),
since the later pins give the partition's outputs more time before the
spine's registers capture them. The inputs lose the same time.

The cause is the clock, not the port wiring. The top's tree balances the
partitions' registers against the spine's, and the partition's own tree
is shorter since the revision, so the pins are reached later: at SS 320.4
to 381.5 ps in R4, against 308.9 to 357.1 ps in R2, from which the bracket
was set. The spread between the column pairs grew from 6.2 ps (R2) to
17.1 ps (late edges: ``u_part2`` and ``u_part3`` at 364.4 to 364.6 ps,
``u_part4`` and ``u_part5`` at 381.2 to 381.5 ps). With the 5% derates the eight pins
span 61.1 ps at SS, more than the bracket's 55 ps, so no shift of the
whole tree alone would bring them inside it. Keeping the set needs the
top's tree to reach the pins earlier and closer together: a top-level
change that was not made here. The miss is listed in ``signoff/pending``
(``port_budget``), and the set is not revised a second time.

Run R5: the top closed against the set
--------------------------------------

R4 showed two causes. The top's repair closed each partition port against
the partition's own timing view, which asks far less than the set's
budgets, so nothing held a least delay or share to its budget. And the
tree builder placed the ``clk`` pins where it balanced them against the
spine, with buffers of its own in front of some of them. Release 1.2 (run
R5, ``make signoff`` from a clean checkout of commit 1c33538) closes the
top against the set:

- every repair of the top after the tree reads budget views of the
  partition: each corner's view with its port arcs moved to the set's
  shares and least delays, counted from the partition's mean register
  insertion behind its ``clk`` pin (SS 159.6 ps early and 192.5 ps late,
  TT 118.9 and 141.8 ps, FF 96.0 and 113.4 ps), an early view for hold and
  a late one for setup;
- the eight ``clk`` pins hang on a tree of their own from the H-tree's
  middle buffer, which the tree builder never sees, one tap a column;
- clock gates far from their registers are moved to them before the tree
  is built, and hold is repaired on global routes.

The partition and the set are unchanged. The trials that led there are in
``runs/clock_pins.rst``. The port budget check (``make port-budget``), which
now holds the measurement against the set and fails where a budget or the
bracket is not kept, gives on R5 (``runs/excerpts/port_budget_check_r5.txt``):

.. list-table::
   :header-rows: 1

   * - Budget
     - Revised set
     - R4
     - R5
   * - ``rst_n`` in, least delay
     - 37 ps
     - 33.9 ps
     - 63.6 ps (``u_part3``, FF)
   * - ``blk_`` in, least delay
     - 37 ps
     - 33.7 ps
     - 56.4 ps (``u_part3``, FF)
   * - ``ext_gnt`` in, least delay
     - 38 ps
     - 32.7 ps
     - 61.6 ps (``u_part1``, FF)
   * - ``pri_`` in, least delay
     - 26 ps
     - 25.5 ps
     - 49.0 ps (``u_part2``, FF)
   * - ``dcs_take`` in, least delay
     - 33 ps
     - 27.5 ps
     - 58.0 ps (``u_part0``, FF)
   * - ``scan_in`` in, least delay
     - 38 ps
     - 18.1 ps
     - 57.4 ps (``u_part5``, FF)
   * - ``sts_`` out, setup share
     - 47%
     - 47.2%
     - 33.8% (``u_part1``, SS)
   * - ``scan_out`` out, least delay
     - -7 ps
     - 15.3 ps
     - -29.2 ps (``u_part2``, SS)
   * - ``clk`` arrival, SS
     - 305 to 360 ps
     - 320.4 to 381.5 ps
     - 317.1 to 365.8 ps
   * - ``clk`` arrival, TT
     - 240 to 285 ps
     - 254.4 to 300.4 ps
     - 247.9 to 287.2 ps
   * - ``clk`` arrival, FF
     - 205 to 240 ps
     - 217.4 to 253.9 ps
     - 208.8 to 242.3 ps

Every other share and least delay is kept, at every instance, in both
modes and at all three corners; the six least delays that were short in
R4 now keep 23 to 39 ps more.
Four items are not kept:

- ``scan_out`` least delay, -29.2 ps against -7 ps at ``u_part2``: the
  lower row hands its chain to a spine register right beside its pin. The
  budget views leave the scan outputs to the view's own arcs, because a
  bound there made hold repair lengthen the last partition's chip scan
  outputs 27 ps past the chip's output delay in flat timing (a first build
  of this release, ``runs/clock_pins.rst``). The lockup latch launches half
  a period earlier than the spine register captures, so this path's real
  hold slack is large; the budget counts it as though both were the same
  edge.
- the ``clk`` bracket at all three corners: the pins' late edges come 5.8
  ps (SS), 2.2 ps (TT) and 2.3 ps (FF) past the bracket, and every early
  edge is kept. The pins' late edges lie within 5.2 ps of each other at SS
  and 4.7 ps at FF, against 17.1 ps and 6.7 ps in R4.

The bracket leaves little room. The derates alone spread one pin's early
and late arrival by 29 ps of the bracket's 35 ps at FF and by 43 to 44 ps of
55 ps at SS, so the eight pins must agree within about 7 ps at FF and sit
at one level at every corner. The tree's arrivals grow 1.52 times from FF to
SS against the bracket's 1.49, so a delay that moves the pins at one corner
overshoots at another unless it is all wire, and a wire added across the
spine's centre came out 8 to 12 ps different between columns
(``runs/clock_pins.rst``, trials C2 to C5). The layout tool's own
extraction, with which the trials were measured, put the pins of this
layout 10 to 12 ps earlier than the sign-off command's (C8 against R5),
and the level was set from it. The misses stay listed in
``signoff/pending`` (``port_budget``), and the set is not revised a second
time.

Flat timing of the R5 top with the R5 partition in all eight places, in
slack in picoseconds (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - Instance
     - func SS setup / hold
     - func FF setup / hold
     - shift SS setup / hold
     - shift FF setup / hold
   * - ``u_part0``
     - 175.9 / 107.6
     - 273.1 / 54.2
     - 4761.4 / 107.6
     - 4829.1 / 54.2
   * - ``u_part1``
     - 137.2 / 111.0
     - 231.0 / 60.1
     - 4693.2 / 111.0
     - 4787.0 / 60.1
   * - ``u_part2``
     - 163.9 / 114.4
     - 286.3 / 58.9
     - 4788.4 / 114.4
     - 4842.3 / 58.9
   * - ``u_part3``
     - 79.3 / 112.8
     - 191.2 / 59.1
     - 4635.3 / 112.8
     - 4747.2 / 59.1
   * - ``u_part4``
     - 181.5 / 177.0
     - 278.8 / 97.4
     - 4768.4 / 177.0
     - 4834.8 / 97.4
   * - ``u_part5``
     - 140.7 / 195.7
     - 236.6 / 93.4
     - 4696.7 / 195.7
     - 4792.6 / 93.5
   * - ``u_part6``
     - 165.6 / 149.8
     - 283.3 / 81.2
     - 4776.1 / 149.8
     - 4839.3 / 81.2
   * - ``u_part7``
     - 86.6 / 157.0
     - 179.2 / 86.5
     - 3731.4 / 157.0
     - 3824.0 / 86.5
   * - whole run
     - 11.5 / 23.2
     - 179.2 / 5.4
     - 461.2 / 23.2
     - 629.8 / 5.4

Every figure is positive. The least port setup slack is 79.3 ps at
``u_part3`` (functional, SS) and the least port hold slack 54.2 ps at
``u_part0`` (FF); the whole run's worst paths lie inside the top (+11.5
ps setup at SS, +5.4 ps hold at FF).

Release 1.3: the ECO'd top
--------------------------

Release 1.3 changes only the top's status unit, by an ECO on R5's routed
top (ECO record). The partition, the set and the top's clock tree are
release 1.2's, and the top's new cells sit in the spine beside the status
unit's registers. Run R6 (``make signoff`` from a clean checkout of commit
d36db25) measured the ECO'd top with the partition in all eight places.

Flat timing, in slack in picoseconds (``make eco-flat-timing``):

.. list-table::
   :header-rows: 1

   * - Instance
     - func SS setup / hold
     - func FF setup / hold
     - shift SS setup / hold
     - shift FF setup / hold
   * - ``u_part0``
     - 175.8 / 107.5
     - 273.2 / 54.2
     - 4761.4 / 107.5
     - 4829.2 / 54.2
   * - ``u_part1``
     - 137.3 / 110.9
     - 231.0 / 60.1
     - 4693.3 / 110.9
     - 4787.0 / 60.1
   * - ``u_part2``
     - 163.9 / 114.4
     - 286.3 / 58.8
     - 4788.4 / 114.4
     - 4842.3 / 58.8
   * - ``u_part3``
     - 80.5 / 112.7
     - 192.1 / 59.1
     - 4636.5 / 112.7
     - 4748.1 / 59.1
   * - ``u_part4``
     - 181.6 / 179.0
     - 277.8 / 96.7
     - 4767.8 / 179.0
     - 4833.8 / 96.7
   * - ``u_part5``
     - 139.3 / 194.9
     - 234.1 / 92.6
     - 4695.3 / 194.9
     - 4790.1 / 92.6
   * - ``u_part6``
     - 165.4 / 149.6
     - 283.3 / 80.9
     - 4776.5 / 149.6
     - 4839.3 / 80.9
   * - ``u_part7``
     - 86.0 / 156.8
     - 173.8 / 86.3
     - 3730.8 / 156.8
     - 3818.6 / 86.3
   * - whole run
     - 9.9 / 23.1
     - 173.8 / 5.7
     - 461.2 / 23.1
     - 629.8 / 5.7

Every figure is positive. The least port setup slack is 80.5 ps at
``u_part3`` (functional, SS; 79.3 ps in R5) and the least port hold slack
54.2 ps at ``u_part0`` (FF, as R5). Every instance's port slack lies within
5.4 ps of R5's, the largest change being ``u_part7``'s setup at FF (173.8
against 179.2 ps). The whole run's worst paths lie inside the top (+9.9 ps
setup at SS, +5.7 ps hold at FF).

The port budget check (``make eco-port-budget``,
``runs/excerpts/port_budget_check_r6.txt``) keeps every share and least
delay that R5 kept, the least delays within 0.7 ps and the shares within
0.2 points of R5's figures. It misses the same
four items: the ``scan_out`` least delay (-29.2 ps against -7 ps, as R5) and
the ``clk`` bracket's late edge, which the ECO'd top's extraction places 2.0
to 2.4 ps later than R5's at every corner:

.. list-table::
   :header-rows: 1

   * - ``clk`` arrival
     - Revised set
     - R5
     - R6
   * - SS
     - 305 to 360 ps
     - 317.1 to 365.8 ps
     - 317.2 to 368.2 ps
   * - TT
     - 240 to 285 ps
     - 247.9 to 287.2 ps
     - 248.2 to 289.3 ps
   * - FF
     - 205 to 240 ps
     - 208.8 to 242.3 ps
     - 209.2 to 244.3 ps

The misses stay listed in ``signoff/pending`` (``port_budget``).

Head of release 1.4 (run T28)
-----------------------------

The head's top is rebuilt from the folded sources under release 1.4's
clock plan (Zigzag-TEQ plan, section Clock, reset, scan and modes); the
partition and the set are release 1.3's. Run T28 is the sign-off command on
commit 8773c1d's top, with release 1.3's partition run in all eight places.
These figures are not a release's.

Flat timing, in slack in picoseconds (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - Instance
     - func SS setup / hold
     - func FF setup / hold
     - shift SS setup / hold
     - shift FF setup / hold
   * - ``u_part0``
     - 123.8 / 71.0
     - 228.1 / 38.4
     - 4679.8 / 71.0
     - 4784.1 / 38.4
   * - ``u_part1``
     - 76.0 / 75.5
     - 196.9 / 38.0
     - 4632.0 / 75.5
     - 4752.9 / 38.0
   * - ``u_part2``
     - 99.3 / 77.6
     - 205.0 / 39.4
     - 4655.3 / 77.6
     - 4761.0 / 39.4
   * - ``u_part3``
     - 70.6 / 82.9
     - 193.1 / 37.7
     - 4626.6 / 82.9
     - 4749.1 / 37.7
   * - ``u_part4``
     - 147.3 / 97.3
     - 244.7 / 34.6
     - 4703.3 / 97.3
     - 4800.7 / 34.6
   * - ``u_part5``
     - 60.8 / 112.9
     - 193.1 / 39.7
     - 4616.8 / 112.9
     - 4749.1 / 39.7
   * - ``u_part6``
     - 182.5 / 83.3
     - 281.7 / 36.8
     - 4745.4 / 83.3
     - 4837.7 / 36.8
   * - ``u_part7``
     - 84.6 / 81.6
     - 175.2 / 38.8
     - 3729.4 / 81.6
     - 3820.0 / 38.8
   * - whole run
     - 14.3 / 19.0
     - 175.2 / 0.9
     - 373.7 / 19.0
     - 556.8 / 0.9

Every figure is positive. The least port setup slack is 60.8 ps at
``u_part5`` (functional, SS; 80.5 ps in R6) and the least port hold slack
34.6 ps at ``u_part4`` (FF; 54.2 ps in R6): the capture registers now come
before the partitions' mean instead of after it, which the set allows. The
whole run's worst hold (+0.9 ps at FF) lies between the spine's own
registers.

The port budget check (``make port-budget``,
``runs/excerpts/port_budget_check_t28.txt``) keeps every share and least
delay of the set but the ``scan_out`` least delay, -11.5 ps against -7 ps
(R6: -29.2 ps). The ``clk`` pins arrive at 313.3 to 363.3 ps at SS, 245.5
to 285.3 ps at TT and 207.9 to 241.8 ps at FF, with derates: every early
edge of the bracket kept, and the late edges 3.3, 0.3 and 1.8 ps past it
(R6: 8.2, 4.3 and 4.3 ps). No budget that R6 kept is missed
(``make budget-kept``), and the pins lie within the clock bounds of release
1.4 (``make clock-bounds``).

Release 1.4 (run R7)
--------------------

Run R7 is release 1.4's ``make signoff`` from a clean clone of commit
528554b. Its top's final DEF has the checksum of T28's, and its partition
sign-off run is release 1.4's own. Flat timing, the port budget check, the
budget comparison with release 1.3 and the clock bounds give every figure
of the section above to the tenth of a picosecond
(``runs/excerpts/port_budget_check_r7.txt``,
``runs/excerpts/clock_tree_r7.txt``), so the tables above are release
1.4's. The ``scan_out`` least delay and the clk pins' late edges stay
missed against the set and listed in ``signoff/pending``
(``port_budget``).

Release 1.5 (run R8)
--------------------

Run R8 is release 1.5's ``make signoff`` from a clean clone of commit
d3b32c0. The partition and its sign-off run are release 1.4's; the top is
rebuilt with release 1.5's pin tree, scan link buffers and routed repair.
Its final DEF has the checksum of trial T58's.

Flat timing, in slack in picoseconds (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - Instance
     - func SS setup / hold
     - func FF setup / hold
     - shift SS setup / hold
     - shift FF setup / hold
   * - ``u_part0``
     - 70.0 / 65.6
     - 197.7 / 29.0
     - 4626.0 / 65.6
     - 4753.7 / 29.0
   * - ``u_part1``
     - 49.9 / 68.8
     - 192.0 / 31.1
     - 4605.9 / 68.8
     - 4748.0 / 31.1
   * - ``u_part2``
     - 68.2 / 67.4
     - 193.6 / 31.0
     - 4624.2 / 67.4
     - 4749.6 / 31.0
   * - ``u_part3``
     - 32.5 / 66.1
     - 183.8 / 31.2
     - 4588.5 / 66.1
     - 4739.8 / 31.2
   * - ``u_part4``
     - 71.5 / 81.2
     - 215.4 / 30.1
     - 4627.5 / 81.2
     - 4771.4 / 30.1
   * - ``u_part5``
     - 49.7 / 87.2
     - 189.4 / 31.4
     - 4605.7 / 87.2
     - 4745.4 / 31.4
   * - ``u_part6``
     - 108.1 / 75.3
     - 228.0 / 34.8
     - 4664.1 / 75.3
     - 4784.0 / 34.8
   * - ``u_part7``
     - 84.7 / 68.6
     - 173.0 / 30.8
     - 3729.5 / 68.6
     - 3817.8 / 30.8
   * - whole run
     - 23.5 / 5.9
     - 173.0 / 3.1
     - 445.8 / 5.9
     - 613.1 / 3.1

Every figure is positive. The least port setup slack is 32.5 ps at
``u_part3`` (functional, SS; R7: 60.8 ps at ``u_part5``) and the least port
hold slack 29.0 ps at ``u_part0`` (FF; R7: 34.6 ps).

The port budget check (``make port-budget``,
``runs/excerpts/port_budget_check_r8.txt``) keeps every share and least
delay of the set. The ``scan_out`` least delay is +15.8 ps against -7 ps
(R7: -11.5 ps), with the hold buffer on each partition-to-run scan link,
and its setup share 22.5% against 23.5%. The ``clk`` pins arrive at 307.6
to 357.5 ps at SS, 243.3 to 283.9 ps at TT and 207.1 to 242.2 ps at FF,
with derates: every early edge and the late edges at SS and TT are kept,
and the right half's late edges at FF come up to 2.2 ps past the bracket
(R7: 3.3, 0.3 and 1.8 ps past at SS, TT and FF). No budget that release 1.3
kept is missed (``make budget-kept``), and the pins lie within the clock
bounds of release 1.4 (``make clock-bounds``). The one miss stays listed in
``signoff/pending`` (``port_budget``).

Release 1.6 (run R9)
--------------------

Run R9 is release 1.6's ``make signoff`` from a clean clone of commit
6539116. Both levels are rebuilt from the mended RTL with release 1.5's
flow, pin tree and constraint set, and the top's hold ECO also times each
corner and mode alone. Flat timing in slack in picoseconds, from R9's
sign-off outputs with the checks of commit a900594, which time each gate
input alone (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - Instance
     - func SS setup / hold
     - func FF setup / hold
     - shift SS setup / hold
     - shift FF setup / hold
   * - ``u_part0``
     - 75.7 / 69.4
     - 198.7 / 29.8
     - 4631.7 / 69.4
     - 4754.7 / 29.8
   * - ``u_part1``
     - 41.0 / 66.6
     - 182.5 / 33.8
     - 4597.0 / 66.6
     - 4738.5 / 33.8
   * - ``u_part2``
     - 52.2 / 62.3
     - 191.4 / 25.5
     - 4608.2 / 62.3
     - 4747.4 / 25.5
   * - ``u_part3``
     - 25.2 / 63.8
     - 174.3 / 24.8
     - 4581.2 / 63.8
     - 4730.3 / 24.8
   * - ``u_part4``
     - 66.5 / 74.1
     - 210.2 / 30.8
     - 4622.5 / 74.1
     - 4766.2 / 30.8
   * - ``u_part5``
     - 40.2 / 78.6
     - 193.1 / 33.6
     - 4596.2 / 78.6
     - 4749.1 / 33.6
   * - ``u_part6``
     - 110.5 / 85.8
     - 230.9 / 33.1
     - 4666.5 / 85.8
     - 4786.9 / 33.1
   * - ``u_part7``
     - 74.6 / 87.4
     - 170.7 / 35.0
     - 3719.4 / 87.4
     - 3815.5 / 35.0

The whole run reads +25.2 / +3.7 ps at SS and +170.7 / +3.1 ps at FF in
func. The port budget check keeps every share and least delay of the set
but ``scan_out``'s setup share at ``u_part3`` (23.8% against 23.5% at SS),
and the clk pins keep every late edge but fall before the early edges by
up to 1.6 ps (``runs/excerpts/port_budget_check_r9.txt``; pending
``port_budget``).
