Port budget revision (B1)
=========================

The first partition constraints gave the top 60% of the period outside every
interface and a fixed clock source latency of 250 ps. Flat timing of the R2
layouts showed how much the top really takes. The port budget measurement
(``make port-budget`` on the R2 sign-off runs' netlists and parasitics, both
modes, SS, TT and FF) reads, for every instance and interface, the share of
the period outside the pin and the least delay outside, against that
instance's own mean register arrival (Zigzag-TEQ plan, section Constraints).

The largest setup share is 50.5% (``blk`` into ``u_part7``), and all are
largest in functional mode at SS. The right-hand pair sets most of them
through the spine run from the distributor's end. The upper row's poorer
port slack comes from the scan chain, which leaves each upper partition
into the next column within the half period after its lockup latch
(``u_part3`` in functional mode at SS, with the clock lines and four of the
six inverters left out)::

   444.0  444.0   clock clk (fall edge)
    61.1 1095.2 v u_part3/scan_lockup_5/Q (DLLx1_ASAP7_75t_L)
    27.4 1148.7 v u_part3/output2505/Y (BUFx6f_ASAP7_75t_SL)
    25.1 1173.8 ^ rebuffer9645/Y (INVx3_ASAP7_75t_L)
    31.7 1327.2 v rebuffer19908/Y (INVx3_ASAP7_75t_L)
     5.6 1332.8 v u_column2.dcs_data[45]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
         1374.3   data required time
           41.5   slack (MET)

The eight ``clk`` pins are reached within 6.2 ps of each other at SS.

The set was revised once: each interface's worst share plus 3% of the
period for setup, and its least delay less 10 ps for hold, with a clock
source latency bracket per corner. The partition was then built again from
synthesis with it, and sign-off's groups sdc, constrained, slack, clocks and
electrical, and the early check, were run on it::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          20 of 20 items passed
  figures: period_ns=0.888 setup_slack_ns=0.046663 hold_slack_ns=0.006151

.. list-table::
   :header-rows: 1

   * - Figure
     - R2 (first set)
     - B1 (revised set)
   * - partition setup slack, sign-off, func SS
     - +16.1 ps
     - +46.7 ps
   * - partition hold slack, sign-off, FF
     - +10.6 ps
     - +6.2 ps
   * - partition clock latency, sign-off, with the source latency
     - 465 ps (250 ps source)
     - 532 ps (305 to 360 ps source)
   * - hold buffers added with the tree
     - 3,888
     - 3,886
   * - flat setup, func SS, R2 top
     - +15.9 ps
     - +19.6 ps
   * - flat hold, FF, R2 top
     - +9.3 ps
     - +4.9 ps
   * - least port setup slack, func SS
     - 41.5 ps (``u_part3``)
     - 63.7 ps (``u_part3``)
   * - least port hold slack, FF
     - 21.4 ps (``u_part4``)
     - 4.9 ps (``u_part2``)

The partition's worst hold is now on ``ext_req``, whose least delay budget
is 5 ps. In sign-off the bracket takes away the common-path credit of every
port check (``clock reconvergence pessimism 0.0000`` on that path, against
-17 ps on the same kind of path in R2), and the flow, which times SS and FF
in one session with the 55 ps SS bracket, adds hold delay on inputs to
cover it at FF.

The B1 tree reaches the registers 11 to 16 ps earlier than R2's, which
moves every measured share by as much. In the R2 top, four output least
delays now lie 0.4 to 1.8 ps under their budgets, while their flat hold
slack stays positive (Zigzag-TEQ budget record, section After the
revision).

Not run: the top's flow with the B1 views, and so flat timing of a top
closed against the revised set, and the partition's whole sign-off run. The
flat figures above put the B1 partition into the unchanged R2 top.
