Releases
========

Release 1.4 (R7)
----------------

Run R7 is ``make signoff`` and then ``make release`` from a clean clone of
commit 528554b in the project's work area, with an empty build folder, so
that the sign-off command's lock check compares the locked files (LOCK PASS
at both levels). Later commits change only documents, records and the
tools' notes.

The flow rebuilt both levels from their sources in under four minutes.
The top's final DEF has the checksum of T28's build (commit 8773c1d, below),
and the partition's LEF, netlist and three Liberty views have release 1.3's
checksums. The GDS files differ from earlier builds only in the dates that
the GDS writer puts in the library and structure headers: with those dates
blanked, every record of R7's partition GDS equals that of release 1.3's
build and of T28's, and R7's top GDS equals T28's (a comparison of the
record streams, run by hand and not kept as a check). The hand-off
manifest therefore gives the GDS new checksums, and the partition's three
SPEF files differ from release 1.3's in their ``*DATE`` line alone. The two
SRAM derate lines of the partition's TT hand-off SDC files come in the other
order than in release 1.3's files; no other line differs.

``make signoff`` took 102 minutes, 61 of them in the top's DRC on its
sampled windows, and ended with an error because the port budget check
fails on the items that stand in ``signoff/pending`` (``scan_out`` and the
clk pins' late edges at SS, TT and FF); every other step passed. The only
change in the run's tree is ``runs/signoff.csv``, which the runs' own
``--record`` writes; the hand-off manifest was written after it and says
that the tree had uncommitted changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``teq_partition``
     - ``zigzag_teq``
   * - sign-off command
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks, ``levels`` and ``goals`` among them
   * - setup slack, SS
     - +37.4 ps
     - +25.2 ps
   * - hold slack, FF
     - +12.7 ps
     - +0.9 ps
   * - cell area
     - 7,367.9 um2
     - 9,400.6 um2 (goal at most 9,800)
   * - power at the workload
     - 35.90 mW
     - 308.35 mW; the top's own 21.15 mW (goal at most 21.77), clock
       5.44 mW (goal at most 5.87)
   * - mutants caught
     - 28 of 30, 17 of 20
     - 26 of 30, 16 of 20
   * - DRC
     - 36 of 160 windows
     - 330 of 1,650 windows, 3,672 s
   * - static drop, VDD / VSS
     - 0.383% / 0.387%
     - 1.480% / 1.534% (sum 1.863% / 1.921%, ``make ir-sum``)
   * - hold buffers (``make hold-buffers``)
     -
     - 2,910 named by the repair and 2 by the hold ECO
   * - clock through the hierarchy, SS (``make clock-tree``)
     -
     - insertion 553.0 ps, skew 101.0 ps (TT 86.5, FF 85.4)

The project's own checks in ``make signoff``: the hand-off views built from
R7's databases and read back (``make handoff-check``, every view and
checksum), flat timing positive in both modes at SS and FF (+14.3 ps setup
at SS, +0.9 ps hold at FF; least port slack 60.8 ps setup at ``u_part5``
and 34.6 ps hold at ``u_part4``), the port budget as above, no budget of
release 1.3 newly missed (``make budget-kept``), the clock bounds kept
(313.3 to 363.3, 245.5 to 285.3 and 207.9 to 241.8 ps at SS, TT and FF;
``scan_out`` -11.5 ps), the clock tree within the specification, the
drops' sum, both floorplans, the four-state run, scan shift over 10,818
shifts with 84,408 flops on chains, both levels' RTL equivalence, and the
27 unit runs. Every flat, port budget and clock figure equals T28's to the
tenth of a picosecond.

Excerpts: ``runs/excerpts/teq_partition_r7.txt`` and
``runs/excerpts/zigzag_teq_r7.txt`` (sign-off reports, written by
``runs/excerpt.py``), ``hold_buffers_r7.txt``, ``clock_tree_r7.txt`` (with
``make clock-groups``, whose groups lie as in T28, below) and
``port_budget_check_r7.txt``. The hand-off manifest is
``runs/handoff_manifest_r7.txt``, written by ``flow/manifest.py`` in
``make handoff``.

The release bars then ran from the same clone, ``make release`` as
written (8 jobs at the partition, 6 at the top): SIGNOFF PASS at the
partition with 29 checks and at the top with 30, the lock, the levels,
the goals and the comparison with ``runs/signoff.csv`` (22 figures at the
top) among them, in 76 minutes, 58 of them in the top's DRC. No run ran
out of memory. Excerpts are in ``runs/excerpts/release_teq_partition_r7.txt``
and ``runs/excerpts/release_zigzag_teq_r7.txt``. The routed picture
(``doc/images/zigzag_teq_routed.png``) is drawn by ``make pictures`` from
R7's final DEF.

The landing's checks then passed 30 of 30 steps in 1,366 s (23 minutes,
within the aim of 30) from a clean clone of commit 7ba26e3, which adds
only documents, records and the tools' notes to 528554b, with an empty
build folder and HOME.

Release 1.4 clock plan
----------------------

Release 1.4 rebuilds the top from its RTL, with release 1.3's read and
clear folded into the sources, under a new clock plan (Zigzag-TEQ plan,
section Clock, reset, scan and modes). The partition is not changed: its
flow rebuilds its LEF, netlist and three timing views with release 1.3's
checksums, and its GDS with release 1.3's content (section Release 1.4
(R7) above). This section records the trials that chose the plan; run T28
below is the sign-off command's run on the top that release 1.4 then
rebuilt (run R7).

Cause and fix
~~~~~~~~~~~~~

Release 1.2 clocked the spine's registers late for three reasons, each
seen on the stage databases of the folded sources with release 1.2's plan
(run T0):

- The partitions' clk pins hung on the column taps while the tree was
  built, with the latest register's insertion from the view (about 236 ps at
  SS), so the spine was balanced to the partitions' latest register, not
  their mean: after the tree the spine's groups stood 59 to 68 ps after the
  partitions' mean on placement estimates at SS.
- On global routes the tree read 25 to 30 ps later against the pins than it
  came out routed, and the hold repair there padded 11,168 ends against that
  reading (it stopped at its buffer limit).
