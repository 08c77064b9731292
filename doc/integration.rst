Integration notes
=================

Zigzag-TEQ is delivered as the top level ``zigzag_teq`` with its eight
``teq_partition`` instances merged in, and as the partition alone with the
views that the top was built from. Both levels are built from this
repository by ``make`` with the installed tools (``tools/README.rst``).

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Partition
     - Top
   * - GDS
     - ``build/flow/teq_partition/final.gds``
     - ``build/flow/zigzag_teq/final.gds``, partitions merged
   * - LEF
     - ``build/flow/teq_partition/teq_partition.lef``
     - not written
   * - Liberty
     - ``teq_partition_slow.lib``, ``_typical.lib``, ``_fast.lib``, each
       written in a session with one corner loaded
     - not written
   * - Netlist
     - ``build/flow/teq_partition/final.v``
     - ``build/flow/zigzag_teq/final.v``
   * - Parasitics
     - ``OUT/parasitics/CORNER.spef`` of the sign-off run
     - the same, for the top's own nets
   * - Constraints
     - ``constraints/teq_partition.sdc``, one set for all instances
     - ``constraints/zigzag_teq.sdc``

The SDC files select their mode with the environment variable
``SIGNOFF_MODE`` (``func`` or ``shift``, default ``func``). The partition's
set also takes its corner from ``SIGNOFF_CORNER`` (``SS``, ``TT`` or
``FF``, default ``SS``) for the bracket of clock source latency at its
``clk`` pin. Times are in ps and capacitances in fF.

Placement at the chip
---------------------

The subsystem is a strip of 651.9 x 244.1 um. The sample link enters on the
left edge at the spine's height and the decision link leaves on the right
edge. ``clk`` enters at the lower-left corner, beside the front end. Signals
route on M1 to M7. M8 and M9 carry the supply straps, at a 10.8 um pitch for
each rail. The partitions' own supply pins are on M6 and are joined by the
top's M7 straps.

Supply
------

The static drop figures assume the chip's bump array over the subsystem:
columns every 21.6 um, VSS and VDD in turn, and rows every 40 um, so that
each rail has a bump every 43.2 um along x and 40 um along y. Each bump lands
on one M9 strap of its rail over 16 um. The sign-off command feeds each bump
at three points along that strap (``signoff/zigzag_teq.bumps.toml``, written
by ``signoff/bumps.py``). A sparser array raises the top's drop, which is
held to 2% and adds to the partition's 1%.

Clock and reset
---------------

The top's clock tree runs from the lower-left corner along the spine to four
column taps and balances the partitions' internal insertion. The front end
and the outer FEC are balanced to the same clock, so the chip's tree must
deliver ``clk`` to the subsystem's pin with the latency that the link budgets
assume: the sample link's 320 ps input delay and the decision link's 445 ps
output delay count from the mean clock arrival at the port registers.

``rst_n`` is asynchronous and is synchronised at the lower-left corner. It
must be held low for at least 8 clock edges, and the first sample beat is
accepted in the sixth cycle after it rises (Zigzag-TEQ interface, section
Reset).

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]`` through the top's
own flops and chain ``k`` of every partition, about 10,500 flops each. The
scan flops have only an inverting output, so a chain inverts an odd or even
number of times as its length gives; the scan shift check of the project
reports each chain's length and polarity. Shift runs at 10 ns on the same
clock root with ``scan_en`` high.

Throughput
----------

Each subsystem has two engines a partition and sustains 7.1 net symbols a
cycle, so a lane needs four subsystems on interleaved runs of its samples
(Zigzag-TEQ plan, section Sizing).
