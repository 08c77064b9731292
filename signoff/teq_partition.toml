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