- The routed repair, which repairs hold in rounds with rerouting, padded
  each end by about three times what one pass on the same extracted wires
  asks.

The fix moves the clk pins to their own tree before the tree is built and
holds every net of it, so that the builder takes each pin's arrival through
that tree, and gives the pins' clock tree path as the partitions' mean
insertion in the budget views. Hold is repaired once after detailed
routing on extracted wires, and the rounds that follow repair setup alone.
Clock gates with 16 registers or more are sized up to ICGx5, and scan
segments run from the latest group of registers to the earliest.

Trials
~~~~~~

Each trial ran the top's flow from the floorplan or the tree to detailed
routing. Arrivals are late, in ps against the partitions' mean register
arrival at SS, on placement estimates after the tree (the tree step prints
them) or flat on the routed trial. The flat trials took parasitics from
``make trial-parasitics``, which reads the clk pins about 10 ps earlier than
the sign-off command's extraction does.

.. list-table::
   :header-rows: 1
   :widths: 8 40 26 26

   * - Trial
     - Change
     - Tree (spine groups)
     - Outcome
   * - T0
     - release 1.2's plan on the folded sources
     - +59 to +68 after the tree
     - 12,981 hold buffers; skew 131.5 ps at SS (sign-off run of the
       layout groups); hold -0.9 ps at FF
   * - T1
     - budget views with the mean insertion, no hold repair on global
       routes, latencies -25 / +25 ps on capture / launch
     - +59 to +116, later than T0
     - 10,805 hold buffers
   * - T2
     - clock gates of 16 registers or more sized to ICGx5
     - +47 to +101
     - the deepest gated branches 15 ps shorter
   * - T3
     - clk pins on their own tree before the tree is built
     - groups on target, but the builder buffered the pins' tree
     - pins 58 ps late
   * - T4
     - the pins' tree held
     - -17 (capture) to +36 (launch), on target
     - 8,673 hold buffers, routed repair in rounds
   * - T5
     - LVT buffers alone in the tree
     - +17 to +70, the builder off by 15 to 31 ps
     - dropped
   * - T6, T7
     - scan segments by group, chip ports in the groups, least input
       delay -15 ps
     - as T4
     - 6,406 and 5,832 hold buffers
   * - T8
     - one hold pass on extracted wires, rounds for setup only
     - as T7
     - 2,258 hold buffers
   * - T9 to T13
     - latencies, slew and skew limits of the tree
     - the builder lands about 15 ps late or 20 ps early of what is asked,
       depending on the placement
     - 1,896 to 2,440 hold buffers, skew 75 to 107 ps at SS (trial
       parasitics)
   * - T13 sign-off
     - T13 (latencies -25 / 0 / -5 ps), the chosen build at first
     - -25 to +3
     - 1,896 hold buffers; hold -3.0 ps at FF (43 ends); clock tree
       1,287 cells and 7.52 mW against 5.38 mW, the top's own power
       23.23 mW against 21.77 mW; stopped after its power step
   * - T14 to T25
     - the pins' tree: tap cell, a root buffer, a tap offset, a third
       level, leaf cells by column
     - mixed
     - pins moved 10 to 40 ps with each change, and a column by up to 9 ps
       from one placement to the next; none kept
   * - T26
     - every group at latency 0, slew 60 ps and skew 40 ps limits, hold
       margin 10 ps
     - -21 to -8
     - sign-off passes slack; clk pins 1 to 3 ps before the set's early
       edges at every corner; 2,825 hold buffers; stopped before DRC to
       try the pins once more
   * - T27
     - T26 with BUFx8 pin taps (the trial parasitics put the pins 5.6 ps
       later at FF)
     - -16 to -8
     - pins inside the clock bounds; hold -4.3 and -2.2 ps at FF on two
       ends from ``u_distributor.link_data`` to ``bus_data``, which the
       flow's extraction gave 10 ps or more
   * - T27, margin 15 ps
     - hold margin 15 ps
     - as T27
     - 4,912 hold buffers; not kept
   * - T27, spine margin
     - 6 ps more hold uncertainty on the spine's non-capture registers
     - as T27
     - 5,819 hold buffers; not kept
   * - T28
     - T27 with a hold ECO stage that pads the two ends by one HB1xp67
       each
     - -16 to -8
     - the head's build, below

T13's latencies saved about 930 hold buffers against T26, which drew
0.06 mW in the workload run, and cost 300 to 600 more tree buffers and
2.1 mW. Release 1.4 therefore builds every group at 0 (review row K3).

Run T28
~~~~~~~

T28 is the sign-off command's run on the head's top (commit 8773c1d, the
build that ``make top-final`` gives from it) with every check but the DRC
deck, which takes most of a top run and is left to release 1.4's
``make signoff``. Flat figures take release 1.3's partition sign-off run for
the partitions, which is the same layout.

T28's verdict is SIGNOFF FAIL on ``levels`` alone: the partition's sign-off
report in the build folder says PASS but predates the fold of
``rtl/teq_config_status.v`` into the sources, which the partition's RTL set
lists though its netlist does not use it. Every other check run passes:
slack +25.2 ps setup (SS) and +0.9 ps hold (FF), clocks, electrical, IR,
routing, LVS, equivalence and ``rtl``, mutants 26 of 30 and 16 of 20, and
the goals, with 9,400.6 um2 of cell area, 21.15 mW of the top's own power
and 5.44 mW of clock power. The project's own checks on it: flat timing
positive in both modes at SS and FF (+14.3 ps setup at SS, +0.9 ps hold at
FF; least port slack 60.8 ps setup and 34.6 ps hold), the port budget with
every share and least delay of the set kept but ``scan_out`` (-11.5 against
-7 ps) and the clk pins' late edges 0.3 to 3.3 ps past the bracket, no
budget of release 1.3 newly missed, the clock bounds kept (313.3 to 363.3,
245.5 to 285.3 and 207.9 to 241.8 ps at SS, TT and FF, ``scan_out``
-11.5 ps), and the clock tree at 553.0 ps of insertion and 101.0 ps of skew
at SS (``clock_tree_t28.txt``, ``port_budget_check_t28.txt``).

