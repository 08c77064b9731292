Runs
====

Each row is one run of the flow or of a study that decided something. A
figure elsewhere in the project names the run that made it. Slack is at the
SS corner in functional mode with 5% OCV and the specification's
uncertainty. Before the clock tree, clocks are ideal and hold is not yet
repaired.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 9 9 9 10 8 19

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - S1
     - 9447aa1
     - synthesis, partition
     - -251
     -
     -
     -
     -
     - 82,284 cells (4 engines), 63,551 (3)
   * - P0
     - 555aa09
     - top placement, 40 um spine
     - -5 to -78
     -
     -
     - 5 to 7% of the die
     -
     - top 636 x 232 um
   * - P1 partition
     - 555aa09
     - detailed placement
     - +43.9
     - 0
     - -6.5
     - 0.099
     - not routed
     - 40,553 cells synthesized, 42,212 placed, 63.9%
   * - P1 top
     - 555aa09
     - detailed placement
     - +34.7
     - 0
     - -7.5
     - 0.094
     - not routed
     - 42,058 cells synthesized, 56,904 placed, 652 x 244 um
   * - R1 partition
     - 9b53c25
     - GDS, sign-off groups slack, electrical, clocks, routing, placement
     - +16.5
     - 0
     - +11.0
     - 0 at global route
     - 0
     - 47,580 cells placed, 4,248 hold buffers
   * - R1 top
     - 9b53c25
     - GDS, sign-off groups slack, electrical, clocks, routing, placement
     - +6.7
     - 0
     - +10.1
     - 1,259 tracks at global route, spine centre on M4
     - 0
     - 67,088 cells placed, 11,546 hold buffers, 652 x 245 um
   * - F1
     - 9b53c25
     - flat timing of both levels, routed
     - +5.5
     - 0
     - +4.3 (FF)
     -
     -
     - every instance's port slack positive (budget record)
   * - R2 partition
     - d97ed3d (flow of 335d7e8)
     - GDS, whole sign-off run: SIGNOFF PASS
     - +16.1
     - 0
     - +10.6 (FF)
     - 0 at global route
     - 0
     - 40,534 cells synthesized, 48,534 placed
   * - R2 top
     - d97ed3d (flow of 335d7e8)
     - GDS, whole sign-off run: SIGNOFF OPEN (goal, mutants)
     - +20.2
     - 0
     - +9.3 (FF)
     - 3,212 tracks at global route, spine centre
     - 0
     - 42,050 cells synthesized, 66,408 placed, 651.9 x 245.2 um
   * - R2 flat
     - d97ed3d (flow of 335d7e8)
     - flat timing of both levels, routed
     - +15.9
     - 0
     - +9.3 (FF)
     -
     -
     - every instance's port slack positive (budget record)
   * - H1 partition
     - 77dd7ba
     - final reports, router check
     - +14.2
     - 0
     - +12.9
     - 0 at global route
     - 0
     - 46,421 cells placed, 3,139 hold buffers
   * - H1 top
     - 77dd7ba
     - final reports, router check
     - +2.5
     - 0
     - +10.1
     - 35 tracks at global route, 61 after repair, spine centre
     - 0
     - 61,310 cells placed, 6,384 hold buffers
   * - B1 partition
     - 4cde002
     - GDS and views, sign-off groups sdc, constrained, slack, clocks,
       electrical, and the early check
     - +46.7
     - 0
     - +6.2 (FF)
     - 3 tracks at global route
     - 0
     - 40,312 cells synthesized, 3,886 hold buffers
   * - B1 flat
     - 4cde002
     - flat timing of the B1 partition in the R2 top
     - +19.6
     - 0
     - +4.9 (FF)
     -
     -
     - every instance's port slack positive (budget record)
   * - R3 partition
     - aaa9c59
     - GDS, whole sign-off run: SIGNOFF PASS
     - +37.4
     - 0
     - +12.7 (FF)
     - 0 at global route
     - 0
     - 40,305 cells synthesized, 46,590 placed
   * - R3 top
     - aaa9c59
     - GDS, whole sign-off run: SIGNOFF PASS
     - +10.1
     - 0
     - +0.1 (FF)
     - 182 tracks at global route, 165 after repair, spine centre
     - 0
     - 42,814 cells synthesized, 61,280 placed, 651.9 x 245.2 um
   * - R3 flat
     - aaa9c59
     - flat timing of both levels, routed, revised constraint set
     - +8.8
     - 0
     - -7.5 (SS), sample link
     -
     -
     - every instance's port slack positive (budget record)
   * - R4 partition
     - 782a4a4
     - GDS, whole sign-off run: SIGNOFF PASS
     - +37.4
     - 0
     - +12.7 (FF)
     - 0 at global route
     - 0
     - 40,305 cells synthesized, 46,590 placed
   * - R4 top
     - 782a4a4
     - GDS, whole sign-off run: SIGNOFF PASS
     - +12.9
     - 0
     - +7.1 (FF)
     - 214 tracks at global route, 297 after repair, spine centre
     - 0
     - 42,814 cells synthesized, 60,902 placed, 651.9 x 245.2 um
   * - R4 flat
     - 782a4a4
     - flat timing of both levels, routed, revised constraint set
     - +11.3
     - 0
     - +7.2 (FF)
     -
     -
     - every instance and the top positive, both modes, SS and FF
   * - G1 top
     - cd572f7
     - routed on R4's partition, sign-off grid, routing, IR, slack and electrical groups
     - +18.9
     - 0
     - +7.0 (FF)
     - 26 tracks at global route, 25 after repair, spine centre
     - 0
     - 42,814 cells synthesized
   * - C1 to C8 top
     - not committed, then f8b56fc to 1c33538
     - routed on an earlier partition (C1 to C6) and R4's (C7, C8); port budget check and flat timing on the layout tool's extraction
     - +0.9 to +5.5 flat (C6 to C8)
     - 0
     - +4.4 to +7.1 flat (FF)
     - 2 to 53 tracks
     - 0
     - pin tree, budget views (Partition clock pins and budget views record)
   * - R5 partition
     - 1c33538
     - GDS, whole sign-off run: SIGNOFF PASS
     - +37.4
     - 0
     - +12.7 (FF)
     - 0 at global route
     - 0
     - 40,305 cells synthesized, 46,590 placed (as R4)
   * - R5 top
     - 1c33538
     - GDS, whole sign-off run: SIGNOFF PASS
     - +11.5
     - 0
     - +8.6 (FF)
     - 2 tracks at global route, 7 after repair
     - 0
     - 42,814 cells synthesized, 67,903 placed, 651.9 x 245.2 um
   * - R5 flat
     - 1c33538
     - flat timing of both levels, routed, revised constraint set
     - +11.5
     - 0
     - +5.4 (FF)
     -
     -
     - every instance and the top positive, both modes, SS and FF
   * - E1 to E4 top
     - not committed, then 6e65b63
     - ECO of the read and clear command on R5's routed top, detailed routing with the layout tool's extraction (E4 also the sign-off command's frozen, equivalence, RTL, structure, placement, routing, slack and electrical checks)
     - -225.2 to +10.0
     - -23,684 to 0
     - +9.5 (FF)
     - 29 edges over after the incremental global route, all with free tracks
     - 0
     - 347 cells added, 0 moved or removed, 642 nets rerouted (E4; ECO record)
   * - R6 partition
     - d36db25
     - GDS, whole sign-off run: SIGNOFF PASS
     - +37.4
     - 0
     - +12.7 (FF)
     - 0 at global route
     - 0
     - 40,305 cells synthesized, 46,590 placed (as R5)
   * - R6 top
     - d36db25
     - release 1.2's top rebuilt (as R5, not signed off again), the ECO to GDS, whole sign-off run of the ECO'd top: SIGNOFF PASS
     - +10.0
     - 0
     - +9.5 (FF)
     - 17 edges over after the ECO's incremental global route, all with free tracks
     - 0
     - 42,698 cells synthesized (patched RTL), 68,250 placed; 347 added by the ECO
   * - R6 flat
     - d36db25
     - flat timing of both levels, ECO'd top, revised constraint set
     - +9.9
     - 0
     - +5.7 (FF)
     -
     -
     - every instance and the top positive, both modes, SS and FF
   * - T0
     - b56961b
     - top from the folded sources with release 1.2's clock plan, sign-off layout groups
     - +13.8
     - 0
     - -0.9 (FF)
     - 17 / 117 edges
     - 0
     - 12,981 hold buffers
   * - T8
     - trial
     - top, one hold pass on extracted wires
     - +6.5 (flow)
     - 0
     - +4.3 (flow)
     -
     -
     - 2,258 hold buffers
   * - T13
     - trial
     - top with latencies on purpose, whole sign-off run stopped after power
     - +7.8 (flow)
     - 0
     - -3.0 (FF)
     -
     -
     - 1,896 hold buffers, clock tree 7.52 mW
   * - T28
     - 8773c1d
     - head's top, whole sign-off run but the DRC deck
     - +25.2
     - 0
     - +0.9 (FF)
     - 8 / 81 tracks
     - not run
     - 9,400.6 um2 cells, 2,912 hold buffers; skew 101.0 ps at SS
   * - R7 partition
     - 528554b
     - release 1.4: GDS, whole sign-off run and release bars: SIGNOFF PASS
     - +37.4
     - 0
     - +12.7 (FF)
     - 0 at global route
     - 0
     - 40,305 cells synthesized, 46,590 placed (as R6)
   * - R7 top
     - 528554b
     - release 1.4: GDS, whole sign-off run and release bars: SIGNOFF PASS
     - +25.2
     - 0
     - +0.9 (FF)
     - 8 / 81 tracks, all with free tracks
     - 0
     - 9,400.6 um2 cells, 2,912 hold buffers; skew 101.0 ps at SS (as T28)
   * - R7 flat
     - 528554b
     - flat timing of both levels, port budget, clock bounds
     - +14.3
     - 0
     - +0.9 (FF)
     -
     -
     - every instance and the top positive, both modes, SS and FF (as T28)
   * - T38
     - trial
     - release 1.5's routed repair on the sign-off extraction, margin 3 ps, first mirrored pin tree
     -
     -
     -
     -
     -
     - pins 349.2 to 354.1 ps at SS, FF early edge 203.3 ps; ``scan_out`` -7.2 ps
   * - T58
     - d3b32c0
     - release 1.5's top, trial parasitics and port budget check
     -
     -
     -
     - 5 / 68 tracks
     -
     - pins 207.1 to 242.2 ps at FF; ``scan_out`` +15.8 ps; 2,337 hold buffers
   * - R8 partition
     - d3b32c0
     - release 1.5: GDS, whole sign-off run and release bars: SIGNOFF PASS
     - +37.4
     - 0
     - +12.7 (FF)
     - 0 at global route
     - 0
     - release 1.4's partition
   * - R8 top
     - d3b32c0
     - release 1.5: GDS, whole sign-off run and release bars: SIGNOFF PASS
     - +26.0
     - 0
     - +3.1 (FF)
     - 5 / 68 tracks, all with free tracks
     - 0
     - 9,354.1 um2 cells, 2,393 hold buffers; skew 98.9 ps at SS (as T58)
   * - R8 flat
     - d3b32c0
     - flat timing of both levels, port budget, clock bounds
     - +23.5
     - 0
     - +3.1 (FF)
     -
     -
     - every instance and the top positive, both modes, SS and FF; port budget misses the FF late edge by 2.2 ps
   * - R9 partition
     - 6539116
     - release 1.6: GDS, whole sign-off run: SIGNOFF PASS
     - +35.3
     - 0
     - +11.7 (FF)
     - 0 at global route
     - 0
     - 7,398.3 um2 cells, mended RTL
   * - R9 top
     - 6539116
     - release 1.6: GDS, whole sign-off run: SIGNOFF PASS
     - +28.0
     - 0
     - +1.0 (FF)
     - 1 / 5 tracks, all with free tracks
     - 0
     - 9,155.6 um2 cells, 2,753 hold buffers (21 by ECO); skew 107.7 ps at SS
   * - R9 flat
     - 6539116, checks a900594
     - flat timing of both levels, port budget, clock bounds
     - +25.2
     - 0
     - +3.1 (FF)
     -
     -
     - every instance and the top positive, both modes, SS and FF; port budget misses ``scan_out``'s share at ``u_part3`` (23.8%) and the left half's early edges by up to 1.6 ps
   * - T63 top
     - c11a8fe (stage), on R9
     - R9 after the hold ECO with ``u_part3``'s scan links as ``HB1xp67``: final stage, sign-off placement, grid, slack, macros and routing checks
     - passed
     -
     - passed
     -
     - 0
     - ``scan_out`` share 20.8% at ``u_part3``, worst 22.5%; every budget of release 1.3 kept; not a whole sign-off run

Records
-------

- Sizing at first synthesis (S1)
- Spine height (P0 and P1)
- Inner decoder extrinsic rule (model)
- Clock trees and routing (R1)
- Whole sign-off runs (R2)
- Hold buffers and spine overflow (H1, G1)
- Port budget revision (B1)
- Partition clock pins and budget views (C1 to C8)
- Hand-off SDC
- ECO of the read and clear command (E1 to E4)
- Releases 1.0 (R3), 1.1 (R4), 1.2 (R5), 1.3 (R6), 1.4 (R7), 1.5 (R8) and 1.6 (R9),
  release 1.4's clock plan (T0 to T28), release 1.5's pin tree and scan
  outputs (T29 to T60) and the correlation with sign-off
