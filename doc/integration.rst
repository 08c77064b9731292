Integration notes
=================

Zigzag-TEQ is integrated as the top level ``zigzag_teq``, a strip of
651.888 x 245.16 um that holds eight instances of the hardened partition
``teq_partition`` on either side of a horizontal spine. The sample link enters
on the left edge and the decision link leaves on the right edge, both at the
spine's height, and ``clk`` enters at the lower-left corner beside the front
end. Ports, frames and registers are given in the Zigzag-TEQ interface
document. Every figure below names the run that produced it, and runs R2
to R6 are described in the run table (Runs).

Release 1.6 (run R9) rebuilds both levels from the mended RTL (design
review, rows W1 to W3) with release 1.5's flow, pin tree and constraint
set, so the partition's GDS, netlist, LEF and Liberty views are new; its
outline, pins and set are unchanged. R9's views are listed in
``runs/handoff_manifest_r9.txt``, written by ``make handoff`` inside ``make
signoff`` on the clean clone of 6539116 just after the sign-off record had
rewritten ``runs/signoff.csv``, hence its note of uncommitted changes;
``make release``, which commits the record first, was not run. The
read-back of R9's views passed but for ``rst_n`` in the partition's plain
SDC (pending ``handoff_sdc``), and R9's clock and port figures are in the
Budget record. The sections below describe release 1.5 (run R8), which
holds for R9 wherever no R9 figure is given.

Release 1.5 (run R8) is described here. It holds release 1.3's read and
clear command in the top's status unit (Zigzag-TEQ interface, section "Read
and clear"), folded into the sources, and rebuilds the top from them under
release 1.4's clock plan with release 1.5's pin tree, scan link buffers and
routed repair on the sign-off command's extraction (Zigzag-TEQ plan,
section Clock, reset, scan and modes).
The partition, its LEF, netlist and Liberty views, the constraint set, and
the top's outline and pins are release 1.3's; the partition's GDS has
release 1.3's content, with new dates in its headers. The top's placement
of cells, clock tree, scan order and hold buffers are new. Figures name
their run; release 1.3's notes stand at its commit (d36db25).

Placement
---------

The partition is 156.816 x 98.28 um. The lower row is placed R0 and the upper
row is mirrored about the x axis (MX, written ``FS`` in DEF), so that every
partition port faces the spine. The spine is 48.6 um tall and the plain
channels between the columns are 8.208 um wide. These values are set in
``flow/floorplan_top.tcl``, and the table lists the placement in the top's
final DEF of run R2. The origin is the lower-left corner of the placed
outline.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin x, y (um)
     - Orientation
     - Row
   * - ``u_part0``
     - 0, 0
     - R0
     - lower
   * - ``u_part1``
     - 0, 146.88
     - MX
     - upper
   * - ``u_part2``
     - 165.024, 0
     - R0
     - lower
   * - ``u_part3``
     - 165.024, 146.88
     - MX
     - upper
   * - ``u_part4``
     - 330.048, 0
     - R0
     - lower
   * - ``u_part5``
     - 330.048, 146.88
     - MX
     - upper
   * - ``u_part6``
     - 495.072, 0
     - R0
     - lower
   * - ``u_part7``
     - 495.072, 146.88
     - MX
     - upper

The spine runs from y = 98.28 um to y = 146.88 um. Each partition's port
registers are held in a strip beside its pins, and the placer places the
rest. In run R5 the distributor sits at its left end, the inner
decoder at the centre with the adapter and the status and configuration unit
to its right, the collector in two groups either side of them (at about x =
140 to 190 um and 475 to 515 um), and each column's port registers along the
spine's edges next to their partitions. The right end of the spine holds
little logic (``doc/images/zigzag_teq_placed.png``).

Pins and channels
-----------------

All signal pins of the partition lie on its north edge, on M3 and M5, between
x = 1.968 um and x = 154.824 um of the partition. In the upper row they
therefore lie on the south edge, on the spine. The partition's supply pins
are on M6, where the top's M7 straps join them. The abstract also gives its
M1 and M2 rails as supply pins.
The partition's LEF blocks every layer over the whole outline except a window
above each signal pin that runs from the pin to the spine edge with a 0.1 um
margin, and except the supply pins themselves. The top reaches a partition
only from the spine, and the channels carry no rows and no cells.

