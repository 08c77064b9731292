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
instances plus 3% of the period, and a least delay 10 ps under the smallest
measured one. Its clock source latency is a bracket for each corner (SS 305
to 360 ps, TT 240 to 285 ps, FF 205 to 240 ps). The partition was taken
again from synthesis to its views with it (run B1). Sign-off's groups sdc,
constrained, slack, clocks and electrical pass on it, with +46.7 ps of setup
slack (functional, SS) and +6.2 ps of hold slack (FF). The top was not
closed again.

Flat timing of the R2 top with the B1 partition in all eight places, in
slack in picoseconds:

.. list-table::
   :header-rows: 1

   * - Instance
     - func SS setup / hold
     - func FF setup / hold
     - shift SS setup / hold
     - shift FF setup / hold
   * - ``u_part0``
     - 248.9 / 13.5
     - 310.1 / 8.9
     - 4814.6 / 13.5
     - 4866.1 / 8.9
   * - ``u_part1``
     - 66.5 / 22.1
     - 221.9 / 9.5
     - 4622.5 / 22.1
     - 4777.9 / 9.5
   * - ``u_part2``
     - 247.2 / 35.6
     - 308.2 / 4.9
     - 4803.2 / 35.6
     - 4864.2 / 4.9
   * - ``u_part3``
     - 63.7 / 45.9
     - 210.5 / 8.4
     - 4619.7 / 45.9
     - 4766.5 / 8.4
   * - ``u_part4``
     - 211.9 / 29.6
     - 290.0 / 8.8
     - 4767.9 / 29.6
     - 4846.0 / 8.8
   * - ``u_part5``
     - 104.7 / 27.1
     - 211.8 / 12.8
     - 4660.7 / 27.1
     - 4767.8 / 12.8
   * - ``u_part6``
     - 165.0 / 17.5
     - 303.1 / 13.2
     - 4795.2 / 17.5
     - 4859.1 / 13.2
   * - ``u_part7``
     - 84.0 / 18.0
     - 185.6 / 10.4
     - 3728.8 / 18.0
     - 3830.4 / 10.4

Every instance's ports keep positive slack in both modes at both corners.
The worst overall flat slack is +19.6 ps setup (functional, SS) and +4.9 ps
hold (FF), on ``u_part2``'s ``ext_req`` into ``u_column1.ext_req[0]``. Port
setup slack rose at seven instances and fell at ``u_part6``, from 212.9 to
165.0 ps. Its worst path is the same sample bit, which now passes six hold
buffers inside the partition instead of three, because the partition's own
input hold check carries the width of the clock latency bracket. Port hold slack at FF fell from 21.4 to 29.2 ps to 4.9 to 13.2 ps,
because the partition now counts on the top's measured least delays instead
of none.

The B1 partition's tree reaches its registers 11 to 16 ps earlier than the
R2 one, in flat timing at SS and FF, and every share moves by as much.
Measured again in the R2 top (SS and FF, both modes), the input shares
grew by 0.8 to 1.3% of the period and stay within their budgets (``blk``
51.8% against 53.5%). Four least delays of outputs now lie under their
budgets:

============ ============ ============= ==========
Interface    Budget       Measured      Instance
============ ============ ============= ==========
``ext_`` out 5 ps         3.2 ps (SS)   ``u_part0``
``lms_`` out 4 ps         2.7 ps (SS)   ``u_part7``
``dcs_`` out 8 ps         6.7 ps (SS)   ``u_part7``
``scan_out`` -7 ps        -7.4 ps (SS)  ``u_part0``
============ ============ ============= ==========

The flat hold slack of these paths stays positive, because the partition's
own port checks get no common-path credit for the clock latency bracket.
The top's spine registers are balanced to the partition's insertion, so a
top closed again on the B1 views should move the shares back. That top run
and its flat timing have not been made.