Hold repair, before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On one routed database, T6 routed without hold repair, the same margin of
5 ps gave:

==================================================== ============
Repair                                               Hold buffers
==================================================== ============
rounds with rerouting (release 1.3's routed repair)  8,371
the same, the kit's hold buffers freed               6,089
one pass on the extracted wires, hold buffers freed  2,683
the same, padding only the ends that miss            1,914
==================================================== ============

Each pass ended with worst hold above the margin after rerouting (6.3 and
5.1 ps by the flow's extraction). A path from ``u_part0/dcs_data[13]`` that
one pass would pad by about 3 ps held 48.6 ps at FF after the rounds with
three buffers (46 ps). The flow's extraction reads some paths between the
spine's own registers up to 14 ps better than sign-off's, so T28 pads to
10 ps and mends the two ends that sign-off still found by ECO; a 15 ps
margin everywhere cost 2,000 buffers more.

Where the hold buffers of T28 sit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-buffers`` on T28's final database counts 2,910 buffers named
by the repair, and the ECO adds 2 (``hold_buffers_t28.txt``). The setup
repair after the tree and on global routes placed 95 and 91 of them: it
pads ends that miss hold by far on estimates, chiefly the first flop behind
each chip ``scan_in``. The pass on extracted wires placed 2,702 and the
last pass 22.

.. list-table::
   :header-rows: 1

   * - Path padded
     - Buffers
     - Why it is needed
   * - partition outputs into capture registers
     - 1,139 (``ext`` 505, ``dcs`` 472, ``lms`` 138, ``sts`` 20, ``blk``
       4)
     - the capture registers stand -37 to +6 ps at FF, above the bounds of
       -12.5 (``dcs``) and -9.5 ps (``ext``) for many of them
   * - between top registers, scan
     - 578
     - the segments run from the latest group to the earliest, but inside a
       group the flops are in clock-net order, and leaves of one net differ
   * - between top registers, D
     - 483
     - registers within a group lie up to 60 ps apart at SS, and short
       paths between groups
   * - partition inputs
     - 450 (``pri`` 237, ``blk`` 138, ``scan_in`` 34)
     - launch registers as early as -37 ps at FF, below the bound of the
       set's least delays
   * - chip inputs
     - 260 (``smp`` 246)
     - the sample link's registers are capture registers at -16 ps mean,
       against a least input delay of -15 ps from the spine's mean
       (-12.9 ps at FF)

Against the goal of 4,000, derived by class: release 1.3's partition
outputs held 50 to 58 ps over the margin flat after padding, so with the
capture registers at the partitions' mean about 1,000 of its 8,586 were
expected to remain; chip inputs about 300 (1,044 against a least delay of
-40 ps, now -15); between top registers about 1,900, since release 1.3's
2,892 included those that the global route estimates made; into the
partitions about 100. That is 3,300, with 700 held back.

Groups against the plan's bounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-groups`` on T28 (flat, nominal late arrival against each
copy's own mean, ps):

========== ============================ ============================ ============================
Group      SS                           TT                           FF
========== ============================ ============================ ============================
partitions -22.6 to +17.5               -15.6 to +13.1               -11.8 to +12.1
capture    -55.3 to -8.7 (mean -31.2)   -43.1 to +0.0 (mean -21.1)   -37.4 to +5.7 (mean -15.8)
launch     -54.9 to +12.9 (mean -19.9)  -42.7 to +21.3 (mean -9.8)   -37.0 to +27.1 (mean -4.0)
gated      -61.2 to +5.6 (mean -28.1)   -49.1 to +22.8 (mean -18.1)  -43.1 to +32.6 (mean -12.5)
other      -43.4 to -12.2 (mean -29.1)  -33.3 to -2.9 (mean -19.7)   -29.2 to +5.1 (mean -15.1)
========== ============================ ============================ ============================

Every group but ``other`` falls outside a bound at every corner: the
capture registers' late end (upper bound -8.5 ps), the launch registers'
early end (-14 ps), and the gated registers' early end (and late end at
FF). The padding above is what those registers cost. The spine's mean lies
before the partitions' at every corner (-28.0 ps at SS, -18.2 at TT,
-12.9 at FF), so flat hold on the chip inputs is easier than the top's
own, as the plan's least input delay assumes. The skew through the
hierarchy is 101.0 ps at SS against the goal of 80 (release 1.3: 102.9 ps),
from the gated registers' early end to the launch registers' late end.

Power
~~~~~

The workload run's power by instance (sign-off ``power``, typical corner)
gives the top's own cells, macros aside:

======================== ============ ============= ========
Cells                    R6 (mW)      T28 (mW)      Change
======================== ============ ============= ========
clock tree buffers       5.38 (737)   5.13 (907)    -0.25
hold buffers             0.79         0.11          -0.68
clock gates              0.29         0.31          +0.02
registers                10.69        10.80         +0.11
other logic              4.62         4.79          +0.17
all                      21.77        21.15         -0.62
======================== ============ ============= ========

The removed buffers' own power in release 1.3's workload run, 0.79 mW for
12,616 buffers, less what T28's 2,912 draw, gives an expected saving of
0.68 mW; the measured saving is 0.62 mW. T13's tree with latencies on
purpose drew 7.52 mW in its tree buffers, 2.1 mW over this one.

Not examined
~~~~~~~~~~~~

- Why the tree builder lands 15 ps late or 20 ps early of the latencies
  asked was not traced; the trials show it changes with placement.
- The flow's extraction reads the clk pins about 10 ps earlier than the
  sign-off command's, and some paths between spine registers up to 14 ps
  better; where the two differ was not traced.
- Shift mode was not timed flat beyond the flat timing and port budget
  checks.
- T28 ran no DRC deck; R7 ran it on the same top (sampled windows, pass).

The landing's checks passed 30 of 30 steps in 1,562 s (26 minutes, within
the aim of 30) from a clean clone of commit 4a95475 with an empty build
folder and HOME. Its flow rebuilt T28's top: the clock bound check read the
same pin edges to the tenth of a picosecond.

Release 1.3 (R6)
----------------

