Partition clock pins and budget views (C1 to C8)
================================================

Run R4 kept neither the partition set's clock bracket nor six of its input
least delays (Budget record, section Run R4). Two causes were found in the
R4 layouts. The top's repair closed each partition port against the
partition's own timing view, which asks far less than the set's budgets,
so nothing held a least delay or share to its budget. And the tree builder
put the ``clk`` pins wherever it balanced them against the spine: it added
a BUFx4 in front of the right H-tree branch and a leaf buffer in front of
the left columns' pins, so that the column taps arrived at 327 and 366 ps
at SS and the pins 17.1 ps apart.

Fixes
-----

- Budget views. Each corner's partition view is copied twice with its port
  arcs moved to the set's budgets, counted from the partition's mean
  register insertion behind the ``clk`` pin (written beside each view): an
  early view with the inputs' hold constraints and the outputs' least
  delays, and a late view with the inputs' setup constraints and the
  outputs' shares. Every repair of the top after the tree reads them
  (``flow/budget_view.py``).
- Pin tree. The eight ``clk`` pins hang on a tree of their own from the
  H-tree's middle buffer: two branch buffers and one tap a column, fixed in
  the floorplan and connected once the spine's tree is built, with double
  width and spacing. The tree builder never sees it, and its buffers that
  drove only partition pins are removed.
- Clock gates more than 60 um from the centre of their registers are moved
  there before the tree is built (eight of them, the column 2 and 3 sample
  gates among them), which took the tree's latest estimated arrival from
  602 to 571 ps.
- Hold is repaired once the clock nets have global routes, and the routed
  repair holds setup 5 ps clear.

Trials
------

Each trial is the top's flow from the stage that changed to the routed
database, on R4's partition, extracted by the layout tool with the sign-off
command's extraction rules and via resistances, and measured by the port
budget check and flat timing with R4's partition sign-off run. The
sign-off command was not run on them. Arrivals are at the first buffer
behind each ``clk`` pin, early to late, over all eight pins.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - ``clk`` pins FF
     - ``clk`` pins SS
     - Spread FF
     - Budgets unkept
     - Overflow
   * - C1
     - pin tree, budget views without the scan outputs
     - 193.6 to 223.9
     - 297.6 to 342.1
     - 2.7
     - brackets (early), ``scan_out`` least -25.6
     - 38 / 53
   * - C2
     - pin taps 30 um outside their columns
     - 207.8 to 248.5
     - 310.6 to 369.2
     - 10.3
     - brackets (column 2 late), ``scan_out`` share 41.7%
     - 35 / 34
   * - C3
     - pin tree at double width and spacing
     - 202.0 to 238.9
     - 305.4 to 359.3
     - 7.8
     - TT and FF brackets, ``scan_out`` share 28.7%
     - not read
   * - C4
     - hold repaired on global routes
     - 206.1 to 248.5
     - 311.0 to 371.4
     - 12.2
     - brackets (column 2 late), ``scan_out`` share 25.6%
     - 21 / 16
   * - C5
     - M5 straps interleaved (run G1)
     - 213.7 to 254.1
     - 324.4 to 382.6
     - 9.2
     - brackets (late), ``scan_out`` share 26.1%
     - 5 / 5
   * - C6
     - clock gates to their registers, taps at their columns
     - 200.5 to 232.4
     - 308.3 to 355.2
     - 3.9
     - TT and FF brackets
     - 2 / 2
   * - C7
     - C6 on R4's partition, scan outputs left to the view's own arcs
     - 198.1 to 229.8
     - 306.9 to 353.6
     - 3.4
     - TT and FF brackets
     - 2 / 7
   * - C8
     - C7 with the routed repair holding setup 5 ps clear
     - 198.1 to 229.9
     - 306.9 to 353.6
     - 3.4
     - TT and FF brackets
     - 2 / 7

C1 to C6 ran on the partition of an earlier build, C7 and C8 on R4's,
which release 1.2 rebuilds unchanged. Every other share and least delay
was kept in every trial. Flat timing was positive in C1, C6, C7 and C8
(C8: +5.5 ps setup at SS on the decoder's own paths, +7.1 ps hold at FF).
In C2 to C5, and in C6's flow on R4's partition (a first build of release
1.2, stopped before sign-off), it missed setup at SS on
the chip's scan outputs behind ``u_part7`` (by 27.2 ps in the latter): the
budget views' bound on the scan outputs made hold repair lengthen them,
counted from the spine's registers, past the chip's output delay. C7 leaves
the scan outputs to the view's own arcs, and every scan output still keeps
its least delay. C8 is the flow of release 1.2.

The wire of C2 added about 14 ps at every corner, but the tap of column 2,
moved into the spine's crowded centre, came out 8 to 12 ps later than the
other three in C2, C4 and C5, and double width and spacing (C3) narrowed
that only to 7.8 ps. C6 to C8 keep the taps at their columns, where the pins
came within 2.7 to 3.9 ps of each other.

Why the bracket is still missed
-------------------------------

The derates take 28 ps of the bracket's 35 ps at FF between one pin's early
and late arrival, and 42 to 47 ps of 55 ps at SS. In C8 the pins would have
to be 6.9 ps later at FF to keep the early edge of 205 ps, while SS allows
at most 6.4 ps before the late edge of 360 ps. In C6 the two were 4.5 and
4.8 ps. The tree's arrivals grow
1.52 times from FF to SS against the bracket's 1.49, so a delay that moves
the FF pins far enough moves the SS pins out unless it is all wire, and
the 3.4 to 3.9 ps between the pins leave no room for what remains. The
bracket can be kept only by a tree whose pins agree within about a
picosecond at every corner, or by a wider bracket, and the set is not
revised.

Not checked
-----------

- The sign-off command's groups were not run on any trial; release 1.2
  (run R5) runs them on the C8 flow.
- The budget views hold the budgets only as far as the flat figures follow
  the top's own timing. The port budget check on the sign-off runs is the
  measure.
