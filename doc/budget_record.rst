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
routed databases come from the clock tree and routing run that followed run
P1, timed by the project's flat timing script on the sign-off command's
extracted parasitics at the SS and FF corners.

.. list-table::
   :header-rows: 1

   * - Instance
     - func SS setup / hold
     - func FF setup / hold
     - shift SS setup / hold
     - shift FF setup / hold
   * - ``u_part0``
     - 120.2 / 36.2
     - 264.5 / 19.0
     - 4729.3 / 36.2
     - 4820.5 / 19.0
   * - ``u_part1``
     - 47.8 / 52.0
     - 188.2 / 26.1
     - 4603.8 / 52.0
     - 4744.2 / 26.1
   * - ``u_part2``
     - 134.7 / 28.2
     - 250.9 / 10.8
     - 4690.7 / 28.2
     - 4806.9 / 10.8
   * - ``u_part3``
     - 17.5 / 53.6
     - 169.2 / 23.4
     - 4573.5 / 53.6
     - 4725.2 / 23.4
   * - ``u_part4``
     - 131.7 / 81.5
     - 253.1 / 22.6
     - 4687.7 / 81.5
     - 4809.1 / 22.6
   * - ``u_part5``
     - 38.3 / 63.1
     - 176.6 / 14.1
     - 4594.3 / 63.1
     - 4732.6 / 14.1
   * - ``u_part6``
     - 77.7 / 22.7
     - 266.2 / 11.3
     - 4674.4 / 22.7
     - 4822.2 / 11.3
   * - ``u_part7``
     - 40.1 / 37.4
     - 151.3 / 19.4
     - 3684.9 / 37.4
     - 3796.1 / 19.4

The worst overall flat slack was +5.5 ps setup and +8.9 ps hold (functional
mode, SS), and +4.3 ps hold at FF. Every instance's ports have positive slack
in both modes at both corners. The least setup slack through a partition's
ports is 17.5 ps at ``u_part3`` (functional, SS) and the least hold slack
10.8 ps at ``u_part2`` (FF). The right-hand column, with the longest spine
run to the decoder, is not the worst: its spine repeater registers take the
distance.

After the revision
------------------

The revision has not been made yet. It waits for a routed run at RTL freeze.
