ECO of the read and clear command
=================================

Release 1.3 adds opcode 3, read and clear (Zigzag-TEQ interface, section
"Read and clear"), to release 1.2 as an ECO. The RTL change is
``eco/read_clear_rtl.patch`` on the status unit. The layout change is a
scripted stage on release 1.2's routed top before fill (``9_route.odb``).
The partition is not touched: its GDS and views are release 1.2's.

The change in gates
-------------------

No counter of the status unit is behind a clock gate. Synthesis put gates
only on the configuration registers (``ctrl``, ``frame_blocks``,
``lms_step``, ``target1``, ``tail``), so no gate's enable takes the clear.
The clear is decoded from the unit's input registers (``in_valid``,
``in_opcode``, ``in_addr``) and ``waiting``, and needs no new register, so the
scan chains and the clock tree are as they were.

``eco/teq_read_clear_logic.v`` states the change in terms of the routed
netlist's registers. Each clearable counter's D input becomes a choice
between its old next count and the events of the clear's own cycle. The
summed counters need the count of partition pulses for that, so the logic
holds its own three 8-bit population counts. ``CFG_ERRORS`` holds instead of
counting where an answered read and clear of another counter meets the old
logic, which counts opcode 3 as an error. ``waiting`` and ``reply_valid``
take the answered read and clear as a read. The logic reads the registers'
inverted outputs, since every flop of the top has a QN output only.
``eco/read_clear_ports.txt`` ties its ports to 66 register outputs, 181 old
next-state nets and 181 D pins.

Synthesis builds it alone (287 cells, against its own constraints in
``eco/teq_read_clear_logic.sdc``). ``flow/eco_netlist.py`` joins it to the
routed netlist, and the layout tool takes the joined netlist into the
routed database, pairing every cell by name. Every start cell is held in
its site (FIRM) while the new cells are placed, so they take free sites
beside their registers. Repair then reaches only the nets of new cells:
every other net and every start cell is held as it is, after placement and
again on the extracted wires after detailed routing. Fill follows as in the
frozen flow.

Trials
------

All four trials ran on run R5's routed top (commit 1c33538).

.. list-table::
   :header-rows: 1
   :widths: 8 42 25 25

   * - Trial
     - Change
     - Result
     - Decision
   * - E1
     - The patched RTL's whole synthesis given to the layout tool's netlist update
     - 12,584 registers change kind (no scan flops), 14,910 cells go
     - the netlist to take must be the routed one with the change's logic joined
   * - E2
     - Joined netlist, logic built for area (288 cells), no timing repair before routing
     - setup -199.2 ps at SS, TNS -16,049 ps (``in_opcode[3]`` to ``pass2_stalls[2]``); the routed repair declined
     - time the logic and repair it after placement
   * - E3
     - Logic timed against its constraints (287 cells), still no repair before routing
     - setup -225.2 ps
     - repair after placement on the change's nets
   * - E4
     - As E3, with setup and hold repair on the change's nets after placement and on extracted wires
     - setup +3.2 ps in the whole design (a decoder path of release 1.2), +10.5 ps on the change's least path; hold +32.8 ps on it; 347 cells added
     - taken into the flow as ``flow/eco_place.tcl`` and ``flow/eco_route.tcl``

The sign-off command's slack group on E4 gives +10.0 ps setup at SS, on a
path of the inner decoder that had +11.5 ps in R5, and +9.5 ps hold at FF
(+8.6 ps in R5). Its structure, equivalence and RTL checks pass, the last
with 190 of 39,707 compare points on random simulation (189 in R5).

The slack in E2 and E3 comes from the clock as much as from the logic. The
unit's input registers sit on a leaf at 600 ps insertion at SS, the
counters on leaves at 498 to 501 ps, and the input registers' outputs already
pass two to three buffers of release 1.2's repair on their way. So the
change's logic keeps about 490 ps of the 888 ps, which its constraints give
as 350 ps of input delay. Built for area, its decode ran seven levels of x1
cells into fan-outs of 17 to 23.

A repair of the whole design on global routes also read 215 setup misses,
most of them the change's own ends, but the rest ends of release 1.2 that
global routes read up to 30 ps slower than the extracted wires. With the
start cells held these can't move. A setting of the layout tool's repair,
which closes every reachable end rather than stopping at the worst one
(``tools/eco_hooks.tcl``, Tools), lets repair close the change's ends
although the worst end is one of those.

Bounds
------

The goals of ``signoff/zigzag_teq_eco.toml`` follow from the change:

- cells added at most 574, twice the 287 cells of the change's logic;
- cells moved and removed 0;
- nets rerouted at most 821. The change reads or takes over 247 existing
  nets (66 register outputs and the 181 old next-state nets), and each
  added cell drives one new net, at most 574. The router's rip-ups of
  neighbouring nets, where the new wires meet congestion, must fit in the
  margin that the cells not added leave.

In E4 the sign-off command's frozen check counted 347 cells added, 0 moved,
0 removed, 0 resized and 642 nets rerouted, and kept ports, pins, pin
order, outline, placement and clock tree (``make eco`` on R5's build). The
start is the routed database before fill, and the counts leave the final
layout's fill out: the 347 cells added are exactly those that the ECO's
stages list as new. The frozen flow's own fill stage runs unchanged on the
ECO'd database.