Run R6 is ``make signoff`` and then ``make release`` from a clean clone of
commit d36db25 in the project's work area, with an empty build folder, so
that the sign-off command's lock check compares the locked files (LOCK PASS
at both levels). Release 1.3 is release 1.2 with the read and clear command
made as an ECO on its routed top (ECO record). The frozen flow came out bit
for bit as in R5: the partition's final DEF and slow view and the top's
routed database have R5's checksums. ``make signoff`` runs the sign-off
command on the partition and on the ECO'd top
(``signoff/zigzag_teq_eco.toml``) and leaves out the whole run of release
1.2's own top, whose figures are R5's (below). The only change in the
run's tree is ``runs/signoff.csv``, which the runs' own ``--record``
writes. ``make signoff`` took 136 minutes, 74 of them in the top's DRC on
its sampled windows, and ended with an error because the port budget check
fails on the four items that release 1.2 left (below); every other step
passed. The landing's checks ran beside its last 35 minutes (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``teq_partition``
     - ``zigzag_teq`` after the ECO
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks, ``frozen``, ``equiv`` and ``rtl`` among them
   * - setup slack, functional, SS
     - +37.4 ps
     - +10.0 ps (R5 +11.5 ps)
   * - hold slack, worst corner
     - +12.7 ps (FF)
     - +9.5 ps (FF; R5 +8.6 ps)
   * - static IR drop, VDD / VSS
     - 0.38% / 0.39%
     - 1.48% / 1.53%
   * - mutants caught, all / control
     - 27 of 30 / 17 of 20
     - 26 of 30 / 16 of 20, drawn from the patched RTL
   * - coverage, lines / branches
     - 99.5% / 99.5%
     - 99.7% / 99.5%
   * - cells synthesized / placed
     - 40,305 / 46,590
     - 42,698 (patched RTL) / 68,250
   * - ECO: cells added, moved, removed, resized
     -
     - 347 (goal at most 574), 0, 0, 0
   * - ECO: nets rerouted
     -
     - 642 (goal at most 821)
   * - router violations
     - 0
     - 0
   * - RTL against netlist, points on random simulation
     - 956 of 27,386
     - 190 of 39,707 (189 in R5)

.. list-table::
   :header-rows: 1

   * - Own check
     - Result on R6, the ECO'd top with the partition
   * - flat timing, both levels, both modes, SS and FF
     - pass: whole run +9.9 / +23.1 ps (SS) and +173.8 / +5.7 ps (FF),
       setup / hold; every instance positive, least port slack 80.5 ps
       setup (``u_part3``) and 54.2 ps hold (``u_part0``) (Budget record,
       section Release 1.3)
   * - port budgets against the partition set
     - fail on the four items of R5, pending: the ``scan_out`` least delay
       (-29.2 ps against -7 ps, as R5) and the ``clk`` bracket's late edge,
       now 8.2, 4.3 and 4.3 ps past it at SS, TT and FF (R5: 5.8, 2.2 and
       2.3); every share and least delay that R5 kept is kept
       (``runs/excerpts/port_budget_check_r6.txt``)
   * - no budget newly missed against release 1.2
     - pass: the 27 budgets kept in R5 are kept (``checks/budget_kept.py``)
   * - clock insertion and skew through the hierarchy
     - 600.7 ps and 102.9 ps at SS, 456.9 and 74.6 at TT, 377.5 and 60.0 at
       FF, 84,496 sinks; pass
   * - IR drop sum, VDD / VSS
     - 1.86% / 1.92%; pass
   * - floorplan and SLVT, ECO'd top before fill
     - channels 8.208 um, pins, layers and chains as R5, SLVT 11.9% (8,151
       of 68,250 cells); pass
   * - floorplan of both levels as placed
     - as R5 (utilization 64.3%); pass
   * - four-state reset on the patched RTL
     - pass, 6,118 cycles
   * - scan shift, ECO'd top and release 1.2's placed top
     - pass on both: 10,817 shifts through the 84,408 flops of the eight
       chains
   * - equivalence of the final netlists
     - partition, release 1.2's top, and the ECO'd top against the patched
       RTL: equivalent
   * - unit benches
     - 27 of 27 runs pass
   * - hand-off views of the ECO'd top and read-back
     - manifest in ``build/handoff_eco`` (``runs/handoff_manifest_r6.txt``);
       every view read back and every plain SDC within 1 ps of the own
       set's port slack; pass

The ECO left release 1.2's padding as it was (design review, row U3): the
top still holds 12,616 hold buffers, the ECO added none (``make
hold-buffers`` on the ECO'd top; its 347 cells are the change's logic and
repair buffers of its own nets), the nominal skew at SS stays 102.9 ps, and
the input least delays moved by at most 0.7 ps (``rst_n`` 63.7 ps,
``blk_`` 56.5, ``ext_gnt`` 61.7, ``scan_in`` 56.7 against 57.4 in R5). The
``clk`` pins' late edges came 2.0 to 2.4 ps later than in R5 at every
corner, with every early edge kept, so the bracket's misses grew by that
much. The clock tree is release 1.2's, cell for cell, so the change is in
the extracted wires around the pin tree; which of the ECO's wires it comes
from was not traced. Flat timing's port paths moved by at most 5.4 ps
(``u_part7`` at FF) and stay positive.

The release bars then ran from the same clone, ``make release`` as
written, with the job counts that the Makefile now fixes (8 at the
partition, 6 at the top): SIGNOFF PASS at the partition with 29 checks and
at the ECO'd top with 31, the lock, the frozen check and the comparison
with ``runs/signoff.csv`` among them, in 86 minutes, 68 of them in the
top's DRC. No run ran out of memory. Excerpts are in
``runs/excerpts/release_teq_partition_r6.txt`` and
``runs/excerpts/release_zigzag_teq_eco_r6.txt``, and the sign-off reports
of ``make signoff`` in ``runs/excerpts/teq_partition_r6.txt`` and
``runs/excerpts/zigzag_teq_eco_r6.txt``.

