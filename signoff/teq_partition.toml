include = "signoff/teq_partition.limits.toml"
design = "designs/teq_partition.json"

[files]
synth = "build/flow/teq_partition/synth.v"
def = "build/flow/teq_partition/final.def"
gds = "build/flow/teq_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/teq_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/teq_partition.sdc"]

# scan is stitched after placement; functional mode holds it off
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched by location after placement, with lockup latches where a chain changes clock branch"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, open while the clock is low, between chain segments on different clock branches"

[[allow]]
what = "unread_input"
names = ["cfg_data[8]", "cfg_data[9]", "cfg_data[10]", "cfg_data[11]", "cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]"]
reason = "the configuration bus is 16 bits wide at every partition, and the partition's own registers take at most the low 8 bits"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# budgets of the partition constraints: the top takes 60% of the period
# outside each interface, 30% after the scan lockup latches
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 30.0]
load_ff = 4.0
against = "mean"

[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
against = "mean"
