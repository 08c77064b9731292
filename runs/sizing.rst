Sizing at first synthesis (S1)
==============================

The first synthesis of the whole partition with four engines gave 82,284
cells, more than twice the planned 38,000, and missed 888 ps by 251 ps in
the synthesis estimate. The worst paths ran from the trellis core's
registered decisions (``dec1``) into the branch-metric candidates (``bmc``)
and the tail precompute.

An engine alone is about 21,000 cells: 11,600 in the trellis core, 3,500 in
the prefilter lane, 1,900 in packing, 1,500 each in the sample and prior
prefetch, and 1,000 in control. About 3,500 of them are inverters behind the
library's flip-flops, which have only an inverted output, because every
register keeps its polarity for the register-by-register checks.

=========== ================ ================================
``ENGINES`` Partition cells  Source
=========== ================ ================================
4           82,284 / 79,336  partition study / flow synthesis
3           63,551 / 60,012  partition study / flow synthesis
2           40,553           flow synthesis (run P1)
=========== ================ ================================

``ENGINES`` was set to 2, the value nearest 38,000. The same synthesis then
met the clock after placement with +43.9 ps (run P1). The throughput that a
subsystem must sustain falls to 6.3 net symbols a cycle, as the plan's
section "Sizing" derives, while the locked goal still reads 12.6 for four
engines. That goal stays listed as open in ``signoff/pending``.
