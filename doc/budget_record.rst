Budget record
=============

One partition constraint set serves all eight instances of
``teq_partition``. It gives the top 60% of the period outside each
interface (30% after the scan lockup latch) and assumes 250 ps of clock
source latency at the partition's ``clk`` pin (Zigzag-TEQ plan, section
Constraints). The set is revised once from flat timing of both levels with
extracted parasitics in every mode. This record keeps each instance's worst
slack on paths through its ports, before and after that revision.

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
hold slack 21.4 ps at ``u_part4`` (FF). In functional mode at SS the upper
row (odd instances) has less setup slack through its ports than the lower.

After the revision
------------------

The revision has not been made. It is to be made once, from the figures above.
