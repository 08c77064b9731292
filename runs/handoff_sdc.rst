Hand-off SDC against the own constraints
========================================

The plain hand-off SDC files of release 1.1 did not time the ports as the
own constraints do. ``make handoff-check`` on the R4 layouts read, for the
partition in functional mode, an output hold slack of -27.43 ps at FF and
-16.80 ps at TT from the plain files, and passed, since its rule was only
that a plain file must not read more slack than the own constraints. A chip
team timing the partition from those files would have seen hold violations
that sign-off does not see.

Cause
-----

Three faults added up, all in the session that wrote the files.

- It read the own constraints without ``SIGNOFF_CORNER``, so the TT and FF
  files carried the SS source latency bracket (305 to 360 ps) in place of
  240 to 285 ps and 205 to 240 ps. Inputs lost 20 ps at FF and 10 ps at TT
  against sign-off.
- It ran in the layout tool. That timer grants a delay with
  ``-reference_pin`` the common-path credit between the reference register
  and the launching register on outputs, 64.30 ps on the partition's worst
  output hold path at SS. Sign-off's timer grants no credit. The sign-off helper also picks another reference register in
  the layout tool. The ``own constraints`` figures of the read-back were
  therefore not sign-off's. At SS the partition read 64.72 ps output hold
  where the sign-off run reports 37.64 ps.
- The delays were moved by the early arrival at the reference pin for output
  maxima and the late one for output minima. Sign-off's timer counts every
  maximum delay from the late arrival and every minimum delay from the early
  one.

Fix
---

``flow/handoff_sdc.tcl`` now runs in OpenROAD's timer with the mode and
corner set, as the sign-off runs read the constraints, and moves each delay
by the reference register's arrival on the delay's own side less the source
latency of that side. OpenROAD's timer would stop the clock at every gate in
shift mode, because the kit's GCLK arcs are conditional on ``(ENA) + (!ENA *
SE)``. The hand-off sessions read a copy of the sequential libraries without
that condition, as the sign-off runs do, and shift mode then gives the
sign-off run's worst input setup of 4127.2 ps on ``blk_data[49]``.

The read-back compares the setup and hold slack of every port, and the worst
of all inputs and of all outputs, with the own constraints' figures of the
same make run, and fails past 1 ps, on a port timed on one side only and on
a missing figure. The reference-pin files are read back in OpenROAD's timer.

Results
-------

The own figures equal the sign-off runs' output setup and hold slack of R4
in both modes at all three corners, at both levels. Worst port slack in ps,
functional mode, plain file before and after against the own constraints:

============== ============ ======= ============ ===========
Level, corner  Check        Own     Plain before Plain after
============== ============ ======= ============ ===========
partition SS   input setup    55.28        54.95       55.14
partition SS   input hold     61.26        61.10       61.33
partition SS   output setup   64.24        27.08       64.31
partition SS   output hold    37.64         0.42       37.63
partition TT   input setup   159.25       148.45      159.23
partition TT   input hold     42.69        31.91       42.69
partition TT   output setup   99.13        62.38       99.16
partition TT   output hold    19.97       -16.80       19.98
partition FF   input setup   207.95       187.77      207.99
partition FF   input hold     34.44        14.23       34.39
partition FF   output setup  124.10        82.83      124.09
partition FF   output hold    13.87       -27.43       13.90
top SS         input setup   119.77       119.49      119.74
top SS         input hold     75.75        75.60       75.81
top SS         output setup  115.59        44.29      115.36
top SS         output hold   162.91        91.96      163.06
top TT         input setup   241.19       240.35      241.10
top TT         input hold     35.55        34.96       35.63
top TT         output setup  167.90       114.54      167.65
top TT         output hold   108.43        55.34      108.54
top FF         input setup   307.33       306.26      307.36
top FF         input hold     11.67        10.74       11.78
top FF         output setup  200.48       155.56      200.31
top FF         output hold    75.05        30.30       75.11
============== ============ ======= ============ ===========

In shift mode the largest gap of a worst figure is 0.23 ps (top, output
setup at SS). Every port of all 12 plain files and the 4 reference-pin
files lies within 1 ps, and the whole read-back passed in 26 sessions. It
took 5.5 minutes at 4 threads, against 27 s before, most of it in the four
OpenROAD sessions of the reference-pin files. ``make handoff`` took 8.6
minutes with ``-j4`` and one thread a session.

Fault case
----------

The case ``sdc_latency`` of ``make handoff-faults`` drops the line
``set_clock_latency -source -early`` from ``teq_partition.func.FF.sdc``.
Its read-back fails:

.. code-block:: text

   slack teq_partition.func.FF.sdc input_setup 2.99 ps, own constraints 207.95 ps
   slack teq_partition.func.FF.sdc input_hold -170.61 ps, own constraints 34.44 ps
   slack teq_partition.func.FF.sdc output_setup -80.91 ps, own constraints 124.1 ps
   slack teq_partition.func.FF.sdc output_hold -191.1 ps, own constraints 13.87 ps
   FAIL teq_partition sdc teq_partition.func.FF.sdc: 806 port slacks differ from
   the level's own constraints by more than 1 ps: input_setup blk_abort 8.82
   against 213.79, ...
   FAIL handoff-check

The other 25 sessions of that run passed. It took 5.4 minutes.

Not checked
-----------

The four earlier cases of ``make handoff-faults`` were not run again after
the change. The fault case above was run alone, by the steps of the script.