The landing's checks (``make test``, run by ``.ci/run`` from a clean clone
of commit d36db25 with an empty build folder and an empty home folder)
passed 32 of 32 steps in 2,166 s, beside the last 35 minutes of R6's
``make signoff``: the flow of both levels and the ECO through GDS, the
ECO's bench on the patched sources, its frozen, equivalence and structure
checks, the layout checks on the ECO'd top, its mutants, flat timing, port
budget and clock tree among them. The aim of 30 minutes is missed by about
6 minutes: the sign-off command's layout groups (1,316 s for the ECO'd top)
and SDC groups (1,641 s for release 1.2's top) are the longest steps. While
the rehearsal's mutant steps ran beside R6's hand-off step, the kernel
stopped one yosys process of the sign-off command for memory (11:55); the
mutant steps still passed, and which run the process belonged to was not
established.


Release 1.2 (R5)
----------------

Run R5 is ``make signoff`` from a clean clone of commit 1c33538 in the
project's work area, with an empty build folder, so that the sign-off
command's lock check compares the locked files (LOCK PASS at both levels).
The partition, its RTL and its constraint set are those of R4, and the
partition came out bit for bit as in R4. The top is closed against the
partition set (Budget record, section Run R5): budget views in every
repair after the tree, the partitions' ``clk`` pins on a tree of their
own, clock gates moved to their registers, hold repaired on global routes,
setup held 5 ps clear in the routed repair, and the M5 straps interleaved
(run G1). The bench has the cases that answer R4's mutant survivors. The
only change in the run's tree is ``runs/signoff.csv``, which the run's own
``--record`` writes, so the hand-off manifest names commit 1c33538 with a
changed tree. ``make signoff`` took 91 minutes and ended with an error,
because the port budget check fails on four items (below); every other
step passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``teq_partition``
     - ``zigzag_teq``
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - setup slack, functional, SS
     - +37.4 ps
     - +11.5 ps
   * - hold slack, worst corner
     - +12.7 ps (FF)
     - +8.6 ps (FF)
   * - static IR drop, VDD / VSS
     - 0.38% / 0.39%
     - 1.48% / 1.53%
   * - mutants caught, all / control
     - 27 of 30 / 17 of 20
     - 26 of 30 / 16 of 20
   * - coverage, lines / branches
     - 99.5% / 99.5%
     - 99.7% / 99.5%
   * - cells synthesized / placed
     - 40,305 / 46,590
     - 42,814 / 67,903
   * - hold buffers inserted by the flow
     - as R4
     - 12,616
   * - router violations
     - 0
     - 0
   * - global route overflow, first / after repair
     - 0 / 0 tracks
     - 2 / 7 tracks
   * - RTL against netlist, points on random simulation
     - 956 of 27,386
     - 189 of 39,707

.. list-table::
   :header-rows: 1

   * - Own check
     - Result on R5
   * - flat timing, both levels, both modes, SS and FF
     - pass: whole run +11.5 / +23.2 ps (SS) and +179.2 / +5.4 ps (FF),
       setup / hold; every instance positive, least port slack 79.3 ps
       setup and 54.2 ps hold (Budget record, section Run R5)
   * - port budgets against the partition set
     - fail on four items: the ``scan_out`` least delay (-29.2 ps against
       -7 ps) and the ``clk`` bracket's late edge at SS, TT and FF (5.8,
       2.2 and 2.3 ps past it); every other share and least delay kept
       (``runs/excerpts/port_budget_check_r5.txt``, clock arrival at every
       pin and tap in ``runs/excerpts/clock_arrival_r5.txt``; pending)
   * - clock insertion and skew through the hierarchy
     - 600.6 ps and 102.9 ps at SS, 456.8 and 74.8 at TT, 377.4 and 60.4 at
       FF, 84,496 sinks; pass
   * - IR drop sum, VDD / VSS
     - 1.86% / 1.92%; pass
   * - floorplan and SLVT
     - utilization 64.3%, channels 8.208 um, SLVT 13.6% and 15.4%; pass
   * - four-state reset, scan shift, unit benches
     - pass (6,118 cycles; 10,817 shifts; 27 of 27 runs)
   * - equivalence of the final netlists
     - both levels equivalent
   * - hand-off views and read-back
     - 32 files in the manifest (``runs/handoff_manifest.txt``, written by
       ``flow/manifest.py``); every view read back and every plain SDC
       within 1 ps of the own set's port slack (26 passing lines); pass

The top's setup slack fell from +12.9 to +11.5 ps and its worst paths are
the decoder's own; its hold buffers more than doubled (5,274 to 12,616),
since the budget views ask the top for every least delay of the set.

The sign-off command's release bars then ran on the R5 build: ``make
release`` passed the partition (SIGNOFF PASS, 29 checks, the lock and the
comparison with ``runs/signoff.csv`` among them), and its run of the top
was stopped by the machine's memory limit, which killed the sign-off
command while its parallel steps held more than 40 GB. The top's release
run was started again alone, ``signoff run signoff/zigzag_teq.toml
--release -j 6``, and passed: SIGNOFF PASS, 30 checks, in 66 minutes, with
the same slack and mutants (26 of 30) as R5. Excerpts are in
``runs/excerpts/release_teq_partition.txt`` and
``runs/excerpts/release_zigzag_teq.txt``.

Short excerpts of both reports, written by ``runs/excerpt.py``, are in
``runs/excerpts/``, and the figures of both levels in ``runs/signoff.csv``.
The excerpts of R4 are in the history of ``runs/excerpts/`` at commit
ac6d6df.

The landing's checks on commit a0d20ac failed one step of 27: the scan
shift's simulation passed the 300 s limit that it shared with the
four-state check while the sign-off runs ran beside it (607 s for the whole
step, against about 80 s for the simulation alone), and was stopped. The
shift has had a limit of its own since, 1800 s, which stops a hang rather
than a slow machine (commit 802fb2d). The landing's checks (``make test``,
run by ``.ci/run`` from a clone of commit 802fb2d with an empty home
folder, its build folder holding only R5's flow results, so that the flow
steps found nothing to redo) then passed 27 of 27 steps in 1,416 s, the
scan shift in 176 s and the port budget step as pending.

Hold buffers and skew of release 1.2
------------------------------------