The top's pins are listed below. They were placed by
``flow/floorplan_top.tcl``.

========================================== ====== ===== =====================
Ports                                      Edge   Layer Position
========================================== ====== ===== =====================
``rst_n``, ``scan_en``, ``scan_in``,       left   M4    spread over the spine
``smp_valid``, ``smp_type``, ``smp_data``
``dec_valid``, ``dec_type``, ``dec_data``, right  M4    spread over the spine
``scan_out``
``clk``                                    bottom M7    x = 3.024 um
========================================== ====== ===== =====================

Supply
--------

The partition's grid uses M1 and M2 rails and M5 and M6 straps, with its
supply pins on M6. The top joins the partitions through M7 straps and adds a
mesh of M8 and M9 straps at a 10.8 um pitch for each rail. Signals route on
M1 to M7, and M8 and M9 carry only the supplies.

The static drop figures assume the chip's bump array over the subsystem:
columns every 21.6 um, VSS and VDD in turn, and rows every 40 um, so that
each rail has a bump every 43.2 um along x and 40 um along y. Each bump lands
on one M9 strap of its rail over 16 um. The sign-off command feeds each bump
at three points along that strap (``signoff/zigzag_teq.bumps.toml``, written
by ``signoff/bumps.py``). The drops of the two levels add, so the 3% allowed
in each rail is shared out as below. A sparser bump array raises the top's
share.

=========== ====== ============================
Level       Limit  R8, VDD / VSS
=========== ====== ============================
partition   1%     0.383% / 0.387%
top         2%     1.325% / 1.360%
sum         3%     1.708% / 1.748%
=========== ====== ============================

The figures are those of the sign-off runs of R8 and of the project's IR sum
check on them (R7: 1.863% / 1.921% in sum, before the top's M7 straps came
closer together).

Clock
-----

``clk`` enters on M7 at the lower-left corner and climbs over ``u_part0`` to
the spine. A fixed trunk of BUFx12f buffers runs along the spine to its
centre, and an H-tree of two levels spreads it to four column taps. Each
tap feeds the spine registers of its column, below it the router's tree
builder, which balances them to the partitions' registers. The partitions'
``clk`` pins hang on a tree of their own, whose root the trunk feeds beside
the H-tree's middle buffer: two fixed branch buffers and one fixed tap at
each column, at the x of the column's ``clk`` pins, each driving the pins of
its two partitions. The tree is placed from the pins' coordinates with its
left half mirrored, and the top's M7 straps repeat 16 times a partition
pitch (10.314 um), so every column's pins stand midway between two pairs. The
chip's tree must deliver ``clk`` to the subsystem's pin balanced with the
front end and the outer FEC, because the link budgets count from the mean
clock arrival at the port registers.

