Clock trees and routing (R1)
============================

Both levels were taken from placement to GDS with the partition's views
written from its routed database, one corner a session. The router's own
check found no violation at either level, and the sign-off command's slack,
electrical, clocks, routing and placement groups passed at both.

Four faults were found and fixed on the way:

- The stacked priors and extrinsics SRAMs, abutting, left one M4 spacing
  error at the upper macro's lowest pin. They now stand 1.2 um apart.
- The mirrored upper row's pin edge missed the M4 track grid, and 816 M3
  pins had no access point. The spine grew from 47.52 to 48.60 um.
- The partition's abstract blocked every layer over its pins, which gave
  about 6,700 pin shorts at the top. The views now cut the obstruction
  around each pin on its own layer, 0.1 um wide (0.06 um still left 3,404 M5
  spacing errors).
- The router's repair buffered 15,500 nets into and over the partitions
  against crosstalk, which no limit asks for, and global-route setup slack
  fell to -41 ps. With that buffering off it was +0.4 ps.

The top's tree is built from the clock root with the floorplan's trunk and
column-tap buffers fixed. Building only below the tap nets balanced each
gated branch on its own and stacked it under its tap, so gated registers
were clocked at 938 ps and hold repair took 11,363 buffers.

========================== ================ ================
Figure                     teq_partition    zigzag_teq
========================== ================ ================
setup / hold (sign-off)    +16.5 / +11.0 ps +6.7 / +10.1 ps
clock latency, mean at SS  453 ps           515 ps
clock skew / port skew     29.7 / 16.1 ps   66.5 / 24.1 ps
clock slew at TT           41.7 ps          43.0 ps
router violations          0                0
========================== ================ ================

Insertion through the hierarchy, measured once on the routed trees without
derates by a scratch script that is not yet one of the project's checks, was 452 to 547 ps at SS (95 ps of skew), within the specification's
650 ps and 120 ps. With the SDC's 5% derates it spreads to 438 to 575 ps,
137 ps of skew. The global route of the top still overflows the reduced
capacity in the spine's centre on M4, although detailed routing closes
clean. DRC, LVS, antenna, grid, IR drop and power were not run in this
round.