Release 1.2 left the top with 12,616 hold buffers, against 5,274 in R4,
and raised the nominal skew through the hierarchy at SS from 71.0 to
102.9 ps. Both figures were traced on R5's build, which was read and not
changed. The scripts are ``runs/hold_buffers.tcl``, ``runs/flat_paths.tcl``
and ``runs/top_paths.tcl`` (``make hold-buffers``, ``make flat-paths`` and
``make top-paths`` with ``BUILD``, ``FLAT_PART`` and ``FLAT_TOP`` pointed
at R5's build folder), and their outputs are in ``runs/excerpts/`` under
the names given below.

Where the hold buffers sit
~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold repair names each buffer that it inserts ``holdN``. R5's final
top database holds exactly 12,616 such cells, the sum of what the repair
reports after the tree (48), at global route (40 and 10,221) and after
detailed route (2,307). Each buffer is followed forward through
combinational cells to the registers, partition pins and chip ports that it
feeds, and backward to those that feed it. It is counted under the
partition input or chip output at its end if there is one, else under the
partition output or chip input at its start, else as a path between top
registers, by the register pin that the path ends on. Its unit is that of
the top registers at its end, or at its start where it ends on a partition
pin. The same count on the databases after the tree and after global
route shows when each class was padded.

.. list-table::
   :header-rows: 1

   * - Path padded
     - After the tree
     - After global route
     - Final
   * - partition outputs into the columns' registers
     - 13
     - 8,586
     - 8,586
   * - chip inputs (``smp_*``, ``scan_in``) into top registers
     - 22
     - 1,007
     - 1,044
   * - top registers to a scan input (SI)
     - 1
     - 451
     - 1,425
   * - top registers to a data input (D, or D and SI)
     - 4
     - 257
     - 1,467
   * - into partition inputs
     - 8
     - 8
     - 94
   * - all
     - 48
     - 10,309
     - 12,616

Two thirds of the buffers lie between a partition output and the column
register that captures it, all but 13 placed at global route: ``dcs_*``
3,721, ``ext_*`` 3,693, ``lms_*`` 930, ``sts_*`` 226 and ``blk_room`` 16.
The four columns hold 1,942 (``u_column0``), 2,176, 2,521 and 1,947 of
them. The repair after detailed route added the rest, mostly between top
registers (2,184), by unit mostly in ``u_decoder`` (from 243 to 1,487) and
``u_collector`` (from 248 to 671). Only 94 buffers stand in front of
partition inputs (``cfg_*`` 40, ``scan_in`` 17, ``rst_n`` 13, ``blk_*`` 9,
``scan_en`` 8, ``ext_gnt`` 4, ``lms_ack`` 3). In the final database the
units hold 2,009, 2,275, 2,613 and 2,091 (``u_column0`` to
``u_column3``), 1,487 (``u_decoder``), 1,321 (``u_distributor``, 993 of
them on the sample link), 671 (``u_collector``), 36 (``u_status``) and 9
(``u_adapter``), and 104 buffers feed registers of several units or of the
top module (``hold_buffers_r5.txt``, ``hold_buffers_r5_clock_tree.txt``,
``hold_buffers_r5_global_route.txt``). R4's record gives only its total,
so no comparison by class is made.

Flat timing at FF on sample bits shows the partition outputs captured late.
Hold is timed with the derates. The top's timing in the last column is
that of its repair, on the final database with the budget views in place of
the partitions.

.. list-table::
   :header-rows: 1

   * - Output at FF
     - Launch, capture clock (ps)
     - Top hold buffers
     - Hold slack, flat
     - Hold slack, top
   * - ``u_part0/dcs_data[13]``
     - 316.6, 372.6
     - 7, 66.7 ps
     - +63.9 ps
     - +30.8 ps
   * - ``u_part0/ext_data[20]``
     - 311.0, 376.8
     - 5, 69.6 ps
     - +55.7 ps
     - +33.3 ps
   * - ``u_part0/lms_data[8]``
     - 309.4, 377.4
     - 7, 68.7 ps
     - +63.4 ps
     - +33.4 ps
   * - ``u_part1/sts_turnaround[1]``
     - 311.1, 373.8
     - none
     - +78.5 ps
     - +32.0 ps

The column register is clocked 56.0 to 68.0 ps after the partition
register that launches to it. With its buffers each padded path holds 25.8
to 28.4 ps more than the repair's 5 ps margin in the top's timing, and 50.7
to 58.9 ps more in flat timing (``flat_paths_r5_FF.txt``,
``top_paths_r5.txt``).

Which sinks give the skew
~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree check takes the latest nominal arrival at any flop, latch or
SRAM clock pin of both levels less the earliest. ``runs/flat_paths.tcl``
repeats that measurement on the same netlists and parasitics (84,496 sinks,
102.9 ps at SS and 60.4 ps at FF, as the check) and names the two sinks.
At SS the earliest is the clock pin of ``u_part1``'s
``u_soft_store.u_ext_sram.u_ram`` (a 256x64 SRAM), early at 497.7 ps, and
the latest is ``u_collector.order_run_count[32][4]``, late at 600.6 ps.

.. list-table::
   :header-rows: 1

   * - Tree, nominal at SS
     - To the earliest sink (ps)
     - To the latest sink (ps)
   * - top tree, ``clk`` to ``clock_middle``
     - 203.9
     - 209.2
   * - pin tree, ``clock_pins_branch_0`` and ``clock_pins_tap_0``
     - 117.5
     -
   * - top tree, ``clkbuf_0_clock_middle_clk``, ``clock_branch_0`` and
       ``clock_tap_0``
     -
     - 149.0
   * - column 0's tap tree, four buffers
     -
     - 191.8
   * - clock gate ``clockgate$_313`` (ICGx1) and the BUFx2 behind it
     -
     - 50.6
   * - partition tree of ``u_part1``, five buffers
     - 176.3
     -
   * - arrival
     - 497.7 (early)
     - 600.6 (late)

Both are nominal, with the derates removed, yet the timer still parts the
early and late arrival at one pin, along with the minimum and maximum slews
that it carries down the tree (14.1 and 14.6 ps at the first buffer). The
earliest sink arrives at 515.3 ps late and the latest at 573.0 ps early. Of
the 102.9 ps, 85.3 ps lie between the two sinks' late arrivals. The latest
sink is not a lone case. At SS 11,332 of the 12,584 top registers arrive
after the latest partition sink (554.0 ps), behind 781 clock nets, and at
FF 6,799 do. At FF the earliest sink is the same SRAM in ``u_part7``
(``flat_paths_r5_SS.txt``, ``flat_paths_r5_FF.txt``).

R4's record gives 568.1 ps of insertion and 71.0 ps of skew at SS. Its
earliest sink therefore arrived at 497.1 ps, against 497.7 ps in R5, and
the rise of 31.9 ps is in the latest arrival (568.1 to 600.6 ps). Which
sinks gave R4's figure is not recorded and is not known.

Input least delays
~~~~~~~~~~~~~~~~~~

The port budget check counts an input's least delay from the copy's mean
early register arrival to the earliest arrival at the leaf behind the pin,
with the derates. The earliest path to each pin named in the check's
excerpt was timed flat at FF and reproduces its figure.

.. list-table::
   :header-rows: 1

   * - Input at FF
     - Least delay, set (ps)
     - Launch clock after the mean
     - Clock to output
     - On to the leaf
     - Top hold buffers
     - Hold slack, top
   * - ``u_part3/rst_n``
     - 63.6, 37
     - 11.7
     - 32.5
     - 20.1
     - 1, 14.6 ps
     - +26.3 ps
   * - ``u_part3/blk_abort``
     - 56.4, 37
     - 13.0
     - 37.3
     - 6.1
     - none
     - +18.3 ps
   * - ``u_part1/ext_gnt``
     - 61.6, 38
     - 15.9
     - 30.8
     - 15.0
     - none
     - +19.5 ps
   * - ``u_part5/scan_in[1]``
     - 57.4, 38
     - 10.6
     - 28.0
     - 18.8
     - none
     - +17.2 ps

Three of the four paths carry no hold buffer of the top. Their launching
register is clocked 10.6 to 15.9 ps after the copy's mean, and with its
clock to output that already gives 38.6 to 50.3 ps, against the 37 and
38 ps that the set asks. The wires and gates on to the leaf add 6.1 to
18.8 ps. On ``rst_n`` one buffer gives 14.6 ps of the 26.6 ps over the set.
The surplus on the inputs is therefore not padding. It comes from top
registers that are clocked later than the partition registers, the same
lateness that gives the skew its latest sink, and from their clock to
output. At the outputs the same lateness makes the capture late, and that
is where the buffers are. In the top's timing these inputs hold 17.2 to
26.3 ps at FF, over the repair's 5 ps margin. In the same port budget
excerpt the output least delays are kept 51.2 to 54.9 ps over the set
(``dcs_*`` 59.2 against 8 ps, ``ext_*`` 58.0 against 5, ``lms_*`` 57.2
against 4, ``sts_*`` 61.8 against 10, ``blk_room`` 72.9 against 18).

Not examined
~~~~~~~~~~~~

- The global route database, where 8,573 of the output buffers were
  placed, was not timed again. By the repair's report the tree there had
  been evened to an estimated skew of 148.7 ps and the worst hold was
  -130.9 ps over 1,953 endpoints before padding. Why the padded outputs
  hold 25.8 to 28.4 ps more than the margin in the top's timing of the
  final database is open.
- Only the eight sample paths above were timed one by one. The classes of
  all 12,616 buffers are read from the netlist's connections, not from
  timing.
- Shift mode was not timed. The scan input buffers are counted as the flow
  repairs them, with ``scan_en`` free.
- What parts the nominal early and late arrivals at one pin (17.6 ps at the
  earliest sink, 27.6 ps at the latest) was not traced beyond the slews.
- R4's buffers by class and its sink pair are not known.

Release 1.1 (R4)
----------------

Run R4 is ``make signoff`` from a clean checkout of commit 782a4a4, with an
empty build folder, in a scratch folder where the sign-off command's lock
check finds no locked files to compare and prints n/a; ``signoff lock`` in
the project's working copy passes (LOCK PASS, 2 of 2 files). It differs
from R3 only in the top's least input delay of -40 ps on the sample link
and scan inputs (Zigzag-TEQ plan, section Constraints). The partition came
out as in R3, with the same cells, slack, drop and coverage; its mutant run
caught 27 of 30 where R3's caught 26. The only change in the
run's tree is ``runs/signoff.csv``, which the run's own ``--record``
writes, so the hand-off manifest names commit 782a4a4 with a changed tree.
The whole run took 68 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``teq_partition``
     - ``zigzag_teq``
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
   * - setup slack, functional, SS
     - +37.4 ps
     - +12.9 ps
   * - hold slack, worst corner
     - +12.7 ps (FF)
     - +7.1 ps (FF)
   * - static IR drop, VDD / VSS
     - 0.38% / 0.39%
     - 1.48% / 1.53%
   * - mutants caught, all / control
     - 27 of 30 / 14 of 20
     - 26 of 30 / 14 of 20
   * - coverage, lines / branches
     - 99.5% / 99.5%
     - 99.7% / 99.5%
   * - cells synthesized / placed
     - 40,305 / 46,590
     - 42,814 / 60,902 (363,605 over all levels)
   * - hold buffers inserted by the flow
     - as R3
     - 5,274
   * - clock skew inside the level
     - 22.1 ps
     - 50.4 ps
   * - router violations
     - 0
     - 0
   * - global route overflow, first / after repair
     - 0 / 0 tracks
     - 214 / 297 tracks
   * - RTL against netlist, points on random simulation
     - 956 of 27,386
     - 191 of 39,707

.. list-table::
   :header-rows: 1

   * - Own check
     - Result on R4
   * - flat timing, both levels, both modes, SS and FF
     - pass: whole run +11.3 / +20.2 ps (SS) and +181.7 / +7.2 ps (FF),
       setup / hold; every instance positive, least port slack 67.8 ps
       setup and 22.1 ps hold (Budget record, section Run R4)
   * - port budgets
     - the measurement passes; against the revised set six input least
       delays are short by 0.5 to 19.9 ps, one setup share is 0.2% over,
       and the ``clk`` pins arrive up to 21.5 ps after the bracket's late
       edge at SS (``runs/excerpts/port_budget_r4.txt``; pending)
   * - clock insertion and skew through the hierarchy
     - 568.1 ps and 71.0 ps at SS, 435.9 and 49.3 at TT, 362.3 and 42.8 at
       FF, 84,496 sinks; pass
   * - IR drop sum, VDD / VSS
     - 1.87% / 1.92%; pass
   * - floorplan and SLVT
     - utilization 64.3%, channels 8.208 um, SLVT 13.6% and 12.9%; pass
   * - four-state reset, scan shift, unit benches
     - pass (6,118 cycles; 10,816 shifts; 27 of 27 runs)
   * - equivalence of the final netlists
     - both levels equivalent
   * - hand-off views and read-back
     - 32 files in the manifest (``runs/handoff_manifest.txt``, written by
       ``flow/manifest.py``); every view read back (27 passing lines); pass

Short excerpts of both reports, written by ``runs/excerpt.py``, were in
``runs/excerpts/`` (now R5's; R4's in their history at commit ac6d6df), and
the figures of both levels in ``runs/signoff.csv``.

The sign-off command's release bars (``make release``) ran afterwards on
the R4 build, from a clean clone of commit cdd1339 in the project's work
area: SIGNOFF PASS at both levels, 29 checks at the partition and 30 at the
top, with the lock and the comparison with ``runs/signoff.csv`` (every
figure recorded and measured) among them, in 57 minutes. The top's hold
and setup slack and its mutants (26 of 30) came out as in R4, and the
partition's mutant run again caught 27 of 30. Excerpts were in
``runs/excerpts/release_teq_partition.txt`` and
``runs/excerpts/release_zigzag_teq.txt``, which now hold R5's; R4's are in
their history at commit ac6d6df.

The landing's checks (``make test``, run by ``.ci/run`` from a clean clone
of commit a122c1c with an empty home folder) passed 27 of 27 steps in 1,861
s (31 minutes), flat timing as a plain pass. The sign-off command's SDC
groups now run beside its layout groups, and the equivalence proofs beside
both: the top's layout groups took 998 s, and the top's SDC groups, the
longest step, 1,457 s, of which its two mode audits ran one after the
other for about 7 minutes each. The aim of 30 minutes is missed by one.

