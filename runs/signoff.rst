Whole sign-off runs (R2)
========================

The first whole sign-off run of the top, on the routed layouts of run R1,
failed in eight checks that the layout groups of the landing had not run:
equivalence of both kinds, gate simulation, crossings, IR drop, DRC, LVS and
the partition level. The partition's own whole run failed in gate
simulation, equivalence and structure. The causes and fixes were these.

- The partition's abstract let the top's router through the partitions. Its
  pin windows were cut as full-height columns on M3 and M5, and its M6
  supply straps, running the full width, opened M6 above the lowest of them.
  The top routed M5 and M6 across the upper row's pin edge, which gave five
  shorts in LVS (VDD to VSS among them) and 353 M5/M6 markers in DRC (bends
  and spacing 1 to 7 um inside the upper partitions). The obstructions are
  now the die less exact windows. The top's global route overflow rose from
  1,259 to 3,212 tracks with M5 and M6 closed over the partitions, and
  detailed routing still ends with no violation.
- The top was fed only over its M8 edge pins, 652 um apart, and read 20.9%
  of static drop on VDD. It is now fed at the chip's bump array over it
  (Integration notes, section Supply). With the M8/M9 mesh at its first
  pitch of 21.6 um that gave 2.06%; at 10.8 um it gives 1.48%.
- Every assertion fired in gate simulation before reset reached its block,
  because the netlists start from random and all-ones states and the reset
  arrives through its pipeline. The assertions now wait for their block's
  first reset.
- The collector's FIFO was written on one gated clock per entry of an array,
  which the RTL equivalence check could not map. It is one register per
  entry now.
- Scan, lockup latches, unused configuration bits and the reset crossing
  needed their entries in the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (R1 layouts)
     - After
   * - top LVS
     - 5 shorts
     - pass
   * - top DRC, rules that stock blocks do not break
     - 353 markers (M5.AUX.3, M6.AUX.3, M6.S.1)
     - no marker in the judged rules, on 330 of the die's 1,650 windows
   * - top static drop, VDD / VSS
     - 20.85% / 15.90%
     - 1.48% / 1.53%
   * - partition static drop, VDD / VSS
     - 0.38% / 0.39%
     - 0.38% / 0.39%
   * - gate simulation, both levels
     - every run failed on an assertion
     - 20 of 20 runs pass at each level (ten tests on the synthesised and
       the final netlist, each from three random starts and all ones)

The whole runs of run R2 were made on the layouts that the flow built at
commit d97ed3d, whose RTL, constraints and flow scripts are those of
commit 335d7e8. The partition's run ended SIGNOFF PASS (28 checks passed).
The top's ended SIGNOFF OPEN on the two items of the pending list, the
throughput goal and the mutant score (25 of 30, 26 needed); its other 27
checks passed, the levels check among them on the partition's PASS.

Short excerpts of both runs' reports, written from each run's report by
``runs/excerpt.py``, are in ``runs/excerpts/``: the verdict, each check's
status, and the items of the timing, DRC, IR-drop, LVS, gate simulation,
clock, coverage, mutant, equivalence and goal checks. The figures in
``runs/signoff.csv`` were written by the same two runs (``--record``).