The partition's own tree adds, from its ``clk`` pin to the mean arrival at
its registers, 159.6 ps early and 192.5 ps late at SS, 118.9 and 141.8 ps
at TT and 96.0 and 113.4 ps at FF, with the derates (run R5, from the
partition's views). The top is closed against the partition set with
these figures (Budget record, section Run R5).

Insertion through both levels, from the top's ``clk`` pin to the latest flop
or SRAM clock pin in any partition, is 554.4 ps and skew 98.9 ps at SS,
both nominal (run R8, clock tree check; release 1.4: 553.0 and 101.0 ps).
The limits are 650 ps and 120 ps.

The partition constraint set assumes a source latency at the partition's
``clk`` pin, which stands for the top's tree. The table compares that
assumption with the clock arrival that each instance measured in the top's
final layout. Arrivals are the early and late values with the 5% derates, in
ps, at the first buffer inside the pin, from the port budget check on the
layouts and parasitics of run R8 (``make port-budget``, which also gives
every tap).

.. list-table::
   :header-rows: 1

   * - Instance
     - SS
     - TT
     - FF
   * - bracket of the partition set
     - 305 to 360
     - 240 to 285
     - 205 to 240
   * - ``u_part0``
     - 308.3 to 350.7
     - 244.1 to 278.1
     - 207.9 to 237.0
   * - ``u_part1``
     - 308.2 to 350.5
     - 243.9 to 277.9
     - 207.7 to 236.8
   * - ``u_part2``
     - 307.6 to 350.0
     - 243.3 to 277.2
     - 207.1 to 236.1
   * - ``u_part3``
     - 307.6 to 349.9
     - 243.3 to 277.2
     - 207.1 to 236.1
   * - ``u_part4``
     - 314.3 to 357.5
     - 249.1 to 283.9
     - 212.4 to 242.2
   * - ``u_part5``
     - 314.2 to 357.5
     - 249.1 to 283.9
     - 212.4 to 242.2
   * - ``u_part6``
     - 313.9 to 357.2
     - 249.0 to 283.8
     - 212.4 to 242.2
   * - ``u_part7``
     - 313.8 to 357.1
     - 248.9 to 283.7
     - 212.3 to 242.0

The pins of each half agree within 1.0 ps at every corner, and the right
half (``u_part4`` to ``u_part7``) arrives 6.4 to 7.6 ps after the left at SS
and 5.0 to 6.1 ps at FF. Every early edge and every late edge at SS and TT
is kept; the right half's late edges at FF come up to 2.2 ps past the
bracket (release 1.4: 3.3, 0.3 and 1.8 ps past at SS, TT and FF), within
the clock bounds of release 1.4 (244.3 ps at FF).

Reset
-----

``rst_n`` is asynchronous at the top and active low. It passes a two-flop
synchroniser at the lower-left corner and a pipeline of three stages of the
same depth to every partition, and reaches the logic as a synchronous reset.
It must be held low for at least 8 rising edges of ``clk``. The first sample
beat that is accepted is the one in cycle 6 after the first edge at which
``rst_n`` is sampled high (Zigzag-TEQ interface, section Reset).

The top's constraints bound the wire from ``rst_n`` to the first
synchroniser stage to one functional period with ``set_max_delay
-ignore_clock_latency`` and exclude it from hold, so ``rst_n`` has no input
delay. The partitions' ``rst_n`` is a registered output of that pipeline and
is timed like the other partition ports.

Scan
----

Scan is full, with the clock gates' test enable on ``scan_en``. The eight
top chains run from ``scan_in[k]`` through the top's own flops, stitched by
location, and then through chain ``k`` of ``u_part0`` to ``u_part7`` in spine
order to ``scan_out[k]``. Each partition chain ends in a lockup latch that is
open while the clock is low, so the next segment on another clock branch
takes the data half a period later. The top's own segments change clock
branch only at a partition, so the top has no lockup latches of its own. The
scan flops have only an inverting output, and every chain has an odd number
of them, so each chain inverts from end to end. The counts below are from the chain trace of the
final netlists of run R8 (``make scanshift-chains``, in ``make signoff``).

=============================== ======================================
Item                            R8
=============================== ======================================
flops a partition               8,978, with 8 lockup latches
flops a partition chain         1,123 (chain 7: 1,117)
top's own flops                 12,584
top's own flops a chain         1,577 (chain 7: 1,545)
top chain length                10,561 (chain 7: 10,481)
flops on chains, both levels    84,408 of 84,408
=============================== ======================================

Each partition's ``scan_out`` reaches the first top register of the next
segment through a hold buffer (``HB3xp67``), 56 in all; ``u_part7``'s go to
the chip's ``scan_out`` ports without one.

Shift runs at 100 MHz (10 ns) on the same clock root with ``scan_en`` high.
The tester's budgets at the top are 30% of the period on ``scan_en`` and
``scan_in`` (3 ns in shift) and 10% on ``scan_out`` (1 ns in shift). Sign-off
times ``scan_en`` only as a constant in each mode. The layout repaired its
paths for a change at least ten functional periods before the edge that it
applies to, so the tester must change ``scan_en`` that early.

Views
-----

``make handoff`` builds every view below into ``build/handoff`` from the
flow's final databases and the sign-off runs' parasitics, after ``make
signoff`` (or the flow and both sign-off runs) has produced them. Release
1.5's views are those of run R8 (``runs/handoff_manifest_r8.txt``), and
release 1.4's those of run R7 (``runs/handoff_manifest_r7.txt``).
Release 1.3's views come from its commit (d36db25), where ``make
eco-handoff`` builds them into ``build/handoff_eco`` with the ECO'd top's
database and sign-off run, and ``make eco-handoff-check`` reads them back.
``make
handoff-check`` reads each view back once in the layout tool and fails on a
warning while a view is read, on a missing or changed file, and on the checks
listed in the table.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - File
     - Corners
     - Read back with
   * - ``teq_partition/teq_partition.gds``, ``zigzag_teq/zigzag_teq.gds``
     - all
     - not read back. The GDS is the final DEF merged with the kit's cells,
       and the top's holds the partition's.
   * - ``teq_partition/teq_partition.lef``
     - all
     - the top's final DEF, whose eight instances must have every signal pin
       connected. Its pins must match the typical Liberty view and lie on
       the north edge.
   * - ``teq_partition/teq_partition_slow.lib``, ``_typical.lib``,
       ``_fast.lib``
     - SS, TT, FF
     - the LEF, whose pins must match. Each view was written in a session
       with one corner loaded, from the functional constraints without
       driving cells.
   * - ``NAME/NAME.v``, ``NAME/NAME.pg.v``
     - all
     - the SPEF and SDC checks (``NAME.v``). ``NAME.pg.v`` has the supply
       connections and the fill, tap and decap cells, which ``NAME.v`` leaves
       out.
   * - ``NAME/NAME.CORNER.spef``
     - SS, TT, FF
     - ``NAME.v``. Every driver that has a load must be annotated in full.
   * - ``NAME/NAME.MODE.CORNER.sdc``
     - SS, TT, FF
     - ``NAME.v`` and its SPEF of the corner. The file must hold plain SDC
       only and every port must have minimum and maximum delays. The setup
       and hold slack of every port, and the worst of all inputs and of all
       outputs, must lie within 1 ps of those of the level's own
       constraints, and every figure must be present on both sides.
   * - ``NAME/NAME.MODE.sdc``
     - all
     - ``NAME.v`` and the SS SPEF, in OpenROAD's timer. The port slack must
       agree with that of the level's own constraints as for the plain
       files.

``NAME`` is ``teq_partition`` or ``zigzag_teq`` and ``MODE`` is ``func`` or
``shift``. Times are in ps and capacitances in fF. ``build/handoff/MANIFEST.txt``
names the commit and whether the tree was clean, and gives for each file its
checksum, level, view, corner, mode, stage and source, and a note. The note
``estimate`` marks views whose SRAM timing rests on the typical-only SRAM
model, and ``empty_srams`` marks the GDS files. The top has no LEF or Liberty
view of its own.

The constraints in ``constraints/`` compute the port delays in the session
that reads them, from the mean clock arrival at the registers (Zigzag-TEQ
plan, section Constraints). The hand-off files hold the results as numbers.
Each file is written from a session that reads the level's own constraints
in OpenROAD's timer with the mode and corner set, as the sign-off runs read
them, on the final layout with the sign-off parasitics. ``NAME.MODE.sdc``
keeps the delays against the clock pin of the register nearest the mean at
SS (``-reference_pin``). It serves at every corner, but only on the level's
own netlist, and only in a timer that takes a reference pin as sign-off's
does. The layout tool grants the common-path credit between the reference
register and the port's own register on outputs (64.3 ps on the
partition's worst output hold path at SS in R4), which sign-off's timer
does not.

``NAME.MODE.CORNER.sdc`` gives the same delays against the clock alone. It
also serves with the partition's abstract. Sign-off's timer counts a maximum
delay from the late clock arrival at the reference pin and a minimum delay
from the early one, and allows no common-path credit on either. Each plain
delay is therefore moved by the reference register's arrival on its own
side less the clock's source latency of that side, which the plain delay
still receives. The source latencies are those of the corner, so the
partition's bracket is 305 to 360 ps at SS, 240 to 285 ps at TT and 205 to
240 ps at FF. The worst port slack in ps in functional mode, from the
read-back of the R8 layouts in the layout tool, against the own
constraints as written in the same make run:

.. list-table::
   :header-rows: 1

   * - Level and corner
     - Input setup, own / plain
     - Input hold, own / plain
     - Output setup, own / plain
     - Output hold, own / plain
   * - partition SS
     - 55.28 / 55.14
     - 61.26 / 61.33
     - 64.24 / 64.31
     - 37.64 / 37.63
   * - partition TT
     - 159.25 / 159.23
     - 42.69 / 42.69
     - 99.13 / 99.16
     - 19.97 / 19.98
   * - partition FF
     - 207.95 / 207.99
     - 34.44 / 34.39
     - 124.10 / 124.09
     - 13.87 / 13.90
   * - top SS
     - 91.00 / 91.08
     - 44.33 / 44.38
     - 85.22 / 85.19
     - 149.87 / 149.84
   * - top TT
     - 214.96 / 214.81
     - 23.11 / 23.01
     - 163.94 / 163.88
     - 105.54 / 105.62
   * - top FF
     - 273.09 / 273.04
     - 8.11 / 8.02
     - 195.46 / 195.36
     - 76.90 / 76.94

The partition's figures are those of R4 to the hundredth, since its layout
has not changed. In R4 the own figures equalled the sign-off runs' output
setup and hold slack at every corner. The small remainder is the two
timers' delay calculation. Shift mode agrees as closely. The read-back of
the R8 layouts passed on every view and checksum.
``make handoff-faults`` repeats it on copies with one pin taken out of the
LEF, the parasitics of one net cut out of a SPEF, one port renamed in an
SDC, the early source latency dropped from a plain SDC and one Liberty view
missing. Each of the first four failed as it must in run R2, and the fifth
in a run of its own on the R4 layouts (Hand-off SDC record).

OpenROAD's timer would take the clock gates' GCLK arcs, which the kit makes
conditional on ``(ENA) + (!ENA * SE)``, as off while ``scan_en`` is held
high, so no clock would pass a gate in shift mode. The hand-off sessions in
OpenROAD read a copy of the kit's sequential libraries without that
condition, as the sign-off runs do.

Known limitations
-----------------

- The SRAMs (``fakeram_256x128``, ``fakeram_256x64``) have one typical
  Liberty view. At SS and FF their arcs are derated by 10% either way, so the
  partition's slow and fast Liberty views and every slack through an SRAM at
  those corners are estimates.
- The SRAMs have no layout and stand as empty cells in both GDS files. The
  chip's GDS must merge the real memories in, and DRC and LVS inside the SRAM
  outlines are not checked.
- ASAP7 has one set of extraction rules, so the three SPEF files of a level
  hold the same parasitics.
- The reference-pin files time as the own constraints only in a timer that
  takes a reference pin as sign-off's does (Views, above). The plain files
  do not depend on it.
- The revised partition set's clock bracket was set from run R2, and the
  top of run R8 reaches the right half's ``clk`` pins up to 2.2 ps after
  its late edge at FF (Clock, above). Every share and least delay of the
  set is kept, ``scan_out`` at +15.8 ps against -7 ps (Budget record,
  section Release 1.5 (run R8)). Flat timing across both levels, which
  needs no budget, is positive.
- Both levels pass their whole sign-off runs of R8 with the release bars,
  and flat timing across both levels is positive in both modes at SS and
  FF. DRC was judged on a sample of windows (README, section What is
  closed and open).
- The top's least input delay on the sample link and the scan inputs is
  -15 ps, tighter than the specified 0, so that hold holds against the mean
  over every register as well as the spine's (Zigzag-TEQ plan, section
  Constraints). The hand-off SDC files carry it.
- The SPEF files have no parasitics for drivers without a load, which are the
  unread configuration inputs and the unused sum and carry outputs of
  adders.