Release 1.0 (R3)
----------------

Run R3 is ``make signoff`` from a clean checkout of commit aaa9c59, with an
empty build folder: synthesis and layout of both levels to GDS, the sign-off
command's whole run at each level with ``--record``, the hand-off views
and their read-back, and the project's own checks. Its RTL is that of the
status change (design review, row S1), its constraints the revised
partition set (Zigzag-TEQ plan, section Constraints) and its flow that of
run H1, with scan chains in clock order.

The port budget measurement of the run's own make target stopped on the
partition's ``clk`` pin, which now drives two buffers of the partition's
tree where the script expected one. The script was corrected at commit
46c93db and run again on the same sign-off outputs. The late-partition
fault case of the clock tree check had the same cause and the same fix.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``teq_partition``
     - ``zigzag_teq``
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - setup slack, functional, SS
     - +37.4 ps
     - +10.1 ps
   * - hold slack, FF
     - +12.7 ps
     - +0.1 ps
   * - static IR drop, VDD
     - 0.39%
     - 1.48%
   * - mutants caught, all / control
     - 26 of 30 / 14 of 20
     - 26 of 30 / 14 of 20
   * - coverage, lines / branches
     - 99.5% / 99.5%
     - 99.7% / 99.5%
   * - cells synthesized / placed
     - 40,305 / 46,590
     - 42,814 / 61,280 (363,605 over all levels)
   * - clock skew inside the level
     - 22.1 ps
     - 50.8 ps
   * - router violations
     - 0
     - 0
   * - global route overflow, first / after repair
     - 0 / 0 tracks
     - 182 / 165 tracks

