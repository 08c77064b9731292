include = ["signoff/zigzag_teq.limits.toml", "signoff/zigzag_teq.bumps.toml"]
name = "zigzag_teq_eco"
design = "build/eco/design.json"

[files]
synth = "build/flow/zigzag_teq_eco/synth.v"
def = "build/flow/zigzag_teq_eco/final.def"
gds = "build/flow/zigzag_teq_eco/final.gds"

# Release 1.3's read and clear, made on release 1.2's routed top before
# fill: the new cells take free sites, and nothing else of the start moves.
[frozen]
start = "build/flow/zigzag_teq_eco/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "an ECO on the routed top of release 1.2, whose partitions, floorplan, placement and clock tree stay"

# cells of the change's logic: 287, from its synthesis
[[goal]]
figure = "cells_added"
max = 574

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 821

[[mode]]
name = "func"
sdc = ["constraints/zigzag_teq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zigzag_teq.sdc"]

# scan is stitched after placement; functional mode holds it off
[[inserted]]
hold = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched by location after placement, with lockup latches where a chain changes clock branch"

# the raw reset reaches only the two-stage synchroniser
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first"]
modes = ["func"]
reason = "asynchronous reset input, synchronised before any other use"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "teq_partition"
lef = "build/flow/teq_partition/teq_partition.lef"
gds = "build/flow/teq_partition/final.gds"
lib = { slow = "build/flow/teq_partition/teq_partition_slow.lib", typical = "build/flow/teq_partition/teq_partition_typical.lib", fast = "build/flow/teq_partition/teq_partition_fast.lib" }

# the links keep their absolute delays in shift
[[timing.port]]
name = ["smp_*"]
modes = ["shift"]
input_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["dec_*"]
modes = ["shift"]
output_ns = [0.0, 0.445]
load_ff = 10.0

# lane PLL clock, and the asynchronous reset bounded by set_max_delay
[[timing.port]]
name = ["clk", "rst_n"]
driver = "BUFx4_ASAP7_75t_L"

# tester ports
[[timing.port]]
name = ["scan_en", "scan_in*"]
input_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 10.0]
load_ff = 10.0
