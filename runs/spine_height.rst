Spine height (P0 and P1)
========================

The plan gives the spine about 40 um and sets its height from the first top
placement's congestion. The top's own logic came to 42,058 cells against the
planned 25,000, most of it in the three decoder lanes and their shared
lookup at the spine's centre. With a 40 um spine (run P0) the routability
estimate put 5 to 7% of the die over capacity, up to 24,000 tracks over,
all around the decoder, and worst slack stayed between -5 and -78 ps across
the settings tried, because repair buffers had nowhere to go.

The floorplan now keeps 40 um as the least height and grows the spine until
the top's synthesized cells fill a quarter of it. That gives 47.52 um and a
die of 651.9 x 244.1 um (run P1), with 2% of the die over 100% in the
estimate and +34.7 ps worst slack. The channels stay 8.208 um, below the
specification's 12 um.

========================= =========== ============
Figure                    P0 (40 um)  P1 (47.5 um)
========================= =========== ============
die over capacity         5 to 7%     2%
worst slack               -5 to -78   +34.7 ps
die                       636 x 232   652 x 244 um
========================= =========== ============

The congestion near x = 250 um (about 119% in the tightest global-route
cell) is still open and is judged again at the first global route.