The top's whole run was first killed by the kernel for lack of memory
while another job ran beside it, after its coverage check. It was run again
alone on the same build (``signoff run signoff/zigzag_teq.toml --record``),
and the project's own checks followed by their make targets on the same
outputs. The hand-off's plain SDC files stopped on the revised set's early
and late source latency, which the writer did not yet convert. The writer
was corrected at commit 82cf3ac and the hand-off built and read back again
from the same layouts, so its manifest names commit aaa9c59 with a changed
tree.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result on R3
   * - flat timing, both levels, both modes, SS and FF
     - open: setup +8.8 ps, hold -7.5 ps (SS) and -3.7 ps (FF) on the sample
       link; every instance's port paths positive (Budget record)
   * - port budgets
     - every setup share within its budget; four least delays under their
       hold budgets, and the clock bracket's late edge exceeded by up to
       13.7 ps (Budget record)
   * - clock insertion and skew through the hierarchy
     - 571.5 ps and 73.6 ps at SS, 438.8 and 58.9 at TT, 364.0 and 52.8 at
       FF, 84,496 sinks; pass
   * - IR drop sum, VDD / VSS
     - 1.87% / 1.92%; pass
   * - floorplan and SLVT
     - utilization 64.3%, channels 8.208 um, SLVT 13.6% and 12.9%; pass
   * - four-state reset, scan shift, unit benches
     - pass (6,118 cycles; 10,816 shifts; 27 of 27 runs)
   * - equivalence of the final netlists
     - both levels equivalent
   * - hand-off views and read-back
     - 32 files in the manifest (``runs/handoff_manifest.txt``, written by
       ``flow/manifest.py``); every view read back (27 passing lines); pass

The sign-off command's release bars (``make release``) were not run.

The landing's checks (``make test``, run by ``.ci/run`` from a clean clone
of commit 7b4746e with an empty home folder) passed 25 of 25 steps in 35
minutes, the flat timing step as pending, with the simulation, mutant and
flow lanes side by side. The same checks run one after another took about
50 minutes before, without the partition's coverage and mutants. The aim
of 30 minutes is not met: the sign-off command's layout groups of the two
levels (20 and 26 minutes) are the longest steps.

The excerpts and figures of R3 are in the history of ``runs/excerpts/`` and
``runs/signoff.csv`` at commit e778719; R4 has replaced them.
